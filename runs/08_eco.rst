ECO on the routed database
==========================

The misses that run 07 left after routing were repaired by a scripted stage
on the routed database (``flow/eco.tcl``), which the finishing stage now
reads. It took three attempts, each a whole ECO and sign-off of its own, on
the routed database of run 07 (RTL of commit 1b6ef72).

.. image:: rcal_route.png
   :width: 560

The final database of this run, signal wiring on Metal2 to Metal5 without
the supply nets and fill.

Report lines
------------

The stage's report in its final form (flow of commit a89d3e4)::

    routed, extracted    setup WNS 0.278 ns, TNS 0.00 ns (slow); hold WNS -0.004 ns, TNS -0.01 ns (fast)
    routed, extracted    slew, capacitance and fanout violations: 2, 6, 38
    4 clock buffers upsized for slew: clkbuf_3_2__f_clock_tap_read_4_net_regs, ... read_8 ...
    2 macro outputs buffered for capacitance
    drivers upsized for slew and capacitance: hold7841, hold7838, hold7853, hold7880, hold7877, hold7891
    14 cells new, resized or moved; 28 nets routed again
    detailed route round 0: 0 router markers, 0 antenna violations
    stage 258 s

and the finishing stage's timing on the extracted parasitics::

    slow  setup WNS 0.278 ns, TNS 0.00 ns; hold WNS 0.233 ns, TNS 0.00 ns
    fast  setup WNS 2.869 ns, TNS 0.00 ns; hold WNS 0.030 ns, TNS 0.00 ns
    slew, capacitance and fanout violations: 0, 0, 38

The 38 fanout counts are antenna diodes, which the timer counts as loads and
sign-off does not.

Cause and fix
-------------

The stage reads parasitics extracted in a session of its own, with the same
rules and corner scaling as the finishing stage, so that it repairs the
wires as sign-off will see them. Extraction in the same session as the
router dropped the router's patches, and the router then stopped on 42
wires it could not read (DRT-1010).

The first attempt used ``repair_design`` and hold repair, and started the
incremental global router only after the edits. Its own timing looked clean,
+0.297 ns and +0.028 ns, but sign-off found 65 signal nets open: the nets
that the repair had split had no global routes, so the detailed router left
them unfinished, and without wires they also looked fast. The global router
now follows the edits from before the first one.

The second attempt routed every net but missed recovery by 0.497 ns.
``repair_design`` counts the antenna diodes as fanout and had split 47 nets
with eight real loads, among them nets of the core reset tree, into strings
of new buffers. It is no longer used in this stage. Instead each driver of a
slew or capacitance miss gets the next larger buffer, once before and once
after hold repair, and a macro output over its 64 fF limit gets a buffer
beside its pin. The read registers' clock slew is treated first: each clock
driver with a sink over 0.20 ns at the slow corner gets the next larger
buffer, since the typical corner reads about 0.71 times the slow one there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - this run
   * - fast hold WNS, extracted
     - -0.004 ns
     - +0.030 ns
   * - slow setup WNS, extracted
     - +0.278 ns
     - +0.278 ns
   * - slew and capacitance misses, slow
     - 2 and 6
     - 0 and 0
   * - clock-pin slew at typical
     - 153.73 ps
     - 135.08 ps
   * - router markers, open nets
     - 0, 0
     - 0, 0

Sign-off
--------

``signoff run signoff/rcal.toml --record`` then ran whole on the final
database, and every check passed but the gate simulation, with the rows of
runs 06 and 07 still pending::

    setup_slack_ns 0.277844      hold_slack_ns 0.030094     (func; shift: +24.159, +0.062)
    clock_slew_ps 135.084        port_skew_ns 0.427         clock_latency_ns 2.353
    ir_drop_pct 0.088 (1.05 mV)  drc_violations 0           router_violations 0
    lvs clean                    power_mw 8.852 (macros 1.350)
    FAIL ... 14 checks whose items all passed but their stale pending rows
    OPEN  gatesim  synth and final: test=workload seed 3, test=mixed seeds 1 to 3 and ones

The IR drop is judged with the grid fed only at the crossings of the SoC's
TopMetal2 straps, taken 200 um apart, with the block's TopMetal1 straps.

The own checks on the final layout all passed: largest insertion delay
2.920 ns at the slow corner, outline 1.400 to 1 at 53.0% starting
utilization, no TopMetal2, idle standard-cell power 3.33 mW against
116.45 mW in a continuous burst (2.9%), and the final netlist equal to the
RTL over 3,000 cycles. Each fault case failed as it must.

Not checked
-----------

The DRC deck's density rules were not run. The gate simulation's failures
are traced in the rcal verification, section Gate-level simulation, and are
not repaired. Against the bench workload's average power, whose window
includes the idle gaps between firings, the idle window is 44%; the
specification's sustained burst is read here as the burst itself.
