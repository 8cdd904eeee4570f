rcal design review
==================

The plan of rcal was reviewed before design work by working concrete cases
through it: area and pins against the floorplan, budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case are listed. Findings R1 to R8
come from the first review of the plan, S1 to S5 from a second review of the
corrected plan, T1 to T3 from the bench and the first placement, and T4 to T6
from the first whole sign-off, U1 to U4 from the closure of revision A,
V1 and V2 from the release check of both revisions, and C1 to C5 from the
review of the revision C plan, which row C0 states.
The rcal specification and the rcal interface include every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Clock gating woke too late and stopped too early. An idle block with
       ``pt_ready`` high took a beat whose capturing edge the ingress gate
       blocked, because its enable had been computed from no valid bits, and
       four points were lost. Credits returned after the output branch had
       stopped were never registered, so the count fell each burst and the
       block deadlocked after about 16 bursts. A table write between bursts
       got no macro clock edge, and a stopped output stage left ``rec_valid``
       high.
     - The ingress wakes from an ungated sample of ``pt_valid`` and
       ``pt_ready`` rises only once its branch runs. The credit register and
       counter, the active-set flag and the ``clk`` side of the bridge are
       ungated. The macro clocks run while a table access is pending. Each
       enable includes the valid bits of its own stages.
     - Run ``test=idle``: single beats after 1, 2, 3 and 50 idle cycles,
       credits up to 200 cycles late over 16 bursts, and a shadow write, swap
       and burst that reads the word (``r1_ready_low_when_idle``,
       ``r1_ready_wakes``, ``r1_single_beat_latency``,
       ``r1_credit_count_restored``, ``r1_idle_write``). Run
       ``test=credits`` with late credits over 40 bursts. Every run also in
       gate simulation on both netlists.
   * - R2
     - high
     - Any three-cycle gap in ``pt_valid`` met the swap condition, so a swap
       armed at beat 10 of a 64-beat burst was applied at a two-cycle pause
       and the burst was calibrated with two sets. Read strictly, the
       condition never held and the register port hung.
     - An armed swap waits until ``pt_valid`` has been low for ``QUIET``
       cycles, set above the longest gap inside a burst, and ``pt_ready`` is
       low until the swap is applied.
     - Run ``test=swap``: a ``CONTROL`` write at every cycle offset of a
       burst with gaps shorter than ``QUIET`` (``r2_one_set_per_burst``,
       ``swap_required_set``, ``swap_order``).
   * - R3
     - high
     - ``reg_rst_n`` alone after the ``clk`` side had swapped but before
       ``reg_ack`` made the requester repeat the write, and a toggling swap
       command swapped back. ``rst_n`` alone after an acknowledged swap write
       dropped the armed swap without a trace.
     - The ``CONTROL`` write names the set to make active, so a repeat
       changes nothing. ``STATUS`` shows the active set and the armed flag.
       ``rst_n`` alone makes set 0 active and withdraws the swap.
     - Runs ``test=reset_clk`` and ``test=reset_reg``: each reset alone at
       its minimum length over every ``regclk`` cycle of a ``CONTROL`` write,
       a table write and a table read, and ``rst_n`` with a swap armed
       (``r3_control_done``, ``r3_done_once``, ``r3_aborted_as_specified``,
       ``r3_waiting_write_dropped``).
   * - R4
     - medium
     - ``rst_n`` alone in mid-burst restarted the credit count at the full
       depth while 36 records still waited in the packetizer. The next
       grants overflowed its buffer, and late credits pushed the count above
       the depth.
     - The integration notes require the packetizer's buffer and credit
       return to be reset by ``rst_n``. The count never exceeds
       ``CREDITS``, which an assertion checks.
     - Run ``test=credits``: ``rst_n`` alone while records wait in the
       packetizer model and credits are late, and credits returned to a full
       count (``r4_packetizer_depth``, ``r4_credit_bound``). The credit
       counter's own assertion in ``rcal_credit`` holds in every run.
   * - R5
     - medium
     - An asynchronous clear of the writer's flops during a shadow write
       moved the macro enable, write enable and address pins inside the
       macro's setup and hold window (enable setup up to about 1 ns, address
       hold up to 0.85 ns at the slow corner) and could corrupt a word that
       was not being written.
     - The macro-pin flops take their reset in step with the clock. This is
       now provided by the synchronized assertion of the core reset (S3),
       which covers every flop that reaches a macro pin.
     - Netlist check on the synthesized and final netlists: every
       asynchronous clear in the fan-in of a macro pin comes from the
       synchronized core reset.
   * - R6
     - high
     - The falloff factor grows four times per octave bin, so a linear
       12-bit field spans at most six bins. Scaled for the longest range,
       every return in the lowest ten bins got a reflectivity of 0.
     - The falloff pair of bin ``k`` is stored on the scale 4^-k and the
       output stage shifts by ``2k``, fixed in the reference model before the
       RTL.
     - Run ``test=extremes``: one channel over the edges and middle of
       every range bin at constant reflectivity, each record within 1 LSB of
       a real-valued calculation plus the stated interpolation error
       (``r6_falloff_sweep``).
   * - R7
     - medium
     - With a 460 um spine the lanes' 0.37 mm2 of cells filled 64% of its
       placeable area before the clock tree and repair, and about 75% after,
       while the west strip stood near 21%.
     - Region widths follow each region's cell area at about 50% density:
       west strip about 130 um, spine about 600 um, east strip about 200 um.
       The east strip then lies east of 60% of the width, as revision B's
       pins need.
     - The run record of the first placement and global route (density and
       overflow per region), and the item ``strip density`` of the CI
       floorplan check.
   * - R8
     - medium
     - Four pairs with 80 um channels, 60 um gaps and 40 um halos need
       1,530.2 um, and the planned core was 1,528.5 um high. The core loses
       about 22 um of height for each 0.05 mm2 less of cells.
     - Channels and halos are fixed and the pair gap is derived as
       (H - 1,350.24 um) / 3, at least 30 um.
     - The item ``stack fit`` of the CI floorplan check, which computes the
       stack from the core height and fails where it does not fit.
   * - S1
     - high
     - A swap could be applied while accepted points still waited for their
       lookup. A credit stall holds beats in the ingress register and skid
       entry for any length of time, so no count of quiet cycles alone
       proves that the front is empty, and the waiting points would read
       the new set.
     - The swap also waits until the ingress register, the skid entry and
       the SRAM stage are empty, with ``pt_ready`` low meanwhile.
     - Run ``test=swap``: a swap armed while credits are exhausted and
       beats are held (``r2_swap_waits_for_held_beats``).
   * - S2
     - none
     - The case counted the output budgets from the clock edge at the ``clk``
       pin, so the record register's insertion delay would leave revision B
       7.143 - 3.57 - 0.2 - 3.0 = 0.37 ns for the clock-to-output delay and
       the wire to the north edge, with a tree that it may not rebuild.
     - None. Port delays are set with ``at_mean_arrival`` and counted from the
       mean clock arrival at the port registers, which must all lie near
       that mean. The insertion delay thus drops out of every port budget,
       and revision B keeps 3.37 ns from the record register's own clock.
       An early output branch would gain nothing under this rule.
     - The output paths timed on the first clock tree with revision B's
       output delay: 1.90 ns of slack before the wire to the north edge (run
       record 03). Sign-off timing of ``rcal`` and ``rcal_revb`` once routed.
   * - S3
     - high
     - An asynchronous reset assertion could move the macros' read
       addresses, enables and write controls between clock edges and
       disturb stored words.
     - The assertion of the ``clk`` domain's reset is synchronized for every
       flop except ``pt_ready`` and ``rec_valid``, which fall at once.
     - The netlist check of R5. Runs ``test=reset_clk`` and
       ``test=reset_start``: resets at random times in traffic and from a
       random start, with every later record checked against the tables
       (``record_matches_model``).
   * - S4
     - high
     - A shadow-table read during a burst shared the bank's set mux and read
       register with the lookups. A read issued in a grant cycle on its bank
       gave either the lane or the register port the wrong word.
     - A table read is issued only in a cycle in which no point is granted
       on its bank.
     - Run ``test=registers``: shadow reads of each bank while lookups hit
       it in every cycle, and during bursts with gaps and conflicts
       (``table_read_waits_for_bank``, ``table_readback``,
       ``record_matches_model``).
   * - S5
     - medium
     - A register request held across ``rst_n`` alone was performed twice,
       once before and once after the reset, or never acknowledged.
     - The ``regclk`` side keeps its phase. An interrupted request is
       acknowledged once without being performed again, and
       ``STATUS.ABORTED`` reports it. ``reg_req`` must be low when
       ``reg_rst_n`` is released.
     - Run ``test=reset_clk``: ``rst_n`` alone over every ``regclk`` cycle of
       a table write, a table read and a ``CONTROL`` write (``r3_done_once``,
       ``r3_aborted_as_specified``, ``r3_read_data``). Run
       ``test=reset_start``: a request raised during a long ``rst_n`` is
       performed once the domain leaves reset.
   * - T1
     - high
     - Found by the bench. A swap that took hold at the end of the cycle in
       which a burst began let that burst's first beat in with the old set,
       because ``pt_ready`` for the next cycle had been computed before the
       hold. The rest of the burst used the new set.
     - The hold is taken only at the end of a cycle with ``pt_valid`` low,
       and the ingress drops ``pt_ready`` at the same edge.
     - Run ``test=swap``: a burst started at every clk offset around the
       ``CONTROL`` write (``r2_one_set_per_burst``).
   * - T2
     - medium
     - Found by the bench from a random start state. A gated flop whose
       clear was already low when simulation began saw no clear edge, and
       its branch was stopped, so stale valid bits sent records after reset.
       The same holds in gate simulation from a random start.
     - The branch enables are set while the core reset is asserted, so
       every branch is clocked in reset.
     - Run ``test=reset_start`` from a random start (``reset_first_beat``,
       ``record_matches_model``).
   * - T3
     - high
     - Found at the first placement. The cycle 1 path to the range macros
       muxed the word address in the west strip and then crossed the west
       column and the spine, 3.6 ns short after a global-route estimate,
       against the plan's estimate of over 3 ns of slack.
     - Each bank muxes the lanes' word addresses itself from a one-hot lane
       select, and the gate enables and the shadow-read gating no longer
       depend on the grant.
     - The placement runs in the run records.
   * - T4
     - high
     - Found by the first whole sign-off. Rows that ended at a macro's edge
       carried Metal1 rails into the macro's own Metal1 (672 M1.b faults),
       dropped via stacks on its outermost pins (shorts to ``VDD`` and
       ``VSS``), and put the first n-well 1.79 um from the macro's well
       (780 NW.b1 faults).
     - Rows stop 40 um from each macro in x and 4 um in y.
     - Runs 06 and 07: DRC 0, LVS clean, no router marker.
   * - T5
     - high
     - Found by the first whole sign-off. The core reset reaches some 5,500
       registers across the die. Built by fanout repair as a string of
       eleven small buffers, it met recovery by 4 ps, and repair on routed
       parasitics that counted antenna diodes as loads broke it by 0.5 ns.
     - Placement builds the reset as a tree of groups of eight by position,
       and the ECO stage repairs by upsizing only.
     - Runs 07 and 08: recovery clear of the worst setup path.
   * - T6
     - medium
     - Found by the first whole sign-off. Placement was repaired on wires
       estimated at nominal capacitance, while sign-off extracts the slow
       corner with 12% more, and routed setup missed by 0.574 ns.
     - Every stage estimates wires at each corner's scale.
     - Run 07: +0.278 ns extracted.
   * - U1
     - high
     - Found after the first whole sign-off. The power check averaged the
       whole workload run, mostly the table load and the gaps between
       firings, so it signed off 8.85 mW and computed the static drop at
       about a seventeenth of the burst's current. The idle target was read
       two ways, 2.9% and 44%.
     - The sustained burst and the idle state are defined once, the
       workload run ends with such a burst, and the power window names its
       figures.
     - Run 09: 156.52 mW, 0.13% drop on each rail. ``tests/idle_power``:
       3.0%.
   * - U2
     - low
     - The first estimate of about 31,000 placed cells was 45% under the
       56,517 placed, because the kit maps the lanes' arithmetic into small
       two-input cells.
     - The specification gives the corrected size by unit. No logic was
       added or removed.
     - ``make unit-cells`` on run 08, sign-off ``size``.
   * - U3
     - medium
     - The interface left open how long ``pt_ready`` stays low around a set
       swap, so a swap hold kept one cycle too long (``!swap_apply`` stuck at
       1) passed every run.
     - The rcal interface (section Set swap) gives the cycles edge by edge.
     - Assertion ``swap_ready_timing`` in runs ``test=swap``, ``test=idle``
       and ``test=mixed``. Sign-off ``mutants`` catches the mutant.
   * - U4
     - medium
     - The gate simulation failed at one record in five runs on both
       netlists. The bench drove ``temp_valid`` and ``temp_data`` from class
       tasks, which the simulator does not count as writers, so the
       netlist's temperature enable multiplexers were updated only at the
       next clock edge and the registers loaded one edge late. The design
       was cleared by replay.
     - Every input that the bench's class tasks write reaches the block
       through a process of the bench module.
     - Sign-off ``gatesim``: 88 of 88 runs pass on both netlists.
   * - V1
     - high
     - Revision B did not keep revision A's clock wiring. Where a new record
       wire crossed a clock wire, the detailed router ripped up both and laid
       the clock net down on another path, and the antenna repair after
       routing placed diodes beside clock wires with the same result. In run
       10 three of the 1,666 clock nets changed shape, and on run 08's
       database another leaf net of the output stage moved in the first
       routing round (run 12). Putting revision A's wires back and routing the
       nets in their way again gave the same detours, and no check compared
       clock wires.
     - During the ECO's detailed routing the clock wiring stands as routing
       obstructions and its pins are let go, and revision A's wires come back
       afterwards. Gates at the end of new wires over 300 um get antenna
       diodes before routing.
     - ``tests/revb_frozen``, item clock wiring, and its fault case
       ``clock_wire_shifted``. The item fails on release 1.0's databases.
   * - V2
     - medium
     - Two rebuilds of revision A from identical inputs differed from the
       clock tree stage on. Its last step, ``optimize_mirroring``, mirrored
       one or the other of two chained delay buffers, depending on the size
       of the environment of the process, and every later stage followed.
     - The clock tree stage leaves the cells unmirrored.
     - Content checksums of each stage's database, compared between two
       rebuilds in different environments (run 13).
   * - C0
     - high
     - Revisions A and B truncate the reflectivity, ``q = (product << 2k) >>
       24``, which lowers it by half an LSB on average, 5% of the reading
       of a dark target near 10.
     - Revision C rounds half up, ``q = ((product << 2k) + 2^23) >> 24`` at
       full width, and clips a truncated 255 that rounds up. The rounding
       bit is added to the truncated result in ``rcal_round``, a patch to a
       copy of the RTL, and an ECO script adds its cells to revision B's
       routed database.
     - Bench ``test=rounding`` on the patched copy, sign-off ``equiv``
       against the patched RTL, ``tests/netlist_compare`` against the
       truncating RTL (run 14). Setup into the record registers' changed
       bits, missed by 0.901 ns in run 14, is met with 0.080 ns in run 16
       and with 0.177 ns on the new revision B in run 18.
   * - C1
     - high
     - The first change proposed, ``intensity = max(recovered, peak)`` for a
       saturated point, removes saturation recovery. A clipped peak sits at
       the 12-bit full scale, 4095, so every saturated point would read
       4095.
     - The change was replaced by rounding to nearest, which holds for every
       point.
     - Bench ``test=rounding``: for each range bin, products with the
       rounding bit 0 and 1, a truncated 255 that rounds up, a product of 0
       and the largest product.
   * - C2
     - high
     - Selecting revision C inside the frozen RTL, bench and synthesis
       script changes the text from which revisions A and B are built.
     - The change is a patch in ``eco/`` that make applies to a copy,
       ``design_revc.json`` names the copy, and C's settings stay on C's own
       recipe lines.
     - A clean checkout rebuilt A's and B's databases to release 1.1's
       checksums (run 14), and the clean-checkout ``make signoff`` of all
       three revisions did again (runs 15 and 16).
   * - C3
     - medium
     - Read "at the slow corner unless named", the targets would put clock
       pin slew, IR drop and idle power at the slow corner, where revision
       B does not measure them.
     - Each target is judged at the corner at which revision B measures
       it.
     - Sign-off ``clocks``, ``power`` and ``ir``, ``tests/idle_power``.
   * - C4
     - medium
     - Sign-off's mutant draw is fixed by the text of each expression and
       may hold none of the changed lines.
     - The draw in CI stands as drawn. Further seeded draws run outside CI
       until the changed lines are drawn, and both arms of each new select
       are covered.
     - Run record 14: seeds, mutants on the changed lines and verdicts.
   * - C5
     - medium
     - Sign-off's ``eco_cells`` leaves antenna diodes out, so an ECO could
       pass sign-off above its own 1,500-cell budget.
     - The ECO stage and ``tests/revc_frozen`` count diodes in and fail
       above 1,500.
     - ``tests/revc_frozen``, item ECO size, and its fault case.

These budgets were recomputed and held: latency (13 of 16 cycles), throughput
with distinct and shared banks, the read path (about 0.4 ns of slack at the
slow corner with 5% OCV), the cycle 1 path to the far range macros (over
3 ns of slack), the point input budgets of both revisions, the size of the
revision B ECO (about 600 of 1,500 cells), the pin pitch on every edge, the
static drop and the idle power. SRAM input hold at both corners is tight but
repairable. These figures are estimates until the first placement.
