Release sign-off of the metal revision on its final bench (r37)
===============================================================

After r35 the metal bench's ``slip_seen`` run gained a slip whose record is
dropped at a full FIFO, with a corrected stimulus that the four-state
simulator had shown to be faulty in the first version, and the Interface
says that such a record still sets ``SLIP_SEEN``. That changed an input of
the sign-off, so ``signoff run signoff/abiu_pca_metal.toml --release`` was
run again at commit fd555a6, from a clean worktree on the layout of r34:

.. code-block:: text

   PASS  coverage      3 of 3 items passed, 556 s
   PASS  mutants       2 of 2 items passed, 865 s
   PASS  lvs          11 of 11 items passed, 1086 s
   SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults

Every figure equals r34's: setup +0.776 ns at ss, hold +0.049 ns at ff, 23
nets rerouted, coverage 99.3% of lines and 99.0% of branches, 29 of 30 and 18
of 20 mutants (the survivors 22, 104 and 108), 117.9 mW at the workload (an
estimate). Release 1.1 is this commit, in place of
3996a14 (r35). The continuous integration run on a clean clone of fd555a6,
with an empty home folder, passed in about 20 minutes.
