Gear and metal ECOs on the mended base, and the setup goals of revision B and the compact derivative (r57)
==========================================================================================================

After the three RTL mends of run record r54 the gear and metal revisions had
been laid out from their patched sources by the base's flow (r55, r56), so
neither kept the change order's freeze nor the metal revision's rule of a
change in metal only, and their sign-offs no longer checked either. This run
makes both again as ECOs on the mended base's routed database (run record
r54's base, checksums of r55, unchanged here), restores their frozen tables
and goals, and signs them off. It also gives revision B and the compact
derivative the clock delays that bring them over their setup goal of
+0.5 ns, and the compact derivative's two early SRAM clock pins a buffer of
their own. Each configuration was signed off with ``signoff run
signoff/NAME.toml --record`` on six cores, two at a time, after ``make gds
views views-commit signoff-scripts`` for its build folder. The flow is that
of commits beb75d7 (the ECOs), 20db2e6 and fe17f8f (clock delays) and
8f76e40 (the metal change's second form); ``runs/runs.csv`` gives the commit
that each run started on. The gear revision's sign-off and the first metal
one started on the files that beb75d7 committed a few minutes later.

Verdicts
--------

.. code-block:: text

   abiu_pca_gear: SIGNOFF PASS abiu_pca_gear: 31 passed; not applicable: levels, faults, record
   abiu_pca_metal (first form of the change): stopped after electrical FAIL (22 pins over 0.75 ns at ss)
   abiu_pca_metal: SIGNOFF PASS abiu_pca_metal: 31 passed; not applicable: levels, faults, record
   abiu_pca_b: SIGNOFF PASS abiu_pca_b: 31 passed; not applicable: levels, faults, record
   abiu_pca_compact: SIGNOFF PASS abiu_pca_compact: 31 passed; not applicable: levels, faults, record
   abiu_pca_gear --release: SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   abiu_pca_metal --release: SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults
   abiu_pca_b --release: SIGNOFF PASS abiu_pca_b: 32 passed; not applicable: levels, faults
   abiu_pca_compact --release: SIGNOFF PASS abiu_pca_compact: 32 passed; not applicable: levels, faults

Gear revision
-------------

``make gear-sources gear-synth gear-eco gear-equiv``: the patch of commit
0c3b271 stopped on the mended base at ``no single GAINS read select (0
found)``. The base reads ``ki_shift[3]`` into its read data through an
inverter and a ``nor2b`` (``B_N`` the select), which the pairing of ``A1``
with ``A2`` pins missed. The select is now the one net that meets each of the
five ``ki_shift`` bits, in either polarity, at a gate in the cone of its read
data register (``_02540_``), and each such gate is checked by its Liberty
function to mask the bit while the select is low. Loop 3's earliest ungated
leaf near its selects had no chain link to join, so a window flag now takes
the earliest such leaf that has one.

.. code-block:: text

   gear eco: base, worst setup slack 0.161 ns, worst hold slack 0.067 ns
   gear patch: GAINS read select _02540_, write leg as _47734_ (sky130_fd_sc_hd__a22o_1)
   gear patch: 128 selects, 195 cells added, 4 removed
   gear eco: routed, worst setup slack -1.916 ns, worst hold slack 0.067 ns
   gear eco: repair round 3, worst setup slack 0.040 ns, worst hold slack 0.089 ns
   gear eco: 695 cells added, 4 removed, 1 moved, 9 resized
   gear eco: 0 routing violations, 0 nets break the antenna rules

(The router's own extraction; the sign-off reads setup +0.244 ns.) The 14 new
flops (``GAINS.GEAR_LENGTH``, the counter and each loop's window flag) join
existing clock leaves and scan chains. The sign-off's frozen check against
the base's routed DEF passes on clock tree, pins, pin order, outline, ports
and placement, with 19 cells excepted: the 14 flops, the three gates and
repeaters that the patch leaves without loads, a hold buffer of a rerouted
net, and ``rebuffer9044``, which setup repair resized and placed again. The
sign-off counts 692 cells added, 4 removed, 10 resized and 1 moved (goal: at
most 300 moved), 2,961 nets rerouted. The ECO's netlist is proved equal to
the patched RTL (``make gear-equiv``, EQUIVALENT), and in the sign-off to the
resynthesized gear netlist and, but for 263 of 22,348 points that rest on
20,000 random cycles, to the patched RTL. It keeps the base's tree, so its
clock report passes at every corner (port registers within 0.177 ns of their
mean at ss).

Metal revision
--------------

``make metal-taps`` found none of the patch's taps of 0c3b271 in the mended
base. New taps were searched by computing the function of every net whose
support lies in each tap's intended support (a scratch script on
``scripts/tap_check.py``'s reader, not kept) and choosing among those routed
below met4 the nearest to the hop clusters. The first form of the change
kept the structure of 0c3b271's patch (11 spare cells) on the taps nearest to
the clusters, and routed clean once the read's nand2 moved from hop cluster 1,
where the router left a short between its pin and the cluster's tie net, to
cluster 0. Its sign-off passed every check it reached but electrical: 22
pins over the 0.75 ns slew limit at ss, the worst 1.19 ns on the mux2_1 that
drove the gated read term 390 um back to the read logic, 1.04 ns on the clear
flag's flop output, 0.95 ns on the STATUS address tap's ``inv_2`` and on the
inverter that carried the bit across two clusters, and 0.81 to 0.87 ns on the
record flops' outputs. That run was stopped.

The second form (commit 8f76e40) takes strongly driven copies: the record
strobe from its ``clkbuf_4`` and the slip and clear flags from their
``inv_4`` inverted copies, so the set term is a mux; the STATUS address is
decoded in hop cluster 0 from the copies of the address bits that run past it;
the slip bit crosses to cluster 0 through an inverting cell in each cluster
on the way, the read term comes through one in cluster 1 and one in cluster
0, and the gated term goes back through two inverters. In cluster 1 the
inverters' outputs had no access point among the held wires, a ``nor2`` with
one input low rose too slowly (1.06 ns on its wire), and the tie cell's high
output shorted to its low one, so a ``nand2`` with both inputs on the bit
serves there. The tap check passes 11 of 11 taps, and sees its cases fail
(the run start tap at ``_01744_``, the inverted control write decode, and a
support bound of 24 below ``register_bit4``'s 25).

.. code-block:: text

   metal patch: 19 spare cells used
   metal route: 34 nets to route
   metal eco: 0 routing violations, 0 nets break the antenna rules
   metal eco: worst setup slack 0.159 ns, worst hold slack 0.067 ns
   gds layers: pass  only mcon, met1, via, met2, via2, met3 differ

An OpenRCX extraction timed as the sign-off times it found no pin over
0.75 ns at ss but the SRAM inputs that the sign-off holds to the SDC. The
proof against the patched RTL is EQUIVALENT. The GDS comparison is seen to
fail on a copy with one cell moved by a site, and the four-state reset script
on a netlist whose slip flop's clear is cut from the reset (``make
metal-layers-cases metal-reset-cases``). The sign-off passes every check: the frozen check keeps base layers, clock
tree, pins, pin order, outline and ports, with via3, met4, via4 and met5
unchanged, and the goals of 0 cells added, removed, resized and moved are
met (34 nets rerouted); setup +0.382 ns and hold +0.066 ns, the base's
figures; the worst slew on the change's nets is 0.688 ns at ss, at a
``nor2`` input on the register read tap; the proof against synthesis holds,
and against the RTL but for 261 of 22,309 points that rest on 20,000 random
cycles.

Revision B
----------

The four endpoints under +0.5 ns on r56's sign-off (``u_stats.g_channel[1].sum[38]``
+0.425 ns, ``u_loop1.offset[26]`` +0.441, ``u_stats.g_channel[1].sum[46]``
+0.446, ``u_stats.g_channel[3].sum[38]`` +0.458) each get a ``clkbuf_1`` of
their own at the clock pin in the load slew step (``eco_clock_delays`` in
``flow/abiu_pca_b/load_slew.tcl``); each register's outputs had at least
1.52 ns of setup slack and its input at least 1.28 ns of hold slack at ss.
Revision B's sign-off reads setup +0.515 ns (the four at +0.58 to +0.61 ns on
an OpenRCX extraction before it), hold +0.063 ns, clock power 8.538 mW
against at most 8.56 mW, clock slew 139 ps at typical, and every goal met;
its setup goal's pending row is removed.

Compact derivative
------------------

Its floorplan stage's recorded inputs no longer matched the committed files,
so ``make`` built it again from the floorplan; the routed repair came out
with r56's DEF (``bcfc8dec...``) again. The load slew step then gives
``u_stats.g_channel[0].sum[38]`` (+0.49975 ns in r56) a ``clkbuf_1`` of its
own, and the two SRAM clock pins that the tree brought 0.240 and 0.192 ns
ahead of the centre's mean at ss (``u_freq_table`` clock 1, ``u_histogram``
clock 0) a ``clkbuf_2`` each. Sizing the leaf of ``sum[38]`` down to
``clkbuf_1`` instead would have taken its four registers to 0.22 ns of clock
slew at typical. On an OpenRCX extraction the worst endpoint reads +0.617 ns
and ``sum[38]`` +0.655 ns, and the SRAMs' read data keep 1.71 and 3.70 ns of
setup slack. ``make compact-scripts`` now passes whole: the two pins read
+0.000 and +0.003 ns from the centre's mean at ss, -0.061 and -0.021 ns at
typical and -0.006 and +0.010 ns at fast. Its sign-off passes every check and its goals: setup
+0.607 ns (goal +0.5 ns), hold +0.082 ns, clock slew 125 ps at typical, port
registers within 0.095 ns of their mean at ss; its setup goal's pending row
is removed.

The 100 MHz grade
-----------------

The load slew step's script changed, so the grade's step was run again from
its routed repair: the DEF and netlist have r56's checksums.

Integration tables
------------------

The input hold and port gate tables of the gear and metal revisions,
revision B and the compact derivative, and the integration tables of
revision B and the compact derivative, were written again from these
layouts; the compact derivative's now from its passing clock report.

Hand-off files
--------------

MD5 of the layouts of this run, each built at 8 threads.

``gear``:

.. code-block:: text

   final/abiu_pca.gds 1fa6d83f6922a88e9e75b9d9e6a2ac98
   final/abiu_pca.def 42fb2c2be04f51425a7ed5221d84915e
   final/abiu_pca.v ced09fd912caec5170cfbd361210074b
   views/abiu_pca_ss_100C_1v60.spef 0f3ca9466c32714188cb985282159cda
   views/abiu_pca_tt_025C_1v80.spef aa8dd68f0cc392d1134224556b8ba522
   views/abiu_pca_ff_n40C_1v95.spef 56453cee415a8a0da4afccbd8a26c970

``metal``:

.. code-block:: text

   final/abiu_pca.gds b3e0a07807c258bba0600c9b68cae559
   final/abiu_pca.def a8f6b4fdf5c131b322a4597ea4d8337d
   final/abiu_pca.v 1bb051626b555b3358894f214bc2beca
   views/abiu_pca_ss_100C_1v60.spef 18d90b7d2a80b2f8fe3bf1461652c85f
   views/abiu_pca_tt_025C_1v80.spef d1f2e02c144eb4a1a04354f96893f311
   views/abiu_pca_ff_n40C_1v95.spef 4b4168656a68de5490b4da9103db131d

``b``:

.. code-block:: text

   final/abiu_pca.gds 97c0d2d40ca98556134e6022a8d58a30
   final/abiu_pca.def 992f42dc975607d6349dc5fcfa895f73
   final/abiu_pca.v 9666bf4c16ebf9e7179e4538bccff7a4
   views/abiu_pca_ss_100C_1v60.spef 5532c3f9ffca8e98b328a4b74edb1e09
   views/abiu_pca_tt_025C_1v80.spef 54a1b1c015f37c14ce81403f6474a011
   views/abiu_pca_ff_n40C_1v95.spef 36c6b12ba4bfcb6525226ef93135cb84

``compact``:

.. code-block:: text

   final/abiu_pca.gds 12a170b417d4344b6910a70cd68a5d65
   final/abiu_pca.def 8cd637bba27859fce84a9f415aff8fe8
   final/abiu_pca.v 649df8d03e0be75bb7c9d37663716e4c
   views/abiu_pca_ss_100C_1v60.spef 93ecc5b89b1a5a8a861d196ebd4a92db
   views/abiu_pca_tt_025C_1v80.spef 82bea0cc7259c67aec475e50b79f5bda
   views/abiu_pca_ff_n40C_1v95.spef 0b14447dd1ca06061980d82023d57cb6

Not done
--------

- A whole ``make signoff``. The gear and metal revisions' ``--release`` runs
  started on commit 617766b, with CI (``.ci/run`` on a clean clone, empty
  home) beside them, which passed in 49 minutes (it had also passed on
  fbd9ef3 in 47 minutes beside the metal and compact sign-offs); revision B's
  and the compact derivative's started on ef6571b.
- A build of the gear and metal ECOs, revision B and the compact derivative
  from an empty folder; the compact derivative's stages from its floorplan to
  its routed repair were built again here, to r56's DEF.
