Release sign-off of the metal revision (r35)
============================================

``signoff run signoff/abiu_pca_metal.toml --release`` at commit 3996a14, from
a clean worktree on the layout of r34. The commit adds the metal bench to the
continuous integration run and changes no input of the sign-off.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  rtl           7 of 7 items passed
   PASS  lvs          11 of 11 items passed, 1015 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults

Every figure equals r34's: setup +0.776 ns at ss, hold +0.049 ns at ff, 23
nets rerouted, no cell added, removed, resized or moved, 29 of 30 and 18 of 20
mutants, 117.9 mW at the workload (an estimate). Release 1.1 was first set on this
commit; it moved to fd555a6 with the final bench (r37). The base and gear revisions keep their release 1.0
verdicts (r30 and r31 at 1e1516e); their sign-off inputs did not change.

The continuous integration run on a clean clone of commit 3996a14, with an
empty home folder, passed in 21 minutes, the metal bench included.
