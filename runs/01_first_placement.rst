First placement
===============

The first full-size synthesis and placement, on the RTL of commit 12870a8,
with ``LANES`` at 4. Placement ran with ``repair_design`` only, then a
global-route estimate. It decided the lane count and three RTL changes to
cycle 1.

Cell count and lane count
-------------------------

Synthesis gave 43,934 cells without buffers and ties (615,788 um2), and the
placed database 52,529 cells with the repair buffers. That is above the
planned 31,000 as placed. Three lanes would remove about 7,800 cells of lane
and output stage, which would still leave about 44,000 as placed, and would
cap the peak throughput at three points per cycle, below the four points per
cycle that the specification's goal requires. ``LANES`` therefore stays at 4.
The area, 0.62 mm2 of cells after synthesis and 0.70 mm2 after scan swap,
matches the plan's estimate of about 0.6 mm2, so the floorplan sizes hold.
The cell count is high because the kit's library maps the adders and partial
product reductions of the lanes into small two-input cells.

Timing
------

After ``repair_design`` the slow corner missed by 1.02 ns, and by 3.62 ns
after the global-route estimate::

    setup WNS -1.021 ns, TNS -11.28 ns (slow corner, 5% derate)
    hold WNS -0.018 ns, TNS -0.02 ns (fast corner)
    after global route estimate: setup WNS -3.615 ns, TNS -42.72 ns; hold WNS -0.127 ns

The worst path ran from the ingress pending mask through the grant and the
range address mux in the west strip, then across the west macro column and
the spine to the range macros in the east column::

    0.631 ^ u_ingress.pending[2]_reg/Q (sg13g2_sdfrbpq_1)
    4.046 ^ u_arbiter._127_/Y (sg13g2_a221oi_1)
    7.178 ^ wire3108/X (sg13g2_buf_2)            twelve wire buffers
    8.767 ^ g_bank_0_.u_range_bank._70_/Y (sg13g2_o21ai_1)
   10.052 ^ g_bank_0_.u_range_bank.u_set0.u_macro/A_ADDR[6]
   -3.615   slack (VIOLATED)

The plan's review had estimated over 3 ns of slack on this path. The mux ran
before the 1.9 mm crossing, and each of the 32 muxed address nets crossed
late. The other misses were the read gate's enable, computed from the next
pending mask through the skid entry's 470-load select (-1.02 ns), and the
shadow-read enable, gated by the grant in the table writer in the spine and
sent back to the channels (-0.80 ns).

Changes that followed
---------------------

Commit 1b6ef72 moves the address mux into each table bank, which takes the
lanes' word addresses from the ingress register and a one-hot lane select
from the arbiter, so that only the select is late. The gate enables are taken
from ``pt_valid``, the pending mask and the skid entry, a superset of the
activity that each branch needs. The shadow read is gated in the bank. The
placement stage gained ``repair_timing``.

Not checked
-----------

The estimate of IR drop and hold in shift mode were not run. The floorplan
check failed its keep-out item: 351 cells stood inside the 40 um macro halos,
282 of them repair buffers and 69 from a column position rounded inward.
