Revision B keeps revision A's clock wiring
==========================================

Revision B froze revision A's clock tree by its cells, places and sinks,
which sign-off ``frozen`` compares, but the ECO's detailed router still
moved some clock wires. Run 12 found where and why on the first release's
script, tried one change of the script for each cause, and signed the fixed
script's revision B off on run 08's database. Run 13 then built both
revisions with the fix from a clean checkout and signed them off.

.. image:: rcal_revb_route.png
   :width: 560

Revision B of run 13. The 200 record and credit pins lie at the top right,
on the north edge east of 60% of the die width.

Cause
-----

``tests/revb_frozen`` now compares the wiring of every clock net between the
two revisions, shape for shape. On release 1.0's databases (run 10) the new
item fails, while every other item passes::

    FAIL  clock wiring: 3 of 1666 clock nets with changed wiring; clknet_0_clock_tap_output_16_net 16 of its shapes missing, 19 added; clknet_3_1__leaf_clock_tap_output_16_net 5 of its shapes missing, 6 added; clknet_3_7__leaf_clock_tap_output_15_net 7 of its shapes missing, 11 added
    REVB FROZEN FAIL: 1 of 7 items

The ECO stage itself had counted five nets, because it compared each wire
entry by entry. Two of them were laid down again on the same shapes in
another order.

The first trials ran the 1.0 script with a database written after each
detailed routing and the router's markers written after each iteration.
On run 10's revision A the first routing left every clock wire in shape.
The antenna repair round that followed it moved the three nets above. One
of its diodes, ``ANTENNA_518``, landed beside a Metal2 wire of
``clknet_0_clock_tap_output_16_net``, whose new path then took the Metal3
track of ``clknet_3_1__leaf_clock_tap_output_16_net``. The third net lies by
the north-east corner, beside ``net7670``, which the router laid down again
in the same round.

On run 08's revision A the first routing itself moved
``clknet_0_clock_tap_output_11_net`` in the output stage, where the new
record wires start at their port buffers. None of the markers that the
router reported names the net, so it was ripped up and laid down again
within an iteration. The router treats the wires of other nets as a cost,
not a bar, while it routes the new ones, and then rips up both nets of each
marker it finds. The placement guards of the 1.0 script keep new cells 1 um
off the clock wiring on Metal1 to Metal3 but do nothing for wires.

Fix
---

During the ECO's detailed routing every clock net stands as routing
obstructions. Each wire, via and patch of its wiring becomes an obstruction
on its layer, its wire is removed, and its pins are disconnected, so that
the router neither routes the net nor rips it up and keeps the spacing of
its rules to every shape. After the last routing round the obstructions go,
the pins are connected again and each net takes its wire from revision A's
database. The nets of the ``clk`` and ``regclk`` ports stay in routing,
because the router stopped on reading a port whose net had no pins. Their
wires stay within 135 um of the middle of the south edge, far from every
new wire.

Gates at the end of a new wire longer than 300 um get an antenna diode
before the new cells are legalized, so that the diodes, like the buffers,
keep 1 um off the clock wiring. The antenna repair after routing is left
with one net. Of the new wires that broke the antenna rule in the first
trial below, the shortest spans 404 um in half perimeter.

The restoring rounds of the 1.0 script are gone, and with them the separate
check session, whose ``exec`` wrote its errors into a file named ``&1`` in
the checkout.

Trials
------

All trials ran ``eco/revb.tcl`` on 4, 6 or 8 threads.

.. list-table:: trials of run 12
   :header-rows: 1
   :widths: 30 20 50

   * - change of the script
     - revision A
     - result
   * - none, routing written after each round
     - run 10
     - first routing: 2,617 markers after iteration 0, none at the end,
       clock wires in shape. Antenna round: 3 clock nets changed shape.
   * - none, routing written after each round
     - run 08
     - first routing moved ``clknet_0_clock_tap_output_11_net``
   * - clock nets turned into special wiring
     - run 10
     - the router stopped with DRT-0218 on the clock nets' global route
       guides. With the guides cleared, 54 markers were left after eight
       iterations. A run of five iterations ended with 60 Metal2 spacing
       markers between untouched nets and the special clock shapes across
       the die, and then crashed while the router wrote its pin access
       points.
   * - diodes on new wires over 300 um
     - run 08
     - 267 diodes, 1 antenna net (a lane net that the router had routed
       again), 1 clock net changed (``clknet_0_clock_tap_output_11_net``),
       records +0.485 ns
   * - diodes, clock wiring as obstructions with all pins let go
     - run 08
     - the router crashed reading the design, on the ``clk`` port
   * - diodes, clock wiring as obstructions, port nets kept in routing
     - run 08
     - 0 markers, 0 of 1,666 clock nets changed. The router's own check of
       the final wiring found one Min Width marker on ``_16065_`` at
       (2,160.39, 300.25) um, which it also finds on revision A's final
       database, whose DRC is clean.
   * - the same, committed, then ``signoff run signoff/rcal_revb.toml``
     - run 08
     - ``SIGNOFF PASS rcal_revb: 31 passed``, ``tests/revb_frozen`` passes
       all 7 items

With the committed script the stage gave these lines on run 08's
database::

    267 antenna diodes at gates on new wires over 300 um
    804 cells new, resized or moved; 738 nets routed again
    1664 clock nets out of detailed routing under 85837 obstructions, clk, regclk kept in
    detailed route, round 0: 0 router markers, 1 antenna violations
    detailed route, round 1: 0 router markers, 0 antenna violations
    cells added 804, resized 2, moved 0, removed 0
    0 of 1666 clock nets with changed wiring
    revision B, extracted            points   setup   0.206 ns (slow); hold   0.134 ns (fast),   0.474 ns (slow)
    revision B, extracted            records  setup   0.484 ns (slow); hold   0.247 ns (fast),   0.644 ns (slow)
    revision B, extracted            credits  setup   1.103 ns (slow); hold   0.515 ns (fast),   1.516 ns (slow)

Results
-------

.. list-table:: revision B before and after the fix
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0, run 10
     - run 12, on run 08's database
     - release 1.1, run 13
   * - clock nets with changed wiring (``tests/revb_frozen``)
     - 3 of 1,666 (5 by the stage's own count)
     - 0 of 1,666
     - 0 of 1,666
   * - cells added, resized, moved, removed (sign-off ``frozen``)
     - 535, 4, 2, 0
     - 535, 2, 1, 0
     - 535, 0, 0, 0
   * - antenna diodes added by the ECO stage
     - 21, all by the repair after routing
     - 269, 267 before routing
     - 268, 267 before routing
   * - worst point path setup, slow (ECO stage timing)
     - +0.200 ns
     - +0.206 ns
     - +0.167 ns
   * - worst record path setup, slow (sign-off)
     - +0.720 ns
     - +0.542 ns
     - +0.864 ns
   * - worst credit path setup, slow (ECO stage timing)
     - +1.214 ns
     - +1.103 ns
     - +1.295 ns
   * - setup, slow (sign-off)
     - +0.146 ns, ``pt_data[123]``
     - +0.148 ns, ``pt_data[122]``
     - +0.099 ns, ``u_writer.active_set_reg`` to a range macro, as in
       revision A
   * - hold, fast (sign-off)
     - +0.029 ns
     - +0.030 ns
     - +0.028 ns, as in revision A
   * - port registers around the mean clock arrival, slow
     - 0.417 ns
     - 0.424 ns
     - 0.449 ns (revision A 0.452 ns)
   * - static drop at the sustained burst, ``VDD``
     - 0.177%
     - 0.171%
     - 0.158%
   * - verdict of ``signoff run signoff/rcal_revb.toml``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 31 checks
     - ``SIGNOFF PASS``, 30 checks, and 31 with ``--release``

Failed or unchecked
-------------------

The two port nets of the clock, from the ``clk`` and ``regclk`` pins to
their first buffers, stay open to the router. They are compared with the
rest, and did not change in any trial. The obstructions carry the shapes of
the clock wiring but not the net's identity, so the router spaced new wires
from them as from any foreign shape, which is what the rules ask between
nets. The diodes add load to the record wires, whose worst path keeps
+0.484 ns at the slow corner in the ECO stage's own timing. Each trial ran
once, and the special wiring was not tried on run 08's database.
