Sign-off of the r14 layout by groups (r15)
==========================================

The whole sign-off (r13) was made on r10. The r14 layout that the committed flow
builds was checked by the groups that a new layout can move, one run after
another and never beside a whole run:

.. code-block:: text

   signoff run signoff/abiu_pca.toml --only slack,electrical --out build/signoff_slack
   signoff run signoff/abiu_pca.toml --only crossings,equiv,rtl,placement,macros,grid,antenna,routing,clocks,ir,lvs,drc \
       --out build/signoff_layout

Both passed: slack 42 of 42 items (setup +0.721 ns, hold +0.105 ns),
electrical 19 of 19, and the twelve layout groups, drc in 24 minutes and lvs in
15. The crossings group, which failed in r13, passed with the configuration's
new crossing list. The RTL groups (bench, coverage, mutants) passed in CI on
the same commit.

A third run took size, structure, parasitics, corners, gatesim, power (117.6 mW),
exceptions, sdc and constrained, and all passed. Its goals group ended in an
error, because the goals are figures of the bench, which that run left out;
they passed in r13. The record and lock groups were not run again on r14.
