rcal interface
==============

This document specifies what is seen at the ports and registers of rcal,
fully enough to verify the block from it. The pipeline, clocking and
floorplan behind it are in the rcal specification.

Ports
-----

``LANES`` is the lane count parameter (4). ``CREDITS`` is the depth of the
packetizer's record buffer (64). Every input and output of the ``clk`` domain
is sampled or launched on the rising edge of ``clk``, and every port of the
register port on the rising edge of ``regclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - pipeline clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low
   * - ``pt_valid``
     - in
     - 1
     - a beat of points is offered
   * - ``pt_ready``
     - out
     - 1
     - the beat is taken at this edge if ``pt_valid`` is high
   * - ``pt_mask``
     - in
     - ``LANES``
     - bit ``l`` is high where lane ``l`` of the beat carries a point
   * - ``pt_data``
     - in
     - 48 x ``LANES``
     - points, lane ``l`` in bits ``48l+47`` to ``48l``
   * - ``rec_valid``
     - out
     - ``LANES``
     - bit ``l`` is high for one cycle for each record on lane ``l``
   * - ``rec_data``
     - out
     - 48 x ``LANES``
     - records, lane ``l`` in bits ``48l+47`` to ``48l``
   * - ``rec_credit``
     - in
     - ``LANES``
     - each high bit returns one credit in this cycle
   * - ``temp_valid``
     - in
     - 1
     - the board temperatures are loaded at this edge
   * - ``temp_data``
     - in
     - 32
     - board ``b`` temperature in bits ``8b+7`` to ``8b``, signed, 1 degree C per LSB
   * - ``regclk``
     - in
     - 1
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - reset of the ``regclk`` domain, active low
   * - ``reg_req``
     - in
     - 1
     - request level of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - high for a write, low for a read
   * - ``reg_addr``
     - in
     - 16
     - register or table address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge level of the four-phase handshake
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; no macro is enabled while it is high
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``regclk``
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs, held low in the RTL until scan insertion
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers; low in functional operation

Points
------

A beat is taken at a rising edge of ``clk`` at which ``pt_valid`` and
``pt_ready`` are both high. The beat carries up to ``LANES`` points, one in
each lane whose ``pt_mask`` bit is high. While ``pt_valid`` is high and
``pt_ready`` low, the source holds the beat unchanged. The source may drop
``pt_valid`` before the beat is taken, which withdraws it. A beat whose mask
is zero is taken, passes the ingress register in one cycle as a beat of one
grant cycle does, needs no credit and produces no record.

``pt_ready`` comes from a register and can depend on ``pt_valid`` one cycle
earlier. It is low while the block is idle and rises in the cycle after
``pt_valid`` rises, except around a set swap (section Set swap). A source
that keeps ``pt_valid`` high through a burst of beats whose points use
distinct banks sees ``pt_ready`` high in every cycle after the first.

.. list-table:: point word
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 47:42
     - ``channel``
     - receiver channel, 0 to 63
   * - 41:40
     - ``return_index``
     - return number within the firing
   * - 39:24
     - ``range``
     - distance, unsigned
   * - 23:13
     - ``width``
     - pulse width, unsigned
   * - 12:1
     - ``peak``
     - peak intensity, unsigned
   * - 0
     - ``saturated``
     - the peak detector clipped this peak

Records
-------

The record of the point in input lane ``l`` leaves on output lane ``l``.
Records leave in grant order: an earlier grant cycle first and, within one
cycle, the lower lane first. A point granted in cycle ``g`` leaves with
``rec_valid`` high in cycle ``g + 12``, so a point granted in the cycle after
its beat is taken leaves 13 cycles after the handshake. Nothing after the
grant stalls.

.. list-table:: record word
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 47:42
     - ``channel``
     - copied from the point
   * - 41:40
     - ``return_index``
     - copied from the point
   * - 39:24
     - ``range``
     - copied from the point
   * - 23:16
     - ``reflectivity``
     - calibrated reflectivity, 0 to 255
   * - 15:4
     - ``intensity``
     - the intensity used: ``peak``, or the recovered intensity of a saturated point
   * - 3
     - ``saturated``
     - copied from the point
   * - 2
     - ``width_clamped``
     - ``width`` is 1024 or more
   * - 1
     - ``clipped``
     - the reflectivity was limited to 255
   * - 0
     - ``set``
     - the table set that calibrated the point

``rec_data`` of a lane is undefined in a cycle in which its ``rec_valid`` bit
is low.

Bank arbitration and credits
----------------------------

The bank of a point is ``channel % 4``. In each cycle the arbiter looks at
the points of the beat in the ingress register that are not yet granted. On
each bank it selects the pending point of the lowest lane. The selected
points are granted together if the credit count is at least ``LANES``, and
none is granted otherwise. Points of one beat that share a bank are
therefore granted in consecutive grant cycles, in lane order, and a beat
whose busiest bank holds ``n`` points takes ``n`` grant cycles. The next beat
is granted no earlier than the cycle after the last point of the beat before
it.

The credit count starts at ``CREDITS`` when ``rst_n`` is released. Each
granted point takes one credit in its grant cycle, and each high bit of
``rec_credit`` returns one credit, which the count includes two cycles later
(the bit is registered at the pin). The count never exceeds ``CREDITS``: a
credit returned to a full count is dropped, which only a faulty packetizer
causes. Because the packetizer's buffer and credit return are reset by
``rst_n`` together with rcal, no credit survives a reset.

At ``LANES`` points per cycle the credit loop is the 12 cycles from grant to
record, the packetizer's own turn-around and the 2 cycles of the credit path,
so ``CREDITS`` must be at least ``LANES`` times that loop for full
throughput. 64 credits cover a packetizer that returns a credit within two
cycles of taking the record.

Calibration
-----------

Each point reads one saturation word and one range word of the active table
set, both at word address ``{channel[5:2], bin}`` of bank ``channel % 4``.
All arithmetic is on unsigned integers unless a field is marked signed, and
``x >>> n`` is an arithmetic shift right, which rounds towards minus
infinity.

.. list-table:: saturation word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 47:36
     - ``intensity_low``
     - intensity at width bin ``j``
   * - 35:24
     - ``intensity_high``
     - intensity at width bin ``j + 1``
   * - 23:12
     - ``gain``
     - channel gain, 1024 is unity
   * - 11:0
     - ``slope``
     - signed gain change per degree C, in units of 1/64 of a gain LSB

.. list-table:: range word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 47:36
     - ``overlap_low``
     - near-field overlap correction at range bin ``k``, 1024 is unity
   * - 35:24
     - ``overlap_high``
     - overlap correction at range bin ``k + 1``
   * - 23:12
     - ``falloff_low``
     - range falloff at bin ``k``, on the scale 4^-k
   * - 11:0
     - ``falloff_high``
     - range falloff at bin ``k + 1``, on the same scale 4^-k

Width bin
   If ``width`` is below 1024, the width bin is ``j = width[9:6]`` and the
   width fraction is ``u = width[5:0]``. Otherwise ``j = 15``, ``u = 64`` and
   ``width_clamped`` is set, so the recovered intensity is
   ``intensity_high`` of bin 15.

Range bin
   The range bin ``k`` is the position of the leading one of ``range``, and
   0 for a range of 0. The range fraction ``v`` is bits 14 to 7 of
   ``range << (15 - k)``, the eight bits below the leading one, padded with
   zeros. Each bin spans one octave, ``2^k`` to ``2^(k+1) - 1``.

Saturation recovery
   ``recovered = intensity_low + (((intensity_high - intensity_low) * u) >>> 6)``,
   with the difference signed. ``intensity`` is ``recovered`` for a
   saturated point and ``peak`` otherwise.

Range correction
   ``overlap = overlap_low + (((overlap_high - overlap_low) * v) >>> 8)`` and
   ``falloff = falloff_low + (((falloff_high - falloff_low) * v) >>> 8)``,
   each difference signed. The range term is
   ``range_term = (overlap * falloff) >> 10``, 14 bits.

Gain term
   The board is ``channel[5:4]``. Its temperature ``t`` (signed) and its
   reference ``t_ref`` (signed, register ``TEMP_REF``) give
   ``d = t - t_ref``, 9 bits signed.
   ``gain_term = clamp(gain + ((slope * d) >>> 6), 0, 4095)``. The intensity
   term is ``intensity_term = (intensity * gain_term) >> 10``, 14 bits.

Output
   ``product = intensity_term * range_term``, 28 bits, and
   ``q = (product << 2k) >> 24``, taken at full width (up to 34 bits). ``reflectivity`` is ``q`` where ``q`` is
   at most 255, and 255 with ``clipped`` set otherwise.

Output in revision C
   Revision C rounds half up: ``q = ((product << 2k) + 2^23) >> 24``, taken
   at full width. ``reflectivity`` and ``clipped`` follow from ``q`` as
   above, so a record whose truncated ``q`` is 255 and whose rounding bit is
   set is clipped. The rounding bit is bit 23 of ``product << 2k``, that is
   bit ``23 - 2k`` of ``product`` for ``k`` up to 11. For ``k`` of 12 or
   more it lies below the product and nothing changes.

A record of revision C differs from the same record of revisions A and B
only where its rounding bit is set. Its ``reflectivity`` is then one higher,
or 255 with ``clipped`` set where the truncated value was 255. Every other
field, the latency and the order of records are the same in all revisions.

The falloff of a bin is stored on its own scale 4^-k, and the output shift by
``2k`` restores it, so every bin keeps 12 bits of precision over the 16
octaves of range. A table that stores ``falloff_low = C`` and
``falloff_high = 4C`` with ``C`` near 1023 gives the inverse square law
exactly at each bin edge. Between edges the straight-line interpolation of
``r^2`` over an octave is high by at most one eighth (12.5%), a third of the
way into the bin, and the overlap term adds its own interpolation error. The
range fraction ``v`` keeps eight bits, which lowers an interpolated value by
less than 1/128 of the step between its two bins.

A point uses the board temperature and the ``TEMP_REF`` value held three
cycles after its grant. The temperature registers are loaded from
``temp_data`` at each edge at which ``temp_valid`` is high, so a change during
a burst affects whole records from some point on and never part of one.

Register port
-------------

The register port is a four-phase handshake on ``regclk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. The block raises ``reg_ack`` with
``reg_rdata`` valid (zero for a write). The requester then drops ``reg_req``,
the block drops ``reg_ack``, and the requester waits for ``reg_ack`` to fall
before the next request. Only one access is outstanding. When nothing makes
an access wait, ``reg_ack`` is sampled high by the fifth ``regclk`` edge
after the first edge at which ``reg_req`` is high, and by the sixth for a
table read. A write takes effect at a ``clk`` edge after the first
``regclk`` edge at which ``reg_req`` is high and before the ``regclk`` edge
at which ``reg_ack`` rises. Which ``clk`` edge that is depends on the
synchronizers between the clocks. ``regclk`` may stop while no access is
outstanding.

Registers are 32 bits wide and addressed by word. Addresses that the table
below does not name read as zero and ignore writes.

.. list-table:: register map
   :header-rows: 1
   :widths: 12 14 8 10 56

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``SET``: the table set to make active. Bits 31:1 read as zero.
   * - 0x0001
     - ``QUIET``
     - RW
     - 8
     - bits 7:0: the cycles for which ``pt_valid`` must be low before an
       armed swap takes hold. Bits 31:8 read as zero.
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``ACTIVE``: the active set. Bit 1 ``ARMED``: a swap is armed
       and not yet applied. Bit 2 ``ABORTED``: an access was cut short by a
       reset of the ``clk`` domain. Writing 1 clears it. Bits 31:3 read as
       zero.
   * - 0x0003
     - ``TEMP_REF``
     - RW
     - 0
     - reference temperature of board ``b`` in bits ``8b+7`` to ``8b``,
       signed
   * - 0x8000 to 0xFFFF
     - tables
     - RW
     - none
     - words of the shadow set, see below

``rst_n`` restores every register to its reset value, ``STATUS.ABORTED``
included, and ``reg_rst_n`` changes none.

A table address has bit 15 set. Bit 11 selects the table (0 saturation, 1
range), bits 10:9 the bank, bits 8:1 the word and bit 0 the half. Bits 14:12
are ignored. Half 0 is bits 31:0 of the word. Half 1 is bits 47:32, in
bits 15:0 of the data, with bits 31:16 written as don't care and read as
zero. Each half is written alone through the macro's bit mask, so a 48-bit
word takes two writes, and no write reads the word first.

Table accesses reach only the shadow set, which is the set that is not
active. The active set cannot be read or written through the port.

Set swap
--------

A write to ``CONTROL`` names the set to make active. If it names the other
set, a swap is armed and ``STATUS.ARMED`` is set. If it names the active set,
nothing is armed and any armed swap is withdrawn, so repeating a write
changes nothing.

An armed swap takes hold at the end of the first cycle, after the arming
write has taken effect, that completes a run of at least ``QUIET`` cycles in
a row (at least one) in which ``pt_valid`` is low. ``QUIET`` should exceed
the longest gap inside a burst, so that one burst is never split between the
sets.

Let edge ``h`` be the edge at which the swap takes hold, and cycle ``n`` the
cycle that ends at edge ``n``. The swap is applied at edge ``a``, the first
edge from ``h + 2`` on that ends a cycle in which the ingress register and
skid entry are empty and no lookup is in the SRAM stage, and
``STATUS.ACTIVE`` changes there. In the table, ``pt_ready`` at an edge is the
value that the edge samples.

.. list-table:: ``pt_ready`` around a swap
   :header-rows: 1
   :widths: 30 70

   * - edges
     - ``pt_ready``
   * - ``h + 1`` to ``a + 1``
     - low, whatever ``pt_valid`` does, so no beat is taken there
   * - ``a + 2``
     - high if ``pt_valid`` was high at edge ``a + 1``, low otherwise
   * - ``a + 3`` on
     - as without a swap

When nothing of a burst is left, ``a`` is ``h + 2`` and ``pt_ready`` is low
at edges ``h + 1``, ``h + 2`` and ``h + 3``. A beat offered from cycle
``h + 1`` or ``h + 2`` is then taken at edge ``h + 4``. A beat first offered
in cycle ``n``, from ``h + 3`` on, is taken at edge ``n + 1``, as after any
idle cycle. Every point of a beat taken at edge ``h`` or before is
calibrated with the old set, and every point of a later beat with the new
set, whatever the credits or bank conflicts do meanwhile.

A ``CONTROL`` write that names the active set again after the swap has taken
hold withdraws it without a change of set. If the write takes effect at edge
``w``, ``pt_ready`` is low up to edge ``w + 2``, and from edge ``w + 3`` as
without a swap.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - lanes of one beat on one bank
     - granted one per cycle, lowest lane first
   * - grant and credits
     - no grant in a cycle with fewer than ``LANES`` credits; a credit
       returned in a grant cycle counts two cycles later
   * - table write and lookups
     - free; writes reach only the shadow set
   * - table read and lookups on its bank
     - the read waits for a cycle in which no point is granted on that bank,
       because it shares the bank's set mux and read register
   * - table access and an armed swap
     - the access waits until the swap is applied, then reaches the new
       shadow set
   * - ``CONTROL`` write and an armed swap
     - the latest write decides the target, as above
   * - swap and beats
     - beats taken up to the edge at which the swap takes hold use the old
       set, later beats the new set
   * - ``temp_valid`` or ``TEMP_REF`` and points
     - a point uses the values held three cycles after its grant

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a synchronizer of its own domain.

``rst_n`` clears the ``clk`` domain. ``pt_ready`` and ``rec_valid`` fall as
soon as it is asserted. The rest of the domain is cleared at the second
``clk`` edge after assertion, through a synchronizer, so that no pin of a
macro changes between clock edges and no stored table word is disturbed.
After release the domain leaves reset at the fourth ``clk`` edge, and
``pt_ready`` rises at the fifth edge if ``pt_valid`` is high. The registers
return to their reset values (section Register port), so set 0 becomes
active and an armed swap is withdrawn. The board temperatures read as 0
until ``temp_valid`` loads them, and the credit count returns to
``CREDITS``. Credits returned while the domain is in reset are dropped.
Points in the pipeline are lost and their records are not sent. The table
contents are kept.

``reg_rst_n`` clears the ``regclk`` domain. ``reg_ack`` falls as soon as it
is asserted and stays low, and ``reg_req`` is ignored, until two ``regclk``
edges after release. The requester must hold ``reg_req`` low when
``reg_rst_n`` is released.

A reset of one domain alone leaves the other running and returns the
handshake to idle on both sides:

- ``reg_rst_n`` alone withdraws the request. An access that the ``clk`` side
  has performed stays done, and one that is still waiting (for an armed swap
  or a free bank) is dropped. The access is thus done once or not at all.
- ``rst_n`` alone keeps the ``regclk`` side's phase. A request that the
  ``clk`` side completed before its reset took effect is acknowledged
  normally, with its read data, within five ``regclk`` edges of the
  assertion and possibly while ``rst_n`` is still low. Any
  other request that is outstanding when ``rst_n`` is asserted, or that the
  ``regclk`` side takes within two ``regclk`` edges after that, is
  acknowledged once the ``clk`` domain has left reset, without being
  performed again, with ``reg_rdata`` zero and ``STATUS.ABORTED`` set. It may
  have been performed once before the reset. A request taken at the third or
  fourth edge meets the synchronizer of the ``clk`` domain's state and may
  take either outcome. A request taken from the fifth edge on, while the
  ``clk`` domain is in reset, waits and is performed normally once the domain
  has left reset. If ``rst_n`` is asserted again within four ``regclk``
  periods of the domain leaving reset, a request taken in the first two
  ``regclk`` edges after the new assertion may instead wait and be performed
  normally.

An access cut by both resets is dropped, and ``STATUS.ABORTED`` may then be
set or clear.

.. list-table:: minimum reset lengths
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low time
     - what it must clear
   * - ``rst_n``
     - 80 ns
     - two ``clk`` edges to assert the domain's reset, then three ``regclk``
       edges for the ``regclk`` side to see the ``clk`` domain in reset
   * - ``reg_rst_n``
     - 40 ns
     - two ``regclk`` periods, in which the ``clk`` side sees the request
       withdrawn (three ``clk`` edges)

Slower clocks are allowed while two ``clk`` periods fit in one ``regclk``
period. The minimum low time is then two ``clk`` periods plus three
``regclk`` periods for ``rst_n``, and two ``regclk`` periods for
``reg_rst_n``.

Both clocks must run while a reset is released. ``test_mode`` high makes both
resets act directly on every register, for scan test.
