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
     - twelve firings of 32 or 64 beats on distinct banks with idle gaps,
       then the sustained burst of the rcal specification, section Power;
       prints the throughput and latency figures and the two edges that
       bound the burst's power window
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
       a swap armed while credits are exhausted and beats are held; ``pt_ready``
       and the set of every beat around each swap, edge by edge. A swap armed
       after ``QUIET`` was raised from 4 to 126 in a longer idle gap must show
       in ``STATUS`` at once and in the set of the next burst's records.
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

``swap_ready_timing`` holds every swap of ``test=swap``, ``test=idle`` and
``test=mixed`` to the rcal interface, section Set swap. The bench logs
``pt_valid``, ``pt_ready`` and the model's front from the ``CONTROL`` write to
the end of the swap. The write takes effect at some ``clk`` edge between the
request and its acknowledge, so the bench tries each such edge, derives the
hold edge ``h`` from ``QUIET`` and ``pt_valid``, and the apply edge ``a``
from the model's front. One of them must explain every logged edge:
``pt_ready`` low from ``h + 1`` to ``a + 1``, elsewhere high exactly after an
edge with ``pt_valid`` high wherever the front was empty, and every beat
taken up to ``h`` calibrated with the old set and every later beat with the
new one. In ``test=swap`` 133 swaps are explained this way, and in 7 of them
a beat is offered while the swap holds ``pt_ready`` low, in the cycle after
the hold edge or the one after that. A withdrawal after the swap has taken
hold is specified but not exercised by the bench.

Results
-------

These figures come from ``signoff run signoff/rcal.toml --only
bench,coverage,mutants -j 4`` on commit b8e27e5.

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
     - 19 of 20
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

A mutant of the quiet counter's fourth bit survived until the swap run gained
its ``QUIET`` of 20, which now catches it. The mutant with ``!swap_apply``
stuck at 1 in the swap hold keeps ``pt_ready`` low for one cycle more after
each swap. It survived while the interface left that length open, and
``test=swap`` has caught it since the interface gave the edges and
``swap_ready_timing`` checks them.

Revision C
----------

Revision C's bench is the bench of revisions A and B with a patch,
``eco/revc_bench.patch``, which make applies to a copy together with the
patch of the RTL. In the copy the model computes ``q = ((product << 2k) +
2^23) >> 24`` at full width for every record, and a twelfth run,
``test=rounding``, reaches each case of the rounding rule on every lane and
bank and under every condition of the pipeline. Its cases are, for each ``k``
from 0 to 15, a product whose rounding bit is 0 and, for ``k`` up to 11, one
whose rounding bit is 1, a truncated 255 that rounds up for ``k`` from 2 to
11, a product of 0, and the largest product, 16,376 squared, at ``k`` of 0, 1
and 2. At ``k`` of 0 the largest product plus 2^23 overflows 28 bits, which
checks that the sum is formed at full width. The rounding bit is always 0
for ``k`` of 12 or more, and no truncated 255 exists at ``k`` of 0 or 1,
where ``q`` is at most 15 and 63. The conditions are distinct banks, shared
banks, full throughput, a credit stall, and a set swap to each set. The run
finds each point's peak by bisection on the model's product, counts every
record by the case and conditions it met, and fails unless all 4,032
combinations of case, condition, lane and bank are reached. Every record is
checked bit for bit against the model, as in every other run.

``signoff run signoff/rcal_revc.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit 2eeba14 passes: 12 of 12
runs, 4.00 points per cycle and 13 cycles of latency in ``test=workload``,
100% of lines and 98.9% of branches, both arms of the new selects in
``rcal_round`` and of the changed select in ``rcal_output``, 28 of 30 mutants
and 19 of 20 of control logic. Its three survivors are those of revisions A
and B, listed below. The draw holds one mutant on a changed line, an
inverted bit of ``range_bin`` in the rounding shift, which ``test=rounding``
catches.

The draw is fixed by the text of the RTL, so further draws were run outside
CI with ``--only mutants --seed N`` for seeds 1 to 5. They held six more
mutants on changed lines, and every one was caught: the AND of the truncated
result stuck at 0 and at 1, the truncated clip inverted, a reflectivity bit
stuck at 0, a constant of the rounding shift inverted, and a bit inverted in
the OR of the high bits of the shifted product. Run record 14 lists the
seeds and verdicts.

The seeded draws also left survivors in logic that revision C does not
change, and the patch gives the bench checks for those that an output can
show. ``test=credits`` returns one and then two credits to a full count and
requires exactly ``CREDITS`` records from the held beats. ``test=swap`` sets
``QUIET`` to 250 and arms swaps after 300 and 430 idle cycles.
``test=registers`` reads ``TEMP_REF`` and ``QUIET`` with set 1 active, and
writes shadow words of every bank while lookups hit each bank in every cycle,
then reads them back. ``test=reset_clk`` resets the ``clk`` domain with set 1
active and a burst offered through the reset, and requires set 0 in
``STATUS`` and in every record after it. Seed 4's survivor, the active set
never reset, is caught by the last check. Seed 5's survivor, the bank enable
of the table writer held through a lookup grant
(``rcal_table_writer.sv`` line 147), survives. The macro enable is formed in
the table bank from the select and write lines, so the write still reaches
the shadow macro in its first cycle and the mutant only writes the same word
again. Its port traces in ``test=registers``, ``test=swap``,
``test=reset_clk`` and ``test=reset_reg`` equal those of the design.

``make revc-registers-fault`` plants a fault for the write check under
lookups. It builds the bench of the patched copy twice, once unchanged and
once with table banks that let a write yield to a lookup as a table read
does, and runs ``test=registers`` on each. The unchanged copy must pass,
and the faulty one must stop on a table word read back with another value.
In run 16 it stopped at edge 10,355 on word 10 of bank 0 in set 0. The case
runs outside CI and ``make signoff``, since the two builds of the bench take
about 13 minutes.

Own checks of revision C
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/revc_frozen`` compares revision C's final database with revision
B's. It checks the same flops by name, the macros in place, identical supply
wires and vias, every clock net wired alike shape for shape with the same
pins, unchanged register-port cells, and every pin shape. It then lists
each cell that the ECO added, resized, moved or removed. A change inside the
fan-in of the four lanes' record registers' reflectivity and clipped bits is
the change of function. Outside it, only an antenna diode or a repair buffer
is allowed. A repair buffer must take its input from that fan-in and leave
every older pin it drives with the same source. An older cell outside the
fan-in that now reads another source fails the check. The ECO's cells are
counted with the antenna diodes, against 1,500. Its fault cases include a
renamed and an added flop, a moved macro, a shifted supply stripe and clock
wire, a moved bridge cell and pin, a resized, removed or rewired cell outside
the fan-in, a buffer on an unrelated net, diodes that carry the count over
its limit, and a missing, empty, unreadable or bare database.

``tests/netlist_compare`` runs revision C's final netlist against its RTL
with ``+rounding``, a traffic in which a range bin is drawn for every point
and channels 60 to 63 carry a unit gain and range terms of 2^(20 - 2k), so
that the rounding bit is often set and some truncated results are 255. The
truncating RTL of revisions A and B runs the same traffic, and the check
fails unless some records gain one in reflectivity and some are clipped only
by rounding, with no other field changed. On revision C's synthesized
netlist 1,077 of 4,252 records differ in reflectivity and 59 are clipped
only by rounding. The default traffic of revisions A and B is unchanged.

Revision C's final layout also gets the floorplan check with the records on
the north edge, the insertion delay, outline, TopMetal2 and idle power
checks and a shift through every scan chain, and its synthesized netlist
the four-state reset simulation. On a final netlist, revision A's as well,
that simulation reports ``scan_out`` unknown after reset, because the scan
chains end on flops that no reset clears, so it is judged on the
synthesized netlist. On the databases of runs 14 and 15 every one of these
checks passed, and ``tests/netlist_compare`` of the final netlist gave the
same 1,077 and 59 records as the synthesized one.

Gate-level simulation
---------------------

Sign-off runs the bench in Verilator on the synthesized and the final
netlist, with every cell written from Liberty as a continuous assignment or
a process and no delays, each run from three random starts and from all
ones.

With the bench of commit 36567ac, ``test=workload`` with seed 3 and
``test=mixed`` with seeds 1 to 3 and from all ones failed on both netlists
at one record each. The failing runs were replayed from the ``.cmd`` files
beside the logs, with a bench-side module that prints netlist signals 1 ps
before and after every edge of ``clk``. In ``test=mixed`` with seed 1,
``temp_valid`` rises at a falling edge with 0x58 in the low byte of
``temp_data`` and is high at rising edge 8928. In the RTL,
``u_temperature.temperature`` takes 0x58 at edge 8928. In both netlists
the temperature registers keep 0x8d at edge 8928 and take 0x58 at edge
8929, so lane 2 loads -115 instead of +88 into
``stage5_temperature_difference``, and the record checked at edge 8938 has
a reflectivity of 225 where the model expects 217.

The cause is the enable multiplexer in front of each temperature register,
an ``sg13g2_mux2_1`` selected by ``temp_valid`` (``u_temperature._29_``
drives bit 0), whose output still held 0x8d 1 ps before edge 8928. The
model that Verilator generates updates a continuous assignment only after
a process that it knows as a writer of one of its inputs has run. The bench
wrote ``temp_valid`` and ``temp_data`` from static tasks of its ``bench``
class, which the scheduler does not count as writers, so the multiplexers
were updated only after the next rising edge of ``clk``, a reset edge or
power-on. The RTL is not affected, because the enable is read inside the
register's own process. In the replays, moving the temperature registers
behind a clock gate of their own left the same five failures, while the
multiplexer written into the register's process, 1 ps clock-to-output on
every flop, or the two inputs driven from a process of the bench module
each made all 44 runs on the synthesized netlist pass.

Every input that the class tasks write (``rst_n``, ``reg_rst_n``,
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``temp_valid``,
``temp_data``, ``pt_mask`` and ``pt_data``) now reaches the dut through one
process of the bench module, which copies them in the same time step and
then waits for the next change. ``pt_valid`` and ``rec_credit`` were
already written only by module processes. The copy must be a process with
an event control. An ``assign`` is merged into a plain connection, and a
combinational ``always`` block is evaluated only once at time zero, so the
dut saw no temperature load. The stimulus is unchanged: VCD traces of the
dut's ports in all eleven RTL runs, before and after the change, carry the
same values at every time step, and the bench prints the same lines.

``signoff run signoff/rcal.toml --only gatesim -j 4`` on commit b8e27e5,
on the synthesized netlist and the final database of run 08, passes all
11 runs from all four starts on both netlists, 88 runs in all.
``tests/netlist_compare`` stays as an own check. It runs the RTL in
Verilator and each netlist in Icarus with 10 ps clock-to-output on the
flops and compares every port in every cycle, so it does not rest on the
zero-delay model of the netlist.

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
     - a rotated macro, a wire on TopMetal2, an open chain, a record pin
       moved out of its part of the edge
   * - ``tests/revb_frozen``
     - revision B against revision A: the same flops by name and count, the
       macros in place, identical supply wires and vias, every clock net
       wired alike shape for shape (wires, vias and the router's patches),
       unchanged register-port cells, every record pin east of 60% of the
       north edge
     - a moved macro, an added flop, a record pin west of 60%, a moved
       supply stripe, a clock wire segment one track aside, a moved bridge
       cell, a missing, empty or bare database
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
   * - ``tests/final_layout/density.py``
     - the kit's density rules, run by the kit's own deck on the final GDS,
       every rule met but those of TopMetal2, whose fill the specification
       leaves to the SoC
     - the same run on the stream before fill
   * - ``tests/final_layout/fill_timing.tcl``
     - on the final database extracted with its GDS's fill of Metal1 to
       TopMetal1 as grounded wires (``fill_shapes.py``,
       ``fill_extract.tcl``), in modes ``func`` and ``shift`` at the slow,
       typical and fast corners, one corner to a session: setup and hold
       0 ns or more, clock insertion delay at most 3.0 ns at the slow
       corner, slew at every register clock pin off the macros at most
       150 ps at the typical corner, and no pin over its Liberty slew or
       capacitance limit, antenna diodes aside
     - revision A's stream filled with no net kept clear, which must fail
       setup and the insertion delay at the slow corner, the clock-pin slew
       at the typical corner and a slew or capacitance limit at the slow
       corner in mode ``func``
   * - ``tests/idle_power``
     - idle standard-cell power at most 15% of that in the sustained burst,
       both as the rcal specification, section Power, defines them, from two
       1,000-cycle Icarus windows of the final netlist read into the power
       report at the typical corner with extracted parasitics
     - the burst measured as the idle window, and the idle window opened 5
       cycles after the last beat

``make signoff`` runs the floorplan check, the insertion delay, outline,
TopMetal2, density, timing with fill and idle power checks on the final
database of each revision, the
floorplan check with the records on the north edge for revision B. On a
routed database the strip density is printed as not judged, because it is a
target of the first placement, which ``make ci`` checks. In run 13 every own
check and fault case passed on both revisions (``runs/13_release_signoff.rst``).

``tests/idle_power`` drives the sustained burst of the specification and
returns each credit in the cycle after its record. Its points and table
words are drawn as ``test=workload`` draws them, the tables being filled
before reset so that no unknown value reaches the lanes. The burst window
must take a beat and receive four records in every cycle. The idle window
must see no record and no edge on any of the seven branch clocks, and every
record of the burst must have left by its end. The plusargs ``+settle`` and
``+length`` move the burst window inside the burst: on the final database of
run 08 the cycles 200 to 700 of the burst give 111.54 mW of standard-cell
power, the cycles 700 to 1,200 give 111.68 mW, and the whole window
111.52 mW, so the figure has settled.

On the final database of run 08 the own checks gave a largest insertion
delay of 2.920 ns at the slow corner, an outline of 1.400 to 1 at 53.0%
starting utilization, no TopMetal2 shape, and a final netlist equal to the
RTL over 3,000 cycles with 4,252 records and 205 temperature loads. Each
fault case failed as it must.

``tests/idle_power`` of commit a6d8916 on the same database gives 3.33 mW of
idle standard-cell power against 111.52 mW in the sustained burst, 3.0%, and
both its fault cases fail. Sign-off's power figure comes from the same burst
in ``test=workload``: ``signoff run signoff/rcal.toml --only power,ir`` on
the same database gives 156.52 mW in its window, of which 44.27 mW is in the
macros, which leaves 112.25 mW of standard cells, 0.7% above the burst of
``tests/idle_power``. Before the window was set, the power check took the
whole run, mostly the table load and the gaps between firings, and gave
8.85 mW, 7.50 mW of it in standard cells, against which the idle state
would have been 44%.

The SDC sets no clock-path transition limit, so no own clock-slew check is
needed. The command judges clock-pin slew at the typical corner against
150 ps.
