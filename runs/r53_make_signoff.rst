make signoff of all six configurations for release 1.5 (r53)
============================================================

The layouts and the project's own scripts were built on a clean clone of
9827026 (the flow of release 1.5, e83c557, which changes run records and notes only), with
an empty build folder and the locked files beside it, as CI has them, by the make
commands of the ``signoff`` target's recipe, run one after the other at 8
threads (09:08:57 to 09:31:33 UTC, 22.6 minutes). ``make signoff THREADS=8``
then ran on the same clone from 09:42:17 to 11:08:23 UTC (86 minutes): its
prerequisites and recipe found every layout stage up to date, ran the
failing cases and equivalence proofs again, and signed off the six
configurations three at a time on five cores each from 09:44:06.

Each layout stage ran once: the two logs hold four syntheses (base, gear,
metal and grade), one floorplan, placement, tree, routing and routed repair
of the base, revision B's own placement, tree, routing and repair, the
grade's stages on revision B's tree, routing and repair scripts, the compact
derivative's stages with its slew step, one gear ECO and one metal ECO, and
the floorplan cases' stops of the derivative.

Verdicts
--------

.. code-block:: text

   abiu_pca: SIGNOFF FAIL abiu_pca (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults
   abiu_pca_gear: SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   abiu_pca_metal: SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults
   abiu_pca_b: SIGNOFF PASS abiu_pca_b: 32 passed; not applicable: levels, faults
   abiu_pca_compact: SIGNOFF PASS abiu_pca_compact: 32 passed; not applicable: levels, faults
   abiu_pca_f100: SIGNOFF PASS abiu_pca_f100: 32 passed; not applicable: levels, faults

The base's routing check stopped with an error, not a finding:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1622 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 284 STEP 6614 ;; ...

The kernel's log holds ``Out of memory: Killed process 20882 (openroad.bin)
... anon-rss:9114304kB`` at that time, and the machine had 42 of 47 GB in use
(sampled once a minute). Three sign-offs at once, which peaked at 43 GB in
r50, ran out of memory here, so the Makefile now runs two at a time by default
(commit 10d75ee). A whole ``make signoff`` at two was not run.

The base's sign-off then ran alone on the same clone and build folder
(``signoff run signoff/abiu_pca.toml -j 8``, 11:11:38 to 11:49:18 UTC) and
passed, its routing check included:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 2251 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults

So all six configurations are signed off on the files that this clone built:
the base by its own run, the other five under ``make signoff``.

Revision B's run under ``make signoff`` compared its figures with those that
r52 recorded and passed, so the second build of its layout from an empty build
folder gave the sign-off's figures again.

Checksums
---------

Every GDS, DEF, netlist and SPEF of the three corners equalled its recorded
checksum, revision B's those of r52, so its second build from an empty build
folder gave the same files:

.. code-block:: text

   base     2123b76a 8b6acd34 c2c6520d   27f3124f 0b7430b2 5fd57d9f   (r22)
   gear     db469830 400464a0 114352e6   ae1a2626 82ddc8b9 5efd5093   (r27)
   metal    2fb378f7 06044467 5ee1ddad   6f78bde9 3f70f4d0 610e8116   (r34)
   B        44c07af7 1a6c9ff4 2ac0afc8   47fc161f 41435601 667b1714   (r52)
   grade    e3e831a2 fff73b25 9e0e2d05   0339cb34 e4592ad9 3db203b8   (r44)
   compact  8c047048 3c2b873d 473b1463   6a6cf643 bc61f02c 94d0558b   (r48)
            GDS      DEF      netlist    SPEF ss  tt       ff

The metal revision's netlist is its hand-off netlist, ``views/abiu_pca.v``, as
r34 records it.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of 10d75ee, with an empty home folder, the
environment cleared but for ``PATH`` and the locked files beside it, as CI has them, passed in 1,467 s (24.5 minutes), beside the base's sign-off above. Its
``check: FAIL`` lines are the failing cases of the target check, as
designed, and every partial sign-off in it passed what it ran.
