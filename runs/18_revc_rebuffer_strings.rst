Revision C without rebuffer strings, and the clean checkout
===========================================================

Run 17 laid out revisions A and B anew and signed them off, but revision
C's ECO on the new revision B ended its four sizing passes at -0.076 ns
into lane 1's record bit 18. Run 18 finds the cause in the ECO's first
stage, mends it in ``eco/revc.tcl`` (commit 513c6c9) and builds and signs
off the three revisions from a clean checkout.

.. image:: rcal_revc_route.png
   :width: 560

Revision C of run 18.

Cause
-----

The worst path of run 17 ran through a string of rebuffer cells between
lane 1's old gate ``_251_`` and the rounding cell ``u_round._74_``:

.. code-block:: text

     2    0.037    0.359    0.366    6.474 v g_lane_1_.u_output._251_/Y (sg13g2_nand2_1)
     1    0.020    0.060    0.264    6.738 v rebuffer9921/X (sg13g2_buf_4)
     1    0.033    0.044    0.140    6.878 v rebuffer9917/X (sg13g2_buf_8)
     1    0.033    0.035    0.125    7.003 v rebuffer9908/X (sg13g2_buf_16)
     ...
     2    0.023    0.032    0.120    8.183 v rebuffer9896/X (sg13g2_buf_16)
     5    0.038    0.276    0.251    8.434 ^ g_lane_1_.u_output.u_round._74_/Y (sg13g2_a21oi_2)

Setup repair in the first stage had strung 13 cells one behind another on
that net, and legalization had scattered all of them within 100 um of
``_251_``, so the string went back and forth and took 1.5 ns once routed.
The final database of run 17 held ten such strings of 2 to 13 cells in
the four lanes, eight of them on nets from the old gates ``_251_``,
``_268_``, ``_281_``, ``_291_`` and ``_296_`` into the rounding cells and
two between rounding cells. The sizing stage changes only cell sizes, so
it could not take them out.

Fix
---

After each repair round the first stage now removes every new rebuffer
cell that another new rebuffer cell drives, so that the first cell of each
string drives all of its loads, and repairs again by sizing alone. The
loads move to the removed cell's input net by hand. ``remove_buffers``
stopped the incremental global router with GRT-0703 at that point. A
first trial that also removed the first cell of each string left the old
``nand2_1`` gates driving the long wires, and the routed record slack fell
to -0.797 ns, so the first cell stays.

.. code-block:: text

   round 1, repaired, estimate      records' reflectivity and clipped: setup  -0.044 ns (slow), hold   0.430 ns (fast)
   round 1, 33 chained rebuffers removed records' reflectivity and clipped: setup   0.192 ns (slow), hold   0.430 ns (fast)
   round 2, 19 chained rebuffers removed records' reflectivity and clipped: setup   0.153 ns (slow), hold   0.437 ns (fast)
   routed, unsized, extracted       records' reflectivity and clipped: setup  -0.153 ns (slow), hold   0.441 ns (fast)
   sizing pass 1 held: setup 0.128 ns, records 0.177 ns, floor 0.020 ns

The trial on 4 threads and the build on 8 threads gave the same figures at
every step. The first sizing pass grew four older gates of lane 1
(``_117_`` and ``_252_`` from ``inv_1`` to ``inv_4``, ``fanout3384`` from
``buf_1`` to ``buf_8`` and ``fanout3381`` to ``buf_2``) and added the four
second buffers beside the ``stage12_range_bin[0]`` registers that keep
each of their nets at 8 pins or fewer. The stage's report calls all four
gates grown in place, but the legalization of the resized and added cells
moved ``_252_`` one row up (3.8 um, flipped). Sign-off therefore counts it
both as resized and as moved (274 ECO cells), and ``tests/revc_frozen``
counts it once, as resized (273 cells without the antenna diodes). The worst
path into the record registers now ends in lane 1's record bit 18 with
+0.177 ns, and the worst path of the block is revision B's, +0.128 ns.

.. list-table:: revision C, run 17 and run 18
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 17
     - run 18
   * - records after the first stage's repair, estimate (ns)
     - -0.170
     - +0.153
   * - records at global route, estimate (ns)
     - +0.476
     - +0.783
   * - records, routed and unsized, extracted (ns)
     - -0.479
     - -0.153
   * - sizing passes
     - 4, none held (-0.303, -0.138, -0.083, -0.076)
     - 1, held
   * - records after sizing, extracted (ns)
     - -0.076
     - +0.177
   * - setup of the block, extracted (ns)
     - -0.076
     - +0.128
   * - cells added and resized, antenna diodes included
     - 356 and 7
     - 299 and 4

Clean checkout
--------------

A clean clone of commit 491ee4c, with ``build/`` empty, the locked limits
beside it as CI has them and an empty home folder, built revisions A and B
under ``env -i`` on 8 threads with ``make finish`` and ``make revb``
(revision A in 72 minutes with its fill, revision B in 14). The clone was
then brought to commit 513c6c9, which changes only ``eco/revc.tcl``, and
``make signoff`` ran in it from 21:51 to 23:58 UTC (127 minutes). It found revisions A
and B up to date, built revision C in 21 minutes (its synthesis, first
stage, one sizing pass and fill) and the views of the three revisions, and
ended with ``signoff: 14 passed, 0 failed``. The ``--record`` runs took 22,
22 and 45 minutes, and the three ``--release`` runs side by side 12, 12 and
37 minutes. The own checks with their fault cases took 50 minutes.

``make release-checksums`` printed:

.. code-block:: text

   4e2a0ba3077bae1d48e3bd24f1e52cf8cfe9c71bf2cd004171ee5ebb9fc9dbf9  build/rcal/final.odb
   4d51a762ffbbb132930bf7026f835858c5d7adf42ed2a08861ab9b8d91645fa5  build/rcal/final.def
   68073c08671b5df6679d0971b33ddf78bdb39110c654c28d1f645692066afba2  build/rcal/final.v
   3674c56ae476a34e3ec48a617f72a443b837b6c2910ca0e1615c550901319812  build/rcal/final.spef without its date line
   e591b981c74261f0a659f21fd13005252a34fa688751fa96857d7cd96ac294e7  build/rcal_revb/final.odb
   9beb56cf00a3da600f6455ee7100900ba5f09242ea1b8cebbe0b6abebcd74b52  build/rcal_revb/final.def
   39e74a64328e5bfbe724badfc3ba41abc6c22b61513d6770c3b7815c895d27a8  build/rcal_revb/final.v
   fabc2095d01424b280aeb0940a5a3ddf7a3045bd1389e1a6226776117122ba86  build/rcal_revb/final.spef without its date line
   6338b6914fa144d639bd2c3d7a2ad0e8c7af3d75a22183518a0212eb6d5fb370  build/rcal_revc/final.odb
   c0b8a374982f699220d1066bd0595c062b3cfd8de5723a692b016216f962c038  build/rcal_revc/final.def
   bcd90d2e1b67c1ac972f48d5f35dd19e5713906934c15f71938823ae35582ef4  build/rcal_revc/final.v
   4efaef04339b28a24f0ae80adc1f97a34a402c4f9755caecceb0378e63bd83b8  build/rcal_revc/final.spef without its date line

The eight sums of revisions A and B equal those of run 17's working tree,
and the four of revision C those of its development build, so the
sign-off runs of that tree judged the same databases. In the development
tree revision C gave ``SIGNOFF PASS`` with ``--record`` (30 checks) and
``--release`` (31), as in the clean clone.

.. list-table:: run 18, the three revisions, sign-off of the clean clone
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
     - +0.128 ns
     - +0.128 ns
     - +0.128 ns, ``u_bridge.access_address[10]_reg`` to
       ``u_bridge.read_data[22]_reg``
   * - hold, fast, mode ``func``
     - +0.045 ns
     - +0.045 ns
     - +0.045 ns
   * - hold side, fast, mode ``shift``
     - +0.006 ns
     - +0.008 ns
     - +0.008 ns, removal from ``rst_n`` at ``u_reset.u_port_sync``
   * - port registers around the mean ``clk`` arrival, slow
     - 0.412 ns
     - 0.405 ns
     - 0.404 ns
   * - clock-pin slew, typical
     - 146.2 ps
     - 146.2 ps
     - 146.2 ps
   * - largest insertion delay, slow
     - 2.987 ns
     - 2.987 ns
     - 2.987 ns
   * - power at the sustained burst
     - 156.04 mW
     - 158.29 mW
     - 158.60 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.149%, 0.107%
     - 0.221%, 0.108%
     - 0.221%, 0.108%
   * - idle standard-cell power
     - 3.1%
     - 3.1%
     - 3.1%
   * - cells as placed
     - 56,438
     - 57,254
     - 57,553
   * - ECO cells by sign-off's count
     - 
     - 538
     - 274
   * - kit's density rules
     - met but TM2.c
     - met but TM2.c
     - met but TM2.c

Fill load
---------

The fill stands 0.45 um from the Metal2 and Metal3 wires and is not in the
extracted parasitics. ``make fill-load`` (``flow/fill_load.py`` and
``flow/fill_load.tcl``) reads the fill of Metal1 to Metal5 from a final
GDS, adds it to a copy of the database as wires of one ground net, extracts
that copy with the kit's rules and times both parasitics in mode ``func``.
Its extraction without the fill reproduces ``final.spef`` line for line. A
grounded fill bounds the load of a floating one from above.

.. code-block:: text

   build/rcal/final.spef: 625.5 pF on the nets, nominal
   build/rcal/fill_load/with_fill.spef: 683.3 pF on the nets, nominal
   final        setup WNS 0.128 ns, TNS 0.00 ns (slow); hold WNS 0.045 ns (fast)
   with_fill    setup WNS -0.077 ns, TNS -0.09 ns (slow); hold WNS 0.063 ns (fast)

Revisions B and C give the same worst slacks (TNS -0.10 and -0.15 ns). The
worst path in each is the register port's crossing from
``u_bridge.access_address[10]_reg`` on ``regclk`` to
``u_bridge.read_data[11]_reg`` and ``read_data[22]_reg`` on ``clk``, which
its maximum delay of 7.143 ns times, through a string of ``buf_1`` fan-out
buffers with 0.06 to 0.15 pF each. Under the bound the path from
``pt_valid`` to lane 3's enable register falls to -0.013 ns in revisions B
and C, and lane 1's record bits to -0.037 ns in revision C.
Nothing was changed for it in run 18, and the load of the floating fill
itself was not computed.

What was not run or not met: the block's timing with its real fill load is
not known, only the bound above. The sizing stage's fit test did not keep ``_252_`` in place,
since the legalization after it moves resized cells too, and its report
still calls every grown older gate in place. The detailed placer's fault on
the fences is still only worked round by ``flow/legalize.tcl``. The margins
of 13 ps on the insertion delay, 3.8 ps on the clock-pin slew and +0.006 ns
on shift hold are unchanged.
