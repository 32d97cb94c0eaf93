Sign-off of the five configurations on the mended RTL (r55)
===========================================================

Each configuration laid out in r54 was signed off with ``signoff run
signoff/NAME.toml --record`` on four or five cores, two or three at a time,
after ``make gds views views-commit`` for its build folder, so that the
committed abstract and Liberty views are those of the layout. The flow and
RTL are those of commit 34a32bd. ``runs/signoff.csv`` holds the recorded
figures. No ``--release`` run was made, and no whole ``make signoff``.

Verdicts
--------

.. code-block:: text

   abiu_pca: SIGNOFF PASS abiu_pca: 30 passed; not applicable: frozen, levels, faults, record
   abiu_pca_gear: SIGNOFF FAIL abiu_pca_gear (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record
   abiu_pca_metal: SIGNOFF PASS abiu_pca_metal: 31 passed; not applicable: levels, faults, record
   abiu_pca_b: SIGNOFF FAIL abiu_pca_b (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record
   abiu_pca_f100: SIGNOFF FAIL abiu_pca_f100 (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

The compact derivative was not signed off, since its layout does not route on
the mended RTL (r54); its committed views and its sign-off of r49 and r50 are
of the previous RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - Gear
     - Metal
     - Revision B
     - 100 MHz grade
   * - sign-off verdict (r55)
     - SIGNOFF PASS
     - PASS, 30 passed
     - FAIL, 30 passed; failed: electrical
     - PASS, 31 passed
     - FAIL, 30 passed; failed: goals
     - FAIL, 30 passed; failed: electrical
   * - setup slack, ss, ``func``
     - at least 0 at 12.0 ns (the grade at 10.0 ns)
     - +0.382 ns, an estimate
     - +0.208 ns, an estimate
     - +0.244 ns, an estimate
     - +0.406 ns, an estimate
     - +0.143 ns, an estimate
   * - setup slack, ss, ``shift``
     - at least 0
     - +6.941 ns
     - +7.807 ns
     - +6.619 ns
     - +6.047 ns
     - +6.606 ns
   * - hold slack, every mode and corner
     - at least 0
     - +0.066 ns, an estimate
     - +0.070 ns, an estimate
     - +0.088 ns, an estimate
     - +0.064 ns, an estimate
     - +0.051 ns, an estimate
   * - port registers from their mean, ss
     - as the limits
     - 0.228 ns
     - 0.179 ns
     - 0.300 ns
     - 0.280 ns
     - 0.478 ns
   * - clock slew at typical
     - at most 150 ps
     - 127 ps
     - 107 ps
     - 111 ps
     - 136 ps
     - 135 ps
   * - ``clk_core`` insertion delay at ss, mean
     - 
     - 5.09 ns
     - 5.15 ns
     - 6.20 ns
     - 3.63 ns
     - 4.72 ns
   * - static IR drop, typical, 4 mW per SRAM
     - 3% per rail
     - 0.065%, an estimate
     - 0.065%, an estimate
     - 0.065%, an estimate
     - 0.065%, an estimate
     - 0.072%, an estimate
   * - power at the workload, typical
     - reported
     - 125.9 mW (clock 11.42 mW), an estimate
     - 127.2 mW (clock 11.72 mW), an estimate
     - 126.9 mW (clock 11.55 mW), an estimate
     - 124.6 mW (clock 8.60 mW), an estimate
     - 150.1 mW (clock 13.31 mW), an estimate
   * - cells
     - nearest 37,000 with ``CHANNELS`` set; at most 74,000 times the size ratio
     - 43,552 synthesized, 64,166 placed
     - 43,786 synthesized, 65,513 placed
     - 43,293 synthesized, 64,142 placed
     - 43,552 synthesized, 64,318 placed
     - 56,184 synthesized, 76,715 placed
   * - DRC, LVS, routing, antennas
     - clean
     - 0 DRC, LVS clean, 0 router violations
     - 0 DRC, LVS clean, 0 router violations
     - 0 DRC, LVS clean, 0 router violations
     - 0 DRC, LVS clean, 0 router violations
     - 0 DRC, LVS clean, 0 router violations
   * - coverage
     - 90% lines and branches
     - 99.4% lines, 99.2% branches
     - 99.4% lines, 99.2% branches
     - 99.4% lines, 99.2% branches
     - 99.4% lines, 99.2% branches
     - 99.4% lines, 99.2% branches
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 96.7% of 30, 90% of 20
     - 96.7% of 30, 90% of 20
     - 96.7% of 30, 90% of 20
     - 96.7% of 30, 90% of 20
     - 96.7% of 30, 90% of 20
   * - SRAM clock pins against their tile's mean flop arrival (``make clocks``)
     - within 150 ps
     - pass at every corner
     - two of phase store 1 at -0.169 and -0.181 ns at ss: missed
     - five at -0.173 to -0.229 ns at ss: missed
     - pass at every corner
     - table ports in their one-sided window but ``u_table1`` clock 0: -0.101 ns against -0.100 ns: missed
   * - port registers from their mean (``make clocks``, ss)
     - at most 300 ps (500 ps for the grade)
     - 0.174 ns
     - 0.141 ns
     - 0.362 ns: missed
     - 0.199 ns
     - 0.419 ns
   * - global-route overflow before detailed routing
     - 0
     - 37 tracks, all on edges with free tracks: missed
     - 3 tracks: missed
     - 27 tracks: missed
     - 22 tracks: missed
     - 1,117 tracks, 200 edges short: missed; detailed routing cleared it
   * - equivalence (sign-off)
     - proved
     - against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles
     - against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles
     - against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles
     - against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles
     - against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles


Setup, hold and power rest on the SRAMs' typical-only Liberty with the 10%
derate of a typical-only view, so they are estimates.

The gear and revision B slew step
---------------------------------

The first sign-off of the gear layout failed its electrical check, and the
first of revision B's too:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst _67268_/B1 0.7711 ns (at most 0.75)
   fail slew/func/ss_100C_1v60: 1 pins over; worst _49463_/A1 0.7598 ns (at most 0.75)

The gear's pin is the store's adder input at the end of a long net from loop
0's residual register, driven by an ``inv_16`` that the routed repair had
inserted, which read inside the limit on the repair's own extraction. The
gear's final stage again with 20% of margin in place of 10% left the pin at
0.7709 ns, so that setting was dropped. The load slew step (commit 34a32bd)
puts a ``buf_4`` at each load pin over 0.70 ns on the sign-off's extraction:
on each layout it found 2 pins, placed 2 buffers and routed 4 nets again. The
gear's second sign-off then found the new buffer's input at the same place
over the limit:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst eco_load_035096/A 0.7749 ns (at most 0.75)

A buffer at the load leaves the long wire in front of it, so the step does not
cure the fault; a repeater part of the way along the wire would. It was not
tried, and the gear revision is not signed off.

The grade's sign-off failed on its clock tree's slew at ss:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 9 pins over; worst clk_core_branch5_568/A 0.8478 ns (at most 0.75), clk_core_root30381_copy1/X 0.7787 ns (at most 0.75)

Its tree is revision B's planned tree on the grade's netlist, 29% larger than
before; no change of the tree was tried, and the grade is not signed off.

Revision B's goals
------------------

Revision B's clock power and power goals are set against the base's
sign-off (clock power at least 25% below the base's, total power below it).
On the mended RTL the base reads 11.42 mW of clock power and 125.93 mW in
all, against 10.13 and 117.86 mW before, so the goals are now 8.56 and
125.92 mW. Its setup goal of +0.5 ns is absolute. Revision B reads
+0.406 ns here, on the settle compare into loop 3's run start and on loop
3's stage 4, and the base itself reads +0.382 ns. Its clock power reads
8.60 mW, 24.7% under the base's, against the goal of 8.56 mW. Its sign-off
failed on both goals; the setup goal's pending row was written before the
run and the clock power's after it, so a run now would read SIGNOFF OPEN. No
layout of revision B aimed at either goal was tried after the mends.

Project scripts on the layouts
------------------------------

``make signoff-scripts`` (scan shift through all eight chains, four-state
reset, target check, pass-through count, clocks, SRAM slew and their failing
cases):

- Base, gear, metal and revision B: scan shift through all eight chains, the
  four-state reset script, the target check and the pass-through count pass,
  and each failing case fails as it should (a broken chain, a pass-through
  stage taken out, a clock window of 1 ps, an SRAM slew limit of 10 ps). The
  target check reads 45.9% utilization with the freeze candidate's cells
  (target 46%) and reports 46.7% with the mended netlist.
- ``make clocks`` passes at every corner for the base and revision B. The
  gear revision misses the 150 ps SRAM clock-pin window at ss on two pins of
  phase store 1 (-0.181 and -0.169 ns) and passes at tt and ff. The metal
  revision misses it on five pins (-0.173 to -0.229 ns) and its port
  registers lie within 0.362 ns of their mean at ss against the 300 ps
  target.
- The grade's ``make f100-scripts`` was not run. Its clock report alone was,
  and finds ``u_table1.u_sram/clk0`` at -0.101 ns against its window's
  -0.100 ns.


Hand-off files
--------------

``make`` (base), ``make gear-layout``, ``make metal-layout``, ``make
b-layout`` and ``make f100-layout``, each with ``make gds views`` for its
build folder, at 8 threads (MD5). Each layout was built once; a second build
from an empty folder was not made, so these checksums are not yet confirmed
as reproducible.

``flow``:

.. code-block:: text

   final/abiu_pca.gds c88e760869ea266414b5d016d2cd1a36
   final/abiu_pca.def a4beea872af548cb1df80082eb0883d8
   final/abiu_pca.v 1b3a7707f818d5272f1dd4899f25ddac
   views/abiu_pca_ss_100C_1v60.spef c6390af0ead0c49c5a15513feabced5c
   views/abiu_pca_tt_025C_1v80.spef 6ea69ac1ded83602ad0e11640479da29
   views/abiu_pca_ff_n40C_1v95.spef 93b3acddfbe3b60cef82bf6e46e4964f

``gear``:

.. code-block:: text

   final/abiu_pca.gds 84bd86247ebacdfab91d96fd005a6eb4
   final/abiu_pca.def fa8c6744353ed4a7fb56a608f2bc4bd5
   final/abiu_pca.v a05806375d67b5d4012179ea748c53dc
   views/abiu_pca_ss_100C_1v60.spef fb334da2d2296c39e8c2a0583338b127
   views/abiu_pca_tt_025C_1v80.spef d1a8b6c82e9d24279ca29e304395007b
   views/abiu_pca_ff_n40C_1v95.spef b7eac1f09100fe8ef6ee3b38e8eb1273

``metal``:

.. code-block:: text

   final/abiu_pca.gds ec687177018ee2fa8bf87577e74d0869
   final/abiu_pca.def d2a66f691e716e721b17f288751f1c25
   final/abiu_pca.v 20f6be8f7a8154f3baea8b947d95581c
   views/abiu_pca_ss_100C_1v60.spef 8d292462dd45bd06130cf9f936f19c15
   views/abiu_pca_tt_025C_1v80.spef 7adf367952d146467c4153695d1a5a26
   views/abiu_pca_ff_n40C_1v95.spef 4bbdc2d56548b41f30c5f22de3821c6c

``b``:

.. code-block:: text

   final/abiu_pca.gds 074557154f1bb2d1f48029ea019c3085
   final/abiu_pca.def a6a36cdf57dee778f461b559004573bf
   final/abiu_pca.v 4d68d9aff4cc6082dc8eadffe661d62d
   views/abiu_pca_ss_100C_1v60.spef 4a90b4d53b82b89f3ca311365ddd5a30
   views/abiu_pca_tt_025C_1v80.spef 3e807e66552be2fc02b33fb3693efdbb
   views/abiu_pca_ff_n40C_1v95.spef 4c7c6ba9b27ac307b4a0f68b56591b14

``f100``:

.. code-block:: text

   final/abiu_pca.gds 42ade611c0bf950edfd7d78635ecfbe9
   final/abiu_pca.def b2dc9dbd78f1290f260bbdd98674558b
   final/abiu_pca.v c3abf7153f3164fa28a83dee5193cb2d
   views/abiu_pca_ss_100C_1v60.spef c205e42111cc3458bdcc0b45f2dc5ca9
   views/abiu_pca_tt_025C_1v80.spef 76432414c786e85e2679e6380cd999bc
   views/abiu_pca_ff_n40C_1v95.spef 8918e1ec4c7300529e24a6b1650b90c5

Not run
-------

``--release`` runs, a whole ``make signoff``, the grade's ``make
f100-scripts``, the integration tables of revision B and the grade (the
table script refuses revision B's Liberty, whose load index starts above the
sign-off's 20 fF at typical, and the grade's clock report misses one table
port's window), and anything on the compact derivative.
