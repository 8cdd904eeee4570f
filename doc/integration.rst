rcal integration notes
======================

rcal is the return reflectivity calibration pipeline of the lidar SoC. It
takes each firing's burst of points from the peak detector at up to four
points per cycle, calibrates them against per-channel tables held in 16 SRAM
macros, and sends one 48-bit record per point to the point-cloud packetizer
over a credit link. It is one flat hard block on IHP SG13G2, 2,233.44 by
1,595.16 um, with the pipeline on ``clk`` at 140 MHz and a table register
port on ``regclk`` at 50 MHz, asynchronous to it. Three revisions are
delivered. Revision A is built from the RTL. The delivered database is that
of run 17, laid out from the RTL of commit 72f7841 with the same floorplan,
pin and grid scripts as run 08, but with a new placement and clock tree, and
rebuilt bit for bit from a clean checkout in run 18. The measured figures
below name the run whose final database they come from, run 17 for revisions
A and B and run 18 for revision C. Revision B is a script on revision A's
routed database that moves the record and credit pins to the north edge and
tightens two budgets. The clock tree, macros, power grid and register port
logic of revision B are those of revision A, so everything below holds for
both unless it names a revision. Revision C is an ECO on revision B that
rounds the reflectivity, described under Pins below.

Pins
----

Revision A
~~~~~~~~~~

Every signal pin is a 0.2 by 0.8 um rectangle on the die edge, on Metal3 at
the west and east edges and on Metal2 at the south edge. The extents below
are the outer edges of the first and last pin of each group, measured on the
final database of run 17 by a query of its block terminals. Pins of a group
are in bus order, bit 0 first, from south to north on the west and east
edges and from west to east on the south edge.

.. list-table:: revision A pins
   :header-rows: 1
   :widths: 34 8 10 22 10 16

   * - ports, in order along the edge
     - count
     - edge
     - extent (um)
     - layer
     - pitch (um)
   * - ``pt_valid``, ``pt_ready``, ``pt_mask``, ``pt_data``
     - 198
     - west
     - y 632.00 to 963.16
     - Metal3
     - 1.68
   * - ``rec_valid``, ``rec_credit``, ``rec_data``
     - 200
     - east
     - y 862.16 to 1,531.00
     - Metal3
     - 3.36
   * - ``scan_in``
     - 9
     - south
     - x 950.78 to 974.02
     - Metal2
     - 2.88
   * - ``temp_valid``, ``temp_data``
     - 33
     - south
     - x 976.70 to 1,069.06
     - Metal2
     - 2.88
   * - ``test_mode``, ``rst_n``, ``scan_en``, ``clk``
     - 4
     - south
     - x 1,071.74 to 1,080.58
     - Metal2
     - 2.88
   * - ``regclk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 85
     - south
     - x 1,083.26 to 1,325.38
     - Metal2
     - 2.88
   * - ``scan_out``
     - 9
     - south
     - x 1,328.06 to 1,351.30
     - Metal2
     - 2.88

The point pins are centred on the west edge. The record pins lie in the
north half of the east edge, beside the output stage. The south pins lie
under the spine between the macro columns, with ``clk`` at x 1,080.38 to
1,080.58 um below the clock root. No signal pin lies on the north edge.

Revision B
~~~~~~~~~~

In revision B the 200 ``rec_`` pins leave the east edge, which then holds
no pin, for the eastern 40% of the north edge. They are 0.2 by 0.8 um
rectangles on Metal4 at a 4.32 um pitch, and they run from x = 1,340.54 um,
just east of 60% of the die width (1,340.06 um), to x = 2,200.42 um, short
of the core's east end at 2,223.36 um. The ECO places them in the order of
the registers behind them from west to east, not in bus order, so the SoC
must take each pin's position from the abstract LEF. In the final database
of run 17 the four ``rec_credit`` pins come first, then the four
``rec_valid`` pins, each group in bus order, then the 192 ``rec_data``
pins. Revision C of run 18 has the same pins.

.. list-table:: revision B record pins, run 17
   :header-rows: 1
   :widths: 34 8 10 22 10 16

   * - ports, west to east
     - count
     - edge
     - extent (um)
     - layer
     - pitch (um)
   * - ``rec_credit``
     - 4
     - north
     - x 1,340.54 to 1,353.70
     - Metal4
     - 4.32
   * - ``rec_valid``
     - 4
     - north
     - x 1,357.82 to 1,370.98
     - Metal4
     - 4.32
   * - ``rec_data``
     - 192
     - north
     - x 1,375.10 to 2,200.42
     - Metal4
     - 4.32

Every other pin of revision B, and every supply pin, has the place, size and
layer of revision A, as measured on the same database.

Revision C
~~~~~~~~~~

Revision C has the pins of revision B, each of the same place, size and layer,
and its abstract LEF differs from revision B's only inside the block. What
changes is the content of two record fields: a record whose rounding bit is
set carries a reflectivity one higher than in revision B, or 255 with
``clipped`` set where revision B gave a truncated 255 without it. The rcal
interface, section Calibration, gives the rule. The packetizer needs no
change, but a consumer that counts clipped records sees a few more of them,
and the mean reflectivity rises by about half an LSB in range bins 0 to 11. Timing views, supply hook-up, feed points and scan are those of
revision B, with revision C's own views in ``build/rcal_revc/views``.

The delivered revision C is that of run 18, an ECO on run 17's revision B.
Its setup slack into the record registers is +0.177 ns at the slow corner,
and the worst path of the block is revision B's, with +0.128 ns.

Supply
------

The block's supply pins are its vertical TopMetal1 straps, 6 um wide, at a
75.6 um pitch for each net. Each ``VDD`` strap lies 12 um east of a ``VSS``
strap, centre to centre.
They run over the whole core, macros included. TopMetal2 holds no shape of
the block and is left to the SoC, whose east-west TopMetal2 straps feed the
block through TopVia2 wherever they cross a TopMetal1 strap of their own net.

.. list-table:: supply pins, every revision, runs 17 and 18
   :header-rows: 1
   :widths: 10 12 12 36 18 12

   * - net
     - straps
     - layer
     - strap centres x (um)
     - y extent (um)
     - feed points
   * - ``VDD``
     - 29
     - TopMetal1
     - 40.98 + 75.6 k for k = 0 to 28 (40.98 to 2,157.78)
     - 11.12 to 1,584.04
     - 232
   * - ``VSS``
     - 30
     - TopMetal1
     - 28.98 + 75.6 k for k = 0 to 29 (28.98 to 2,221.38)
     - 10.71 to 1,584.45
     - 240

Sign-off judges the static drop with the grid fed only where the SoC's
TopMetal2 straps are taken to cross the TopMetal1 straps. These feed points
lie on every strap of the net at y = 111.34 + 200 j um for j = 0 to 7, that
is every 200 um from 100 um above the core's south edge (11.34 um) up to
1,511.34 um.
The feed points are listed in ``signoff/rcal_sources.toml``, which
``make power-sources`` writes from the grid. The SoC must therefore cross
every TopMetal1 strap of each rail with its own TopMetal2 straps of that rail
at most 200 um apart, the outermost no farther than 100 um from the core's
south and north edges (11.34 and 1,583.82 um), with a TopVia2 array at each
crossing. A sparser SoC grid lengthens the block's TopMetal1 current paths
and voids the figure below.

IR drop budget
~~~~~~~~~~~~~~

The specification's limit is 3% of the supply per rail for the whole chip,
and the drops of the SoC grid and the block grid add, so the 3% is shared
between the two levels. Sign-off measured the block's own part at the
typical corner (1.2 V), fed at the points above, at the block's power in the
sustained burst of the rcal specification (section Power), 156.0 mW for
revision A in run 17. This is the block's highest steady current.

.. list-table:: static drop per rail, runs 17 (A and B) and 18 (C)
   :header-rows: 1
   :widths: 12 16 36 36

   * - rail
     - revision
     - block grid, from the feed points to the cells
     - left to the SoC, from the supply to the feed points
   * - ``VDD``
     - A
     - 0.149% (1.78 mV)
     - 2.851%
   * - ``VSS``
     - A
     - 0.107% (1.29 mV)
     - 2.893%
   * - ``VDD``
     - B and C
     - 0.221% (2.65 mV)
     - 2.779%
   * - ``VSS``
     - B and C
     - 0.108% (1.30 mV)
     - 2.892%

Revision B has the same grid and feed points and adds 538 buffers and 278
antenna diodes on the record and credit wires, 276 of the diodes placed with
the buffers and 2 by the router's antenna repair. Its sign-off takes
158.3 mW in the same burst, and its worst ``VDD`` drop lies in the north of
the east strip, at x 2,089.89 and y 1,436.57 um. Revision C adds 269 cells
and 30 diodes to revision B's output stage, draws 158.6 mW, and gives the
same drop to within 0.001%. The SoC's grid must meet the smaller share of
the revision it carries.

Clocks
------

The block has two clock pins, ``clk`` (7.143 ns, and 40 ns in shift) and
``regclk`` (20 ns, and 40 ns in shift), with nothing generated or divided
inside. The ``clk`` tree is a scripted trunk from a root at the south end of
the spine, with seven branch clock gates beside the root and one ungated
branch. ``regclk`` has a small local tree at the register port.

The insertion delays below were measured on the final database of run 17
with its extracted parasitics (nominal for the typical corner, capacitance
scaled by 1.12 for slow and 0.88 for fast) in OpenSTA, one corner per
session, as the latency of each register's clock pin midway between its
early and late arrival. The mean covers every register of the clock but the
SRAM macros, as the port budgets count it, and
the port registers are those reached from an input pin or reaching an
output pin of the functional ports (718 on ``clk``, 83 on ``regclk``).

.. list-table:: clock insertion delay, revision A, run 17 (ns)
   :header-rows: 1
   :widths: 14 14 36 36

   * - clock
     - corner
     - mean at all registers
     - port registers, least to most
   * - ``clk``
     - slow
     - 2.344
     - 2.195 to 2.756
   * - ``clk``
     - typical
     - 1.483
     - 1.395 to 1.723
   * - ``clk``
     - fast
     - 1.012
     - 0.950 to 1.176
   * - ``regclk``
     - slow
     - 0.479
     - 0.466 to 0.501
   * - ``regclk``
     - typical
     - 0.297
     - 0.290 to 0.310
   * - ``regclk``
     - fast
     - 0.197
     - 0.192 to 0.205

The sign-off of run 17 gives the same means to within 1 ps. Revision B keeps
this tree wire for wire, and none of its 1,661 clock nets has changed
wiring. Its sign-off in run 17 gives ``clk`` means of 2.351, 1.487 and 1.014
ns at the slow, typical and fast corners, with the port registers within
0.405 ns of the mean at the slow corner, and the sign-off of revision C in
run 18 gives 2.352, 1.488 and 1.014 ns and 0.404 ns. The slow mean of
revision B is 7.5 ps later than revision A's with the same clock wires. In
its typical extraction 204 of the clock nets carry 0.39 pF more than in
revision A's, 0.26 pF of it on the trunk and taps of the output stage, so
the delay comes from the coupling of the new record wires that run beside
them. The ``regclk`` figures of all three revisions are the same.

The latest port registers are the branch gates' enable registers, which
sample ``pt_valid`` and are clocked 0.35 ns after the rest by design. At the
slow corner of run 17 every port register of revision A lies within
0.412 ns of the mean, the latest being lane 0's enable register at
2.756 ns, against the 0.5 ns that sign-off allows. The block's own check of
the specification's 3.0 ns limit (``tests/final_layout``) counts the latest
arrival at any clock pin. Measured in the same way, that arrival is 2.987 ns
at the slow corner in each revision (runs 17 and 18), which leaves 13 ps
below the limit.

Port budgets and the mean arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input and output delay of both modes is set through
``at_mean_arrival``, a procedure of the sign-off's SDC library
(``/opt/signoff/sdc.tcl``) that the mode SDC sources. Once the tree is built
it measures the latency of every register clock pin at each corner, midway
between early and late and without the SRAM clock pins and clock gates, and
it returns the clock together with the clock pin of the register nearest the
mean at every corner as the ``-reference_pin`` of the delay. The
specification's input delay of 2.86 ns at the point pins therefore means
2.86 ns after the clock edge reaches rcal's average register, not after the
edge at the ``clk`` pin, and the same holds for every budget in
``constraints/rcal_func.sdc`` and ``constraints/rcal_shift.sdc``.

The SoC's own timing must count from the same instant. Its registers that
launch into rcal or capture from it must receive the clock edge when rcal's
average register does, so the SoC's clock tree treats the ``clk`` and
``regclk`` pins of rcal as sinks with an insertion delay of their own, the
mean in the table above at each corner, and balances its other sinks against
that. A tree that balanced rcal's ``clk`` pin like the clock pin of a flop
would run the SoC's registers ahead of rcal's by the whole mean. Records and ``pt_ready`` would then reach the SoC's capture
registers that much later in their cycle, and data launched into rcal would
change before rcal's registers had taken the previous value.

The spread of rcal's port registers around the mean is timed inside the
block and needs no margin on the SoC side.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own domain. No port accepts a transfer while
the logic behind it is in reset. The behaviour is specified in the rcal
interface, section Resets, and derived in the rcal specification, section
Resets.

.. list-table:: resets
   :header-rows: 1
   :widths: 13 11 38 22 16

   * - reset
     - domain
     - at the ports
     - release
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - ``pt_ready`` and ``rec_valid`` fall as soon as it is asserted, the
       rest of the domain is cleared at the second ``clk`` edge after
     - the domain leaves reset at the fourth ``clk`` edge after release
     - 80 ns, with ``clk`` running
   * - ``reg_rst_n``
     - ``regclk``
     - ``reg_ack`` falls as soon as it is asserted and stays low
     - ``reg_req`` is ignored until the second ``regclk`` edge after release
     - 40 ns

Both clocks must run while either reset is released, and ``reg_req`` must be
low when ``reg_rst_n`` is released. Either reset may be asserted alone while
the other domain runs. Credits returned while the ``clk`` domain is in reset
are dropped and the credit count restarts full, so the packetizer's receive
buffer and credit return must be reset by ``rst_n`` together with rcal. The
table contents survive both resets.

In the functional SDC the resets carry no input delay. Each is bounded to
one period of its own clock from the pin to the clear pins, with no hold
check, so the SoC may release them at any time relative to the clocks.
``test_mode`` high takes both resets past their synchronizers straight to
every register, so that the tester controls them.

Scan
----

Full scan is inserted in the layout flow, so the chains exist only in the
final netlist and not in the synthesized one. Every chain runs from
``scan_in[i]`` to ``scan_out[i]`` through the scan inputs of its flops and
keeps to one clock. The lengths below were traced from pin to pin through
the scan inputs on the final databases of run 17 (revisions A and B) and
run 18 (revision C), which agree.

.. list-table:: scan chains
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - clock
     - ports
     - flops per chain
   * - 0, 2, 3, 4, 6, 7
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - 686
   * - 1, 5
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - 685
   * - 8
     - ``regclk``
     - ``scan_in[8]`` to ``scan_out[8]``
     - 89

Shift runs with ``scan_en`` and ``test_mode`` high and both clocks at 25 MHz
(40 ns), which is the mode ``shift`` of ``constraints/rcal_shift.sdc``. Its
scan inputs and outputs carry 10 ns budgets from the mean arrival, and the
functional ports are held by the tester with the same budgets. A full load
of the longest chain takes 686 shift cycles, 27.44 us. In the sign-off of
run 17, revision A closes shift timing with +24.380 ns of setup slack, on a
recovery check, and +0.006 ns of hold slack, on the removal check from
``rst_n`` to its port synchronizer at the fast corner. The least hold check
of a data pin has +0.066 ns. Revisions B and C have +0.008 ns on the same
removal check (runs 17 and 18). While
``scan_en`` is high every clock gate passes its clock and no SRAM macro is
enabled, so shifting writes no table. The macros are not in any chain.

In functional operation ``scan_en`` and ``test_mode`` must be held low.
Capture with ``test_mode`` high and ``scan_en`` low is not a mode of its own
in the SDC. The functional mode times it with ``test_mode`` low, which
differs only in the reset paths.

Timing views
------------

``make views`` writes the hand-off views of each revision from its final
database into ``build/rcal/views``, ``build/rcal_revb/views`` and
``build/rcal_revc/views``, with file names that begin with ``rcal``,
``rcal_revb`` or ``rcal_revc``. Each Liberty model is
written in a session of its own with that corner's libraries alone, because
with several corners loaded the fast model takes the slow clock-to-output.

.. list-table:: hand-off views
   :header-rows: 1
   :widths: 14 26 60

   * - view
     - files
     - made from, and what it leaves out
   * - Liberty
     - ``_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The extracted timing model of the functional mode at one corner, from
       the mode's SDC with its ``set_driving_cell`` lines left out, so that
       no driving cell of the block's own constraints is folded into the
       arcs. The SoC's drivers and loads time the pins instead. The shift
       mode and the paths between ``clk`` and ``regclk`` are not in it. In
       the slow model that the same command writes from the final database
       of run 17, setup and hold at each input are single values taken at
       an ideal input transition, and the clock pins give only the least
       and largest clock tree delay. At ``clk`` these are 1.915 and
       2.813 ns for a rising edge, and the least is an SRAM clock pin, not
       the mean of 2.344 ns that the budgets count from.
   * - abstract LEF
     - ``.lef``
     - The pins and supply straps above, and on each of Metal1 to
       TopMetal1 one obstruction over the extent of the block's own
       shapes. In revision A's abstract of run 17 it ends at
       y = 1,584.45 um, the top of the ``VSS`` straps, and leaves a strip
       along the north edge free. In the abstracts that the same command
       writes for revisions B and C (runs 17 and 18) it reaches the north
       edge, where the record pins lie. TopMetal2 is free. The pins carry
       no antenna areas.
   * - SPEF
     - ``_typ.spef``, ``_slow.spef``, ``_fast.spef``
     - The kit's nominal extraction rules for typical, and the same
       parasitics with capacitance scaled by 1.12 and 0.88 for slow and fast.
       Resistance is nominal at every corner, and there is no coupling to
       the SoC's wiring over the block.
   * - SDC
     - ``_func.sdc``, ``_shift.sdc``
     - Each mode's constraints written out after the layout and all three
       corners are read, so that each reference pin is the register nearest
       the mean at every corner. The reference pins are register clock pins
       inside the block, so these files serve flat timing of the SoC with
       rcal's netlist. A SoC timed with the Liberty models sets its own
       constraints for the paths through rcal's pins.
   * - netlist, GDS
     - ``.v``, ``.gds``
     - The final netlist without spacer cells, and the final layout.

Margins at the boundary
~~~~~~~~~~~~~~~~~~~~~~~

Inside the block, the worst hold slack of revision A in the functional mode
is +0.045 ns at the fast corner (sign-off of run 17). Every port is timed
for hold with a minimum input and output delay of 0 ns from the mean
arrival. The SoC's data into rcal may therefore change no earlier than
rcal's mean arrival, and since rcal's outputs are held only until that
instant, the SoC's capture paths from rcal must need no hold beyond it. The
slack left on the port paths beyond the budgets, measured on the final
database of run 17 in the same sessions as the insertion delays, is the
margin that the SoC may draw on.

.. list-table:: port path slack beyond the budgets, revision A, run 17 (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - setup, slow corner
     - hold, fast corner
   * - ``pt_valid``, ``pt_mask``, ``pt_data`` in
     - 1.010
     - 0.162
   * - ``pt_ready`` out
     - 3.214
     - 0.214
   * - ``rec_valid``, ``rec_data`` out
     - 2.883
     - 0.095
   * - ``rec_credit`` in
     - 2.692
     - 0.165
   * - ``temp_valid``, ``temp_data`` in
     - 1.775
     - 0.123
   * - register port in
     - 7.488
     - 0.131
   * - register port out
     - 9.748
     - 0.149

Revision B sets 3.71 ns instead of 2.86 ns at the point inputs and 3.57 ns
instead of 2.86 ns at the record outputs, in
``constraints/rcal_revb_func.sdc``, and keeps every other budget. Measured
in the same way on the final databases of runs 17 and 18, revisions B and C
differ from revision A on the ports below and keep revision A's margins on
the others to within 9 ps.

.. list-table:: port path slack beyond the budgets, revisions B (run 17) and C (run 18) (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - B, setup, slow corner
     - B, hold, fast corner
     - C, setup, slow corner
     - C, hold, fast corner
   * - ``pt_valid``, ``pt_mask``, ``pt_data`` in
     - 0.152
     - 0.165
     - 0.151
     - 0.165
   * - ``rec_valid``, ``rec_data`` out
     - 0.860
     - 0.242
     - 0.855
     - 0.246
   * - ``rec_credit`` in
     - 1.130
     - 0.544
     - 1.140
     - 0.548

SRAM test pins
--------------

None of the test pins of the 16 ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros
reaches a port. The wrapper ``rcal_sram`` ties ``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` low, and ``A_REN`` and
``A_DLY`` high. In the final databases of runs 17 and 18 each of these pins
has its own tie cell, 1,744 ``sg13g2_tielo`` and 32 ``sg13g2_tiehi``. The
macro enable ``A_MEN`` is the block's own enable gated by ``scan_en``. The
arrays can be tested only through the register port, which reaches every
word of the shadow set. A test writes and reads back one set, swaps the sets
between bursts, and repeats with the other. The addresses and the swap are
given in the rcal interface, sections Register port and Set swap.

Left to the chip
----------------

Each revision's stream is filled after the finishing stage by
``flow/fill.py``. Activ fill stands outside the cells, Metal1 fill over fill
cells and outside the rows, and the fill of Metal2 to Metal5 and TopMetal1
wherever the layer's own shapes and the macros leave room. Fill on Metal2
and Metal3 stands 0.45 um from their wires and on the other metals 0.6 um
or more. It keeps clear of the nets whose drivers have less than 0.5 ns of
setup slack at the slow corner without fill (122 nets in revision A, 282 in
B, 418 in C, listed by ``flow/fill_keepout.tcl``), by 2 um on the wire's
own layer and 1 um on the layers above and below. The guard is about twice
the 0.240 ns that fill without the keep-out took from the worst path. It
also keeps clear of the six nets in each revision with a pin over 80% of
its Liberty slew or capacitance limit at the slow corner, by 2 um on the
wire's own layer and 1 um on every other layer, and of the one net over
95%, an SRAM data input's, by twice that. Clock nets keep their fill.

The fill is not in the DEF, the abstract LEF or the SPEF views, and the
sign-off command extracts the database without it. ``make signoff`` times
each revision with its fill taken as grounded wires in the extraction,
which bounds the load of the floating fill from above for timing without
crosstalk, and takes the clock insertion delay, the clock-pin slew and the
Liberty limits on the same extraction. The fill adds 10% to the
capacitance of the nets, the clock nets included. With it the insertion
delay and the clock-pin slew are over their limits in every revision.

.. list-table:: figures with the fill taken as grounded, run 20
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - revision A
     - revision B
     - revision C
   * - setup, slow, mode ``func``
     - +0.069 ns
     - +0.069 ns
     - +0.069 ns
   * - hold, fast, mode ``func``
     - +0.060 ns
     - +0.060 ns
     - +0.060 ns
   * - hold, fast, mode ``shift``
     - +0.015 ns
     - +0.017 ns
     - +0.017 ns
   * - ``clk`` insertion delay, slow (limit 3.0 ns)
     - 3.092 ns
     - 3.092 ns
     - 3.092 ns
   * - clock-pin slew, typical (limit 150 ps)
     - 164.4 ps
     - 164.4 ps
     - 164.4 ps
   * - worst slew against its limit, slow
     - 0.593 of 0.595 ns
     - 0.593 of 0.595 ns
     - 0.593 of 0.595 ns
   * - worst capacitance against its limit, slow
     - 0.286 of 0.300 pF
     - 0.286 of 0.300 pF
     - 0.286 of 0.300 pF

The worst setup path with fill is the register port's crossing from
``u_bridge.access_address[10]_reg`` to ``u_bridge.read_data[22]_reg``
(+0.128 ns without fill). The worst slew is at bank 3's range SRAM data
input ``A_DIN[2]`` and the worst capacitance at ``hold7935/X``. The six
clock pins over 150 ps are bank 2's saturation read registers on one leaf
net, at 146.2 ps without fill. An SoC
extraction with the block's fill included gives these figures with the real
load, which lies below the bound. TopMetal2 fill that the SoC puts over the
block adds a little load on the block's Metal5 wires, which no figure here
includes.

With its fill each revision meets every density rule of the kit on its own
(``make density`` on the final GDS, run 20), except the global minimum of TopMetal2 (TM2.c),
which the block leaves empty for the SoC.

.. list-table:: global densities with fill, as the fill stage reports them, run 20
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - layer
     - kit's range
     - revision A
     - revision B
     - revision C
   * - Activ
     - 35% to 55%
     - 36.93%
     - 36.81%
     - 36.82%
   * - Metal1
     - 35% to 60%
     - 40.45%
     - 40.40%
     - 40.37%
   * - Metal2
     - 35% to 60%
     - 36.58%
     - 36.27%
     - 36.19%
   * - Metal3
     - 35% to 60%
     - 35.66%
     - 35.12%
     - 35.03%
   * - Metal4
     - 35% to 60%
     - 43.12%
     - 42.43%
     - 42.38%
   * - Metal5
     - 35% to 60%
     - 45.42%
     - 44.66%
     - 44.50%
   * - TopMetal1
     - 25% to 70%
     - 42.13%
     - 42.05%
     - 42.03%

The 800 um windows inside the block meet the kit's local limits on every
layer. TopMetal2 fill over the block, and the windows that straddle the
block's edge, are the chip's.

The block passes the antenna check on its own (sign-off of runs 17 and 18),
but the abstract LEF carries no antenna areas. Every input pin drives
exactly one buffer. In run 17 placement put about half of these buffers
within 50 um of their pins and 60 of them more than 200 um away, up to
557 um along x and y, so the block's own wire from a pin to its buffer can
be long. In revision A, 53 of the 299 input pins also have a diode beside
the buffer, and in revisions B and C 49 do, since the moved ``rec_credit``
pins have none. The SoC's wire that lands on an input pin is thus seen by no
check of the block, and must be checked on the chip's flat layout together
with the block's wire behind the pin, or given a diode on the SoC side.

The SoC's TopMetal2 straps over the block must keep the kit's TM2.bR
spacing, 5 um between lines of which one is wider than 5 um where they run
side by side for more than 50 um. The block's own check found no TopMetal2
shape to judge in the final layout of any revision (runs 17 and 18).

The obligations of the SoC that come from the function (the packetizer's
credit turn-around, ``QUIET``, and the test pins) are listed in the rcal
specification, section Integration notes.
