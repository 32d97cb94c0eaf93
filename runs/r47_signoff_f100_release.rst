Release sign-off of the 100 MHz grade (r47)
===========================================

The build folder of this run began empty. ``make -j2 THREADS=8 all
f100-layout`` and then ``make THREADS=8 f100-scripts``, on a checkout of
commit 240ba9a, built the base and the 100 MHz grade again from the committed
files. Each one's GDS, DEF, netlist and SPEF of the three corners came out
equal to its recorded checksums:

.. code-block:: text

   base (r22)   2123b76a...  final/abiu_pca.gds
                8b6acd34...  final/abiu_pca.def
                c2c6520d...  final/abiu_pca.v
                27f3124f...  0b7430b2...  5fd57d9f...  views/*.spef (ss, tt, ff)
   grade (r44)  e3e831a2...  f100/final/abiu_pca.gds
                fff73b25...  f100/final/abiu_pca.def
                9e0e2d05...  f100/final/abiu_pca.v
                6981847a...  f100/synth/abiu_pca.v
                0339cb34...  e4592ad9...  3db203b8...  f100/views/*.spef (ss, tt, ff)

The committed views of the grade stayed the same. The grade has now been built
three times to the same checksums: twice in r44 and once here.

``signoff run signoff/abiu_pca_f100.toml --release`` then ran on that layout
from a clean worktree at commit ad3b6c6, which changes only the Design review
text since 240ba9a. It took 50 minutes, 20 more than r46, and drc took 2,988 s
of them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  bench        15 of 15 items passed, 381 s
   PASS  frozen       4 of 4 items passed, 476 s
   PASS  slack        42 of 42 items passed, 496 s
   PASS  clocks       16 of 16 items passed, 816 s
   PASS  lvs          11 of 11 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 2988 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS abiu_pca_f100: 32 passed; not applicable: levels, faults

The record check compared the figures with r46's and passed, so each of them
came again. They include setup +0.186 ns at ss at 10.0 ns, hold +0.078 ns at
ff, shift setup +5.888 ns, 136.28 mW at the workload (clock 11.82 mW), IR drop
0.072%, 0 DRC violations, coverage of 99.29% of lines and 99.02% of branches,
and 29 of 30 and 18 of 20 mutants (survivors 22, 104 and 108). The bench's
figures were 400 Msps aggregate over 4 channels, hops every 64 cycles and 1.0
records per channel per hop.

Release 1.3 is the commit that adds the make signoff figures below to this record.

The build steps of ``make signoff`` (its recipe without the five ``signoff
run`` lines) ran with ``THREADS=8`` on a clean clone of ad3b6c6 and an empty
build folder, in 31 minutes. Every GDS, DEF, final netlist and SPEF of the
three corners equalled its recorded checksum:

.. code-block:: text

   base     2123b76a 8b6acd34 c2c6520d   27f3124f 0b7430b2 5fd57d9f   (r22)
   gear     db469830 400464a0 114352e6   ae1a2626 82ddc8b9 5efd5093   (r27)
   metal    2fb378f7 06044467 5ee1ddad   6f78bde9 3f70f4d0 610e8116   (r34)
   B        3ef73382 ce61aaf5 0757f037   d209db17 97821398 7f224a2b   (r41)
   grade    e3e831a2 fff73b25 9e0e2d05   0339cb34 e4592ad9 3db203b8   (r44)
            GDS      DEF      netlist    SPEF ss  tt       ff

The metal revision's netlist is its views netlist, as in r34. The committed
views of all five configurations stayed unchanged.

The whole ``make signoff THREADS=8`` of the five configurations then ran on
the same clone. Every stage was already built, so it rebuilt no stage, ran the
project's own scripts again and went on to the sign-offs, one after another, each taking 47 to 50 minutes:

.. code-block:: text

   SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults
   SIGNOFF OPEN abiu_pca_b (not signed off): 31 passed; open: goals; not applicable: levels, faults

It was stopped at 23:46 UTC during the fifth sign-off, the grade's, so that
release 1.3 could be cut. The grade's whole sign-off on the same checksums is
the ``--release`` run above. Revision B's only open item is still the clock
power goal of ``signoff/pending`` (run record r40), as in r41 and r42. The
record check of each of the four sign-offs compared its figures with those
recorded before and passed.

The continuous integration run (``bash .ci/run`` with an empty home folder)
passed on a clean clone of 34f7f65 in 33 minutes, while the base's sign-off
ran beside it.
