Clean route
===========

The whole flow again from the floorplan, on the RTL of commit 1b6ef72, with
the fixes that run 06 called for (flow of commit ec2b4d2): rows clear of the
macros, wires estimated at the sign-off corners' scale, the core reset built
as a tree, a buffer at each scan port, the enable registers 0.35 ns late and
leaf clock buffers of size 4 and up. ``signoff run`` then ran whole on its
final database.

.. image:: rcal_place.png
   :width: 560

The placement of this run by fence: the west strip (green), the spine
(cyan), the east strip (yellow), the saturation channels (red) and the range
channels (green) between the macros of each pair, and the clock root at the
south end of the spine. The repair buffers in the gaps between pairs belong
to no fence (magenta).

Report lines
------------

::

    floorplan       die 2233.44 x 1595.16 um (1.400:1), starting utilization 53.0%
    core reset tree: 5443 registers, 4 levels, 780 buffers below u_reset._0_
    placement       setup WNS +0.077 ns (slow), hold WNS +0.041 ns (fast)
    estimate        global route overflow 0, setup WNS -0.414 ns; recovery +1.807 ns
    clock tree      largest insertion delay 2.809 ns, mean 2.432 ns; setup +0.049, hold +0.026 ns
    global route    setup WNS -0.612 ns, hold -0.283 ns; after repair +0.256 ns, +0.008 ns
    detailed route  0 router markers, 23 antenna nets, then 0 after one round of 535 diodes
    extracted       slow setup WNS +0.278 ns, hold +0.193 ns; fast setup +2.868 ns, hold -0.004 ns

    signoff         drc 0, lvs clean, routing 0 markers, ir 0.087% (1.04 mV), power 8.85 mW
    OPEN  slack       hold/func/fast: -0.0038 ns, write_data[11] to A_DIN[43]; 2 endpoints
    OPEN  electrical  slew: A_DIN[1] 0.672 ns, A_DIN[2] 0.658 ns (at most 0.595)
                      capacitance: hold7853/X 339.6 fF (at most 300) and 5 more
    OPEN  clocks      slew at typical: 153.73 ps (at most 150) on 6 read registers
    OPEN  gatesim     synth and final: test=workload seed 3, test=mixed seeds 1 to 3 and ones

Cause and fix
-------------

The rows now stop at the halos, and DRC, LVS and the router's own check
found nothing: the Metal1 rails, the via stacks over the macro pins and the
n-well spacing of run 06 are gone. The corner-scaled estimates put the
placement 0.39 ns behind where the nominal ones had put it, and repair then
met timing on them, so extracted setup came out at +0.278 ns where run 05
had missed by 0.574 ns. The core reset tree kept the worst recovery path
1.8 ns clear at the global-route estimate, against 4 ps for the string of
small buffers that fanout repair had built.

What is left comes after routing. Two write-data flops of the table writer
reach one set 1 macro through hold buffers whose long wires break the
macro's input slew and the buffers' capacitance limit, and still miss hold
by 4 ps at the fast corner. The clock slew misses sit on read registers of
two channels, where one leaf buffer drives eight registers strung along the
macro's pins. Both are repaired by the ECO stage that follows routing
(``flow/eco.tcl``, run 08).

The gate simulation fails as in run 06, on the final netlist as well as on
the synthesized one, at the same records. ``tests/netlist_compare`` finds
both netlists equal to the RTL cycle by cycle over 3,000 cycles.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 and 06
     - this run
   * - slow setup WNS, extracted
     - -0.574 ns
     - +0.278 ns
   * - fast hold WNS, extracted
     - -0.053 ns
     - -0.004 ns
   * - core reset recovery slack, estimate
     - +0.004 ns
     - +1.807 ns
   * - router markers
     - 13
     - 0
   * - DRC faults (M1.b, M2.b, NW.b1)
     - 672, 2, 780
     - 0
   * - LVS shorts
     - 2
     - 0
   * - largest insertion delay, slow
     - 2.902 ns
     - 2.809 ns
   * - port register spread, slow
     - 0.537 ns
     - 0.427 ns
   * - checks passed, whole sign-off
     - 15
     - 15, and 10 more whose every item passed but the pending row left
       from run 06

Not checked
-----------

The DRC deck's density rules were not run. The power figure is the bench
workload's average, which includes the idle gaps between its firings.
