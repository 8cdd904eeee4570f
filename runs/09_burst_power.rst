Power and IR drop at the sustained burst
========================================

The ``power`` and ``ir`` checks of run 08 took their activity from the whole
``test=workload`` run, 26,177 cycles that are mostly the table load through
the register port and the gaps of 140 to 260 cycles between firings. The
power figure, 8.85 mW, was therefore an average over a mostly idle block,
and the IR drop that sign-off computes at that power was about a
seventeenth of the drop at the burst's current. The idle target was read two
ways, 2.9% of a continuous burst and 44% of the workload's average.

Cause and fix
-------------

The rcal specification (section Power) now defines the sustained burst and
the idle state once. ``test=workload`` ends with a burst of 1,400 beats back
to back, four points a beat on distinct banks, with every credit returned
within two cycles, and prints ``FIGURE burst_start_ns`` and ``FIGURE
burst_end_ns`` around its 1,000 settled cycles. ``[power]`` in
``signoff/rcal.toml`` names these two figures as ``from_ns`` and ``to_ns``,
so ``power_mw`` and the drop are figures of the burst. ``tests/idle_power``
simulates the same burst and the same idle state on the final netlist.

Both checks ran again on the final database of run 08 (RTL 1b6ef72, flow
a89d3e4), bench of commit 158bba0, with the feed points of
``signoff/rcal_sources.toml``: 232 on ``VDD`` and 240 on ``VSS``, where the
SoC's TopMetal2 straps, 200 um apart, cross the block's TopMetal1 straps.
The command was ``signoff run signoff/rcal.toml --only power,ir``.

Report lines
------------

::

    PASS power: 156.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD: 0.12867 % (at most 3), 1.54 mV at u_ingress._1231_ (69.71, 1051.17)
    drop/VSS: 0.13033 % (at most 3), 1.56 mV at clock_delay_ungated_99 (71.404, 170.477)
    static, with ideal supplies: VDD at the 232 points of power.sources; VSS at the 240 points of power.sources

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - whole workload (run 08)
     - sustained burst
   * - power window
     - 26,177 cycles
     - 1,000 cycles, 189,707 to 196,850 ns
   * - ``power_mw``
     - 8.85
     - 156.52
   * - of which macros
     - 1.35
     - 44.27
   * - of which clock network
     - not recorded
     - 32.30
   * - ``VDD`` drop
     - 0.088%, 1.05 mV
     - 0.129%, 1.54 mV
   * - ``VSS`` drop
     - 0.07%, 0.79 mV
     - 0.130%, 1.56 mV
   * - idle standard cells over burst standard cells (``tests/idle_power``)
     - 2.9% (3.33 of 116.45 mW)
     - 3.0% (3.33 of 111.52 mW)

The drop rose far less than the power. Both worst points lie in the west
strip beside the clock root, whose tree runs in the idle gaps as well as in
the burst, and the lane current in the spine is spread over many TopMetal1
straps. The standard-cell share of the sign-off figure, 112.25 mW, is within
0.7% of the burst that ``tests/idle_power`` simulates. The first and second
halves of a longer burst gave 111.54 and 111.68 mW, so the 1,000-cycle window
has settled.

Not checked
-----------

Current density in the grid is not judged by the command and was not
checked here. The macro power comes from the kit's typical Liberty view of
the SRAM, and is an estimate to that extent.
