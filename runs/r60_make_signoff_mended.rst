One whole ``make signoff`` from a clean checkout, with the timing report's classes and failed rules mended (r60)
==================================================================================================================

In run record r59, ``make signoff`` on a clean clone of b1b3c4e with an empty
build folder stopped in the 100 MHz grade's own timing report (``make
f100-timing``): its ninth worst setup path, ``u_predictor.freq_word[5]`` to
``u_loop0.unwound[31]`` at +0.366 ns, fell in none of the report's path
classes, and the failed rule left its report behind, so that a second
``make`` took it as made. This run mends both causes in the scripts, with no
RTL or layout change, and runs ``make signoff`` once from a clean checkout.

Mends
-----

Commit 15a66bd, ``scripts/timing_paths.tcl``:

- The store residual, added to each loop by r54, brought registers that no
  class of the report ended at: ``unwound``, ``angle_history``,
  ``in_phase_top``, ``amplitude_applicable``, ``amplitude_scale``,
  ``error_clamped``, ``residual`` and ``residual_applicable``. The class
  *store residual* now ends at them. The path of r59 is as planned: the
  Specification (Tracking loop) gives the store residual single-cycle
  registers beside the loop, off its five-cycle path, and ``unwound`` takes
  ``5F`` less the prediction at a reload, from the predictor's frequency
  word and the phase store's prediction register, in one cycle. No design
  change follows from it.
- To see whether other registers lacked a class, the report was run with
  ``TIMING_COUNT=100000`` on r59's build of each of the six layouts (the same
  layouts as here, by their checksums), so that the worst path into every
  endpoint was classed, at slow and at fast. Two more endpoints had no
  class: revision B's tree splits a gated branch over copies of its clock
  gate (``u_stats.g_channel[N].u_gate.u_cell_copy1/GATE``, four setup
  paths), and the metal revision's ``STATUS.SLIP_SEEN`` flop keeps its spare
  cell's name (``spare_hop_3_dfxtp_1_0/D``, one path). The class *clock gate
  enable* now takes the copies, and a class *metal change, slip seen* the
  spare flop. With the three changes every endpoint's worst path has a class
  in every layout:

  =========  ==============  ==============  ==================
  Layout     setup paths     hold paths      store residual
  =========  ==============  ==============  ==================
  base       25,040          17,768          596 and 596
  gear       25,096          17,810          596 and 596
  metal      25,041          17,769          596 and 596
  B          25,047          17,772          596 and 596
  grade      25,040          17,768          596 and 596
  compact    25,039          17,768          596 and 596
  =========  ==============  ==============  ==================

  (596 = 149 registers in each of four loops.) The grade's ran on its
  OpenRCX extraction as ``make f100-timing`` does; the others on the views'
  SPEF, as ``make timing-paths`` does, since the classes do not depend on
  the extraction. In the base, the hold list lacks 7,272 endpoints of the
  setup list, 7,177 of them scan-enable pins (``SCE``) of the scan flops;
  why the timer gives no hold path to them in ``func`` was not looked into,
  and the sign-off's own hold check is not affected by the report.

Commit 73cc552, ``Makefile``:

- ``.DELETE_ON_ERROR``: a rule whose recipe fails loses every target that
  it wrote, the grouped targets of the timing report (setup report and stage
  table) included, so that a later ``make`` runs it again. It covers every
  rule of the Makefile and of the files that it includes.
- The load slew step changes the final stage's database in place, which
  is no target of its own rule. It now keeps the repaired netlist beside
  the repaired database and DEF, and when the step fails it puts all three
  back as the final layout, so that only the completed step leaves its
  layout there.

Checks of the mends, on r59's build folder with the mended Makefile:

.. code-block:: text

   unmended report, first make f100-timing:
   timing paths: FAIL  1 of 10 paths have no class
   make[1]: *** Deleting file 'build/f100/final/extracted/timing_paths_setup.txt'
   make[1]: *** [build/f100/final/extracted/timing_paths_setup.txt] Deleting file 'build/f100/final/extracted/stage_slack.txt'
   unmended report, second make f100-timing:
   timing paths: FAIL  no class for u_predictor.freq_word[5]$_DFFE_PP_/Q to u_loop0.unwound[31]$_DFF_PP0_/D
   make[1]: *** Deleting file 'build/f100/final/extracted/timing_paths_setup.txt'
   mended report: exit 0, setup path 9 +0.366 ns store residual

The load slew step's put-back was run only on a stand-in (a shell line with
the recipe's own text, in which a stand-in for the router wrote the database
and then failed, or passed): on failure the database and DEF were those of the
repaired copies and the exit status was 1; on success the step's own
database stayed. Its success path ran in each of the three layouts below
that have the step.

The whole run
-------------

``make signoff THREADS=8`` ran on a clean clone of 73cc552 with no build
folder, an empty HOME and the locked files beside it, as CI has them, from
07:11:13 UTC. Every step of its recipe ran in order and none failed.

Layouts: every layout came out equal to its recorded checksums (MD5 of GDS,
DEF, routed netlist and the three views' SPEF), so each was built again from
an empty folder to the same files:

=========  ==========  ==========  ==========  ==========  ==========  ==========  ========
Layout     GDS         DEF         netlist     SPEF ss     SPEF tt     SPEF ff     recorded
=========  ==========  ==========  ==========  ==========  ==========  ==========  ========
base       c88e7608    a4beea87    1b3a7707    c6390af0    6ea69ac1    93b3acdd    r55
gear       1fa6d83f    42fb2c2b    ced09fd9    0f3ca946    aa8dd68f    56453cee    r57
metal      b3e0a078    a8f6b4fd    1bb05162    18d90b7d    d1f2e02c    4b416865    r57
B          97c0d2d4    992f42dc    9666bf4c    5532c3f9    54a1b1c0    36c6b12b    r57
grade      7921e13e    69a3d852    c81ea834    5d80487d    d057d069    42cc49e4    r56
compact    12a170b4    8cd637bb    649df8d0    93ecc5b8    82bea0cc    0b14447d    r57
=========  ==========  ==========  ==========  ==========  ==========  ==========  ========

The project's scripts, by the recipe's order; each case is a check run on a
bad input, which must fail, and did:

===========================  ============================================================================
Step                         Result
===========================  ============================================================================
base scripts                 scan shift: 8 of 8 chains pass; reset state: pass; layout targets: all passed
                             (65 pass); pass-through: 257 bits cross 2 registers; clocks at slow,
                             typical, fast: all passed; SRAM slew at three corners: 27 pass; cases:
                             broken chain 3, three stages, 1 ps window, 0.01 ns limit each fail
gear ECO and proof           ECO: 0 routing violations, 0 antenna nets, worst setup +0.040 ns, hold
                             +0.089 ns; ECO netlist against the patched RTL: equivalent
gear scripts                 as the base's, all passed, every case failing
metal ECO and proof          ECO: 19 spare cells, 34 nets routed, 0 routing violations, 0 antenna nets,
                             worst setup +0.159 ns, hold +0.067 ns; netlist against the patched RTL:
                             equivalent
metal scripts                as the base's, all passed, every case failing; mask comparison with the base:
                             pass, and fails on a cell moved by a site; reset state fails with the slip
                             seen flop's clear cut
revision B layout            load slew step: 3 buffers, 0 pins over 0.75 ns, setup +0.164 ns
revision B scripts           as the base's, all passed, every case failing; clock tree at slow and
                             typical: all passed
grade layout                 load slew step: 17 buffers, 0 pins over 0.75 ns, setup -0.084 ns
grade scripts                as the base's, all passed, every case failing; clock tree: all passed;
                             timing report: 10 of 10 setup and 10 of 10 hold paths classed (below);
                             table window case fails
compact layout               load slew step: 0 pins over 0.75 ns, setup +0.416 ns
compact scripts              as the base's (66 layout targets pass), all passed, every case failing;
                             clock tree: all passed; floorplan cases (short core, small region) fail
===========================  ============================================================================

The slack figures of the ECOs and load slew steps are on the router's own
extraction, which reads setup lower than the sign-off's (run record r43);
the sign-off's are below. The grade's timing report, on its OpenRCX
extraction:

.. code-block:: text

   timing paths: setup  1 +0.073 ns  reset release
   timing paths: setup  2 +0.177 ns  port path, input
   timing paths: setup  3 +0.250 ns  loop stage 4, detect
   timing paths: setup  4 +0.304 ns  table read
   timing paths: setup  5 +0.316 ns  table read
   timing paths: setup  6 +0.321 ns  table read
   timing paths: setup  7 +0.343 ns  table read
   timing paths: setup  8 +0.358 ns  table read
   timing paths: setup  9 +0.366 ns  store residual
   timing paths: setup 10 +0.371 ns  port path, input
   timing paths: hold  1 +0.050 ns  port path, input
   timing paths: hold  2 +0.051 ns  scan chain
   ...
   timing paths: hold 10 +0.083 ns  scan chain

Sign-offs
---------

At 07:50:13 the six sign-offs started, two at a time on five cores each, by
the recipe's own ``xargs`` line, each into its own folder; they ended at
10:45:51 and ``make signoff`` exited 0, 3 hours 35 minutes after it
started. Its verdict lines:

.. code-block:: text

   abiu_pca: SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults
   abiu_pca_gear: SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   abiu_pca_metal: SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults
   abiu_pca_b: SIGNOFF PASS abiu_pca_b: 32 passed; not applicable: levels, faults
   abiu_pca_f100: SIGNOFF PASS abiu_pca_f100: 32 passed; not applicable: levels, faults
   abiu_pca_compact: SIGNOFF PASS abiu_pca_compact: 32 passed; not applicable: levels, faults

So the design is signed off by the requirements' rule, and the pending row
of r59's miss is removed. Every record check passed, so each figure in
``runs/signoff.csv`` came again within its bound. In each configuration the
bench's full-scale run and the gate-level runs on the synthesized and final
netlists printed ``AMPLITUDE_BINS 96 of 96`` (24 dwells, the grade's 25);
the one other such line, ``0 of 96``, is of mutant 93 in revision B's
mutants check, which that run killed. The seconds that each sign-off's log
gives for its bench and gatesim checks, two sign-offs at a time and, until
07:49, CI beside them:

===========  =====  =======
Sign-off     bench  gatesim
===========  =====  =======
base         3,032  3,172
gear         3,344  3,490
metal        2,828  3,215
B            2,342  2,456
grade        2,578  2,831
compact      2,630  2,742
===========  =====  =======

Memory in use, sampled once a minute, peaked at 34.0 GB of 47 (08:35 UTC).

CI
--

``.ci/run`` on another clean clone of 73cc552, with an empty HOME and the
locked files beside it, passed in 37 minutes (07:11:21 to 07:48:43 UTC),
beside the run above. It passed again on 68591f3, the commit that added
this record, in 38 minutes (10:52:28 to 11:30:24 UTC).

Not done
--------

- The project's timing report runs in ``make signoff`` only for the grade
  (``make f100-timing``); the other five layouts' reports were run by hand
  on r59's build of the same layouts, above, and not in this run.
- The load slew step's put-back on failure was run on a stand-in only.
- Why the timer gives no hold path to the scan flops' ``SCE`` pins in
  ``func`` was not looked into.
