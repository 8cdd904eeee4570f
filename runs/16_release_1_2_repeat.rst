Release 1.2 again: revision C that repeats
==========================================

Run 15 signed off all three revisions from a clean checkout, but found that
revision C's ECO does not repeat: a rebuild of the release commit gave
another layout each time, and one of them missed setup after its sizing.
Run 16 makes both stages of that ECO repeat and hold their margin, and
builds and signs off the three revisions again from a clean checkout of
commit dd3c0d6. Revisions A and B are release 1.1's databases as before.
Revision C of the clean run is the development build's database, checksum
for checksum.

.. image:: rcal_revc_route.png
   :width: 560

Revision C of the clean run.

Causes
------

The first stage buffered the register outputs that feed the new gates in
the order of ``lsort -unique`` over the nets' handles. A handle's text is
the object's address, which follows the memory layout of the process, so
the input buffers were numbered and inserted in another order in each run,
and placement, repair and routing followed (run 15, section Repeatability
of revision C).

The sizing stage times each size change exactly on the wires that it keeps,
but the router that reconnects a resized cell also moves neighbouring
wires. The stage wrote its database without timing those moves. With the
first stage made to repeat, the sizing forecast +0.199 ns into the record
registers and the extraction gave -0.059 ns.

Fix
---

``eco/revc.tcl`` keys the boundary nets by name and buffers them in the
order of their sorted names. The first stage then gives the same database
under ``env -i`` and in a working shell, on 4 threads and again on 8. On 8
threads, which ``eco/revc.mk`` pins, it writes ``routed.odb`` 851e64de...

``eco/revc_size.tcl`` now runs in passes. The first pass sizes the routed
database, as before. Each later pass reads the database and extracted
parasitics that the pass before it wrote, sizes again on the worst paths
into the record registers, and routes the nets of the cells that it
changed. A pass holds when the extracted setup slack at the slow corner,
both into the record registers and over the whole block, is at least
0.02 ns. ``eco/revc.mk`` runs up to four passes and fails when none holds.
Every pass writes its report to ``reports/revc_final_passN.txt``.

``make signoff`` now runs ``signoff run`` on each level as soon as that
level is built, beside the builds and own checks, one ``--record`` at a
time since each rewrites ``runs/signoff.csv``. The three ``--release`` runs
start side by side once the last record is written. A level counts as
passed only on ``SIGNOFF PASS``.

Passes
------

The passes of the development build, on release 1.1's revision B on 8
threads, and of the clean run are the same. The slack is that of the
record registers' changed bits at the slow corner.

.. list-table:: sizing passes of revision C
   :header-rows: 1
   :widths: 16 28 16 20 20

   * - pass
     - cells sized up
     - nets routed again
     - forecast on the kept wires (ns)
     - extracted after routing (ns)
   * - unsized
     - 
     - 
     - 
     - -0.090
   * - 1
     - 12, 9 of them older gates in place, and 4 second buffers added
     - 38
     - +0.199
     - -0.059
   * - 2
     - 1
     - 3
     - -0.041
     - -0.016
   * - 3
     - 1
     - 3
     - +0.016
     - +0.080

Passes 2 and 3 sized one cell each and stopped, because the worst path of
lane 0 runs through gates that have no larger size that fits. Its worst
gate, ``u_round._71_``, is a ``nand3_1`` with 7 loads, 0.058 pF and 0.82 ns
of delay, and the kit has no larger ``nand3``. The stage gave none of the
older gates ahead of it (``_251_``, ``_252_``, ``_291_``) a larger size. Of
the 0.139 ns that passes 2 and 3 gained, 0.050 ns came from sizing and
0.089 ns from routing again. The worst paths of the other
lanes have +0.205 ns (lane 1), +0.276 ns (lane 3) and +1.250 ns (lane 2).

Revision C
----------

The ECO adds 373 cells and resizes 9 older gates. Each lane has the 55
cells of ``rcal_round`` (220 in all), 4 buffers between its product and bin
registers and the rounding logic (16), 4 second buffers beside the
``stage12_range_bin[0]`` registers, and 98 cells that repair added on the
new nets. 35 antenna diodes stand beside gates at the end of long new wires. The
older gates grown in place are seven fan-out buffers (``fanout3310``,
``fanout3312``, ``fanout3361``, ``fanout3364`` and ``fanout3928`` to
``buf_2``, ``fanout3363`` and ``fanout3390`` to ``buf_4``) and one ``nand2``
each in the shift and clip logic of lanes 0 and 3. No older cell moved, and
no flop was added.

The worst path into the record registers ends in lane 0's record bit 19::

     8    0.091    0.578    0.731    3.199 ^ g_lane_0_.u_output.stage12_range_bin[0]_reg/Q (sg13g2_sdfrbpq_1)
     ...
     3    0.066    0.424    0.374    6.202 ^ g_lane_0_.u_output._251_/Y (sg13g2_nand2_1)
     8    0.032    0.250    0.394    6.596 v g_lane_0_.u_output._252_/Y (sg13g2_inv_1)
     2    0.022    0.316    0.258    6.854 ^ g_lane_0_.u_output._291_/Y (sg13g2_nand2_1)
     7    0.058    0.826    0.822    7.676 v g_lane_0_.u_output.u_round._71_/Y (sg13g2_nand3_1)
     3    0.033    0.482    0.578    8.254 ^ g_lane_0_.u_output.u_round._72_/Y (sg13g2_nor3_2)
     2    0.017    0.178    0.278    8.532 v g_lane_0_.u_output.u_round._74_/Y (sg13g2_a21oi_2)
     5    0.041    0.052    0.203    8.735 v rebuffer10179/X (sg13g2_buf_8)
     1    0.016    0.287    0.139    8.874 ^ g_lane_0_.u_output.u_round._87_/Y (sg13g2_o21ai_1)
                                     0.080   slack (MET)

The rounding logic takes 0.85 ns of the 0.93 ns that the record registers'
changed bits had in revision B. This path is now the worst of the block, so
revision C's setup margin is 0.080 ns where revisions A and B have 0.099 ns.
The clock tree is revision B's, and the largest insertion delay stays
2.965 ns.

Clean checkout
--------------

A clean clone of commit dd3c0d6, with ``build/`` empty, the locked limits
beside it as CI has them and an empty home folder, ran ``make signoff`` on 8
threads under ``env -i`` from 02:30 to 08:04 UTC (334 minutes) and ended
with ``signoff: 14 passed, 0 failed``. Revision A took 88 minutes, revision
B 15, revision C 48 with its synthesis, its first stage (19 minutes) and
three sizing passes (29 minutes), and the views of the three revisions 12.
The ``--record`` runs on 4 threads took 35, 35 and 85 minutes, and the three
``--release`` runs side by side 23, 24 and 66 minutes. Revision C's record
ran beside the own checks, whose simulations took cores from its bench
builds, and took twice as long as in run 15. The own checks with their fault
cases took 90 minutes. That version of ``make signoff`` held the builds
until the record of the level before had finished, so revision C's build
started 20 minutes after revision B's had ended. Commit afea5ae lets the
builds go on. ``git status`` of the clone then showed only
``runs/signoff.csv``, which the ``--record`` runs rewrite.

``make release-checksums`` printed::

    b50416da13532bc205e186eaecfd15f949c9595412a178db8d9cec7f09f241f5  build/rcal/final.odb
    d5484fd3b3e7f0f662436b52d2884cfe9db4045210ab2dad1a21bb8be7930d7e  build/rcal/final.def
    441cbc8abdc03a215baee3c2a29caf6f73a9c79db71976139a2aba242e6d773c  build/rcal/final.v
    70dc11b26b18b559e7bb382dac9696a40baf4c70618c4ddde73fffe68478b83c  build/rcal/final.spef without its date line
    10cc9e5463471eb16e53021a7dc98fb8f3c6a1a5e4de314507213f075de665e6  build/rcal_revb/final.odb
    7bd42eceb37ad9cca9571989f00e5cbf65b196e70872683708fd7f4d9ce45f77  build/rcal_revb/final.def
    ea4c8f27f11b0d1c8c4c3c0567b2562c5f874309c0a8ffe5b6805a369a95ce08  build/rcal_revb/final.v
    84192a636a807bab142053789a69da21fb062fbb14fcb1f4aaed9646ab916270  build/rcal_revb/final.spef without its date line
    ed9b281ec512ba6e6068a0a75fd38e71c452814cba44a65c1f3fbb26f142b8d4  build/rcal_revc/final.odb
    78a53ecacd7e3ffe65d244e450b9c456405a47e264faf2f5d1434c5210d0b6ea  build/rcal_revc/final.def
    072224e5ce319ae83ab40548757357d9f958c105f0fb1797a85a1223e5c60366  build/rcal_revc/final.v
    459aaf502301e95431ebfc7033f57caaefd9345b3d73811aaa0dc27062488d00  build/rcal_revc/final.spef without its date line

The eight sums of revisions A and B equal release 1.1's list in run 13.
Revision C is the development build's: its first stage wrote ``routed.odb``
851e64de..., as in the development build, every sizing pass reported the
same figures, and the four sums of its final database, DEF, netlist and
SPEF equal the development build's.

.. list-table:: run 16, the three revisions
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - revision A
     - revision B
     - revision C
   * - verdict with ``--record``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 30 checks
   * - verdict with ``--release``
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 31 checks
     - ``SIGNOFF PASS``, 31 checks
   * - setup, slow
     - +0.099 ns, ``u_writer.active_set_reg`` to ``A_MEN`` of
       ``g_bank_0_.u_range_bank.u_set1.u_macro``
     - +0.099 ns, the same path
     - +0.080 ns, ``g_lane_0_.u_output.stage12_range_bin[0]_reg`` to
       ``record[19]_reg``
   * - hold, fast
     - +0.028 ns, ``u_writer.write_data[15]_reg`` to an SRAM write data
       pin
     - +0.028 ns, the same path
     - +0.028 ns, the same path
   * - worst record output, slow
     - +2.554 ns, on the east edge
     - +0.864 ns, on the north edge
     - +0.826 ns, on the north edge
   * - scan shift, setup and hold
     - +24.056 ns, +0.075 ns
     - +24.044 ns, +0.076 ns
     - +24.044 ns, +0.077 ns
   * - port registers around the mean ``clk`` arrival, slow
     - 0.452 ns around 2.372 ns
     - 0.449 ns around 2.375 ns
     - 0.448 ns around 2.376 ns
   * - clock-pin slew, typical
     - 138.9 ps
     - 138.9 ps
     - 138.9 ps
   * - power at the sustained burst
     - 156.59 mW
     - 158.80 mW
     - 159.23 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.131% and 0.123%
     - 0.158% and 0.123%
     - 0.159% and 0.123%
   * - placed cells, cell area
     - 56,708, 839,782 um2
     - 57,511, 849,007 um2
     - 57,884, 853,203 um2
   * - ECO cells (sign-off ``frozen``), clock nets with changed wiring
     - 
     - 535 of at most 1,500, and 268 antenna diodes; 0 of 1,666
     - 347 of at most 1,500 against revision B, and 35 antenna diodes; 0
       of 1,666
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0

The own checks passed on the three final layouts, and each fault case
failed as it must. ``tests/revc_frozen`` passed all eight items against
revision B, among them::

    PASS  clock wiring: 1666 clock nets in both, the same pins, all 44126 wires, vias and patches identical
    PASS  ECO cells: 382 changed cells, 347 in the rounding cones, 35 outside them, each an antenna diode or a repair buffer, no older cell rewired outside the cones
    PASS  ECO size: 382 cells added, resized, moved or removed with antenna diodes, 347 without (limit 1500)
    REVC FROZEN PASS: 8 items

The largest insertion delay is 2.965 ns at the slow corner in all three
revisions. Idle standard-cell power is 2.9% of the sustained burst in
revision C (3.34 of 114.20 mW). The final netlist of revision C equals the
patched RTL over 3,000 cycles with 4,252 records, of which 1,077 carry
another reflectivity than revision A's and 59 are clipped only by the
rounding.

Checks run by hand
------------------

``make revc-registers-fault`` (commit ab74f1c) built the bench of revision
C's patched copy unchanged and with table banks that let a write yield to a
lookup. ``test=registers`` passed on the first and stopped on the second::

    %Error: rcal_tb.sv:239: Assertion failed in rcal_tb.fail: edge 10355: set 0 table 0 bank 0 word 10 half 0 reads 6f35803f, expected 682d2ff7
    FAULT FOUND: test=registers failed with writes dropped under lookups

The kit's density rules (``run_drc.py --density_only``, which ``make
density`` runs from commit cdd0a9d) were run on the final GDS of each
revision. All three fail the same nine rules: the global minimum of 35% for
Activ (``AFil.g``) and Metal1 to Metal4 (``M1.j`` to ``M4.j``), the minimum
of 25% in an 800 um window for Metal2 to Metal4 (``M2Fil.h`` to
``M4Fil.h``, in 6, 6 and 1 windows of revision A), and the global minimum
of TopMetal2 (``TM2.c``), which the specification leaves to the SoC.

.. list-table:: global densities, kit density rules
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - layer
     - kit minimum
     - revision A
     - revision B
     - revision C
   * - Activ
     - 35%
     - 30.18%
     - 30.23%
     - 30.25%
   * - Metal1
     - 35%
     - 29.02%
     - 29.10%
     - 29.14%
   * - Metal2
     - 35%
     - 23.30%
     - 23.31%
     - 23.34%
   * - Metal3
     - 35%
     - 25.05%
     - 25.14%
     - 25.17%
   * - Metal4
     - 35%
     - 31.70%
     - 31.59%
     - 31.62%
   * - Metal5
     - 35%
     - 35.06%
     - 35.06%
     - 35.04%
   * - TopMetal1
     - 25%
     - 45.35%
     - 45.35%
     - 45.35%

Failed or unchecked
-------------------

Revision C holds 0.080 ns of setup slack, the least of the block. The sizing
cannot improve lane 0's worst path further, and two of the three passes
gained their margin from routing rather than from sizing. A change to the
rounding logic, to revision B or to the router can need more than four
passes, and the stage then fails instead of writing a database that misses
setup. No trial buffered the 7 loads of ``u_round._71_``, which would take
the 0.82 ns gate off that path.

The finishing stage's metal fill does not reach the kit's density minimums,
and the flow places no Activ fill. Raising the fill changes
revision A's database, so it is left to the next release.

The sign-off run of the development build lost its power and IR checks
when their simulation compile was stopped, so those two were judged on
revision C only in the clean run. Repair's rebuffer strings stay on the new
nets. All three revisions keep the largest insertion delay of 2.965 ns,
35 ps under the limit of 3.0 ns. The locked limits of revision C are
copied unchanged, and their title comment still names the saturation floor
that rounding replaced (design review C1).
