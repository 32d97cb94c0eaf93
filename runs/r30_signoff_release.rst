Release sign-off of the base revision (r30)
===========================================

``signoff run signoff/abiu_pca.toml --release`` on the r20 layout at commit
1e1516e, release 1.0, which adds the full-scale bench run (r28). The layout,
GDS and views were not rebuilt: their inputs were unchanged since r22.
Nothing was pending.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 402 s
   PASS  gatesim     22 of 22 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 665 s
           note: survivor 22 (all): rtl/track_loop.sv:390: u_loop0.run_length is never reset
           note: survivor 104 (control): rtl/wrap_solver.sv:282: 'step == STEP_ADD' stuck at 1 ...
   PASS  lvs         11 of 11 items passed, 932 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  record      21 of 21 items passed, 0 s
   SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r30
   * - setup slack, ss, ``func``
     - +0.776 ns
     - +0.776 ns
   * - hold slack, ff
     - +0.049 ns
     - +0.049 ns
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - lines and branches
     - 99.3%, 99.0%
     - 99.3%, 99.0%
   * - power at the workload, typical (estimate)
     - 118.2 mW
     - 117.9 mW
   * - DRC, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0

The power estimate is 0.3% below r22's on the same layout, within the record
comparison's limit. The difference lies in the activity that the sign-off
simulates with the changed bench; it was not traced further. The hand-off files' checksums are r22's, since the layout
and views are the same files.
