Clock tree
==========

The first clock tree of revision A, built by ``flow/cts.tcl`` on the placed
database of run 02 (RTL of commit 1b6ef72). It met the insertion limit and
setup and hold at ideal-routed parasitics, and decided the shape of the tree.

Cause and fix
-------------

The tree builder alone cannot see the plan's structure: seven branch gates
at the root, each driving a region up to 2.4 mm away, and a fanout limit of
8 on every clock net. The script therefore places the root buffer above the
``clk`` pin in the clock-root fence, the seven gates in a row above it with
each enable register beside its gate, and builds each branch's trunk itself.
The sinks of a branch are split by fence and then halved along the longer
side until a tap serves at most 64 registers. Trunk nodes are merged where
both subtrees see the same wire length, repeaters are placed every 400 um
or less, and only the leaf trees below the taps are left to
``clock_tree_synthesis -clk_nets``. Skew left over between branches is
taken out by chains of small delay buffers ahead of the early taps.

The enable registers are clocked 0.5 ns later than the rest of the tree,
because their inputs come from across the die while their outputs reach
only the gate beside them, which latches on the next edge. The SDC is read
again once the tree is final, so that the port budgets count from the
built tree's mean arrival.

Report lines
------------

::

    after the tree        setup WNS -0.264 ns, TNS -0.77 ns (slow); hold WNS -0.061 ns, TNS -0.52 ns (fast)
    after setup repair    setup WNS  0.011 ns, TNS  0.00 ns (slow); hold WNS -0.061 ns, TNS -0.52 ns (fast)
    after hold repair     setup WNS  0.031 ns, TNS  0.00 ns (slow); hold WNS  0.021 ns, TNS  0.00 ns (fast)
    hold buffers 196
    slew, capacitance and fanout violations: 0, 0, 0
    trunk buffers 238, taps 104, delay buffers 189

.. list-table:: insertion delay at the slow corner (ns)
   :header-rows: 1

   * - branch
     - sinks
     - min
     - mean
     - max
   * - ingress
     - 469
     - 2.295
     - 2.359
     - 2.408
   * - lanes 0 to 3
     - 893 each
     - 2.274
     - 2.322 to 2.364
     - 2.460
   * - read (macros and read registers)
     - 409
     - 1.866
     - 2.346
     - 2.493
   * - output
     - 852
     - 2.286
     - 2.356
     - 2.417
   * - ungated
     - 200
     - 2.328
     - 2.364
     - 2.902
   * - all ``clk`` sinks
     - 5,502
     - 1.866
     - 2.345
     - 2.902
   * - ``regclk``
     - 89
     - 0.453
     - 0.461
     - 0.474

The largest insertion delay, 2.902 ns on the seven enable registers, is
within the limit of 3.0 ns. Every gate lies within 55 um of the root and
every enable register within 59 um.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 02)
     - clock tree
   * - slow setup WNS
     - +0.089 ns
     - +0.031 ns
   * - fast hold WNS
     - +0.045 ns (ideal clocks)
     - +0.021 ns
   * - largest insertion delay, slow
     - none
     - 2.902 ns

Output budget of revision B
---------------------------

The second review feared that the record register's insertion delay would
leave revision B too little time for the output path. Port budgets count
from the mean clock arrival at the port registers, so the path was timed on
a clock tree built by the same script from an earlier placement (RTL of
commit 12870a8, whose output stage is unchanged since), once with revision
A's output delay and once with revision B's 3.57 ns, at the slow corner::

    rec_data[38] (output)   required 6.48   actual 3.89   slack 2.58   (2.86 ns, revision A)
    rec_data[38] (output)   required 5.80   actual 3.89   slack 1.90   (3.57 ns, revision B)

    2.419 ^ g_lane_0_.u_output.record[38]_reg/CLK   clock network delay (propagated)
    3.309 ^ g_lane_0_.u_output.record[38]_reg/Q
    3.885 ^ output2293/X (sg13g2_buf_1)

The insertion delay of 2.42 ns appears at both ends of the path and cancels.
Revision B keeps 1.90 ns for the longer wire to the north edge, which is
about 0.8 mm from the record registers.

Not checked
-----------

The slack is on placement parasitics with propagated clocks, not on routed
wires. The read branch spreads by 0.63 ns, because the macro clock pins sit
at the channel mouths while the read registers are inside the channels; its
effect on the read path has not been studied. Clock-pin slew at each corner
was not measured. The tree was built in 346 s and the stage took 506 s on 7
threads.
