Metal ECO: STATUS.SLIP_SEEN from spare cells (r34)
==================================================

The metal revision adds ``STATUS.SLIP_SEEN`` to the base revision of release
1.0 in metal only. ``make metal-eco`` takes the base's routed DEF, reconnects
11 spare cells by ``eco/metal/metal_patch.tcl``, routes the 23 nets whose
pins changed on met1 to met3 in a session where every other net is held as
fixed special wiring, and splices the new routes into the base's DEF. No cell
is added, removed, moved or resized, and no repair was needed.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Spare cell
     - Cluster (um)
     - Becomes
   * - ``spare_hop_3_nand2_2_0``
     - hop 3 (1603, 819)
     - ``slip_seen_set_n``, NAND of ``record_valid`` and ``record[45]``
   * - ``spare_hop_3_mux2_1_0``
     - hop 3
     - ``slip_seen_hold_n``, 0 when the flop is set, else the set term
       (A1 stays on the cluster's tie net)
   * - ``spare_hop_3_nor2_2_0``
     - hop 3
     - ``slip_seen_keep``, neither a run start nor ``CLEAR`` running
   * - ``spare_hop_3_nand2_2_1``
     - hop 3
     - ``slip_seen_clear``, the clear, with the synchronized core reset
   * - ``spare_hop_3_nor2_2_1``
     - hop 3
     - ``slip_seen_next``, the flop's next state
   * - ``spare_hop_3_dfxtp_1_0``
     - hop 3
     - the ``SLIP_SEEN`` flop (already on a ``clk_core`` leaf)
   * - ``spare_hop_3_inv_2_0``
     - hop 3
     - ``slip_seen_n``, first inverter towards the read
   * - ``spare_hop_2_inv_2_0``
     - hop 2 (1415, 816)
     - ``slip_seen_copy``, second inverter
   * - ``spare_hop_1_nand2_2_0``
     - hop 1 (1236, 824)
     - ``status_slip_n``, NAND of the qualified register read and the bit
   * - ``spare_hop_0_nor2_2_0``
     - hop 0 (1054, 824)
     - ``status_slip``, with the ``STATUS`` address decode
   * - ``spare_hop_0_mux2_1_0``
     - hop 0
     - ``register_bit4_status``, clears one term of read data bit 4 ahead of
       its inverter pair (A1 on the cluster's tie net)

The taps are existing nets of the base netlist: ``net26515`` (a copy of
``record_valid``), ``u_solver.record[45]``, ``net20438`` (a buffered copy of
the run start), ``_00742_`` (clearing), ``net30204`` (a leaf of the core
reset tree), ``net26989`` (the inverted ``STATUS`` address decode),
``net9545`` (register read outside the statistics window and the data state)
and ``_02913_`` (a term of read data bit 4). Each was found by simulating the
base netlist against its intended function, chosen near the clusters and
without met4 wiring, and checked exhaustively over its support (the check
is committed since as ``make metal-taps``, run record r39). The first
run start tap, ``net9518``, lay before the write data and running terms
(random patterns had missed that), and the sign-off's register comparison
found it. The register-read term was first taken at ``net18781``, which
needs only the address but left a buffer driving 548 um with a slew of
1.03 ns, so the read moved to ``_02913_`` beside hop cluster 0, which needs
the qualified read from ``net9545``.

Nets and masks
--------------

.. code-block:: text

   metal patch: 11 spare cells used
   metal route: 23 nets to route
   metal route: 61295 nets held with 1155411 shapes
   metal eco: 0 routing violations, 0 nets break the antenna rules
   metal eco: worst setup slack 0.593 ns, worst hold slack 0.053 ns
   metal eco: through slip_seen_next, setup slack 4.555 ns, hold slack 0.314 ns
   metal eco: through register_bit4_status, setup slack 2.196 ns, hold slack 0.943 ns

The 23 nets are the eight taps, the four tie nets that lost inputs and the 11
new nets. Routed, they hold 4.2 mm of wire on met1 to met3. ``make
metal-layers`` compares the base and metal GDS layer by layer:

.. code-block:: text

   gds layers: 323 placements differ in the top cell
   mcon         changed
   met1         changed
   via          changed
   met2         changed
   via2         changed
   met3         changed
   gds layers: pass  only mcon, met1, via, met2, via2, met3 differ

Every other layer, li1, via3, met4, via4 and met5 included, is unchanged, and
the 323 placements that differ are via cells. The comparison fails on a copy
of the metal GDS with one ``nand2`` moved by a site (``make
metal-layers-cases``: nwell, diff, poly, licon1, li1 and the implants
change). The sign-off's frozen check keeps via3, met4, via4 and met5; li1 is
not listed there, since it counts the new met1 contacts on spare pins as vias
on li1, although the li1 mask does not change.

The worst setup path through the new logic runs from the register port's
request synchronizer through the run start decode to the flop (4.555 ns of
slack at ss, flow extraction); the worst through the read is 2.196 ns. The
worst hold through either is 0.314 ns. ``max_transition`` has no violation;
the longest new net, ``net20438``'s branch to hop cluster 3, is driven by a
``buf_4``. The picture of the change's neighbourhood is
``doc/abiu_pca_metal_change.png`` (``make metal-picture``).

Project scripts on the metal layout
-----------------------------------

``make signoff-scripts metal-reset-cases BUILD=build/metal``: every chain
shifts (scan), the four-state reset script reads ``STATUS`` as 0 after the
resets, the target check and pass-through count pass, the SRAM clock pins are
within their window at every corner and the SRAM inputs are at 0.370 ns at
most. With the slip seen flop's clear cut from the reset, the reset script
fails with ``STATUS`` bit 4 unknown.

Checksums
---------

====================================  ================================
File                                  MD5
====================================  ================================
``final/abiu_pca.gds``                2fb378f7ed09545052c575ddde1b37e4
``final/abiu_pca.def``                06044467a22f8ba8af11de16c63219aa
``views/abiu_pca.v``                  5ee1ddad8cabff3f7c5917debf300596
``views/abiu_pca_ss_100C_1v60.spef``  6f78bde9f1e0513b2f69b6dbadc9033e
``views/abiu_pca_tt_025C_1v80.spef``  3f70f4d0dcfbb5e45f05d8334997f2e7
``views/abiu_pca_ff_n40C_1v95.spef``  610e8116fdce0a21b3ab76f9e563b3a7
====================================  ================================

Two runs of ``make metal-eco`` on the same base gave the same database and
DEF.

Whole sign-off
--------------

``signoff run signoff/abiu_pca_metal.toml --record`` at commit e82f26e, from
a clean worktree on the build folder above:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 241 s
   PASS  bench        16 of 16 items passed, 372 s
   PASS  equiv         6 of 6 items passed, 379 s
   PASS  coverage      3 of 3 items passed, 462 s
   PASS  mutants       2 of 2 items passed, 686 s
           note: survivor 22 (all): ../build/metal/src/rtl/track_loop.sv:390: u_loop0.run_length is never reset
           note: survivor 104 (control): ../build/metal/src/rtl/wrap_solver.sv:282: 'step == STEP_ADD' stuck at 1 ...
           note: survivor 108 (control): ../build/metal/src/rtl/wrap_solver.sv:186: u_solver.spacing is never reset
   PASS  rtl           7 of 7 items passed, 690 s
           note: not a full proof: 40 of 20155 compare points rest on 20000 random cycles (u_predictor.accumulator[10], ...)
   PASS  lvs          11 of 11 items passed, 986 s
   PASS  drc           3 of 3 items passed, 1558 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS abiu_pca_metal: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (goals: 0 each)
   * - nets rerouted
     - 23
   * - setup slack, ss, ``func``
     - +0.776 ns (the base's worst path, untouched)
   * - hold slack, ff
     - +0.049 ns
   * - DRC, router and antenna violations
     - 0, 0, 0
   * - coverage, lines and branches
     - 99.3%, 99.0%
   * - mutants
     - 29 of 30, 18 of 20 in control (the three survivors argued
       equivalent in r28)
   * - power at the workload, typical (estimate)
     - 117.9 mW
   * - static IR drop, typical (estimate)
     - 0.065% (1.16 mV)

The same three mutants survive as in both other revisions. The bench's run
``slip_seen`` was seen to fail with ``STATUS`` bit 4 held at 0 and with the
set moved one cycle either way.
