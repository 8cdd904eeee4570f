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

Not yet run
-----------

Gate-level simulation of the synthesized and final netlists and the power
run on the final netlist belong to the whole sign-off run, which needs the
routed database.
