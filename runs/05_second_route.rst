Second detailed route
=====================

The routing stage again, on a clock tree rebuilt from the same placed
database (RTL of commit 1b6ef72), with detailed routing cut to 16 iterations
and repair rounds that add antenna diodes and route the changed nets again.
Timing repair after global routing was off in this run. It gave the first
routed database of revision A.

Report lines
------------

::

    after global route              setup WNS -0.390 ns, TNS  -2.20 ns (slow); hold WNS -0.568 ns, TNS -126.98 ns (fast)
    detailed route round 0: 12 router markers, 26 antenna violations
    detailed route round 1: 13 router markers, 0 antenna violations
    after detailed route (estimate) setup WNS -0.214 ns, TNS -0.63 ns (slow); hold WNS -0.445 ns, TNS -50.30 ns (fast)
    global route: usage 31.23%, overflow 0
    antenna diodes 575
    signal wire length 3773893 um, vias 366015
    global route 21 s, detailed route 1052 s, stage 1107 s

Cause and fix
-------------

The 16 iterations reached the same 12 markers that 64 had reached in the
first route, in 18 minutes instead of 55. One round of antenna repair placed
575 diodes and cleared all 26 antenna nets. The 13 markers left are 8 Metal2
spacing faults and 15 Metal2 shorts, all at the two end pins of the set 1
(MX) macros of the west column, at x = 117.5 um and 707.2 um, where the
router reaches the macro's outermost pins along its edge. They have not been
repaired yet.

Hold at the fast corner broke once wires were estimated from the routes:
-0.568 ns after global routing and -0.445 ns after detailed routing, against
+0.021 ns on placement parasitics after the clock tree. The tree's hold
repair had seen placement wires only. Timing repair after global routing is
therefore on by default from commit b465a1c (the flow setting
``ROUTE_REPAIR``), and was not part of this run.

.. list-table::
   :header-rows: 1

   * - figure
     - first route (run 04)
     - this run
   * - detailed iterations
     - 64
     - 16, then one repair round
   * - router markers
     - 12
     - 13
   * - antenna nets
     - 26
     - 0
   * - detailed routing time
     - 55 min
     - 18 min
   * - slow setup WNS, route estimate
     - not measured
     - -0.214 ns
   * - fast hold WNS, route estimate
     - not measured
     - -0.445 ns

Final database and extraction
-----------------------------

``flow/finish.tcl`` then wrote the final database, DEF, netlist, SDC and
GDS, and timed the design on parasitics extracted with the kit's rules::

    slow  setup WNS  -0.574 ns, TNS -5.07 ns; hold WNS -0.045 ns, TNS -0.05 ns
    fast  setup WNS   2.902 ns, TNS  0.00 ns; hold WNS -0.053 ns, TNS -0.08 ns
    slew, capacitance and fanout violations: 0, 0, 32
    router markers 13
    antenna violations: 0 nets

The extraction is not trustworthy on the clock. This tree still named each
trunk net like the buffer that drives it, and the SPEF reader took nodes of
such a net for that buffer's pins (``STA-1652 pin clock_trunk_read_13:37 not
found``), so those nets lost their parasitics and the reported latencies,
1.376 to 2.508 ns at the slow corner, are too low. The clock script now
names the nets apart from their buffers. The 32 fanout violations were not
read.

Sign-off checks on the final database
-------------------------------------

``signoff run signoff/rcal.toml --only
placement,macros,grid,antenna,structure,crossings,size`` on this database::

    PASS  size         2 of 2 items passed
    ERROR structure    yosys exited with 1: final.v:57427: ERROR: Cannot add cell
                       `\clock_delay_ingress_178' because a signal with the same name was already created
    ERROR crossings    (the same)
    placement, grid, macros, antenna: every item passed but the pending rows
    figures: synth_cells=43944 die_area_um2=3.529e+06 core_area_um2=3.4471e+06 cell_area_um2=8.2267e+05

Placement, macros, grid and antenna pass on the routed database, so their
pending rows were removed. Structure and crossings cannot read the final
netlist for the same cause as the extraction fault above: a clock net named
like a cell. They passed on the placed netlist.

The timing and routing groups, ``--only
routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
on the same database::

    PASS  corners, sdc, constrained, exceptions (every item but the pending rows)
    OPEN  parasitics  270 of 55336 loaded nets have no or partial parasitics: clock_root, clock_trunk_lane0_0, ...
    OPEN  slack       setup/func/slow_1p08V_125C: -0.57369 ns, g_lane_3_.u_lane.stage3_location[19]_reg/Q
                      to g_lane_3_.u_lane.stage4_range_word[16]_reg/D; 43 of 12853 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.052459 ns, scan_in[3] to
                      g_lane_0_.u_lane.stage6_gain_carry[19]_reg/SCD
    OPEN  clocks      port_skew/func/slow_1p08V_125C/clk: 0.53656 ns (at most 0.5), ingress_enable_q_reg/CLK
                      slew/func/typ_1p20V_25C: 151.81 ps (at most 150), 5 of 5575 pins over
    OPEN  electrical  port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[0], ...
    OPEN  routing     4 Metal2 spacing, 7 Metal2 short markers, 6 shorts to VDD and VSS
    figures: wire_length_um=3.7738e+06 setup_slack_ns=-0.57369 hold_slack_ns=-0.052459

The worst setup path is the one that the placement run named: lane 3's
crossbar select crosses 2 mm of spine to the range word registers beside
range bank 3. The port register spread comes from the enable registers,
which the clock script delays by 0.5 ns on purpose, but which also sit on
port paths from ``pt_valid``. The clock-pin slews over 150 ps are on read
registers at the end of the read branch's longest taps.

Not checked
-----------

No whole sign-off run was made on this database: gate simulation,
equivalence, power, IR drop, DRC and LVS were not run. The markers, the hold
misses and the setup miss at the slow corner stand open.
