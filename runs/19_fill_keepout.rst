Fill kept clear of the critical nets, and timing with the fill
==============================================================

Run 18 signed off the three revisions on parasitics extracted from the
final databases, which hold no fill, while each GDS carries fill 0.45 um
from the Metal2 and Metal3 wires. Taken as grounded, the fill took setup at
the slow corner to -0.077 ns. Run 19 keeps the fill clear of the nets on
the paths with the least setup slack, adds an own check to ``make
signoff`` that times every revision with its fill, and signs off the three
revisions from a clean checkout. The routed databases are those of runs 17
and 18; only the fill changes.

.. image:: rcal_fill_keepout.png
   :width: 560

Metal2 fill (blue) and Metal3 fill (red) of revision A over 70 by 35 um,
the other wires of both layers in outline, and in black the Metal3 wire of
``_36180_``, which ``u_writer._47_`` drives on the register port's worst
path (``make fill-picture``).

Cause
-----

The worst path under the fill is the register port's crossing from
``u_bridge.access_address[10]_reg`` to ``u_bridge.read_data[22]_reg``,
which its maximum delay of 7.143 ns times. It runs through 14 gates, most
of them weak (``buf_1`` fan-out buffers, ``nand3_1`` and ``a21oi_1``), into
0.004 to 0.15 pF each, so that capacitance added along its wires shows at
once in its delay. With the fill of Metal1 to TopMetal1 grounded, the
extraction gives the nets of revision A 10% more capacitance (625.5 to
687.8 pF, nominal), and the nets of this path 4 to 20% more:

.. code-block:: text

   net          no fill   whole fill   fill kept clear (pF, nominal)
   _36180_      0.0951    0.1019       0.0974
   net3094      0.1177    0.1228       0.1194
   _36281_      0.0416    0.0451       0.0425
   _36280_      0.0125    0.0150       0.0129

The path's delay grows by 0.240 ns, from +0.128 to -0.112 ns of slack, in
each revision. Run 18's estimate, -0.077 ns, left out the TopMetal1 fill
over the Metal5 wires. In revisions B and C the path from ``pt_valid`` to
lane 3's enable register falls to -0.076 ns as well, and in revision C
lane 1's record bit 20 to -0.045 ns.

Fix
---

``flow/fill_keepout.tcl`` runs after each revision's finishing stage. It
times the final database at the slow corner without fill and lists the
wires and via pads of every signal net whose driver has less than
``FILL_GUARD`` of setup slack. Every path under the guard then runs on
listed nets alone, since each of its nets has at most that path's slack.
The guard is 0.5 ns, about twice the 0.240 ns that the whole fill takes
from the worst path. ``flow/fill.py`` keeps its fill 2 um from the listed
wires on their own layer and 1 um from their outline on the layers above
and below. Clock nets have no setup slack and keep their fill.

.. code-block:: text

   fill keep-out: 122 nets under 0.500 ns of setup slack at the slow corner, 3254 shapes     (A)
   fill keep-out: 282 nets under 0.500 ns of setup slack at the slow corner, 6230 shapes     (B)
   fill keep-out: 418 nets under 0.500 ns of setup slack at the slow corner, 9453 shapes     (C)

In revision A the listed nets lie mostly in the table writer (76) and the
register port bridge (19). Revision B's tighter point budget adds about 150
nets of the ingress and its input pins, and revision C adds 136 nets of the
lanes' output stages, where its rounding logic lies. A trial on revision A
that kept the fill 3 um from the listed wires on their own layer and 2 um
on the two layers above and below gave +0.115 ns, but took Metal3 to 35.58%
with 122 nets. It was not tried on revision C, where the keep-out of this run
already takes 0.38 points of Metal3 and leaves 35.12%.

Check
-----

``make fill-timing`` reads the fill of Metal1 to TopMetal1 from a final
GDS (``tests/final_layout/fill_shapes.py``), adds it to the final database
as the wires of one ground net and extracts it with the finishing stage's
rules (``fill_extract.tcl``). ``fill_timing.tcl`` then times modes
``func`` and ``shift`` at the slow, typical and fast corners, one corner
to a session, with the capacitance scaled as the finishing stage scales
it, and fails on negative setup or hold slack or on a session that gives
no result. Run on ``final.spef`` in place of the filled extraction, the
same scripts give sign-off's figures (setup +0.128 ns, hold +0.045 ns in
mode ``func`` and +0.006 ns in mode ``shift``, revision A). ``make signoff``
runs the check on each revision, and its fault case, revision A's stream
filled without the keep-out, must fail:

.. code-block:: text

   FILL TIMING FAIL: func slow: func  slow setup -0.112 ns, hold +0.273 ns

A grounded fill bounds the load of the floating fill from above for timing
without crosstalk, which is how sign-off times. The check does not compute
the floating fill's own load.

Results
-------

The development builds of revisions A, B and C gave these figures with the
check, and the clean checkout below repeated them.

.. list-table:: worst slack with the fill taken as grounded, slow corner unless named
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - revision A
     - revision B
     - revision C
   * - setup, no fill (sign-off)
     - +0.128 ns
     - +0.128 ns
     - +0.128 ns
   * - setup, fill without the keep-out
     - -0.112 ns
     - -0.112 ns
     - -0.112 ns
   * - setup, fill kept clear, mode ``func``
     - +0.068 ns
     - +0.068 ns
     - +0.068 ns
   * - next worst, fill kept clear
     - +0.099 ns, ``read_data[11]``
     - +0.095 ns, lane 3's enable
     - +0.094 ns, lane 3's enable
   * - hold, fast, mode ``func``
     - +0.060 ns
     - +0.059 ns
     - +0.059 ns
   * - hold, fast, mode ``shift``
     - +0.015 ns
     - +0.017 ns
     - +0.017 ns
   * - Metal2 density, without and with the keep-out
     - 36.76%, 36.68%
     - 36.54%, 36.37%
     - 36.49%, 36.30%
   * - Metal3 density, without and with the keep-out
     - 35.87%, 35.75%
     - 35.55%, 35.21%
     - 35.52%, 35.12%

The worst path under the fill stays the register port's crossing in every
revision. The fill raises hold in mode ``shift`` at the fast corner, since
the removal check from ``rst_n`` at ``u_reset.u_port_sync`` gains more on
its data side than on its clock side. The kit's density rules stay met on
each final GDS but TopMetal2's TM2.c.

Clean checkouts
---------------

Two clean clones of commit 2dd59d8 ran ``make signoff`` side by side under
``env -i`` on 8 threads, each with the locked limits beside it as CI has
them and an empty home folder, from 02:16 UTC.

The first started with an empty ``build/`` and rebuilt everything.
Revision A took 75 minutes to its filled GDS, revision B 12 minutes more
and revision C 21, while the other clone ran beside them. The ``--record``
runs took 20, 23 and 43 minutes, and the three ``--release`` runs side by
side 13, 13 and 35 minutes. The command ended at 05:32 (196 minutes)
with ``signoff: 14 passed, 0 failed``, and ``make release-checksums``
printed for all twelve files the sums of run 18, so the routed databases,
DEF, netlists and SPEF are those of runs 17 and 18 byte for byte.

The second kept the ``build/`` folder of run 18's clean clone, so that only
the stages whose inputs changed ran again: the keep-out and fill of each
revision, the views and all sign-off runs and own checks. It ended at 04:33
(137 minutes) with ``signoff: 14 passed, 0 failed`` as well.

.. list-table:: run 19, sign-off of the clone with an empty ``build/``
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - revision A
     - revision B
     - revision C
   * - verdict with ``--record``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 30 checks
   * - verdict with ``--release``
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 31 checks
     - ``SIGNOFF PASS``, 31 checks
   * - setup, slow, without and with fill
     - +0.128 ns, +0.068 ns
     - +0.128 ns, +0.068 ns
     - +0.128 ns, +0.068 ns
   * - hold, fast, mode ``func``, without and with fill
     - +0.045 ns, +0.060 ns
     - +0.045 ns, +0.059 ns
     - +0.045 ns, +0.059 ns
   * - hold, fast, mode ``shift``, without and with fill
     - +0.006 ns, +0.015 ns
     - +0.008 ns, +0.017 ns
     - +0.008 ns, +0.017 ns
   * - nets kept clear of fill
     - 122
     - 282
     - 418
   * - Metal3 density
     - 35.75%
     - 35.21%
     - 35.12%
   * - kit's density rules
     - met but TM2.c
     - met but TM2.c
     - met but TM2.c

What was not run or not met: the floating fill's own load was not computed,
so the margins with fill are those of a bound. Crosstalk is not timed, here
or in sign-off. The keep-out leaves Metal3 of revision C 0.12 points over
the kit's minimum density. The fill of TopMetal2, which the SoC adds, is in
no figure. The margins of 13 ps on the insertion delay, 3.8 ps on the
clock-pin slew and +0.006 ns on shift hold without fill are unchanged, as
are the open items of run 18 on revision C's sizing stage and the detailed
placer's fault on the fences.
