Whole sign-off from a clean checkout
====================================

Run 10 is the hand-off run of both revisions. A clean clone of the
repository, with ``build/`` empty, built revision A at commit 86df33f
(``make finish``, 52 minutes on 8 threads). The clone was then brought to
commit 3329532, where ``make finish`` reran only the finishing stage, whose
script had changed, and ``signoff run signoff/rcal.toml --record`` gave
``SIGNOFF PASS``. At commit b084859 ``make signoff`` built revision B and
the views of both revisions, reran the whole sign-off of both levels with
``--record``, and ran every own check and its fault cases. Every stage whose
inputs had not changed in content was kept, by its hash, and the flow
scripts of revision A are the same at all three commits. ``signoff run
--release`` ran on revision A while ``make signoff`` went on, against the
record that commit 3329532 had written for the same database, and on
revision B once ``make signoff`` had recorded it.

Cause and fix
-------------

The run closes the items that run 08 left open. The gate simulation passes
on both netlists since the bench drives every input that its class tasks
write from a process of the bench module (rcal verification, section
Gate-level simulation). Power and drop are judged at the sustained burst
(run 09). The planned size is corrected in the rcal specification, section
Size, and the swap hold mutant is caught by the bench.

A rebuild of revision A does not repeat run 08 exactly. The databases are
equal up to placement and the clock tree's report lines match, but the repair at
global route and the detailed router give other results from there on,
with the thread count pinned at 8. Run 10's database has 509 antenna diodes
against 535, and 56,491 placed cells against 56,517.

Report lines
------------

::

    SIGNOFF PASS rcal: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rcal_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    release, rcal:      SIGNOFF PASS rcal: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    release, rcal_revb: SIGNOFF PASS rcal_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
    setup/func/slow_1p08V_125C | 0.35482 ns, u_bridge.access_address[10]_reg/Q to u_bridge.read_data[1]_reg/D   (A)
    hold/func/fast_1p32V_m40C | 0.028773 ns, u_writer.write_data[11]_reg/Q to ...u_set1.u_macro/A_DIN[43]     (A, B)
    setup/func/slow_1p08V_125C | 0.14576 ns, pt_data[123] to u_ingress.range_bin[8]_reg/D                      (B)
    frozen: logic, clock_tree, outline, pins: 0 changes; eco_cells 541 (at most 1500)                         (B)
    INSERTION PASS: largest insertion delay 2.912 ns, at most 3.0 ns                                          (A)
    POWER PASS: idle standard-cell power 3.3234 mW is 0.0298 of the burst's 111.5447 mW (at most 0.15)        (A)

Results
-------

.. list-table:: figures of run 10
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 08, revision A
     - run 10, revision A
     - run 10, revision B
   * - setup, slow corner
     - +0.278 ns
     - +0.355 ns
     - +0.146 ns
   * - hold, fast corner
     - +0.030 ns
     - +0.029 ns
     - +0.029 ns
   * - port registers around the mean arrival
     - 0.427 ns
     - 0.421 ns
     - 0.417 ns
   * - clock-pin slew, typical corner
     - 135.1 ps
     - 137.8 ps
     - 137.8 ps
   * - power in the sign-off window
     - 8.85 mW (whole workload)
     - 156.55 mW (sustained burst)
     - 158.72 mW (sustained burst)
   * - static drop, worse rail
     - 0.088%
     - 0.131%
     - 0.177%
   * - placed cells
     - 56,517
     - 56,491
     - 57,047
   * - largest clock insertion delay, slow corner
     - 2.920 ns
     - 2.912 ns
     - 2.912 ns
   * - idle over sustained-burst standard-cell power
     - 2.9% (continuous burst)
     - 3.0%
     - 2.9% (3.33 of 113.70 mW)
   * - gate simulation
     - 18 of 22 items
     - 22 of 22
     - 22 of 22
   * - verdict
     - ``SIGNOFF OPEN``
     - ``SIGNOFF PASS``, also with ``--release``
     - ``SIGNOFF PASS``, also with ``--release``

Failed or unchecked
-------------------

Nothing failed. ``make signoff`` ended with ``signoff: 8 passed, 0 failed``. The lock check was
not applicable in the clone, which holds the repository alone, and ``signoff
lock`` passed in the working checkout on the same limits files. Revision B's
detailed router rerouted 5 of the 1,666 clock nets of the frozen tree, which
no check compares (``signoff/pending``, run 11). The kit's density rules
were not run. A rebuild is not bit-exact from the repair at global route on,
as described above, so a later rebuild can give figures a few tens of
picoseconds away from these, within the 2% that the sign-off record allows.
