Sign-off of the compact derivative (r49)
========================================

``signoff run signoff/abiu_pca_compact.toml --record -j 14`` ran on the layout
of run record r48 at commit c03cf39, in 24 minutes, alone on the machine:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  frozen       2 of 2 items passed, 230 s
   PASS  crossings    7 of 7 items passed, 288 s
   PASS  placement    4 of 4 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  grid         7 of 7 items passed, 307 s
   PASS  bench        15 of 15 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 441 s
   PASS  electrical   19 of 19 items passed, 442 s
   PASS  slack        42 of 42 items passed, 445 s
   PASS  corners      12 of 12 items passed, 455 s
   PASS  routing      6 of 6 items passed, 467 s
   PASS  macros       11 of 11 items passed, 470 s
   PASS  rtl          7 of 7 items passed, 524 s
   PASS  gatesim      22 of 22 items passed, 600 s
   PASS  power        4 of 4 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 669 s
   PASS  clocks       16 of 16 items passed, 694 s
   PASS  exceptions   3 of 3 items passed, 694 s
   PASS  sdc          23 of 23 items passed, 696 s
   PASS  constrained  19 of 19 items passed, 698 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  lvs          11 of 11 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS abiu_pca_compact: 31 passed; not applicable: levels, faults, record

Its figures are written to ``runs/signoff.csv`` under ``abiu_pca_compact``.
Two earlier partial runs on earlier final stages (``--only electrical,slack``)
failed electrical: on a reset-bypass select at 1.28 ns of slew at ss over the
tie channel, and then on one input port's delay cell at 0.764 ns against
0.75 ns. The routed repair now takes ``test_mode``'s nets in, and the final
stage's slew step buffers the second (run record r48). A first ``--record``
run on this commit's layout was stopped after 13 checks had passed, when the
held-gate trial of r48 began to rebuild the same build folder under it.

Figures against the base
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (r30; split r41)
     - Compact derivative (r49)
   * - setup slack, ss, ``func``, 12.0 ns
     - +0.776 ns
     - +0.534 ns (at least 0 locked, at least +0.5 the configuration's own
       goal): ``u_loop1.cap_error[1]`` into ``u_phase_store1``'s ``din0[30]``
   * - hold slack, ff (tt; ss)
     - +0.049 ns
     - +0.007 ns (+0.050; +0.207), ``raw_in_data[82]`` into the first
       pass-through stage
   * - shift setup, ss, 40 ns
     - +8.620 ns
     - +8.468 ns
   * - port registers from their mean, ss (tt; ff)
     - 128 ps
     - 142 ps (113; 76) for ``clk_core``, at most 300 ps in the project's
       own ``make clocks`` and 500 ps in the sign-off; 9 ps for ``clk_reg``
   * - clock slew at typical
     - 118 ps
     - 115 ps
   * - ``clk_core`` mean arrival at the port registers, ss; skew
     - 5.247 ns; 0.321 ns
     - 5.400 ns; 0.386 ns
   * - static IR drop, typical, 4 mW per SRAM
     - 0.065% (1.16 mV)
     - VDD 0.061% (1.09 mV at ``u_freq_table``), VSS 0.059% (1.07 mV at
       ``u_phase_store3``), an estimate
   * - power at the workload, typical
     - 117.86 mW
     - 118.81 mW, an estimate
   * - internal, switching, leakage
     - 56.22, 29.52, 0.12 mW
     - 55.93, 30.75, 0.12 mW
   * - sequential, combinational, macro
     - 13.36, 29.48, 64.89 mW
     - 13.74, 30.01, 64.92 mW
   * - clock
     - 10.13 mW
     - 10.13 mW
   * - routed wire length; vias
     - 5.55 m
     - 5.87 m (met1 2.03, met2 1.46, met3 1.42, met4 0.97 m); 558,849
   * - cells
     - 39,059 synthesized; 38,770 logic cells
     - the same netlist: 39,059 synthesized, 38,770 logic cells (at most
       74,000 at a size ratio of 1.0)
   * - DRC, LVS, routing, antennas
     - 0
     - 0 DRC (236 rules), LVS clean (228,712 instances, 61,944 nets, 891
       ports), 0 router violations, 0 antenna nets
   * - frozen against the base's final DEF
     -
     - ports and pin order: 0 changes; 10,086 cells added, 10,094 removed,
       12,878 resized and 47,393 moved, as a new layout
   * - equivalence, coverage, mutants
     - as r30
     - against synthesis proved; against the RTL proved but for 42 of
       20,152 points (the predictor's accumulator) on 20,000 random
       cycles; 99.29% of lines and 99.02% of branches; 29 of 30 and 18 of
       20 mutants (survivors 22, 104, 108)
   * - throughput, hop interval, records per hop
     - 83.333 Msps, 64, 1.0
     - 83.333 Msps, 64, 1.0
   * - die; width over height
     - 5,291,090 um\ :sup:`2`; 1.4935
     - 4,232,725 um\ :sup:`2` (at most 4,232,800); 1.4980 (1.485 to 1.515)

The power's switching part is 1.2 mW higher, with 6% more wire, and its
clock part is the same. Power and IR drop rest on the SRAMs' typical-only
Liberty and are estimates, as in every configuration.

The hold slack at ff is +0.007 ns: the capture bus's input ports into the
first pass-through stage, whose input delay is 0 at the minimum. It is met,
with less margin than the base's +0.049 ns.

Flow against sign-off
---------------------

The flow's last timing report now reads the constraints after the
parasitics (commit 8a1b9bd), so the port delays count from the mean clock
arrival on the extracted tree. On OpenRCX extractions (``make
compact-timing``, ``make f100-timing``):

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Layout
     - Flow, OpenRCX
     - Sign-off
     - Apart
   * - compact derivative, setup at ss
     - +0.544 ns
     - +0.534 ns (this run)
     - 10 ps
   * - compact derivative, hold at ff
     - +0.005 ns
     - +0.007 ns (this run)
     - 2 ps
   * - 100 MHz grade, setup at ss
     - +0.183 ns (was +0.056 ns in r46)
     - +0.186 ns (r46, r47)
     - 3 ps (was 130 ps)

The grade's figure comes from ``make f100-timing`` on the grade's layout
rebuilt at commit ff377ee with its recorded checksums (e3e831a2... GDS,
fff73b25... DEF, 9e0e2d05... netlist), so the layout is the one signed off in
r46 and r47. Its worst path is the same port path as the sign-off's,
``raw_in_valid`` into ``u_pass.u_first_gate.u_cell``'s enable, with the
gate's clock at 2.103 ns (``r49_f100_worst_setup_paths.txt``). This shows by a
run what r46 had inferred: the 130 ps came from the mean arrival taken
before the extraction was loaded.
