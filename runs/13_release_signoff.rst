Release 1.1 sign-off from a clean checkout
==========================================

Run 13 is the hand-off run of release 1.1. A clean clone of commit 5f1ee69,
with ``build/`` empty and the locked limits beside it as CI has them, ran
``make signoff`` on 8 threads under ``env -i`` with an empty home folder.
It stopped at the clock tree stage, because that commit removed the
mirroring script but left it in the stage's recipe. The clone was brought
to commit 08f5055, which fixes the recipe, and ``make signoff`` ran again.
It kept synthesis to placement by their hashes and built the rest of
revision A, revision B and the views of both, ran the whole sign-off of
both levels with ``--record``, the own checks on each final layout and
every fault case. ``signoff run --release`` ran on each level beside it,
on revision B once its database was built and on revision A once its
sign-off was recorded. The second ``make signoff`` ran from 04:28 to 06:56
UTC, with a second build of revision A beside it until 05:15, and ended with
``signoff: 8 passed, 0 failed``. ``git status`` of the clone then showed
only ``runs/signoff.csv``, which the ``--record`` runs rewrite.

.. image:: rcal_route.png
   :width: 560

Revision A of run 13.

Repeatability
-------------

Run 08 and run 10 built revision A from the same commit and the same
inputs, and their figures differed from global routing on. The databases of
both runs were compared stage by stage by checksum. They are equal up to
placement, and the clock tree stage's database is the first that differs.
Its DEF differs only in the orientation of two chained delay buffers::

    run 08   clock_delay_lane0_2 sg13g2_buf_4 + PLACED ( 1079040 37800 ) FS
             clock_delay_lane0_3 sg13g2_buf_4 + PLACED ( 1079040 41580 ) FN
    run 10   clock_delay_lane0_2 sg13g2_buf_4 + PLACED ( 1079040 37800 ) S
             clock_delay_lane0_3 sg13g2_buf_4 + PLACED ( 1079040 41580 ) N

The orientations come from ``optimize_mirroring``, the last step of the
stage, and every later stage followed from them. Four reruns of the stage
from run 10's placed database, on 8, 8, 4 and 1 threads, all gave run 10's
database, so neither the thread count nor an unpinned input caused it.
Moving the step into a session of its own, which read the stage's database
from disk, did not fix it either. On one database the step gave run 08's
orientations from a working shell and run 10's under ``env -i``, the same
each time. A variable of 10 bytes added to the bare environment kept run
10's orientations, and one of 100 or 1,000 bytes gave run 08's, while the
locale had no effect. The step's result thus follows the memory layout of
the process, which the size of its environment shifts.

The clock tree stage no longer mirrors cells (commit 08f5055), which costs
0.8% of half-perimeter wire length at that stage. Placement keeps its
mirroring step, whose database was the same in every run, under both
environments. Run 13 and a second rebuild of revision A at the same commit
from a working shell (not under ``env -i``), both on 8 threads, gave these
databases:

.. list-table:: SHA-256 of each stage's output, first 16 digits, run 13 and the second rebuild
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - run 13, ``env -i``
     - second rebuild, working shell
   * - synthesis netlist (``synth.v``)
     - ``713fb60ec1e58505``
     - ``713fb60ec1e58505``
   * - floorplan (``floorplan.odb``)
     - ``6a9053b1759c2f9f``
     - ``6a9053b1759c2f9f``
   * - scan (``scan.odb``)
     - ``51d83265d4fb81a3``
     - ``51d83265d4fb81a3``
   * - power grid (``pdn.odb``)
     - ``4768eade9e17e36c``
     - ``4768eade9e17e36c``
   * - global placement (``global_place.odb``)
     - ``d570992f2ca97cbd``
     - ``d570992f2ca97cbd``
   * - placement (``place.odb``)
     - ``63f6ffc0d15f0d52``
     - ``63f6ffc0d15f0d52``
   * - clock tree (``cts.odb``)
     - ``6c109732892ad006``
     - ``6c109732892ad006``
   * - routing (``route.odb``)
     - ``dc11d1d944aa76a4``
     - ``dc11d1d944aa76a4``
   * - ECO stage (``eco.odb``)
     - ``697a7316dfbeefd6``
     - ``697a7316dfbeefd6``
   * - final database (``final.odb``)
     - ``b50416da13532bc2``
     - ``b50416da13532bc2``
   * - final DEF (``final.def``)
     - ``d5484fd3b3e7f0f6``
     - ``d5484fd3b3e7f0f6``
   * - final netlist (``final.v``)
     - ``441cbc8abdc03a21``
     - ``441cbc8abdc03a21``

Every stage's output is the same in both.

Delivered databases
-------------------

``make release-checksums`` prints SHA-256 sums of each revision's final
database, DEF and netlist, which carry no date, and of its SPEF without the
date line. The GDS carries the date it was written and is not summed. Run
13 printed::

    b50416da13532bc205e186eaecfd15f949c9595412a178db8d9cec7f09f241f5  build/rcal/final.odb
    d5484fd3b3e7f0f662436b52d2884cfe9db4045210ab2dad1a21bb8be7930d7e  build/rcal/final.def
    441cbc8abdc03a215baee3c2a29caf6f73a9c79db71976139a2aba242e6d773c  build/rcal/final.v
    70dc11b26b18b559e7bb382dac9696a40baf4c70618c4ddde73fffe68478b83c  build/rcal/final.spef without its date line
    10cc9e5463471eb16e53021a7dc98fb8f3c6a1a5e4de314507213f075de665e6  build/rcal_revb/final.odb
    7bd42eceb37ad9cca9571989f00e5cbf65b196e70872683708fd7f4d9ce45f77  build/rcal_revb/final.def
    ea4c8f27f11b0d1c8c4c3c0567b2562c5f874309c0a8ffe5b6805a369a95ce08  build/rcal_revb/final.v
    84192a636a807bab142053789a69da21fb062fbb14fcb1f4aaed9646ab916270  build/rcal_revb/final.spef without its date line

Results
-------

.. list-table:: run 13, both revisions
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - revision A
     - revision B
   * - verdict of ``make signoff``'s sign-off run
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks
   * - verdict with ``--release``
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 31 checks
   * - setup, slow
     - +0.099 ns, ``u_writer.active_set_reg`` to ``A_MEN`` of
       ``g_bank_0_.u_range_bank.u_set1.u_macro``
     - +0.099 ns, the same path
   * - hold, fast
     - +0.028 ns, ``u_writer.write_data[15]_reg`` to an SRAM write data
       pin
     - +0.028 ns, the same path
   * - worst record output, slow
     - +2.554 ns, on the east edge
     - +0.864 ns, on the north edge
   * - scan shift, setup and hold
     - +24.056 ns, +0.075 ns
     - +24.044 ns, +0.076 ns
   * - port registers around the mean ``clk`` arrival, slow
     - 0.452 ns around 2.372 ns
     - 0.449 ns around 2.375 ns
   * - clock-pin slew, typical
     - 138.9 ps
     - 138.9 ps
   * - power at the sustained burst
     - 156.59 mW
     - 158.80 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.131% and 0.123%
     - 0.158% and 0.123%
   * - placed cells, cell area
     - 56,708, 839,782 um2
     - 57,511, 849,007 um2
   * - ECO cells (sign-off ``frozen``), clock nets with changed wiring
     - 
     - 535 of at most 1,500, and 268 antenna diodes; 0 of 1,666
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

The own checks passed on both final layouts, and each fault case failed as
it must. ``tests/revb_frozen`` passed all seven items, among them::

    PASS  clock wiring: 1666 clock nets, all 44126 wires, vias and patches identical
    REVB FROZEN PASS: 7 items

The largest insertion delay is 2.965 ns at the slow corner in both
revisions. Idle standard-cell power is 3.0% of the sustained burst in
revision A (3.34 of 111.58 mW) and 2.9% in revision B (3.34 of 113.78 mW).
The final netlist of revision A equals the RTL over 3,000 cycles with 4,252
records.

Failed or unchecked
-------------------

The first ``make signoff`` of the clone stopped at the clock tree stage, as
described above, so synthesis to placement come from that attempt at commit
5f1ee69, whose scripts for those stages are the same as at 08f5055. The
``--release`` run of revision B ran before ``make signoff`` had recorded
revision B, so its record check compared against run 10's record, within
the 2% that the record allows. The kit's density rules were not run. The
router's own check of the restored clock wiring was run on run 12's trial,
not on run 13, where the sign-off DRC of the GDS is clean. Placement keeps
its mirroring step. Its database was the same in every run and under both
environments, but that step was not shown to be free of the same fault.
Revision A's setup slack is +0.099 ns, against +0.278 ns in run 08, since
the clock tree is no longer mirrored; its largest insertion delay, 2.965 ns,
is 35 ps under the 3.0 ns limit.
