The mended quiet count and the fill: a new layout of revisions A, B and C
=========================================================================

Two faults needed a new layout. An armed swap waited after ``QUIET`` was
raised during an idle gap, because the table writer's count of low
``pt_valid`` cycles stopped at the ``QUIET`` value in force and so restarted
from the old value when ``QUIET`` grew (rcal interface, section Set swap).
And the block missed the kit's density rules on Activ and Metal1 to Metal4,
which the sign-off DRC leaves out and ``make signoff`` did not run. Run 17
built revision A from the mended RTL (commit 72f7841) with the new fill
stage, and revisions B and C on it, in one working tree on 8 threads.

.. image:: rcal_route.png
   :width: 560

Revision A of run 17.

Quiet count
-----------

The count now stops only at 255, and ``quiet_last`` compares it with
``QUIET`` as before. ``test=swap`` gained the failing case: ``QUIET`` 4, a
burst of 10 beats, ``QUIET`` 126 written 330 cycles after the last beat, a
``CONTROL`` write naming the shadow set, ``STATUS`` read at once and a burst
that must use the new set. On the old table writer the run stops at:

.. code-block:: text

   edge 30265: STATUS 00000002 read by edge 30265, 22 edges after a CONTROL
   write naming set 1 (acknowledged by edge 30243): the swap is not applied

On the mended one all eleven bench runs pass, and ``signoff run --only
lock,design,bench,coverage,mutants`` passes with the three documented
survivors.

Placement on the new netlist
----------------------------

The mended netlist stopped the placement stage at its first repair pass:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance g_lane_2_.u_lane._6058_.

The cell stood in the spine at 50% local density. With the placer's debug
output, every fenced cell of the spine that the placer moved was searched
from a corner of its fence box (site 2918, row 416 and the like), not from
its own place, so that the corners filled up. Moving that one cell, clearing
its fence, a single box for the spine, one fence per box, a larger
displacement and ``-incremental`` all failed the same way. Without any
fence the placer legalized every cell at once (average 0.8 um, largest
109 um), and with the fences put back it then moved only the 347 cells that
stood outside their own fence, at most 137 um. ``flow/legalize.tcl`` does
exactly that, and only where the placer fails with DPL-0017. The place,
clock tree, routing and ECO stages call it. A build of the old RTL on the
same machine placed without the fallback, so the fault follows the netlist.

Fill
----

The flow's density fill left Metal2 at 23% and added no Activ fill. Square
fill kept 1 um from the wires reached Metal2 23.0% and Metal3 24.5% on
revision A, and 1.5 um squares 0.5 um from them 30.4% and 31.3%, because
with a keep-out on each side the routing blocks 42% of the area outside the
macros on Metal2 and 50% on Metal3. ``flow/fill.py`` therefore tiles: it
takes every 1 um square of the grid that lies wholly in the free region and
cuts the pieces larger than 5 um by leaving every sixth row or column
empty. At 0.6 um from the wires that gave Metal2 34.4% and Metal3 34.0%,
and at 0.45 um, just over the kit's 0.42 um, 36.8% and 35.9%. Metal4 keeps
0.6 um. Metal5 and TopMetal1 take spaced squares.

The first sign-off of the tiled fill failed DRC on both revisions:

.. code-block:: text

   fail rule/AFil.a: 263 of 'Max. Activ:filler width = 5.00'
   fail rule/M1Fil.a2: 8681 of '5.18. M1Fil.a2 : Max. Metal1:filler width is 5.0 um'
   fail rule/M2Fil.a2: 7091 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um'

``Region.with_bbox_width(0, limit)`` reads its second argument as the
inverse flag, so every piece was taken as small and none was cut, and the
densities of that build (Metal2 40.4%) were too high. The call now names
the flag, and the figures below come from the build after it.

.. list-table:: density of revision A, fill stage report
   :header-rows: 1
   :widths: 20 20 20 20

   * - layer
     - run 16
     - drawn, run 17
     - with fill, run 17
   * - Activ
     - 30.18%
     - 30.16%
     - 36.93%
   * - Metal1
     - 29.02%
     - 26.22%
     - 40.57%
   * - Metal2
     - 23.30%
     - 17.16%
     - 36.76%
   * - Metal3
     - 25.05%
     - 20.47%
     - 35.87%
   * - Metal4
     - 31.70%
     - 21.24%
     - 43.43%
   * - Metal5
     - 35.06%
     - 8.94%
     - 45.95%
   * - TopMetal1
     - 45.35%
     - 15.63%
     - 43.21%

The extracted parasitics do not include the fill, so the timing figures
below are those of the wires alone. The fill stands 0.45 um from Metal2 and
Metal3 wires, and its load on them was not estimated.

Insertion delay
---------------

The new clock tree put bank 2's saturation read registers, at the end of a
long leaf net along the macro pins, 3.013 ns after the clock port at the
slow corner, over the specification's 3.0 ns:

.. code-block:: text

   INSERTION FAIL: largest insertion delay 3.013 ns, over 3.0 ns

Taking a delay buffer out of the enable registers' branch, which
``flow/cts.tcl`` sets 0.35 ns late, did not change that figure and was
dropped. The ECO stage already gave a larger driver to a clock pin over its slew
limit. It now does the same for a clock pin that arrives after
``ECO_CLOCK_LATENCY``, 2.95 ns. Five read leaf buffers were upsized, and the
largest insertion delay is 2.987 ns.

Revision B
----------

``eco/revb.tcl`` ran unchanged on the new revision A, but for the fill,
which now comes after the stream. It added 538 buffers on the record and
credit wires and 276 antenna diodes, moved no cell, and left every clock
net of revision A wired as it was:

.. code-block:: text

   revision B, extracted          setup WNS   0.128 ns, TNS     0.00 ns (slow); hold WNS   0.045 ns, TNS    0.00 ns (fast)
   revision B, extracted            records  setup   0.810 ns (slow); hold   0.269 ns (fast),   0.680 ns (slow)
   0 of 1661 clock nets with changed wiring

Revision C
----------

The first stage of revision C placed, repaired and routed the rounding
logic, but left lane 1's record paths at -0.479 ns, against -0.090 ns on
the earlier revision B. The four sizing passes gave -0.303, -0.138, -0.083
and -0.076 ns, and ``eco/revc.mk`` stopped, as it must when no pass holds:

.. code-block:: text

   rounding cells legalized at most 439.9 um from their lane's record bit 23
   lane 2: record bits at 2204.7, 1036.6 um; rows within 60 um filled to 85.6%
   sizing pass 4 short: setup -0.076 ns, records -0.076 ns, floor 0.020 ns

The worst path runs from ``g_lane_1_.u_output.stage12_range_bin[0]_reg``
through eleven ``buf_16`` that repair strung on a new net (1.5 ns) to the
rounding cells and back to ``record[18]``. Rounding cells stand up to
440 um from their lane's record registers, and the rows beside the record
bits of lanes 2 and 3 are 80 to 86% full with revision B's record buffers.
Why lane 1's path, whose rows are 51% full, needed the string was not
analysed, and nothing was mended in run 17.

Results
-------

.. list-table:: revisions A and B, run 16 and run 17
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 16, A and B
     - run 17, A
     - run 17, B
   * - setup, slow corner (ns)
     - +0.099
     - +0.128
     - +0.128
   * - hold, mode ``func``, fast corner (ns)
     - +0.028
     - +0.045
     - +0.045
   * - hold, mode ``shift``, fast corner (ns)
     - +0.075, +0.076
     - +0.006
     - +0.008
   * - largest insertion delay (ns)
     - 2.965
     - 2.987
     - 2.987
   * - clock-pin slew, typical corner (ps)
     - 138.9
     - 146.2
     - 146.2
   * - port registers around the mean (ns)
     - 0.452, 0.449
     - 0.412
     - 0.405
   * - cells as placed
     - 56,708, 57,511
     - 56,438
     - 57,254
   * - static IR drop, ``VDD``
     - 0.131%, 0.158%
     - 0.149%
     - 0.221%
   * - kit's density rules
     - 9 broken
     - met but TM2.c
     - met but TM2.c
   * - ``signoff run --record``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks

``signoff run --release`` then gave ``SIGNOFF PASS`` on revision A (30
checks) and revision B (31 checks). Every own check of both revisions and
every fault case passed, the kit's density rules on each final GDS and
their fault case on revision A's stream among them:

.. code-block:: text

   TM2.c     left to the SoC: 1 markers, 0.00 to 0.00%
   density: every rule of the block met
   INSERTION PASS: largest insertion delay 2.987 ns, at most 3.0 ns
   POWER PASS: idle standard-cell power 3.4840 mW is 0.0314 of the burst's 111.0897 mW (at most 0.15)

What was not run or not met: ``make signoff`` from a clean checkout on this
layout, revision C's sign-off (no database), an estimate of the fill's load
on the wires, and a mend of the detailed placer's fault, which
``flow/legalize.tcl`` only works round.
