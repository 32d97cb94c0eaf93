Every store residual ratio changed, and the six layouts built and signed off on the new bench (r59)
====================================================================================================

Run record r58 added the store residual bins to the full-scale run, and ran
them in the sign-off's bench, coverage and mutants checks only. This run
changes each of the 32 ratios by one step in each direction and runs the
full-scale run on each change, and builds every layout from an empty build
folder on a clean clone of b1b3c4e (the sources of a880edf and r58's
records), so that the whole sign-off of each configuration, its gate-level
runs included, ran with the new pass. The RTL and testbench are unchanged.

Ratio changes
-------------

Each of the 64 changes below is one line of ``rtl/track_loop.sv``, the
ratio *R* of one mantissa made one greater or one less, on a copy of the
sources of b1b3c4e. Each was built with the sign-off's bench build (the
Verilator command of its bench check, with the sign-off's ``models.sv`` and
``probe.sv``) and run by hand with ``+verilator+seed+1 +test=full_scale
+period_ns=12``. The unchanged sources, built the same way, pass.

All 64 fail. The first output that differs from the model, by mantissa
*m* and ratio *R* (cycle of the first ``BENCH FAIL``; ``reg_rdata`` is the
register port's read of a store, ``res_data`` a result record):

===  ===  ==========================  ==========================
*m*  *R*  *R* + 1                     *R* - 1
===  ===  ==========================  ==========================
0    160  9,424 ``res_data``          11,447 ``reg_rdata``
1    156  17,307 ``reg_rdata``        17,307 ``reg_rdata``
2    151  17,337 ``reg_rdata``        17,337 ``reg_rdata``
3    147  17,367 ``reg_rdata``        17,367 ``reg_rdata``
4    143  17,397 ``reg_rdata``        17,397 ``reg_rdata``
5    139  9,365 ``res_data``          9,427 ``res_data``
6    135  17,457 ``reg_rdata``        17,457 ``reg_rdata``
7    132  17,487 ``reg_rdata``        17,487 ``reg_rdata``
8    129  17,517 ``reg_rdata``        17,517 ``reg_rdata``
9    126  17,547 ``reg_rdata``        17,547 ``reg_rdata``
10   123  17,577 ``reg_rdata``        17,577 ``reg_rdata``
11   120  17,607 ``reg_rdata``        17,607 ``reg_rdata``
12   117  17,637 ``reg_rdata``        17,637 ``reg_rdata``
13   115  9,810 ``res_data``          9,363 ``res_data``
14   112  17,697 ``reg_rdata``        17,697 ``reg_rdata``
15   110  17,727 ``reg_rdata``        17,727 ``reg_rdata``
16   108  17,757 ``reg_rdata``        17,757 ``reg_rdata``
17   105  17,787 ``reg_rdata``        17,787 ``reg_rdata``
18   103  17,817 ``reg_rdata``        17,817 ``reg_rdata``
19   101  17,847 ``reg_rdata``        17,847 ``reg_rdata``
20   99   17,877 ``reg_rdata``        17,877 ``reg_rdata``
21   97   11,267 ``reg_rdata``        10,065 ``res_data``
22   96   17,937 ``reg_rdata``        17,937 ``reg_rdata``
23   94   17,967 ``reg_rdata``        17,967 ``reg_rdata``
24   92   17,997 ``reg_rdata``        17,997 ``reg_rdata``
25   91   18,027 ``reg_rdata``        18,027 ``reg_rdata``
26   89   18,057 ``reg_rdata``        18,057 ``reg_rdata``
27   88   18,087 ``reg_rdata``        18,087 ``reg_rdata``
28   86   10,133 ``res_data``         9,744 ``res_data``
29   85   18,147 ``reg_rdata``        18,147 ``reg_rdata``
30   83   18,177 ``reg_rdata``        18,177 ``reg_rdata``
31   82   18,207 ``reg_rdata``        18,207 ``reg_rdata``
===  ===  ==========================  ==========================

The ten changes of mantissas 0, 5, 13, 21 and 28 fail before cycle 11,826,
where the full-scale run ended before r58, on the bins that the earlier
dwells reach; the other 54 fail only in the store residual pass, at the read
of the store that the changed ratio entered. For example:

.. code-block:: text

   m=22 +1: BENCH FAIL 215243000 ns cycle 17937: reg_rdata differs from the model: ffff6e23, model ffff9e23
   m=22 -1: BENCH FAIL 215243000 ns cycle 17937: reg_rdata differs from the model: ffffce23, model ffff9e23
   m=0  +1: BENCH FAIL 113088000 ns cycle 9424: res_data differs from the model: 40000001c20000083d0011b6ed, model 40000001c20000083d001dbe57

The changes were run at 12 ns only, with one seed; the select and shift of
leading one 30 were not changed.

Layouts from an empty build folder
----------------------------------

``make signoff THREADS=8`` ran on a clean clone of b1b3c4e with an empty
build folder, an empty HOME and the locked files beside it, as CI has them,
from 01:01:22 UTC. It built the base, gear, metal, revision B and grade
layouts and stopped at 01:30:53 in the grade's own timing report
(``f100-scripts``, ``make f100-timing``):

.. code-block:: text

   timing paths: FAIL  no class for u_predictor.freq_word[5]$_DFFE_PP_/Q to u_loop0.unwound[31]$_DFF_PP0_/D
   timing paths: setup  9 +0.366 ns  unclassified
   make[3]: *** [Makefile:239: build/f100/final/extracted/timing_paths_setup.txt] Error 1

So the report's list of path classes lacks the predictor's frequency word
into a loop's unwound phase, the ninth worst setup path of the grade's
routed layout at the slow corner (+0.366 ns, worst +0.073 ns on the report's
own extraction). No run record shows the report run on this layout
(r56's) before. The failed rule leaves its output file in place, so that a
second ``make`` takes it as made and goes on without the report; that is
how the rest of the recipe ran here. Neither is mended in this run.

The rest of the recipe's commands then ran one after the other on the same
clone (``make -k f100-scripts``, ``make compact-layout``, ``make
compact-scripts compact-floorplan-cases``), every failing case failing as
intended, and at 01:52:54 the six sign-offs started, two at a time on five
cores each, by the recipe's own ``xargs`` line, each into its own folder.

Every layout came out equal to its recorded checksums (MD5), so each was
built again from an empty folder to the same files:

=========  ==========  ==========  ==========  ========
Layout     GDS         DEF         netlist     recorded
=========  ==========  ==========  ==========  ========
base       c88e7608    a4beea87    1b3a7707    r55
gear       1fa6d83f    42fb2c2b    ced09fd9    r57
metal      b3e0a078    a8f6b4fd    1bb05162    r57
B          97c0d2d4    992f42dc    9666bf4c    r57
grade      7921e13e    69a3d852    c81ea834    r56
compact    12a170b4    8cd637bb    649df8d0    r57
=========  ==========  ==========  ==========  ========

Sign-offs
---------

.. code-block:: text

   abiu_pca: SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults
   abiu_pca_gear: SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   abiu_pca_b: SIGNOFF PASS abiu_pca_b: 32 passed; not applicable: levels, faults
   abiu_pca_metal: SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults
   abiu_pca_compact: SIGNOFF PASS abiu_pca_compact: 32 passed; not applicable: levels, faults
   abiu_pca_f100: SIGNOFF PASS abiu_pca_f100: 32 passed; not applicable: levels, faults

The six sign-offs took 178 minutes (01:52:54 to 04:51:13 UTC). Each ran
the full-scale run with the new pass in its bench check and on the
synthesized and final netlists in its gatesim check (``test=pass_through
+full_scale`` in the gear revision). In each configuration all nine of
those runs (the bench's, and seeds 1 to 3 and the all-ones start on each
netlist) printed

.. code-block:: text

   AMPLITUDE_BINS 96 of 96 store residual bins (leading one 27 to 29, mantissa 0 to 31) reached in 24 dwells

(25 dwells in the grade). The seconds that each sign-off's log gives for
its bench and gatesim checks, with two sign-offs and, until about 03:45, the
ratio changes above running at once:

===========  =====  =======
Sign-off     bench  gatesim
===========  =====  =======
base         2,356  2,807
gear         3,314  3,510
metal        2,992  4,093
B            1,153  3,107
grade        2,857  3,263
compact      2,248  2,999
===========  =====  =======

Every record check passed, so each figure in ``runs/signoff.csv`` came
again within its bound. Memory in use, sampled once a minute from 03:27
UTC only, peaked at 34.0 GB of 47.

CI
--

``.ci/run`` on another clean clone of b1b3c4e, with an empty HOME and the
locked files beside it, passed in 34 minutes (01:01:20 to 01:35:02 UTC),
beside the build above; its four benches' full-scale runs each reached 96 of
96 bins (24 dwells, the grade's 25). It passed again on 42619f9, the commit
that added this record, in 37 minutes (04:54:31 to 05:31:38 UTC).

Not done
--------

- The grade's timing report's missing class and the left output file,
  above, are listed in the README and not mended.
- The ratio changes ran at 12 ns with one seed, on the RTL only; the select
  and shift of leading one 30 were not changed.
