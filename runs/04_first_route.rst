First detailed route
====================

The first global and detailed route of revision A, on the clock tree of run
03 (RTL of commit 1b6ef72), with 7 threads. Routing converged but the stage
failed after it, so no routed database was kept.

Global routing used the layer adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 above, and found no overflow::

    Metal2   191647  101509  52.97%  0 / 0 / 0
    Metal3   366983  170555  46.47%  0 / 0 / 0
    Metal4   469476  144492  30.78%  0 / 0 / 0
    Metal5   621559   98685  15.88%  0 / 0 / 0
    Total   1649665  515241  31.23%  0 / 0 / 0

Detailed routing reached 13 to 16 router markers within its first passes
and then held there for the rest of its 64 iterations, ending with 12, in
55 minutes of elapsed time. It used 366,098 vias, no TopMetal1 or TopMetal2
wire, and left 26 nets with antenna violations::

    [INFO DRT-0199]   Number of violations = 12.
    cpu time = 05:59:12, elapsed time = 00:55:28, peak = 4277.24 (MB)
    [INFO ANT-0002] Found 26 net violations.

The script then stopped on its own Tcl error while reading the router's
marker file (``expected floating-point number``), and make deleted the
incomplete database. The markers and antenna nets are now read by the
routing stage itself, which removes the wires of the marked nets, repairs
the antennas with diodes and routes those nets again for up to three rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - global-route overflow
     - 0
   * - router markers after 64 iterations
     - 12
   * - antenna nets after detailed routing
     - 26
   * - detailed routing time, 7 threads
     - 55 min

Not checked
-----------

No routed timing, GDS or sign-off run came from this attempt. Most of the
64 iterations made no progress after the first dozen: a smaller iteration
count with repair rounds that reroute only the marked nets should reach the
same result sooner, but that was not measured here.
