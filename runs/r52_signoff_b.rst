Sign-off of revision B on its clustered placement (r52)
=======================================================

``signoff run signoff/abiu_pca_b.toml --record`` on the layout of run record
r51, at commit 5fc3f71 (views committed, the clock power goal's pending row
removed), 12 cores:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 280 s
   PASS  slack        42 of 42 items passed, 336 s
   PASS  power        4 of 4 items passed, 587 s
   PASS  clocks       16 of 16 items passed, 612 s
   PASS  lvs          11 of 11 items passed, 894 s
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS abiu_pca_b: 31 passed; not applicable: levels, faults, record

Every check passed, the goal on clock power among them (7.3565 mW, at most
7.59), so revision B is signed off for the first time. Its figures replace
r41's in ``runs/signoff.csv``.

``signoff run signoff/abiu_pca_b.toml --release`` then ran at commit 9827026,
which holds those figures, on the same layout, 12 cores:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 261 s
   PASS  slack        42 of 42 items passed, 446 s
   PASS  power        4 of 4 items passed, 579 s
   PASS  clocks       16 of 16 items passed, 680 s
   PASS  lvs          11 of 11 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS abiu_pca_b: 32 passed; not applicable: levels, faults

Its figures equal the ``--record`` run's, and its record check against them
passed.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Target
     - Revision A (r30, r38)
     - Revision B, r41
     - Revision B, r52
   * - ``clock_power_mw``, typical
     - at most 7.59
     - 10.130
     - 8.956
     - 7.356
   * - ``power_mw``, typical
     - at most 117.86
     - 117.86
     - 117.16
     - 116.79
   * - internal, switching, leakage
     -
     - 56.22, 29.52, 0.12
     - 55.60, 29.44, 0.12
     - 54.74, 29.92, 0.12
   * - sequential, combinational, macro
     -
     - 13.36, 29.48, 64.89
     - 13.37, 29.94, 64.89
     - 13.95, 30.61, 64.87
   * - ``setup_slack_ns``, ss, ``func``
     - at least +0.5
     - +0.776
     - +0.768
     - +0.700
   * - setup slack, ss, ``shift``
     - at least 0
     - +8.620
     - +8.578
     - +8.214
   * - ``hold_slack_ns``, ff
     - at least 0
     - +0.049
     - +0.062
     - +0.073
   * - ``clock_latency_ns`` (mean at the port registers), ss
     - at most 3.8
     - 5.247
     - 3.404
     - 3.492
   * - ``clock_skew_ns``
     -
     - 0.321
     - 0.841
     - 0.989
   * - ``port_skew_ns``, ss
     - at most 0.300
     - 0.128
     - 0.327
     - 0.227
   * - ``clock_slew_ps``, typical
     - at most 150
     - 118.0
     - 147.2
     - 131.5
   * - ``ir_drop_pct``, VDD and VSS
     - at most 3
     - 0.065
     - 0.065
     - 0.065, 0.055
   * - ``wire_length_um``
     -
     - 5,550,020
     - 5,537,668
     - 5,783,279
   * - lines, branches, mutants
     - 90%, 90%, 26/30, 14/20
     - 99.3%, 99.0%, 29/30, 18/20
     - 99.3%, 99.0%, 29/30, 18/20
     - 99.3%, 99.0%, 29/30, 18/20

The power figures rest on the SRAMs' typical-only Liberty and are estimates.
The worst setup path is loop 1's address stage (``u_loop1.phase_sum[2]`` to
``u_loop1.negate_cosine``), the worst hold path the register port's
``reg_addr[13]``. The clock slew is worst at ``u_loop1.phase_sum[17]`` on the
sign-off's extraction. The port skew target of 300 ps is the base's own; the
sign-off's limit with macros is 500 ps.

The ``[frozen]`` table against revision A's final DEF keeps ``ports``,
``pins``, ``pin_order``, ``outline`` and ``logic`` with 0 changes each, so the
scan chains keep A's order and A's test patterns apply. The comparison counts
4,336 cells added, 5,348 removed, 8,847 resized, 23,955 moved and 54,219 nets
rerouted: the placement's clusters and its setup repair, the tree and the
routed repairs.

The sign-off's power of each tree cell, split by what it drives, is in run
record r51 (Power split by what each cell drives).

Hand-off files
--------------

``make b-layout`` and ``make gds views BUILD=build/b`` at 8 threads (MD5). A
second build of the layout in another folder (``build/bxJ``, from the same
settings before they were committed) gave the same GDS, DEF and netlist.

====================================  ================================
File                                  MD5
====================================  ================================
``final/abiu_pca.gds``                44c07af7d6e350784443a0294fadb8ee
``final/abiu_pca.def``                1a6c9ff4960b715c86de8a8b01fd4e33
``final/abiu_pca.v``                  2ac0afc8b3b3edfa56c93932709b542d
``views/abiu_pca_ss_100C_1v60.spef``  47fc161f633bda552c06e1a26c0e49be
``views/abiu_pca_tt_025C_1v80.spef``  414356017c18cb873348ae03cee6b394
``views/abiu_pca_ff_n40C_1v95.spef``  667b1714f04c2694048d7a4a184fe4b9
====================================  ================================

These replace r41's checksums of revision B, whose layout r51 superseded.

Project scripts on the layout
-----------------------------

``make signoff-scripts clock-tree BUILD=build/b``: scan shift through all
eight chains, the four-state reset script, the target check and the
pass-through count pass; ``make clocks BUILD=build/b`` passes at every corner,
every SRAM clock pin within 50 ps of its tile's mean; ``make sram-slew
BUILD=build/b`` finds no SRAM input over 0.5 ns.
