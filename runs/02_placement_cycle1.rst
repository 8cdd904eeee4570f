Placement after the cycle 1 changes
===================================

The RTL of commit 1b6ef72, placed by the flow of commit eb91418. The flow
now repairs timing at placement and keeps the macro halos clear, and it met
the placement target of WNS no worse than -0.36 ns at the slow corner.

Cause and fix
-------------

The first placement missed by 1.02 ns because the range banks' address
mux and three enable paths sat behind the grant logic and the 1.9 mm
crossing (see the record of the first placement). The mux moved into the
banks, the enables were widened to a superset taken from flops and the
``pt_valid`` pin, and the placement stage gained ``repair_timing`` for setup
at the slow corner and for hold at the fast corner.

The halos were also made hard. Each macro column is rounded outward to its
placement site, so that every halo is at least 40 um, and hard blockages
cover the halo bands after global placement. The global placer counts a hard
blockage against the area of every fence, which stopped it with GPL-0301, so
the blockages are lifted while it runs. The halos lie outside every fence,
so nothing lands there meanwhile. The 518 port buffers, which belonged to no
fence and had landed in the halos, are fenced by the side of their pin.

Report lines
------------

::

    repair_design       setup WNS  -0.163 ns, TNS -0.36 ns (slow); hold WNS 0.047 ns (fast)
    repair_timing setup setup WNS   0.068 ns, TNS  0.00 ns (slow); hold WNS 0.047 ns (fast)
    repair_timing hold  setup WNS   0.089 ns, TNS  0.00 ns (slow); hold WNS 0.045 ns (fast)
    global route estimate: usage 29.93%, overflow 0
    global route estimate setup WNS -0.467 ns, TNS -2.12 ns (slow); hold WNS -0.040 ns (fast)

The worst paths are inside lane 3, whose cells spread over the whole width of
the spine. The range fraction of stage 4 selects the partial product rows of
two reductions and fans out to about 48 gates some 360 um away, and the
crossbar select of stage 3 drives the range word registers beside range bank
3, 2.0 to 2.3 mm from it.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - cells, synthesis, no buffers or ties
     - 43,934
     - 43,942
   * - cells, placed
     - 52,529
     - 52,422
   * - cell area, placed
     - 772,748 um2
     - 773,628 um2
   * - slow setup WNS, placed
     - -1.021 ns (repair_design only)
     - +0.089 ns
   * - fast hold WNS, placed
     - -0.018 ns
     - +0.045 ns
   * - global-route estimate overflow
     - 1
     - 0
   * - slow setup WNS at the estimate
     - -3.615 ns
     - -0.467 ns
   * - cells in the macro halos
     - 781
     - 0

Floorplan figures of this run: die 2,222.88 by 1,587.60 um (1.400 to 1),
core 2,202.72 by 1,564.92 um, 697,053 um2 of cells after scan swap with
1,133,598 um2 of macros for a starting utilization of 53.1%. The west strip
is 63.84 um, the spine 648.48 um and the east strip 136.80 um wide, each set
for 49.6% density from its measured cell area. The pair gap is 71.56 um. The
west strip holds 55.1% after repair, the spine 52.9%, the east strip 52.5%,
and the channels 17.5 to 21.9%. Runtime on 8 threads: synthesis 27 s, global
placement 70 s, repair_design 543 s, repair_timing 152 s.

Not checked
-----------

Hold repair ran before the clock tree, on ideal clocks. The step that removes
chains of rebuffer cells never ran, because setup repair left none. The
slack at the global-route estimate is 0.11 ns short of the placement target,
and the two lane 3 paths above are the ones to watch through the clock tree
and routing.
