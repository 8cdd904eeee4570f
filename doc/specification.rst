rcal specification
==================

rcal is the return reflectivity calibration pipeline of the lidar SoC. After
each laser firing the receiver's peak detector delivers the firing's returns
as a burst of points, up to four in each cycle. rcal looks up per-channel
calibration tables for every point, recovers the intensity of clipped peaks,
corrects for near-field overlap, range falloff, channel gain and board
temperature, and sends one 48-bit record with an 8-bit reflectivity for each
point to the point-cloud packetizer. It idles between bursts.

The block is one flat level on IHP SG13G2 with 16 SRAM macros and about
56,500 standard cells as placed, clocked at 140 MHz. Revision A is built from
the RTL. Revision B is an ECO on revision A's routed database that moves the
record interface to the north edge, and revision C an ECO on revision B's
that rounds the reflectivity to nearest. The ports, word formats, arithmetic and
registers are specified in the rcal interface, which this specification does
not repeat.

Function
--------

The top module ``rcal`` has two parameters. ``LANES`` is the lane count, 4
as planned, and 3 is allowed. ``CREDITS`` is the depth of the
packetizer's record buffer, 64.

A beat carries up to ``LANES`` points. Each point belongs to the table bank
``channel % 4`` and reads one saturation word and one range word from that
bank of the active table set. Points of one beat that use distinct banks are
granted in one cycle, so peak throughput is ``LANES`` points per cycle. A
beat whose busiest bank holds ``n`` points takes ``n`` cycles. A point keeps
its lane from input to output, and records leave in grant order.

The calibration replaces a clipped peak by the intensity interpolated from
pulse width, interpolates the overlap and falloff factors between 16
log-spaced range bins, and applies a gain with a temperature slope taken from
the point's receiver board. The arithmetic is given in the rcal interface,
section Calibration, and is bit-exact.

The tables are written through the register port, which runs on its own
clock and reaches only the shadow set. The sets swap between bursts on
command.

Units and pipeline
------------------

.. list-table:: units
   :header-rows: 1
   :widths: 22 36 42

   * - module
     - instances
     - contents
   * - ``rcal_ingress``
     - ``u_ingress``
     - ingress register with a valid bit per lane, skid entry, ``pt_ready``
   * - ``rcal_arbiter``
     - ``u_arbiter``
     - bank grant, a one-hot lane select for each bank, width and range
       fractions, each lane's word addresses
   * - ``rcal_credit``
     - ``u_credit``
     - credit input register and credit counter
   * - ``rcal_table_bank``
     - ``g_bank[b].u_saturation_bank``, ``g_bank[b].u_range_bank``
     - the two macros of one bank (``u_set0``, ``u_set1``), lookup address
       mux, set mux, read register
   * - ``rcal_crossbar``
     - ``u_crossbar``
     - selection of each lane's bank words
   * - ``rcal_lane``
     - ``g_lane[l].u_lane``
     - registers ``stage2`` to ``stage10``: payload, saturation recovery,
       range correction, gain term
   * - ``rcal_output``
     - ``g_lane[l].u_output``
     - registers ``stage11``, ``stage12`` and ``record``: product, shift,
       saturation
   * - ``rcal_temperature``
     - ``u_temperature``
     - board temperature registers
   * - ``rcal_reg_bridge``
     - ``u_bridge``
     - register port handshake and its crossing into ``clk``
   * - ``rcal_table_writer``
     - ``u_writer``
     - registers, table accesses, set swap
   * - ``rcal_reset``
     - ``u_reset``
     - port reset and core reset of the ``clk`` domain

SRAMs, clock gates and synchronizers are used only through the wrappers
``rcal_sram``, ``rcal_clock_gate``, ``rcal_sync`` and ``rcal_reset_sync``.

In the pipeline table, cycle 0 is the cycle in which ``pt_valid`` and
``pt_ready`` are both high, and edge n is the rising edge of ``clk`` at the
end of cycle n. A lane register named ``stage`` n holds its point during
cycle n and so loads at edge n - 1. Every multiplication is split over two
cycles, a reduction of its partial products to a sum and a carry row and
then their addition, because a whole 12 by 12 product does not fit one cycle
at the slow corner.

.. list-table:: pipeline without bank conflicts
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - unit
     - work
   * - 0
     - ingress
     - The beat is taken. At edge 0 it enters the ingress register, or the
       skid entry if the ingress register still holds a beat.
   * - 1
     - arbiter, credit counter
     - On each bank the lowest pending lane is granted if the credit count
       is at least ``LANES``, and each granted point takes one credit. Beside
       the grant, each lane's width bin ``j`` and fraction ``u`` and range
       fraction ``v`` are formed, the range bin ``k`` having been found in
       cycle 0 as the beat entered. Each bank receives a one-hot select of
       its granted lane and muxes that lane's word address
       ``{channel[5:2], bin}`` onto the active macro's pins, whose input
       latch serves as the pipeline register. At edge 1 the macros
       latch their addresses and each granted lane's stage 2 register takes
       the point and its bins.
   * - 2
     - table banks
     - SRAM access and set mux. At edge 2 the read registers take the words
       and the lanes' stage 3 registers the payload.
   * - 3
     - read crossbar
     - Each lane selects the saturation and range words of its bank. At edge
       3 the lane register takes the words with the payload.
   * - 4
     - lane
     - The three interpolations (recovered intensity, overlap, falloff) are
       reduced to a sum row and a carry row, and the temperature difference
       of the point's board is formed from the board temperature and
       ``TEMP_REF``.
   * - 5
     - lane
     - The interpolations are completed, and the gain term is reduced to a
       sum and a carry row.
   * - 6
     - lane
     - The gain term is added and clamped, and overlap times falloff is
       reduced.
   * - 7
     - lane
     - The range term is completed, and intensity times gain term is
       reduced.
   * - 8
     - lane
     - The intensity term is completed.
   * - 9
     - lane
     - The result register takes both terms and the record fields. It holds
       no logic, so that the placer can put it beside the output stage across
       the east macro column.
   * - 10 to 11
     - output
     - The product of the two terms is reduced, then added.
   * - 12
     - output
     - Shift left by ``2k``, saturation to 8 bits, and at edge 12 the record
       register takes the record.
   * - 13
     - 
     - ``rec_valid`` is high and the record is on ``rec_data``.

A record thus leaves 13 cycles after its handshake, which keeps three cycles
of the 16-cycle latency limit in hand for timing repair. A point granted in
cycle ``g`` leaves in cycle ``g + 12`` in every case.

Conflict detection, grant and holding the rest of the beat take cycle 1.
Points that are not granted stay in the ingress register, which holds about
200 flops on one enable, and ``pt_ready`` falls. When the last point of a
beat is granted, the next beat moves in, from the skid entry first and then
from the port. Nothing after the grant stalls, because the credit for every
record is taken at the grant.

Word and record formats
-----------------------

The point word is given in the rcal interface, section Points, and the record
word in section Records. The table words, the bins and all arithmetic are in
section Calibration. The record fields that are copied from the point travel
through each lane beside the table lookups.

Credit link
-----------

The credit counter starts at ``CREDITS`` when the ``clk`` domain leaves
reset. Each granted point takes one credit in its grant cycle. Each high bit
of ``rec_credit`` returns one credit, which is registered at the pins and
counted two cycles after the bit is high. The count saturates at
``CREDITS``. The rules seen at the ports are in the rcal interface, section
Bank arbitration and credits.

The depth follows from the credit loop at full throughput. A credit taken in
grant cycle ``g`` leaves with its record in cycle ``g + 12``. A packetizer
that returns the credit within 2 cycles of taking the record raises
``rec_credit`` by cycle ``g + 14``, and the count includes it in cycle
``g + 16``. The loop is therefore 12 + 2 + 2 = 16 cycles, and ``LANES`` points
per cycle need ``CREDITS`` of at least 4 x 16 = 64. A slower packetizer needs
``LANES`` more credits, and a deeper buffer, for each further cycle of its
turn-around.

The credit input register and the counter are never clock gated, because
credits return after the last record of a burst has left.

Register port and table writer
------------------------------

The handshake, the register map, the table addresses, the set swap and the
outcome of every collision are given in the rcal interface, sections Register
port, Set swap and Collisions.

In ``u_bridge`` the ``regclk`` side registers the address, data and
direction when it accepts a request and holds them while its request level is
high. The request level crosses into ``clk`` through a two-flop synchronizer,
and the ``clk`` side uses the fields only once it sees that level. It
performs the access in ``u_writer`` and returns a done level through a
two-flop synchronizer, with the read data held from the done level until the
next access. A flag that the ``clk`` domain is out of reset crosses into
``regclk`` in the same way, and no request is accepted while it is low. The
synchronizers of the done level and the flag are not cleared by
``reg_rst_n``, and the ``clk`` side's request synchronizer is not cleared by
``rst_n``, so that each side sees the other's true level as soon as its own
reset ends. Every crossing path is constrained to less than one period of
the receiving clock.

The writer reaches only the shadow set. A table word is written in two
halves through the macro's bit mask, without reading it first. A table read
is issued only in a cycle in which no point is granted on its bank, because
the read shares the bank's set mux and read register with the lookups. The
read register takes the shadow macro's word in the cycle after the issue,
and the writer samples it two cycles after the issue.

A swap is armed by a ``CONTROL`` write that names the other set. The writer
counts the cycles in a row in which ``pt_valid`` is low, and the count stops
only at 255, so that it measures the whole run even if ``QUIET`` is written
during it. The edge at which the swap takes hold is given in the rcal
interface, section Set swap. At that edge the writer raises its swap hold
and the ingress drops ``pt_ready``. The decision includes ``pt_valid`` of
the deciding cycle, so a burst that starts in that cycle is taken whole with
the old set. The swap is applied at the first edge at which the hold was
already high in the cycle before, the ingress register and skid entry are
empty and no lookup is in the SRAM stage. The empty conditions are needed
because a credit stall can hold accepted beats for any length of time. Table
accesses that arrive while a swap is armed wait until it has been applied.

Clocks
------

.. list-table:: clocks
   :header-rows: 1
   :widths: 14 20 16 50

   * - clock
     - functional mode
     - shift mode
     - domain
   * - ``clk``
     - 140 MHz, 7.143 ns
     - 25 MHz, 40 ns
     - the pipeline, tables, table writer and the ``clk`` side of the bridge
   * - ``regclk``
     - 50 MHz, 20 ns
     - 25 MHz, 40 ns
     - the ``regclk`` side of the bridge

The two clocks are asynchronous. Signals cross between them only in
``u_bridge``.

Clock gating
------------

Each lane, the macros with their read registers, the ingress and the output
stage have a branch gate. The gates are ``rcal_clock_gate`` instances around
``sg13g2_slgcp_1``, with the test enable on ``scan_en``, and they are placed
within about 100 um of the clock root so that the whole tree below them stops
between bursts.

A gate near the root receives its clock edge well before the flops that
compute its enable do. Each enable therefore comes from a flop beside its
gate (``*_enable_q``), on the ungated clock and the core reset, and that
flop's input is the activity of the following edge, computed one cycle
ahead.

.. list-table:: branch gates
   :header-rows: 1
   :widths: 24 28 48

   * - gate
     - branch
     - enabled for the next edge when
   * - ``u_gate_ingress``
     - ingress register, skid entry
     - the front is active: ``pt_valid`` is high, or the ingress register
       holds pending points, or the skid entry holds a beat
   * - ``u_gate_read``
     - the 16 macro clock pins, the 8 read registers
     - the front is active, or the writer has an access pending
   * - ``g_lane[l].u_gate_lane``
     - lane ``l``, its stage 2 to stage 10 registers
     - the front is active, or lane ``l`` holds a valid point in any register
       but its result register
   * - ``u_gate_output``
     - output stage of every lane, stages 11 to 13
     - a lane holds a valid point in its last two registers, or the output
       stage in stage 11 or 12

The front activity is taken from ``pt_valid``, the pending mask and the skid
entry rather than from the grant. It is a superset of what each branch needs
at the next edge, which costs at most one extra edge at the end of a burst,
and it keeps the grant logic of cycle 1 off the paths to the enable flops at
the clock root.

An enable computed a cycle ahead cannot foresee an input. The ingress
therefore wakes from an ungated sample of ``pt_valid``, and ``pt_ready``
rises only in the cycle after, once the branch runs. Latency counts from the
handshake and is unchanged. Because each enable includes the valid bits that
its own stages still hold, the output stage runs until ``rec_valid`` has
fallen.

The credit input register and counter, the active-set flag, the table writer
and the ``clk`` side of the bridge, the temperature registers, the enable
flops, ``pt_ready`` and the reset logic are not gated. Credits, table
accesses, swaps and temperature updates all arrive between bursts, when every
branch may be stopped.

Power
-----

Idle standard-cell power must be at most 15% of the standard-cell power in
the sustained burst workload. Standard-cell power is the total power less
that of the macros, at the typical corner, with the extracted parasitics of
the final layout and the switching activity of a simulation of the final
netlist. The sustained burst and the idle state are defined once, here, and
both the sign-off power figures and ``tests/idle_power`` measure them.

The sustained burst is the heaviest load that the ports allow for as long as
a burst lasts. Beats are offered back to back, each with four points whose
channels lie on four distinct banks, so a beat is taken in every cycle. The
packetizer returns each credit within two cycles of its record, so the
credit count never stops a grant (section Credit link). The points are drawn
at random, lane ``l`` on a channel of bank ``l``, over width bins 1, 4, 8 and
15 and range bins 6 to 9, one in ten of them saturated, and the active table
set holds random words. No register access or temperature load arrives
during the burst.

The burst is 1,400 beats long. Its power is averaged over the 1,000 cycles
that follow the 200th edge after its first beat is taken, so the window ends
200 cycles before the last beat and holds none of the burst's start or end.
The pipeline is full 13 cycles after the first beat and the credit loop turns
in 16, and from then on every cycle does the same work on new points, so the
figure has settled long before the window opens. The 4,000 points of the
window leave little room for the draw to move the average. The rcal
verification, section Own checks, gives the measured spread.

The idle state is the block after the last beat of such a burst, once the
last record has left and its credit has returned. Both clocks run, no beat is
offered, no register access or temperature load arrives, and every branch
gate is closed. On the final netlist the last branch clock edge is the 13th
after the last beat, at which the output stage drops ``rec_valid``
(``tests/idle_power`` on the database of run 08). Idle power is averaged over
the 1,000 cycles that follow the 200th edge after the last beat is taken.

``test=workload`` of the testbench ends with a sustained burst and prints the
times of the two edges that bound its window as ``FIGURE burst_start_ns`` and
``FIGURE burst_end_ns``. The sign-off power figures come from that window,
and the static IR drop is computed at that power. ``tests/idle_power``
drives the same burst and idle state into the final netlist and compares the
two windows.

Resets
------

``rst_n`` resets the ``clk`` domain through ``u_reset``, which gives two
levels of reset.

- The port reset is asserted as soon as ``rst_n`` falls and released at the
  second ``clk`` edge after ``rst_n`` rises. It clears only ``pt_ready`` and
  ``rec_valid``, so that no beat is taken and no record is offered while the
  logic behind the ports is in reset.
- The core reset is the port reset passed through a two-flop synchronizer
  that has no reset of its own. It is asserted at the second ``clk`` edge
  after ``rst_n`` falls and released at the fourth edge after ``rst_n``
  rises, and it is the asynchronous clear of every other flop of the
  ``clk`` domain.

An asynchronous clear on a flop that drives a macro's address, enable, write
enable, mask or data pin, or its clock gate, could move that pin between
clock edges, inside the macro's setup and hold window, and disturb a stored
word. Because the core reset changes only just after a clock edge, every
such pin moves in the normal launch window, and the clear paths are timed
into the macro pins like any data path. A lookup cut short by the reset is
discarded.

The core reset reaches some 5,500 registers across the die and is timed by
their recovery and removal checks. It is distributed as a tree that
placement builds before any other repair: the registers are split by
position into groups of at most eight, each group gets a buffer at its
centre, and the buffers are grouped the same way up to the synchronizer, in
four levels. Repair then only adds repeaters on the long upper wires.

``reg_rst_n`` resets the ``regclk`` domain through ``rcal_reset_sync``. It is
asserted as soon as ``reg_rst_n`` falls, which drops ``reg_ack``, and
released at the second ``regclk`` edge after ``reg_rst_n`` rises. No macro
pin lies in this domain.

A reset of one domain alone leaves the other running and returns the
handshake to idle on both sides. An access is then done once or not at all,
and one cut short by ``rst_n`` is acknowledged once with ``STATUS.ABORTED``
set. What each reset clears and the rules for an access that a reset cuts
short are given in the rcal interface, section Resets.

The minimum lengths follow from what each reset must clear. ``rst_n`` must
last until the core reset has been asserted, at most two ``clk`` periods
(2 x 7.143 = 14.3 ns), and then until the ``regclk`` side has seen the
``clk`` domain in reset through its synchronizer, at most three ``regclk``
periods (3 x 20 = 60 ns). The sum, 74.3 ns, is rounded up to a minimum of
80 ns, during which ``clk`` must run. ``reg_rst_n`` must last until the
``clk`` side has seen the request withdrawn, at most three ``clk`` periods
(21.4 ns), and its minimum is set at two ``regclk`` periods, 40 ns. Both
clocks must run while either reset is released.

Modes and test
--------------

.. list-table:: modes
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk`` 140 MHz, ``regclk`` 50 MHz
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - both 25 MHz
     - ``scan_en`` and ``test_mode`` high

Full scan is inserted in the layout flow. Flops are swapped for scan flops
before the power grid is built, and the chains are stitched by location after
global placement. The ``clk`` domain has eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``) and the ``regclk`` domain one (``scan_in[8]`` to
``scan_out[8]``). No chain mixes clocks or ends on the first stage of a
synchronizer. The scan ports are declared in the RTL, with ``scan_out`` tied
low until insertion.

While ``scan_en`` is high every clock gate passes its clock and no macro is
enabled, so shifting cannot write a table. ``test_mode`` bypasses the reset
synchronizers, so that both resets act directly on every flop and are
controllable from the pins during test.

Memories
--------

Sixteen ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros form two table sets. Each
set has four saturation banks and four range banks. Bank ``b`` holds the 16
channels whose ``channel % 4`` is ``b``, and each channel has 16 bins, at word
address ``{channel[5:2], bin[3:0]}``. The saturation word holds the
intensities at width bins ``j`` and ``j + 1``, the gain and the slope. The
range word holds the overlap and falloff at range bins ``k`` and ``k + 1``.
Their layout is given in the rcal interface, section Calibration.

.. list-table:: macro instances
   :header-rows: 1
   :widths: 30 35 35

   * - table
     - set 0
     - set 1
   * - saturation, bank ``b``
     - ``g_bank[b].u_saturation_bank.u_set0``
     - ``g_bank[b].u_saturation_bank.u_set1``
   * - range, bank ``b``
     - ``g_bank[b].u_range_bank.u_set0``
     - ``g_bank[b].u_range_bank.u_set1``

The set that is active serves the lookups, and the shadow set is reached
only by the table writer. In each bank the active macro takes the lookup
address and enable, and the shadow macro the writer's pins. A macro's write
enable comes only from the writer. ``rcal_sram`` ties the BIST pins off,
ties ``A_DLY`` and ``A_REN`` high, and holds the macro enable low while
``scan_en`` is high.

The range bin is the position of the range's leading one, so each bin spans
one octave. The falloff correction grows with the square of range, four times
per bin, and over 16 bins it spans 4^16 = 2^32. A linear 12-bit field spans
at most 2^12 = 4^6, which is six bins. With the largest factor at full scale,
the factor at bin ``k`` is about 2^12 x 4^(k - 16) = 2^(2k - 20), which is
below one LSB for every bin under 10, and every point in those bins would get
a reflectivity of 0. The falloff pair of each bin is therefore stored on the
scale 4^-k of its own bin, and the output stage shifts the product left by
``2k``. Every bin then keeps the full 12-bit field.

The macro measures 596.48 by 118.78 um. In R0 its signal pins are on the
south edge on Metal2, data bit 0 at the west end and bit 47 at the east end,
with address and control near the middle. Its supply pins run north and
south on Metal4, and it blocks Metal1 to Metal4. At the slow corner its
access time is 5.15 to 5.40 ns, so the read path binds, and its input hold
reaches about 1.4 ns at large slews.

Size
----

The first estimate of about 31,000 standard cells as placed assumed a mean
cell of about 19 um2 for 0.6 mm2 of cells. The cell area came out as
estimated, but the kit's library maps the lanes' adders and partial product
reductions into small two-input cells, with a mean of 14.0 um2 at synthesis
(616,130 um2 in 43,944 cells). The corrected planned size is about 44,000
cells at synthesis and 56,500 as placed, at ``LANES`` = 4, which the
throughput of four points per cycle needs.

The four lanes, each with its output stage, hold 36,644 cells, 65% of the
placed count and 67% of the placed cell area. Each lane has 1,107 flops and
about 8,050 gates, of which 4,159 are two-input NAND and NOR cells, 1,310
XOR and XNOR cells and 1,234 AOI and OAI cells: the partial product arrays
and carry rows of the interpolations, the gain term and the two final
products. The back end adds 12,573 cells, mostly repair buffers on the lanes'
long reads across the macro field, the clock tree, hold buffers and one tie
cell for each constant macro pin.

The table is written by ``make unit-cells`` (``flow/unit_cells.tcl``) from
the synthesized netlist and the final database of run 08 (RTL 1b6ef72). The
synthesis column counts cells before scan swap. Units are the instance
names' first level, and cells that the back end adds are counted by kind.

.. list-table:: cells and area by unit, run 08
   :header-rows: 1
   :widths: 34 14 16 14 16

   * - unit
     - cells at synthesis
     - area at synthesis (um2)
     - cells as placed
     - area as placed (um2)
   * - lanes and output stages, ``g_lane``
     - 36,644
     - 499,758
     - 36,644
     - 564,549
   * - ingress, ``u_ingress``
     - 1,928
     - 36,676
     - 1,928
     - 43,740
   * - read crossbar, ``u_crossbar``
     - 1,924
     - 18,137
     - 1,924
     - 18,142
   * - table banks (set muxes and read registers), ``g_bank``
     - 1,424
     - 31,672
     - 1,424
     - 37,870
   * - table writer, ``u_writer``
     - 966
     - 12,859
     - 966
     - 14,497
   * - bank arbiter, ``u_arbiter``
     - 498
     - 4,326
     - 498
     - 4,658
   * - register port bridge, ``u_bridge``
     - 383
     - 8,644
     - 383
     - 10,480
   * - credit counter, ``u_credit``
     - 83
     - 1,314
     - 83
     - 1,497
   * - temperature registers, ``u_temperature``
     - 64
     - 2,148
     - 64
     - 2,613
   * - resets, top-level enables and clock gates
     - 28
     - 583
     - 28
     - 690
   * - ties
     - 2
     - 15
     - 1,868
     - 13,557
   * - slew, load and timing repair buffers
     - 0
     - 0
     - 5,355
     - 55,845
   * - clock tree
     - 0
     - 0
     - 1,968
     - 44,438
   * - hold buffers
     - 0
     - 0
     - 1,533
     - 11,198
   * - core reset tree
     - 0
     - 0
     - 780
     - 7,615
   * - port buffers, scan port buffers among them
     - 0
     - 0
     - 536
     - 4,032
   * - antenna diodes
     - 0
     - 0
     - 535
     - 2,912
   * - total
     - 43,944
     - 616,130
     - 56,517
     - 838,333

The placed area grows by 36% over synthesis: scan flops are larger than the
plain ones (5,575 flops), and the repair and clock buffers add 0.12 mm2. The
specification's bar of 62,000 placed cells leaves 5,483 cells above this
count, more than the 1,500 that revision B may add.

Floorplan
---------

Data flow from west to east. Points enter at the west edge, the saturation
tables lie in the west macro column, the lanes in the spine between the
columns, the range tables in the east column and the output stage at the
east edge.

The outline is a rectangle of 1.4 to 1, wider than tall, at 53% starting
utilization of the core (macros and standard cells after scan swap). With
the estimate of about 0.6 mm2 of cells and 16 x 596.48 x 118.78 um =
1.134 mm2 of macros, the core has these sizes:

- area (0.6 + 1.134) / 0.53 = 3.27 mm2,
- height H = sqrt(3.27 / 1.4) = 1,528.5 um,
- width W = 1.4 x H = 2,139.9 um.

These sizes are estimates until the first placement, whose run record gives
the measured cell area and the outline that follows from it. Each 0.05 mm2
less of cells lowers H by about 22 um.

A pair is the set 0 and set 1 macro of one bank. The set 0 macro is placed R0
on top and the set 1 macro MX below it, so that bit ``i`` of both faces
across an 80 um channel, in which the pair's set mux and read register are
placed. Each column is a stack of four pairs, bank 0 in the south, with a
40 um halo round the column. The channels and halos are fixed, and the gap
between pairs, which faces pinless macro edges and carries east-west wiring
and buffers, takes what is left of the height.

- pair height 2 x 118.78 + 80 = 317.56 um,
- fixed stack 4 x 317.56 + 2 x 40 = 1,350.24 um,
- pair gap (H - 1,350.24) / 3 = 59.4 um, which must be at least 30 um.

The stack fits while H is at least 1,350.24 + 3 x 30 = 1,440.24 um, that is
a core of 1.4 x 1.44024^2 = 2.904 mm2 and at least
0.53 x 2.904 - 1.134 = 0.405 mm2 of cells. With less cell area the stack does
not fit a core at 53% starting utilization and 1.4 to 1.

The west column's channels open into the west strip and the spine, and the
east column's into the spine and the east strip. Each region's width is set
from its own cell area at about 50% density, because the spine holds most of
the flops. A region's width includes the 40 um halos on its macro sides.

.. list-table:: regions, first cut
   :header-rows: 1
   :widths: 16 18 12 18 36

   * - region
     - x (um)
     - width (um)
     - cells at 50% (mm2)
     - contents
   * - west strip
     - 0 to 130
     - 130
     - 0.5 x 90 x H = 0.069
     - ingress, arbiter, address muxes, credit counter
   * - west column
     - 130 to 726.5
     - 596.5
     - 
     - the four saturation pairs
   * - spine
     - 726.5 to 1,343.5
     - 617
     - 0.5 x 537 x H = 0.410
     - read crossbar, lanes, temperature registers, register port, clock
       root
   * - east column
     - 1,343.5 to 1,939.9
     - 596.5
     - 
     - the four range pairs
   * - east strip
     - 1,939.9 to 2,139.9
     - 200
     - 0.5 x 160 x H = 0.122
     - output stage, output and credit registers in its north half

The widths of the first cut (130, 600 and 200 um) and the two columns sum to
2,123.0 um, and the remaining 17.0 um of W go to the spine. The three regions
hold 0.60 mm2 at 50%, which matches the estimate. The widths are set again
from each region's measured cell area at the first placement.

Standard-cell rows stop 40 um from each macro in x, the halo, and 4 um from
it in y. A row that ended at a macro's edge would carry a Metal1 rail up to
the macro's own Metal1, and a rail that reached a TopMetal1 strap over the
macro would drop its via stack onto the macro's outermost pins. The first
row above or below a macro keeps its n-well at least 1.8 um from the macro's
well.

Signals cross the macro columns only on Metal5. The east strip begins at
1,939.9 um, east of 60% of the width (1,284.0 um), as revision B's pins
require.

.. list-table:: pins
   :header-rows: 1
   :widths: 40 12 48

   * - ports
     - count
     - edge and span
   * - ``pt_``
     - 198
     - west, centred on the edge
   * - ``rec_`` (revision A)
     - 200
     - east, north half
   * - ``rec_`` (revision B)
     - 200
     - north, over the east strip
   * - ``temp_``, ``reg_``, ``clk``, ``regclk``, ``rst_n``, ``reg_rst_n``,
       ``scan_``, ``test_mode``
     - 140
     - south, under the spine, ``clk`` at its centre

Power grid
----------

The grid has Metal1 followpins on the standard-cell rows and vertical
TopMetal1 straps, 6 um wide in pairs at a 75.6 um pitch, which carry the
block's supply pins. Via stacks join the rails to the TopMetal1 straps
directly. Metal5 straps lie only over the macros, four 4 um straps across
each macro at a 63 um pitch, joined down to the macros' Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and up to TopMetal1. They take about 13%
of the Metal5 tracks over the macro columns, and the rest are left to the
signals that cross there. Metal5 straps over the standard-cell regions were
dropped, because they blocked the via stacks from Metal1 to TopMetal1.
TopMetal2 holds nothing of the block and is left to the SoC, whose TopMetal2
straps feed the block where they cross its TopMetal1 straps.

The drop is set by the Metal1 rail between two TopMetal1 straps. A rail of
0.44 um carries its row's current for at most half a strap pitch, 37.8 um,
before it reaches a via stack. The static drop on each rail must be at most
3%, 32 mV at 1.08 V, of which the block's own grid takes its share below the
SoC's. Sign-off judges it with the grid fed only where the SoC's TopMetal2
straps cross the block's TopMetal1 straps, taken every 200 um from 100 um
above the core's south edge, which gives 232 feed points on ``VDD`` and 240
on ``VSS`` (``signoff/rcal_sources.toml``, written by ``make power-sources``
from the grid).

Clock tree
----------

The ``clk`` root is at the south end of the spine, above the ``clk`` pin.
The branch gates and their enable flops are placed within about 100 um of the
root. The farthest flops are about 2.4 mm from the root, so the trunk from the
root to the gates and on to each region is built by script rather than left
to the tree builder. The script splits each branch's registers by fence
into taps of at most 64, merges the taps into a trunk of equal wire length
with repeaters at most 400 um apart, and leaves only the leaf trees below
the taps to the tree builder, within the kit's fanout limit of 8. Delay
buffers ahead of the early taps balance the branches. The enable registers
are clocked 0.35 ns after the rest, because their inputs come from across the
die while their outputs reach only the gate beside them. They are also port
registers, so the offset stays under the 0.5 ns that sign-off allows
between a port register and the mean.

The insertion delay must be at most 3.0 ns at the slow corner. The first
tree gives 2.345 ns on average and 2.902 ns at most, on the enable
registers (run record 03).

The port budgets are counted from the mean clock arrival at the registers
on port paths, which sign-off requires to lie within 3% of the period or
500 ps of that mean in a block with macros. An input or output delay of the specification is thus
taken from the clock as the port registers see it, and the insertion delay of
the tree does not eat into the budget. The output registers therefore stay on
an ordinary branch with the other port registers. An early branch for them
would gain no time under this rule and would break the spread of the port
registers.

The ``regclk`` tree is local to the register port at the south end of the
spine.

Budgets
-------

Timing is judged at the slow corner (1.08 V, 125 C) with 5% OCV, a setup
uncertainty of 0.2 ns and a hold uncertainty of 50 ps, and hold also at the
fast corner. Signals are routed on Metal1 to Metal5 only.

.. list-table:: budgets
   :header-rows: 1
   :widths: 36 40 24

   * - path
     - derivation
     - budget
   * - ``pt_`` to ingress register and skid entry
     - 7.143 - 2.86 - 0.2, and 7.143 - 3.71 - 0.2 in revision B
     - 4.08 ns, built to 3.23 ns
   * - ``pt_ready`` register to its pin
     - 7.143 - 2.86 - 0.2
     - 4.08 ns, register beside the west pins
   * - record register to ``rec_``, revision A
     - 7.143 - 2.86 - 0.2
     - 4.08 ns
   * - record register to ``rec_``, revision B
     - 7.143 - 3.57 - 0.2
     - 3.37 ns
   * - ``rec_credit`` to credit input register
     - 7.143 - 2.86 - 0.2
     - 4.08 ns
   * - ``temp_`` to temperature registers
     - 7.143 - 2.5 - 0.2
     - 4.44 ns
   * - register port, each way
     - 20 - 9 - 0.2
     - 10.8 ns, less the local ``regclk`` insertion at the outputs
   * - macro clock to read register
     - 7.143 - 5.40 (access) - 0.27 (5% OCV) - 0.2
     - 1.27 ns for the set mux, the channel wire and setup
   * - read register to lane register
     - one period, 7.143 - 0.2
     - 6.94 ns for up to 1.8 mm of wire and a 4:1 mux
   * - lane result register to output stage
     - 7.143 - 0.2
     - 6.94 ns across the east macro column

Port budgets count from the mean clock arrival at the port registers, as
described under Clock tree. The point input is built in revision A to
close at revision B's 3.23 ns, because revision B adds no flop and its
changes are kept to the output stage. The macro clock pins may lead the read
registers in their channels to gain time on the read path.

Revision B
----------

Revision B is a script on revision A's routed database. It moves the
``rec_`` pins (records and credits) to the north edge over the east strip,
and resizes, buffers or moves at most 1,500 cells of the output stage without
adding a flop. The clock tree, the macros, the power grid and the register
port logic are frozen. The RTL is unchanged and the result is proved
equivalent to it. Revision B is signed off under ``rcal_revb`` with its own
limits, which differ from revision A's only in the two port budgets, a frozen
table and the ECO's size targets. Its two tighter budgets,
3.23 ns at the point input and 3.37 ns at the record output, are met by the
structure of revision A, whose record registers sit in the north half of the
east strip, within about 800 um of the north edge.

Revision C
----------

Revision C is revision B with the reflectivity rounded to nearest, half up,
where revisions A and B truncate. Truncation lowers the reflectivity by half
an LSB on average, which is 5% of the reading of a dark target near 10. The
rule is given in the rcal interface, section Calibration, Output in revision
C. Ports, latency, throughput, the register map and the table formats are
those of revision B.

The rounding bit is added to the truncated result, not to the product. At
``k`` = 0 the constant 2^23 lands on bit 23 of the 28-bit
``stage12_product``, and a product near its largest value would wrap to a
small one. After the shift the sum has the width of the result, and a
truncated 255 that rounds up becomes a clip. The new logic, ``rcal_round``,
sits between the truncated result and the record register of each lane. It
reads the product register, the bin register and the truncated result, and
it holds no register, so revision C has the registers of revision A by name.

The RTL of revisions A and B stays as it is. The change is a patch to a copy
of the RTL and bench, and revision C is synthesized from that copy. An ECO
script adds the rounding cells of each lane to revision B's routed database,
in the east strip beside the lane's output stage, without adding a flop.
The clock tree wire for wire, the macros, the power grid, the register port
logic and every pin stay as in revision B. The layout is proved equivalent
to the patched RTL and judged under ``rcal_revc`` with revision B's limits.
The ECO changes at most 1,500 cells, antenna diodes included.

Integration notes
-----------------

- The packetizer's record buffer holds ``CREDITS`` records. For full
  throughput it must return credits within the turn-around given under
  Credit link.
- The packetizer's receive buffer and credit return must be reset by
  ``rst_n`` together with rcal. Otherwise records in its buffer outlive the
  credit count's reset, and its buffer can overflow.
- Each reset must last at least its minimum length given under Resets, with
  ``clk`` running while ``rst_n`` is low and both clocks running at each
  release.
- ``reg_req`` must be low when ``reg_rst_n`` is released.
- ``QUIET`` must be set above the longest gap in ``pt_valid`` inside a burst
  and below the gap between firings.
- ``scan_en`` and ``test_mode`` are held low in functional operation.
- TopMetal2 over the block belongs to the SoC, and its straps feed the
  block's TopMetal1 supply straps where they cross. The SoC's east-west
  TopMetal2 straps for each rail must lie at most 200 um apart over the
  block, the pitch at which the IR drop was judged.
