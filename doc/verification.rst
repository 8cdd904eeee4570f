rcal verification
=================

rcal is verified by one self-checking top-level bench, ``rcal_tb``, written
from the rcal interface against a reference model, ``rcal_model``. The model
computes every record field from the point and the table words with the
arithmetic of the interface, section Calibration, and predicts the grant
cycle of every point from the bank rule and the credit count. The bench
loads the tables only through the register port, checks all 48 bits of every
record at its predicted cycle on its own lane, and fails on a missing,
early, late or extra record. A watchdog ends every run.

Runs
----

The bench has eleven runs, which together take about 3 s.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - cases
   * - ``test=workload``
     - twelve firings of 32 or 64 beats on distinct banks with idle gaps;
       prints the throughput and latency figures and gives the activity for
       power
   * - ``test=conflicts``
     - all 256 bank patterns of a beat, two to four lanes on one bank,
       back-to-back beats, empty beats, short credits
   * - ``test=credits``
     - credits up to 200 cycles late over 40 bursts, exhausted credits,
       credits returned to a full count, ``rst_n`` in mid-burst with a
       packetizer model that checks its depth
   * - ``test=registers``
     - every register, unnamed addresses, table halves and address aliases,
       shadow reads while lookups hit their bank, an access waiting for a
       swap, a withdrawn swap
   * - ``test=swap``
     - a ``CONTROL`` write at every clock offset of a burst, with ``QUIET``
       of 8, 3 and 20 and gaps just below it, gaps at and above ``QUIET``, and
       a swap armed while credits are exhausted and beats are held
   * - ``test=extremes``
     - extreme ranges, widths, peaks, flags, temperatures, gains and slopes,
       and a sweep of one channel over the edge and the middle of every range
       bin at constant reflectivity, within 1 LSB and the stated
       interpolation error of a real-valued calculation
   * - ``test=reset_clk``
     - ``rst_n`` alone in mid-burst, and at its minimum length in every
       ``regclk`` cycle of a table write, a table read and a ``CONTROL``
       write, with an access in the first cycle after it ends
   * - ``test=reset_reg``
     - the same sweeps for ``reg_rst_n`` alone, and accesses dropped while
       they wait
   * - ``test=reset_start``
     - a random start state, both resets at their minimum lengths together,
       each alone, and overlapping
   * - ``test=idle``
     - single beats after 1, 2, 3 and 50 idle cycles, late credits over 16
       bursts, a table write, swap and burst between firings
   * - ``test=mixed``
     - conflicts, late credits, table traffic, swaps and temperature changes
       together

The findings of the design review are covered by named assertions, which the
review table cites: ``r1_*`` to ``r6_*``, ``record_matches_model``,
``grant_round_timing``, ``sustained_burst_rate``, ``table_read_waits_for_bank``,
``table_access_waits_for_swap``, ``table_readback``, ``swap_order`` and
``reset_first_beat``. The RTL itself asserts that the credit count never
exceeds ``CREDITS`` (``r4_credit_bound``), that the table writer drives one
bank at a time and never swaps during an access, and that the register port
has one access outstanding.

Results
-------

These figures come from ``signoff run signoff/rcal.toml --only
lock,design,bench,coverage,mutants`` on commit 406d2c7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - result
     - bar
   * - runs passing
     - 11 of 11
     - all
   * - throughput, ``test=workload``
     - 4.00 points per cycle
     - at least 4.0
   * - latency, ``test=workload``
     - 13 cycles
     - at most 16
   * - line coverage
     - 100%
     - 90%
   * - branch coverage
     - 98.9%
     - 90%
   * - mutants caught, all modules
     - 28 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 14 of 20

The two branches not reached are the ``test_mode`` arms of the reset
multiplexers, which only scan test uses.

Surviving mutants
-----------------

Each survivor was read, and each is listed with the reason no test of the
bench can catch it, or the reason it is not caught yet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reason
   * - ``u_writer.write_data`` loaded when ``table_issue`` is low instead of
       high
     - The write data is held stable while the request is high, so a load
       in every other cycle of the request leaves the same value. It changes
       no output.
   * - ``u_writer.upper_half`` loaded in every cycle
     - The same reason: the address is stable through the request.
   * - ``SCE`` of the ingress clock gate inverted
     - In functional mode this only keeps the ingress branch clocked, which
       changes power and no output.
   * - ``!swap_apply`` stuck at 1 in the swap hold
     - The hold then stays high for one cycle after the swap, and
       ``pt_ready`` stays low for one more cycle. The interface does not fix
       how long ``pt_ready`` stays low around a swap, so the bench does not
       check it. This is a weakness of the bench.

A mutant of the quiet counter's fourth bit survived until the swap run gained
its ``QUIET`` of 20, which now catches it.

Gate-level simulation
---------------------

Sign-off runs the bench on the synthesized and the final netlist with a
zero-delay model of the cells. On the synthesized netlist of RTL commit
1b6ef72, ``test=workload`` with seed 3 and ``test=mixed`` with seeds 1 to 3
fail at a single record each, a reflectivity one or a few codes off, and
every other run passes (run record 06). Each failing record belongs to a
point whose lane took the board temperature in the same cycle in which
``temp_valid`` loaded a new one. The lanes are clocked behind their clock
gates and the temperature registers by the free-running clock. In the
command's model the gated registers take the value that the free-running
registers write at the same edge, where the language's event order gives
them the old one: the gated clock is a continuous assignment of the clock
and the gate's latch, and it changes before any nonblocking assignment
takes effect. The same flattened netlist passes all four runs when every
flop has a clock-to-output delay of 1 ps. This is listed as an open item of
the command. ``tests/netlist_compare`` stands in for it: the RTL and each
netlist run side by side on the same traffic and temperature loads, and
their port traces must be equal.

Own checks
----------

These scripts measure what the sign-off command does not. Each fails when it
cannot run, and each has a fault case that must make it fail.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - what it measures
     - fault case
   * - ``flow/check_floorplan.tcl``
     - utilization, outline, keep-outs, pin sides, macro orientation, scan
       chains, routing layers, strip density, macro stack fit
     - a rotated macro, a wire on TopMetal2, an open chain
   * - ``flow/check_reset_fanin.tcl``
     - every register in the fan-in of a macro write pin or clock gate
       enable is cleared by the core reset (design review R5 and S3)
     - five netlist edits, among them a table-writer flop cleared by
       ``rst_n`` and ``pt_ready`` driving a write enable, and a missing or
       empty netlist
   * - ``tests/reset_xsim``
     - a four-state Icarus simulation of the synthesized netlist in which no
       control output is unknown after both resets
     - the clear of ``pt_ready``, ``reg_ack`` or a credit count flop tied
       off, and a missing or empty netlist
   * - ``tests/scan_shift``
     - a shift through each of the nine chains
     - a register or a gate left out of shift, and a shortened chain
   * - ``tests/netlist_compare``
     - the RTL in Verilator and the synthesized or final netlist in Icarus,
       with a 10 ps clock-to-output on the kit's flop models, on 3,000 cycles
       of bursts, gaps, bank conflicts, late credits and temperature loads
       from a generator that both simulators draw alike; every port at
       every cycle must match
     - a reflectivity bit stuck at 0
   * - ``tests/final_layout/insertion.tcl``
     - the largest clock insertion delay at the slow corner, on the final
       database and its extracted parasitics, at most 3.0 ns
     - the clock root buffer swapped for the weakest buffer under a heavier
       load
   * - ``tests/final_layout/outline.tcl``
     - a 1.4 to 1 outline within 0.005 and 53% starting utilization within
       half a point, from the scan-swapped netlist and the final core
     - a die 5% taller
   * - ``tests/final_layout/tm2_spacing.py``
     - TopMetal2 lines at least 5 um apart where one is wider than 5 um and
       they run side by side for more than 50 um, as the kit's TM2.bR
       states, on the GDS
     - a written layout with two such lines 4 um apart, and one 5 um apart
       that must pass
   * - ``tests/idle_power``
     - idle standard-cell power at most 15% of that of a sustained burst,
       from two 1,000-cycle Icarus windows of the final netlist read into
       the power report at the typical corner with extracted parasitics
     - the burst measured as the idle window

The burst window of ``tests/idle_power`` offers a beat of four points on
distinct banks in every cycle and returns each credit in the next cycle.
It starts 200 cycles into the burst and must take at least 900 beats. The
idle window starts 200 cycles after the last beat, when the pipeline has
drained and the branch gates have closed, and must see no record. The
tables are filled with random words before reset, so that no unknown value
reaches the lanes.

On the final database of run 08 the own checks gave a largest insertion
delay of 2.920 ns at the slow corner, an outline of 1.400 to 1 at 53.0%
starting utilization, no TopMetal2 shape, 3.33 mW of idle standard-cell
power against 116.45 mW in the burst window (2.9%), and a final netlist equal
to the RTL over 3,000 cycles with 4,252 records and 205 temperature loads.
Each fault case failed as it must.

The idle limit is read against a continuous burst. Against the bench
workload's average power, 7.50 mW of standard cells over a window that
includes the idle gaps between its twelve firings, the idle window is 44%,
and the limit is not met under that reading.

The SDC sets no clock-path transition limit, so no own clock-slew check is
needed. The command judges clock-pin slew at the typical corner against
150 ps.
