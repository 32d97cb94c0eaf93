Release sign-off of the compact derivative and make signoff of all six (r50)
============================================================================

Release sign-off
----------------

``signoff run signoff/abiu_pca_compact.toml --release -j 10`` ran at commit
220a912 on a clean worktree, on the layout of r48 and r49, and took 25
minutes. The continuous integration run below went on beside it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  frozen       2 of 2 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  antenna      1 of 1 items passed, 368 s
   PASS  crossings    7 of 7 items passed, 438 s
   PASS  grid         7 of 7 items passed, 472 s
   PASS  rtl          7 of 7 items passed, 510 s
   PASS  bench        15 of 15 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 600 s
   PASS  routing      6 of 6 items passed, 647 s
   PASS  parasitics   3 of 3 items passed, 657 s
   PASS  electrical   19 of 19 items passed, 657 s
   PASS  macros       11 of 11 items passed, 658 s
   PASS  slack        42 of 42 items passed, 659 s
   PASS  corners      12 of 12 items passed, 662 s
   PASS  power        4 of 4 items passed, 705 s
   PASS  gatesim      22 of 22 items passed, 727 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  lvs          11 of 11 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 849 s
   PASS  clocks       16 of 16 items passed, 873 s
   PASS  exceptions   3 of 3 items passed, 873 s
   PASS  sdc          23 of 23 items passed, 875 s
   PASS  constrained  19 of 19 items passed, 878 s
   PASS  drc          3 of 3 items passed, 1506 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS abiu_pca_compact: 32 passed; not applicable: levels, faults

The record check compared the run's figures with those that r49 wrote and
passed, so each of r49's figures came again.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of 220a912, with an empty home folder, the
environment cleared but for ``PATH`` and the locked files beside it, as CI has them, passed in 1,285 s (21.4 minutes). The derivative's part, run in the
background beside the rest, printed:

.. code-block:: text

   floorplan: stack 21.88 south + 416.54 row + 632.26 band + 416.54 row + 19.66 ties + 152.32 corridor = 1659.20 um; ...
   floorplan: regions spread to 43.6% after repair; ...
   place: worst setup slack 0.794 ns, total negative slack 0.000 ns
   SIGNOFF PARTIAL abiu_pca_compact (not signed off): 5 passed; ...

make signoff
------------

``make signoff THREADS=8`` ran as one command on another clean clone of
220a912, with an empty build folder and the locked files beside it, as CI has them. Its build steps took 18.5 minutes (04:48:58 to 05:07:27 UTC) and then the
six sign-offs ran three at a time on five cores each (``SIGNOFF_JOBS=3``,
``SIGNOFF_CORES=5``), each into its own folder under ``build/signoff_full``.
With three running, the machine's memory in use peaked at about 43 of its
47 GB.

The whole command took 97 minutes (5,806 s) and exited 0, the sign-offs 78
of them (05:07:27 to 06:25:44 UTC). Its verdicts:

.. code-block:: text

   SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   SIGNOFF PASS abiu_pca_f100: 32 passed; not applicable: levels, faults
   SIGNOFF OPEN abiu_pca_b (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF PASS abiu_pca_compact: 32 passed; not applicable: levels, faults

Revision B's only open item is its clock power goal (8.956 mW against at most
7.59 mW), which stands in ``signoff/pending`` (run record r40), as in r42 and
r47. Every configuration's record check passed, so each figure recorded in
``runs/signoff.csv`` came again within its bound. The drc check took 31 to 44
minutes of each sign-off with three running at once, against 25 minutes for
the derivative alone.

Each stage ran once: the log holds three syntheses (base, gear, metal) and
the grade's, one floorplan, placement, tree, routing and routed repair stage
of the base, one of the grade (on revision B's tree, routing and repair
stages, as is revision B's own), one of the compact derivative with its slew
step, one gear ECO, one metal ECO, and the floorplan cases' two stops of the
derivative. Every GDS, DEF, netlist and SPEF of the three corners equalled
its recorded checksum, the compact derivative's those of r48, so its second
build from an empty build folder gave the same files:

.. code-block:: text

   base     2123b76a 8b6acd34 c2c6520d   27f3124f 0b7430b2 5fd57d9f   (r22)
   gear     db469830 400464a0 114352e6   ae1a2626 82ddc8b9 5efd5093   (r27)
   metal    2fb378f7 06044467 5ee1ddad   6f78bde9 3f70f4d0 610e8116   (r34)
   B        3ef73382 ce61aaf5 0757f037   d209db17 97821398 7f224a2b   (r41)
   grade    e3e831a2 fff73b25 9e0e2d05   0339cb34 e4592ad9 3db203b8   (r44)
   compact  8c047048 3c2b873d 473b1463   6a6cf643 bc61f02c 94d0558b   (r48)
            GDS      DEF      netlist    SPEF ss  tt       ff

The metal revision's netlist is its views netlist, as in r34. The committed
views of all six configurations equal the rebuilt ones (each sign-off's
rebuilt check).
