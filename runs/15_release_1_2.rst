Release 1.2: revision C closed and all three revisions from a clean checkout
============================================================================

Run 15 closes the setup miss that kept revision C from sign-off in run 14,
and is the hand-off run of release 1.2. The revision C script now runs in
two stages. The first places and repairs the rounding logic on estimates
and routes it, as in run 14 with three changes. The second sizes the gates
on the worst paths into the record registers on the extracted parasitics of
the routed database, and routes their nets again. A clean clone of commit
5459797 then built revisions A, B and C and their views with ``make
signoff``, signed off all three levels, and ran ``signoff run --release`` on
each level after its record. Revisions A and B are release 1.1's databases.
Revision C of the clean run is not the database of the development build,
because the first stage of its ECO does not repeat (see Repeatability of
revision C).

.. image:: rcal_revc_route.png
   :width: 560

Revision C. The picture is rewritten by each release and now shows the
database of run 16.

Causes
------

Three causes were read from the paths of run 14's database and of the
trials below.

The estimates read the unchanged logic too fast. On run 14's database the
truncated byte of lane 3 arrived at 5.615 ns on the global route estimate
and at 7.317 ns extracted, and the clock arrival at the record register was
1.729 ns against 2.230 ns. Repair saw about 1.2 ns more time for the
rounding logic than there was, and stopped early. A repair on the extracted
parasitics of revision B cannot be had from ``repair_timing``, which stopped
with a segmentation fault whenever a SPEF had been read, with and without
estimates for the new nets.

The buffer between a register output and its new loads stood at the middle
of the loads. On lane 3 the wire of ``stage12_range_bin[0]`` grew from 375
to 586 um, and the old part of the path lost 0.22 ns. Where that output
already drove 8 pins, the buffer was a ninth.

The new wires in lane 3 detour. The rows within 60 um of the record bits
are 86% full, mostly with revision B's record repeaters and diodes, so the
rounding cells spread over about 100 um, and the global router took some of
their nets west around the full columns, one from 130 um of pin spread to
422 um of wire.

Fix
---

``eco/revc.tcl`` now gives the ECO's nets every layer's whole capacity,
places each register output's buffer beside the register, and moves the
scan input of the next flop behind that buffer where the register already
drove 8 pins. Only shift mode reads that pin. The first stage's repair aims
1.5 ns above zero, which covers the estimate's error on the unchanged logic.

``eco/revc_size.tcl`` reads the routed database and its extracted
parasitics. A size change keeps every wire, so the timing of each swap is
that of the wires as routed. Each round takes the worst path into the
record registers and gives every gate on it the larger size that helps that
path most. Any new cell may change size. An older gate may only where the
larger cell fits where the smaller one stands, clear of other cells and of
the guard around the clock wiring, so no older cell moves. Registers keep
their size. The sizing aims 0.4 ns above zero and stops when the worst path
gains nothing more.

The scan input moved in the first stage made each of the four buffers
drive 9 pins, antenna diodes aside. The second stage therefore adds, after
the sizing, a second buffer beside each of those registers, which drives the
first buffer and the scan input. Each register output, and each buffer,
then drives 8 pins or fewer. The stage then legalizes only the added
buffers and the resized cells, removes the wires of every net on a changed
cell, and routes them with the clock wiring as obstructions, as the first
stage does.

The forecast of the sizing is exact for the wires it keeps, but the router
that reconnects the resized cells also moves neighbouring wires. In the
second sizing pass of the trials below, the wire of an older gate of lane 0
that no change touched grew from 0.057 to 0.076 pF, and the forecast of
+0.200 ns came out at -0.210 ns. Both stages run on 8 threads whatever
``THREADS`` is, since the detailed router's result can follow its thread
count. The second stage gave the same result on 4 and on 8 threads.

Trials
------

Each trial ran on run 13's revision B. The slack is that of the record
registers' changed bits at the slow corner, extracted. The second to the
fifth trial ran the first stage alone on 4 threads, the sixth and seventh a
sizing stage on the fourth's database, also on 4 threads.

.. list-table:: trials of run 15
   :header-rows: 1
   :widths: 56 22 22

   * - ECO
     - records, extracted (ns)
     - cells with diodes
   * - run 14's script, 8 threads
     - -0.901
     - 256
   * - every layer's whole capacity
     - -0.488
     - 256
   * - and each register output's buffer beside the register, a scan
       input behind it
     - -0.403
     - 289
   * - and repair aiming 1.5 ns above zero
     - -0.252
     - 368
   * - and strings of four or more new rebuffer cells removed, repair
       without buffering
     - -0.503
     - 329
   * - the fourth, then new cells sized on the routed parasitics
     - -0.050
     - 368
   * - the fourth, then new cells and older gates in place sized
     - +0.160
     - 376
   * - both stages on 8 threads, sizing to 0.15 ns; four buffers drive 9
       pins
     - +0.142
     - 373
   * - and the second buffers added before the sizing
     - -0.228
     - 377
   * - the second buffers added after the sizing, every new cell free in
       legalization
     - -0.068
     - 377
   * - only the added and resized cells legalized, 4 and 8 threads alike
     - -0.027
     - 377
   * - a second sizing pass on that database
     - -0.210
     - 380
   * - sizing to 0.4 ns, 4 and 8 threads alike (committed)
     - +0.090
     - 377

The last row is the development build of the release commit. The fifth trial removed a string of 12 buffers that repair had put on the
clip signal of lane 0, 1.4 ns of delay over 300 um. Without them the
unbuffered wires were slower still, so repair keeps its strings. The
ninth trial timed the sizing with the second buffers' nets unextracted, so
it forecast +0.060 ns.

Revision C
----------

The figures below are those of the clean run. The ECO adds 372 cells and
resizes 7 older gates. Each lane has the 55 cells of ``rcal_round`` (220
in all), 4 buffers between its product and bin registers and the rounding
logic (16), and repair added 98 buffers on the new nets (39 ``buf_1``, 16
``buf_2``, one ``buf_4``, 29 ``buf_8`` and 13 ``buf_16``). Four second
buffers stand beside the ``stage12_range_bin[0]`` registers, and 34 antenna
diodes beside gates at the end of long new wires. The sizing stage gave 10
cells a larger size. Three are new, and seven are older gates on the worst
paths, each grown in place: five fan-out buffers (``fanout3310``,
``fanout3312``, ``fanout3364`` and ``fanout3928`` to ``buf_2``,
``fanout3390`` to ``buf_4``) and one ``nand2`` each in the shift and clip
logic of lanes 0 and 3. No older cell moved, and no flop was added. The
scan inputs of four flops now hang on the second buffers. The stages
report::

    routed, unsized, extracted       records' reflectivity and clipped: setup  -0.157 ns (slow), hold   0.484 ns (fast)
    10 cells sized up in 8 rounds, 7 of them older gates in place
    sized, routed parasitics         records' reflectivity and clipped: setup   0.162 ns (slow), hold   0.484 ns (fast)
    4 buffers added ahead of the register outputs' buffers and their scan inputs
    14 cells resized or moved; 36 nets routed again
    detailed route, round 0: 0 router markers, 0 antenna violations
    cells added 372, resized 7, moved 0, removed 0
    0 of 1666 clock nets with changed wiring
    revision C, extracted          setup WNS   0.099 ns, TNS     0.00 ns (slow); hold WNS   0.028 ns, TNS    0.00 ns (fast)
    revision C, extracted            records' reflectivity and clipped: setup   0.101 ns (slow), hold   0.482 ns (fast)
    ECO cells with antenna diodes: 379

The worst path into the record registers ends in lane 0's record bit 19.
Its bin register drives 8 pins, and the path passes three fan-out buffers,
one of them resized, the old shift and clip logic, and four rounding gates
with one of repair's buffers::

     8    0.088    0.564    0.719    3.189 ^ g_lane_0_.u_output.stage12_range_bin[0]_reg/Q (sg13g2_sdfrbpq_1)
     ...
     8    0.030    0.061    0.195    4.103 v fanout3390/X (sg13g2_buf_4)
     ...
     2    0.022    0.293    0.261    6.781 ^ g_lane_0_.u_output._291_/Y (sg13g2_nand2_1)
     7    0.059    0.845    0.823    7.604 v g_lane_0_.u_output.u_round._71_/Y (sg13g2_nand3_1)
     3    0.035    0.515    0.616    8.221 ^ g_lane_0_.u_output.u_round._72_/Y (sg13g2_nor3_2)
     2    0.016    0.179    0.280    8.501 v g_lane_0_.u_output.u_round._74_/Y (sg13g2_a21oi_2)
     5    0.042    0.053    0.205    8.706 v rebuffer10179/X (sg13g2_buf_8)
     1    0.017    0.309    0.145    8.850 ^ g_lane_0_.u_output.u_round._87_/Y (sg13g2_o21ai_1)
                                     0.101   slack (MET)

The rounding logic takes 0.83 ns of the 0.93 ns that the record registers'
changed bits had in revision B. The worst path of the block stays
revision B's, with +0.099 ns, so the ECO takes nothing of the block's setup
margin and nothing of the clock tree's: the largest insertion delay stays
2.965 ns.

Repeatability of revision C
---------------------------

Revisions A and B repeat exactly, but revision C's ECO does not. The
development build of commit 5459797 and the clean run built the first
stage from the same revision B, netlist and settings on 8 threads, and
their databases differ. Two further runs of that stage on the clean run's
inputs differed from both.

.. list-table:: revision C on release 1.1's revision B, 8 threads unless given
   :header-rows: 1
   :widths: 40 30 30

   * - build
     - records, routed and unsized (ns)
     - records, final (ns)
   * - development build, working shell
     - -0.076
     - +0.090
   * - clean run, ``env -i``
     - -0.157
     - +0.101
   * - copy of the clean run, working shell
     - -0.107
     - not run
   * - copy of the clean run, ``env -i``
     - -0.197
     - not run
   * - nets sorted by name, ``env -i`` and working shell, 4 threads
     - -0.090
     - not run
   * - nets sorted by name, ``env -i``, both stages
     - -0.090
     - -0.059

The four runs print the moved scan inputs in different orders, and every
figure before that line is the same. ``eco/revc.tcl`` buffers the register
outputs in the order of ``lsort -unique`` over the nets' handles. A handle
is the object's address, which changes with the memory layout of the
process, so the input buffers are numbered and inserted in a different
order each run, and placement and routing follow from their names. Sorting
the nets by name removes the difference: the first stage with that change
gave the same database under ``env -i`` and in a working shell on 4
threads, and again on 8 threads. Its sizing stage forecast +0.199 ns, but
the routing of the resized cells' nets and one round of antenna repair left
-0.059 ns after extraction, so that change alone does not close revision C.
It is not part of release 1.2, whose revision C is the clean run's database
as signed off.

Clean checkout
--------------

A clean clone of commit 5459797, with ``build/`` empty, the locked limits
beside it as CI has them and an empty home folder, ran ``make signoff`` on 8
threads under ``env -i`` from 19:30 to 00:35 UTC and ended with ``signoff: 11
passed, 0 failed``. Revision A took 81 minutes, revision B 14, revision C 24
with its synthesis, and the views of the three revisions 9. The sign-off
runs with ``--record`` took 30, 30 and 42 minutes, and the own checks with
their fault cases 75 minutes. ``signoff run --release`` ran on 4 threads
on each level as soon as ``make signoff`` had recorded it, beside the next
part, and took 19, 21 and 52 minutes. Trials of revision C's ECO (see
above) ran beside the sign-off runs. ``git status`` of the clone then showed only
``runs/signoff.csv``, which the ``--record`` runs rewrite.

Every stage's database of revision A, from ``synth.v`` to ``final.odb``,
equals run 13's table. ``make release-checksums`` printed::

    b50416da13532bc205e186eaecfd15f949c9595412a178db8d9cec7f09f241f5  build/rcal/final.odb
    d5484fd3b3e7f0f662436b52d2884cfe9db4045210ab2dad1a21bb8be7930d7e  build/rcal/final.def
    441cbc8abdc03a215baee3c2a29caf6f73a9c79db71976139a2aba242e6d773c  build/rcal/final.v
    70dc11b26b18b559e7bb382dac9696a40baf4c70618c4ddde73fffe68478b83c  build/rcal/final.spef without its date line
    10cc9e5463471eb16e53021a7dc98fb8f3c6a1a5e4de314507213f075de665e6  build/rcal_revb/final.odb
    7bd42eceb37ad9cca9571989f00e5cbf65b196e70872683708fd7f4d9ce45f77  build/rcal_revb/final.def
    ea4c8f27f11b0d1c8c4c3c0567b2562c5f874309c0a8ffe5b6805a369a95ce08  build/rcal_revb/final.v
    84192a636a807bab142053789a69da21fb062fbb14fcb1f4aaed9646ab916270  build/rcal_revb/final.spef without its date line
    a971bd907b0868393d91863856ebdc21f8f86aebe6db528bf22cb483496ab739  build/rcal_revc/final.odb
    e6d905927cd5183173f0b887425262b1d29d3457211ecd1fbf681abc8095fb36  build/rcal_revc/final.def
    4f27873f892d90b99e0b5689070d791a77ca381604b3a3d6fb4fe9c12a469987  build/rcal_revc/final.v
    8b23e0d59bda8486c1a85c27631239856c5c29f807d34987742b69f92aa05759  build/rcal_revc/final.spef without its date line

The eight sums of revisions A and B equal release 1.1's list in run 13, so
both revisions are release 1.1's databases. Revision C's are those of
release 1.2.

.. list-table:: run 15, the three revisions
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - revision A
     - revision B
     - revision C
   * - verdict of ``make signoff``'s sign-off run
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
     - +0.099 ns, the same path
   * - hold, fast
     - +0.028 ns, ``u_writer.write_data[15]_reg`` to an SRAM write data
       pin
     - +0.028 ns, the same path
     - +0.028 ns, the same path
   * - worst record output, slow
     - +2.554 ns, on the east edge
     - +0.864 ns, on the north edge
     - +0.827 ns, on the north edge
   * - scan shift, setup and hold
     - +24.056 ns, +0.075 ns
     - +24.044 ns, +0.076 ns
     - +24.043 ns, +0.077 ns
   * - port registers around the mean ``clk`` arrival, slow
     - 0.452 ns around 2.372 ns
     - 0.449 ns around 2.375 ns
     - 0.447 ns around 2.377 ns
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
     - 0.160% and 0.123%
   * - placed cells, cell area
     - 56,708, 839,782 um2
     - 57,511, 849,007 um2
     - 57,883, 853,167 um2
   * - ECO cells (sign-off ``frozen``), clock nets with changed wiring
     - 
     - 535 of at most 1,500, and 268 antenna diodes; 0 of 1,666
     - 345 of at most 1,500 against revision B, and 34 antenna diodes; 0
       of 1,666
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0

The own checks passed on the three final layouts, and each fault case
failed as it must. ``tests/revc_frozen`` passed all eight items against
revision B, among them::

    PASS  clock wiring: 1666 clock nets in both, the same pins, all 44126 wires, vias and patches identical
    PASS  ECO cells: 379 changed cells, 345 in the rounding cones, 34 outside them, each an antenna diode or a repair buffer, no older cell rewired outside the cones
    PASS  ECO size: 379 cells added, resized, moved or removed with antenna diodes, 345 without (limit 1500)
    REVC FROZEN PASS: 8 items

The largest insertion delay is 2.965 ns at the slow corner in all three
revisions. Idle standard-cell power is 3.0% of the sustained burst in
revision A (3.34 of 111.58 mW), and 2.9% in revisions B (3.34 of
113.78 mW) and C (3.34 of 114.20 mW). The final netlist of revision A
equals the RTL over 3,000 cycles with 4,252 records. That of revision C
equals the patched RTL over the same traffic, in which 1,077 records carry
another reflectivity than revision A's and 59 are clipped only by the
rounding.

Failed or unchecked
-------------------

Revision C's ECO does not repeat, as described above. A rebuild of the
release commit gives another revision C, which must be signed off again,
and which may miss setup: before the sizing, the four builds ranged from
-0.076 to -0.197 ns.

The sizing stage forecasts exactly only the wires that it keeps. The router
that reconnects the resized cells also moves neighbouring wires, which cost
up to 0.4 ns in the trials above, and the stage does not time those moves
before it writes the database. Repair's rebuffer strings stay on the new
nets. The fifth trial showed the unbuffered wires to be slower, but no trial
replaced such a string with fewer, larger buffers.

All three revisions keep the largest insertion delay of 2.965 ns, 35 ps
under the limit of 3.0 ns.

The locked limits of revision C are copied unchanged. Their title comment
names the saturation floor, the first change proposed for revision C, which
rounding replaced (design review C1). The limits themselves are revision
B's, and this record measures against them. The write check of
``test=registers`` under lookups has still not been seen to fail on a
planted fault. The kit's density rules were not run.
