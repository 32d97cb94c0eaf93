Release sign-off of the gear revision (r31)
===========================================

``signoff run signoff/abiu_pca_gear.toml --release`` on the ECO layout r23,
at commit 1e1516e, release 1.0, after ``make gear-sources`` on that commit.
The ECO, GDS and views were not rebuilt: their inputs were unchanged since
r26. Nothing was pending.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 679 s
           note: survivor 22 (all): ../build/gear/src/rtl/track_loop.sv:404: u_loop0.run_length is never reset
           note: survivor 104 (control): ../build/gear/src/rtl/wrap_solver.sv:282: 'step == STEP_ADD' stuck at 1 ...
           note: survivor 108 (control): ../build/gear/src/rtl/wrap_solver.sv:186: u_solver.spacing is never reset
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record      21 of 21 items passed, 0 s
   SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r31
   * - cells added, removed, resized, moved
     - 375, 8, 5, 0
     - 375, 8, 5, 0
   * - nets rerouted
     - 1,421
     - 1,421
   * - setup slack, ss, ``func``
     - +0.374 ns
     - +0.374 ns
   * - hold slack, ff
     - +0.060 ns
     - +0.060 ns
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - lines and branches
     - 99.3%, 99.1%
     - 99.3%, 99.1%
   * - power at the workload, typical (estimate)
     - 118.5 mW
     - 118.1 mW

The power estimate is 0.3% below r27's on the same layout, as in the base
revision's r30; the difference lies in the activity that the sign-off
simulates with the changed bench and was not traced further. The hand-off
files' checksums are r27's, since the layout and views are the same files.
