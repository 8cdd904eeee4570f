First whole sign-off
====================

``signoff run signoff/rcal.toml`` ran whole, in both modes and at every
corner, on the routed database of run 05 (RTL of commit 1b6ef72). It took 24
minutes on seven cores, of which the kit's DRC deck took most. The verdict
was ``SIGNOFF OPEN``: 15 checks passed and 15 stayed open.

Report lines
------------

::

    PASS  lock, design, size, bench, placement, coverage, antenna, grid, macros,
          corners, constrained, exceptions, sdc, mutants
    OPEN  rtl, structure, equiv, crossings   yosys: Cannot add cell `\clock_delay_ingress_178'
          because a signal with the same name was already created
    OPEN  gatesim      9 of 12 items passed
          synth/test=workload: edge 25155: lane 0 beat 443: refl 30, model 29
          synth/test=mixed: edge 8938: lane 2 beat 41: refl 225, model 217
    OPEN  lvs          9 of 10 items passed; 2 shorts to VDD and VSS at macro pins
    OPEN  drc          3 of 6 items passed
          M1.b   672 at the west edge of a range macro (x = 1439.52 um)
          M2.b     2 at x = 706.58 um, beside A_DIN[47] of two set 1 macros
          NW.b1  780 between a range macro's well and the first row above it
    OPEN  slack        setup -0.574 ns slow, hold -0.052 ns fast
    OPEN  clocks       port register spread 0.537 ns (at most 0.5); clock-pin slew
                       151.8 ps at typical (at most 150) on 5 read registers
    OPEN  electrical   15 scan ports meet logic with no buffer between
    OPEN  parasitics   270 clock trunk nets without parasitics
    OPEN  routing      7 Metal2 shorts and 4 spacing markers at macro end pins

Causes
------

The netlist checks (``rtl``, ``structure``, ``equiv``, ``crossings``) and
the gate simulation, power and IR drop of the final netlist could not read
it, because the clock script of that run named each trunk net like the
buffer that drives it. The script has named them apart since commit
b465a1c.

All the layout faults come from the rows beside the macros. The rows were
cut at the macro outline in x and 2 um from it in y. A row that ends at a
macro's edge carries a Metal1 rail up to it, which the macro's own Metal1
meets at 0.06 um (M1.b). Where a TopMetal1 strap straddles the row end, the
rail runs on to the strap's far edge and drops a via stack there, right over
the macro's outermost pins. The router then shorts those pins to the supply
or passes them too close (the Metal2 markers, the LVS shorts and M2.b). The
first row above a macro puts its n-well 1.79 um from the macro's well, under
the 1.8 um of NW.b1.

The gate simulation failed on the synthesized netlist only where a point's
temperature changed in the cycle that the lane took it, and never at
another record. The same netlist passes all four failing runs once every
flop is given a clock-to-output delay of 1 ps. The lane registers lie behind
the lane clock gates and the temperature registers on the free-running
clock, and in the command's zero-delay model the gated registers take the
temperature that the free-running ones write at the same edge. By the
language's event order they take the old value: the gated clock is a
continuous assignment of the clock and the gate's latch, which updates
before any nonblocking assignment does. Moving the temperature and
``TEMP_REF`` registers behind a gate of their own did not change the
outcome in that model.

The setup miss is the lane 3 crossbar select and the register read path,
both built by fanout repair as strings of the smallest buffer. Placement
had met timing on wires estimated at the platform's nominal capacitance,
while sign-off extracts the slow corner with 12% more. Read at the slow
corner's scale, the same placement misses by 0.391 ns. The core reset was a
string of eleven small buffers from the synchronizer across the die, and met
recovery by 4 ps.

Fixes
-----

- Rows are cut 40 um from each macro in x, the halo, and 4 um in y, so no
  rail reaches a macro and the first well above or below one lies at least
  5 um from it (``flow/floorplan.tcl``).
- Each stage estimates wires per corner, the slow corner at 1.12 times the
  platform's capacitance and the fast one at 0.88 (``flow/wire_rc.tcl``).
- Placement builds the core reset as a tree of groups of at most eight by
  position before any other repair (``flow/place.tcl``).
- Each scan port gets a buffer beside its pin when the chains are stitched.
- The enable registers are clocked 0.35 ns after the tree's mean instead of
  0.5 ns, and the leaf trees use buffers of size 4 and 8 only.
- The gate simulation item stands in ``signoff/pending`` as a fault of the
  command's simulation model. The ``equiv`` check of the synthesized and the
  final netlist against the RTL stands in for it.

Before and after
----------------

The right-hand column is filled by run 07.

.. list-table::
   :header-rows: 1

   * - check
     - this run
     - run 07
   * - passed
     - 15
     - see run 07
   * - DRC markers (M1.b, M2.b, NW.b1)
     - 672, 2, 780
     - see run 07
   * - LVS shorts
     - 2
     - see run 07

Not checked
-----------

The DRC deck's density rules are not run by the command. The SRAM macros are
black boxes to DRC and LVS.
