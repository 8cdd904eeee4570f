Revision C by ECO on revision B
===============================

Revision C rounds the reflectivity to nearest where revisions A and B
truncate. Run 14 built it with ``make revc`` on run 13's revision B, whose
database this machine had kept, and signed it off with ``signoff run
signoff/rcal_revc.toml``. The change of function is proved equal to the
patched RTL and keeps every frozen part of revision B, but the new logic
misses setup into the record registers by 0.901 ns at the slow corner, so
revision C is not signed off.

.. image:: rcal_revc_route.png
   :width: 560

Revision C of run 14. Its cells differ from revision B's only in the
output stages at the east edge.

The patch
---------

``eco/revc_rtl.patch`` adds ``rcal_round`` to each lane's output stage. The
old shift and clip stay as they were and now name their result
``truncated`` and ``truncated_clipped``. ``rcal_round`` takes the rounding
bit, bit 23 of the shifted product, from the product and bin registers,
adds it to the truncated byte, and clips a truncated 255 that rounds up. It
holds no register, so revision C's synthesized netlist has the 5,572
registers of revision A by name, and its other cells equal revision A's cell
for cell outside ``rcal_round``. Adding 2^23 to the 28-bit product instead
would wrap: the largest product, 16,376 squared, plus 2^23 is 276,561,984,
above 2^28.

The ECO takes its cells from the patched RTL. ``eco/revc_round.tcl``
synthesizes ``rcal_round`` alone with the synthesis stage's library and
constraints, in two parts. The cone of the rounding bit, which starts at
the product register early in the cycle, is mapped for area against the
clock period. The logic after the truncated byte, which arrives late, is
mapped for least delay without area recovery, which gives four gates from
the truncated byte to each output, where the synthesis stage's script gave
six. ``eco/revc.tcl`` reads the module's port connections from the patched
``rcal_output``, renames revision B's nets ``reflectivity`` and ``clipped``
of each lane to ``truncated`` and ``truncated_clipped``, and places the 55
cells of the module in each lane between those nets, the product and bin
registers, and the record register's D pins.

Read before choosing the logic, the slow-corner slack into the record
registers' reflectivity and clipped bits on revision B was 0.933 ns in lane
1, 1.56 ns in lane 3, 1.84 ns in lane 0 and 2.28 ns in lane 2. The rows
within 60 um of the record bits are filled to 70% in lanes 0 and 1 and to 84
and 86% in lanes 2 and 3, where revision B's record buffers share the strip.

Trials
------

Each trial ran the whole ECO on run 13's revision B. The slack is that of
the record registers' changed bits at the slow corner, which is also the
worst slack of the block from the second trial on.

.. list-table:: trials of run 14
   :header-rows: 1
   :widths: 50 17 17 16

   * - ECO
     - global route estimate (ns)
     - extracted (ns)
     - cells added
   * - cells of the synthesis stage's netlist, 14 gates deep, all at the
       middle of the lane's record bits, no repair
     - -4.483
     - not routed
     - 362, 142 of them antenna diodes
   * - two-part mapping (six gates after the truncated byte), each cell
       at the weighted middle of its neighbours, a buffer between each
       register and its new loads, two rounds of repair, the routing
       stage's layer adjustments
     - -9.024
     - -13.687
     - 310
   * - the same with the layer adjustments lowered to 0.3, 0.2 and 0
     - +0.139
     - -1.383
     - 308
   * - each lane's cells started at the middle of its record bits, gates
       of the truncated byte resizable
     - not kept
     - -2.392
     - 
   * - the same with every gate in front of the record bits resizable
     - not kept
     - -1.546
     - 374
   * - weighted start, every older cell frozen
     - -0.448
     - -1.693
     - 319
   * - middle start, every older cell frozen
     - +0.147
     - -1.328
     - 412
   * - weighted start, every older cell frozen, four gates after the
       truncated byte (the script of run 14)
     - +0.478
     - -0.705
     - 256
   * - the same, then each new cell on a failing path one size larger on
       the extracted parasitics, legalized and routed again
     - 
     - -1.059
     - 256
   * - the repair estimating signal wires at twice their value
     - +0.152
     - -1.458
     - 353
   * - middle start with the four-gate mapping
     - -0.172
     - -1.472
     - 375

With the routing stage's adjustments the global router sent the new nets
about 800 um west and back, 0.4 pF each, because revision B's record wires
fill the east strip, so the ECO gives its few hundred nets more of each
layer. Resizing an older gate moved it in legalization and lengthened the
nets of the truncated byte, which made the old part of the path slower by
up to 1.4 ns, so every older cell is frozen. The extracted slack is still
about 1.2 ns worse than the global route estimate. The detailed router keeps
the new nets clear of the clock wiring, which stands as obstructions, and on
the worst path of the kept script a net whose pins span 131 um was routed
over 422 um, west to x = 2,049 um and back. Larger cells on the extracted
paths only added load to those wires. A repair round inside the ECO session
after extraction was stopped, because the extraction drops the router's
patches and the next routing met 15,794 markers.

Result
------

The kept script added 256 cells and changed no older cell. Each lane got
the 55 cells of ``rcal_round`` (220 in all: 40 ``o21ai``, 35 ``nor2``, 31
inverters, 25 ``nand2``, 20 ``a21oi`` and 69 others), four ``buf_2`` between
the product and bin registers and their new loads (16 in all), and the
timing repair added 20 buffers on the new nets. No antenna diode was
needed. The cells lie in the east strip beside each lane's output stage.
Measured from the lane's record bit 23, lane 3's lie within 171 um, lane
2's within 237 um and lane 1's within 255 um, and lane 0's rounding-bit
cells sit up to 495 um south, beside its product register. In each lane 22
to 49 of the cells lie more than 100 um away, where the legalizer found free
sites. The ECO stage reports::

    revision B, extracted            records' reflectivity and clipped: setup   0.933 ns (slow), hold   0.342 ns (fast)
    round 2, repaired, estimate      records' reflectivity and clipped: setup   0.128 ns (slow), hold   0.468 ns (fast)
    global route, estimate           records' reflectivity and clipped: setup   0.478 ns (slow), hold   0.432 ns (fast)
    detailed route, round 0: 0 router markers, 0 antenna violations
    cells added 256, resized 0, moved 0, removed 0
    0 of 1666 clock nets with changed wiring
    revision C, extracted            records' reflectivity and clipped: setup  -0.901 ns (slow), hold   0.495 ns (fast)

The worst path ends in the rounding logic of lane 3::

     2    0.031    0.219    0.271    7.317 ^ g_lane_3_.u_output._296_/Y (sg13g2_nand2_1)
     5    0.060    0.847    0.791    8.108 v g_lane_3_.u_output.u_round._71_/Y (sg13g2_nand3_1)
     3    0.036    0.130    0.427    8.535 v rebuffer10065/X (sg13g2_buf_2)
     2    0.083    0.844    0.714    9.249 ^ g_lane_3_.u_output.u_round._89_/Y (sg13g2_nor3_2)
     1    0.012    0.223    0.322    9.571 v g_lane_3_.u_output.u_round._92_/Y (sg13g2_nor2_1)
     1    0.009    0.196    0.260    9.831 ^ g_lane_3_.u_output.u_round._93_/Y (sg13g2_o21ai_1)
                                    -0.901   slack (VIOLATED)

The truncated byte arrives at 7.317 ns as in revision B, so the old part of
the path is unchanged, and the four rounding gates and a buffer take
2.5 ns, 1.5 ns of it on two nets of 0.06 and 0.08 pF.

``signoff run signoff/rcal_revc.toml`` on this database:

.. list-table:: revision C against revision B
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision B (run 13)
     - revision C (run 14)
   * - worst setup, slow corner
     - +0.099 ns (range macro enable)
     - -0.901 ns (record bit 21 of lane 3), 9 endpoints, TNS -3.29 ns
   * - worst path into the record registers' changed bits
     - +0.933 ns (lane 1)
     - -0.901 ns (lane 3)
   * - hold, fast corner
     - +0.028 ns
     - +0.028 ns
   * - fanout over the kit's 8
     - none
     - 4 register outputs drive 9 pins
   * - equivalence
     - against the unchanged RTL
     - against the patched RTL, 6 of 6 items
   * - frozen against revision B
     - 
     - clock tree, outline, pins and ports unchanged
   * - ECO cells, sign-off ``eco_cells``
     - 535
     - 256, no antenna diode, no flop added
   * - nets rerouted
     - 839
     - 500
   * - placed cells, cell area
     - 57,511, 849,007 um2
     - 57,767, 851,438 um2
   * - power at the sustained burst, IR drop
     - 158.80 mW, 0.158% ``VDD``
     - 159.07 mW, 0.158% on the worse rail
   * - clock-pin slew, port register spread
     - 138.9 ps, 0.449 ns
     - 138.9 ps, 0.449 ns
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

The command gave ``SIGNOFF FAIL`` with 28 checks passed and ``slack``,
``electrical`` and ``record`` failed. The first two now stand in
``signoff/pending``, and the third asked for a ``--record`` run. That run
gave ``SIGNOFF OPEN`` with the same 28 checks passed and ``slack`` and
``electrical`` open, and its row is in ``runs/signoff.csv``.
The fanout misses come from the buffers between the register outputs and
the new gates: where an output of ``stage12_range_bin`` already drove 8
pins, its buffer became a ninth. Moving one older load, such as the scan
input of the next flop, behind that buffer would mend it, and is not done.

The own checks passed on this database: ``tests/revc_frozen`` (8 of 8
items: 256 cells changed, all in the fan-in of the record registers' changed
bits, 256 with antenna diodes), the floorplan check with the records north,
the largest insertion delay 2.965 ns, the outline, no TopMetal2, idle power
2.9% of the burst (3.34 of 114.05 mW), a shift through all nine chains, and
``tests/netlist_compare`` of the final netlist against the patched RTL on
rounding traffic, with 1,077 of 4,252 records changed in reflectivity and 59
clipped only by rounding against the truncating RTL. The four-state reset
simulation passes on revision C's synthesized netlist. On a final netlist,
revision A's included, it reports ``scan_out`` unknown after reset, because
the chains end on flops that no reset clears, so ``make revc-checks`` runs it
on the synthesized netlist as the own checks of revision A do.

Mutant draws
------------

The CI draw of ``signoff run signoff/rcal_revc.toml --only mutants``
(no seed) caught 28 of 30 and 19 of 20 of control logic, and held one mutant
on a changed line. Further draws ran with ``--seed``:

.. list-table:: mutants on the changed lines
   :header-rows: 1
   :widths: 12 58 30

   * - draw
     - mutant
     - verdict
   * - CI
     - ``rcal_round.sv`` line 15, a bit of ``range_bin`` inverted in the
       rounding shift
     - caught by ``test=rounding``
   * - seed 1
     - line 18, ``&truncated`` stuck at 0
     - caught
   * - seed 2
     - line 19, reflectivity bit 4 stuck at 0
     - caught
   * - seed 3
     - line 18, ``truncated_clipped`` inverted
     - caught
   * - seed 3
     - ``rcal_output.sv`` line 125, a bit inverted in the OR of the high
       bits
     - caught
   * - seed 4
     - line 15, the constant 0 of the shift inverted
     - caught
   * - seed 5
     - line 18, ``&truncated`` stuck at 1
     - caught

Seeds 2 to 4 were drawn again with the bench patch of commit 2eeba14 and
gave the same verdicts. Seed 4's survivor in the table writer, the active set never reset,
is caught since ``test=reset_clk`` resets with set 1 active. Seed 5's
survivor, the writer's bank enable held through a lookup grant, changes no
port trace, as the rcal verification plan describes.

Clean checkout of revisions A and B
-----------------------------------

A clean clone of commit 2eeba14, with ``build/`` empty, the locked limits
beside it and an empty environment, ran ``make finish revb`` on 7 threads in
93 minutes. Every stage's database from ``synth.v`` to ``final.odb`` equals
run 13's, and the final database, DEF, netlist and SPEF of both revisions
equal release 1.1's checksums::

    b50416da13532bc205e186eaecfd15f949c9595412a178db8d9cec7f09f241f5  build/rcal/final.odb
    10cc9e5463471eb16e53021a7dc98fb8f3c6a1a5e4de314507213f075de665e6  build/rcal_revb/final.odb

The revision C ECO did not run in that clone, and no ``make signoff`` of the
three revisions together was run.

What failed or went unchecked
-----------------------------

Setup into the record registers' changed bits and the fanout of four
register outputs are missed, and revision C is not signed off. The
revision C database was built on this machine's copy of run 13's revision B,
not from a clean checkout, and the hand-off views of revision C were not
written. The extracted timing of the ECO depends on the detailed router's
thread count: the same script gave -0.705 ns on 5 threads and -0.901 ns on
8, with identical global routes. The write check of ``test=registers`` under
lookups has not been seen to fail on a planted fault.
