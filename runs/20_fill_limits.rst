Clock and electrical limits with the fill
=========================================

Run 19 timed setup and hold of every revision with the fill of its GDS
taken as grounded, but the clock insertion delay, the clock-pin slew and
the Liberty slew and capacitance limits were still judged on extractions
without fill, by ``tests/final_layout/insertion.tcl`` on ``final_slow.spef``
and by the sign-off command on its own extraction of the database. Run 20
takes all four with the fill, keeps the fill clear of the nets near a slew
or capacitance limit, and tries to keep it clear of the clock nets. The
routed databases are those of runs 17 and 18; only the fill changes.

Cause
-----

With the fill grounded, the clock nets of revision A gain 9.8% of
capacitance (26.46 to 29.04 pF, nominal, over the 1,216 ``clknet`` nets),
about as much as the other nets. The four figures had little margin
without fill, and each is passed with it. On run 19's GDS of revision A,
the extended check prints:

.. code-block:: text

   FILL TIMING FAIL: func slow: func  slow clk insertion delay 3.0947 ns, over 3.0 ns
   FILL TIMING FAIL: func slow: limit broken at g_bank_3_.u_range_bank.u_set1.u_macro/A_DIN[2]: 0.6262 against 0.5952
   FILL TIMING FAIL: func slow: limit broken at hold7935/X: 0.3124 against 0.3000
   FILL TIMING FAIL: func typ: func  typ  clock-pin slew 164.4 ps at g_bank_2_.u_saturation_bank.read_data[11]_reg/CLK, 6 of 5575 pins over 150 ps

Without fill the same figures are 2.987 ns, 0.593 ns, 0.278 pF and
146.2 ps. The six clock pins are bank 2's saturation read registers on the
leaf net ``clknet_3_3__leaf_clock_tap_read_8_net_regs``. The SRAM data pin
and the ``sg13g2_buf_1`` output are ends of hold buffer strings from the
table writer, whose wires run several hundred micrometres.

Fix
---

``make fill-timing`` now takes, in each of its six sessions (modes
``func`` and ``shift`` at the slow, typical and fast corners), the
insertion delay of each clock as ``insertion.tcl`` takes it, the slew at
every register clock pin off the macros, the worse of rise and fall, and
every pin's Liberty slew and capacitance limit, antenna diodes aside. It
fails on an insertion delay over 3.0 ns at the slow corner, a clock-pin
slew over 150 ps at the typical corner and any broken limit, besides
negative setup or hold. Its fault case, revision A's stream filled with no
net kept clear, must fail all four kinds of figure in mode ``func``.

``flow/fill_keepout.tcl`` also lists the nets with a pin over
``LIMIT_GUARD`` (0.8) of its slew or capacitance limit at the slow corner
without fill, six in each revision, and marks those over ``LIMIT_TIGHT``
(0.95), which is the SRAM data pin's net alone. ``flow/fill.py`` keeps its
fill 2 um beside their wires and 1 um from them on every other layer, and
twice that for the tight net.

Trials on the clock nets
------------------------

Keeping the fill clear of the 1,661 clock nets was tried on revision A,
with the nets on the setup paths and near a limit cleared as for setup. The
table gives the capacitance that the grounded fill adds to the clock nets
and the densities of Metal2 and Metal3, whose minimum is 35%.

.. list-table:: revision A, clock nets kept clear of the fill
   :header-rows: 1
   :widths: 40 20 20 20

   * - distance on the wire's own layer, on the other layers
     - clock net capacitance added
     - Metal2
     - Metal3
   * - none (run 19)
     - 9.8%
     - 36.68%
     - 35.75%
   * - 2 um, 1 um on the layers above and below
     - 2.8%
     - 33.62%
     - 33.16%
   * - 2 um, 1 um on every layer
     - 1.9%
     - 33.08%
     - 33.05%
   * - 1 um, 1 um on every layer
     - 2.3%
     - 34.08%
     - 33.85%
   * - 0.45 um as for any wire, 1 um on every layer
     - 3.1%
     - 34.39%
     - 34.17%
   * - 1 um, 0.5 um on every layer
     - 2.9%
     - 34.74%
     - 34.36%

The clearest trial left the insertion delay at 3.0036 ns, still over its
limit, and took both layers two points under the kit's minimum. Fill two
layers away still couples to a clock wire once the layer between is clear,
and clock wires take 15,078 and 20,608 um2 of Metal2 and Metal3 in revision
A. Clock nets therefore keep their fill.

Results
-------

The development builds of revisions A, B and C were filled again with the
new keep-out, and ``make fill-timing``, its fault case and ``make
density`` ran on them.

.. code-block:: text

   fill keep-out: 122 nets under 0.500 ns of setup slack at the slow corner
   fill keep-out: 6 nets over 0.80 of a slew or capacitance limit, of 235683 pin limits read
   fill keep-out: 1 of them over 0.95

.. list-table:: with the fill taken as grounded, before and after run 20's keep-out
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - revision A, run 19
     - revision A, run 20
     - revisions B and C, run 20
   * - setup, slow, mode ``func``
     - +0.068 ns
     - +0.069 ns
     - +0.069 ns
   * - hold, fast, modes ``func`` and ``shift``
     - +0.060 ns, +0.015 ns
     - +0.060 ns, +0.015 ns
     - +0.060 ns, +0.017 ns
   * - ``clk`` insertion delay, slow (3.0 ns)
     - 3.095 ns
     - 3.092 ns
     - 3.092 ns
   * - clock-pin slew, typical (150 ps)
     - 164.4 ps, 6 pins over
     - 164.4 ps, 6 pins over
     - 164.4 ps, 6 pins over
   * - slew at ``A_DIN[2]``, slow (0.595 ns)
     - 0.626 ns
     - 0.593 ns
     - 0.593 ns
   * - capacitance at ``hold7935/X``, slow (0.300 pF)
     - 0.312 pF
     - 0.286 pF
     - 0.286 pF
   * - Metal2 and Metal3 density
     - 36.68%, 35.75%
     - 36.58%, 35.66%
     - 36.27%, 35.12% (B); 36.19%, 35.03% (C)

With the tight net kept 2 um on its own layer and 1 um elsewhere, as the
other five, the SRAM data input stayed at 0.601 ns. With all six kept 4 um
and 2 um away, revision C's Metal3 fell to 34.97%. The kit's density
rules stay met on each final GDS but TopMetal2's TM2.c. The fault case
failed as it must:

.. code-block:: text

   FILL TIMING FAIL: func slow: func  slow setup -0.112 ns, hold +0.273 ns
   FILL TIMING FAIL: func slow: func  slow clk insertion delay 3.0954 ns, over 3.0 ns
   FILL TIMING FAIL: func slow: limit broken at g_bank_3_.u_range_bank.u_set1.u_macro/A_DIN[2]: 0.6224 against 0.5952
   FILL TIMING FAIL: func typ: func  typ  clock-pin slew 164.4 ps at g_bank_2_.u_saturation_bank.read_data[11]_reg/CLK, 6 of 5575 pins over 150 ps

What failed or went unchecked
-----------------------------

The clock insertion delay and the clock-pin slew with the fill taken as
grounded are over their limits in every revision, and ``signoff/pending``
lists both. The floating fill's own load, which lies below the bound, was
not computed, so it is not known whether the delivered layout meets them.
Two ways remain: a computed load of the floating fill, or a clock tree
with more margin in revision A, with revisions B and C built on it again.

``make signoff`` was not run on this fill. The development builds above
ran the keep-out, fill, ``make fill-timing``, its fault case and ``make
density`` of each revision. Of the sign-off command, only ``signoff run
signoff/rcal.toml --only drc,lvs`` ran, on revision A's new GDS:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 648 s
   PASS  drc          3 of 3 items passed, 1090 s

DRC and LVS of revisions B and C on their new GDS were not run.
