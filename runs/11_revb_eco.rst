Revision B by ECO
=================

Revision B moves the record outputs and the credit inputs from the east edge
to the eastern 40% of the north edge and tightens two budgets, the point
inputs to 3.71 ns and the record outputs to 3.57 ns. It is built by
``eco/revb.tcl`` on the final database of revision A, which ``make revb``
reads from ``build/rcal`` and writes into ``build/rcal_revb``. The figures
here come from run 10, in which a clean checkout of commit b084859 built
revision A and then revision B (stage time 869 s on 8 threads).

.. image:: rcal_revb_route.png
   :width: 560

The final database of revision B. The 200 record and credit pins lie at the
top right, on the north edge east of 60% of the die width.

What the script does
--------------------

The script finds the ports and the registers behind them by query. It
places the 200 ``rec_`` pins on Metal4 on the north edge from 60% of the die
width to the east end of the core, in the order of their registers from west
to east, at a 4.32 um pitch. The output and credit registers and their port
buffers stay in place, so that neither the frozen clock tree's leaf nets nor
the scan paths from the registers change. Each record and credit wire gets a
buffer in the free part of the top row under its pin or nearest to it, one
more in the east strip where that buffer lies in the spine, and repeaters at
most 600 um apart on the climb from the register's port buffer. New cells are legalized with every other
cell locked. The global router follows the edits incrementally, only the
touched nets lose their wires, and the detailed router and antenna repair
run until the router reports no marker and no antenna violation.

Under the new 3.71 ns input budget the slowest point paths of revision A's
database keep only +0.091 ns. The script upsizes the buffers on every point
path under +0.15 ns by one size, and takes a size back where the port's hold
at the fast corner would fall under 0.02 ns. In run 10 that resized four
buffers (``hold8521``, ``hold8992``, ``input1902``, ``input1955``).

Report lines
------------

::

    revision A, extracted            points   setup   0.091 ns (slow); hold   0.157 ns (fast),   0.509 ns (slow)
    revision A, extracted            records  setup   2.085 ns (slow); hold   0.125 ns (fast),   0.336 ns (slow)
    revision A, extracted            credits  setup   2.519 ns (slow); hold   0.109 ns (fast),   0.475 ns (slow)
    200 rec_ pins on the north edge, Metal4, x 1340.64 to 2200.32 um at a 4.32 um pitch
    535 buffers on the record and credit wires
    539 cells new, resized or moved; 741 nets routed again
    detailed route, round 1: 0 router markers, 0 antenna violations
    cells added 556, resized 4, moved 0, removed 0
    5 of 1666 clock nets with changed wiring ...
    revision B, extracted          setup WNS   0.200 ns, TNS     0.00 ns (slow); hold WNS   0.029 ns, TNS    0.00 ns (fast)
    revision B, extracted            records  setup   0.666 ns (slow); hold   0.237 ns (fast),   0.620 ns (slow)

The lines headed revision A time revision A's database with revision B's
constraints, before any edit.

Results
-------

.. list-table:: revision A's database timed with revision B's budgets, and revision B, run 10
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before the ECO
     - after the ECO
   * - worst point path setup, slow (ECO stage timing)
     - +0.091 ns
     - +0.200 ns
   * - worst record path setup, slow (ECO stage timing)
     - +2.085 ns, pins beside the registers
     - +0.666 ns
   * - worst credit path setup, slow (ECO stage timing)
     - +2.519 ns
     - +1.214 ns
   * - worst hold on the touched paths, fast
     - +0.109 ns
     - +0.149 ns
   * - setup, sign-off, slow
     - 
     - +0.146 ns, ``pt_data[123]`` to ``u_ingress.range_bin[8]_reg``
   * - record output setup, sign-off, slow
     - 
     - +0.720 ns, ``rec_data[12]``
   * - hold, sign-off, fast
     - +0.029 ns
     - +0.029 ns, the same SRAM write data path
   * - port registers around the mean clock arrival, slow
     - 0.421 ns
     - 0.417 ns
   * - cells added, resized, moved, removed (sign-off ``frozen``)
     - 
     - 535, 4, 2, 0 (541 of at most 1,500)
   * - nets routed again (sign-off ``frozen``)
     - 
     - 879
   * - placed cells
     - 56,491
     - 57,047
   * - static drop at the sustained burst, ``VDD``
     - 0.129% (1.55 mV)
     - 0.177% (2.12 mV), at a record buffer by the north-east corner
   * - verdict of ``signoff run signoff/rcal_revb.toml``
     - 
     - ``SIGNOFF PASS``, 29 checks, and with ``--release``

The ECO stage's own timing and sign-off differ by 54 ps on the worst point
path. Sign-off reads the layout flat with its own extraction, and the
figure that counts is its +0.146 ns.

The worst hold of the whole block stays at revision A's +0.029 ns at the
fast corner, on a write data path to an SRAM that the ECO does not touch.
The new buffers leave at least 0.149 ns of hold on every touched path.

Failed or unchecked
-------------------

The detailed router reroutes 5 of the 1,666 clock nets of the frozen tree,
leaf nets in the east strip beside the new record buffers. One round that
restored their wires from revision A and routed the nets in their way again
left them changed. Their cells, places and sinks are unchanged, which the
sign-off ``frozen`` check confirms, but no check compares clock wires, and
the item stays open in ``signoff/pending``. The record pins are not in bus
order, so the SoC takes their places from the abstract LEF.
