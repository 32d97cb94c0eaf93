Whole sign-off of revision B (r41)
==================================

``signoff run signoff/abiu_pca_b.toml --record`` on the layout of run record
r40, at commit 59f497f (flow b9eefcf, views committed), 8 threads:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 243 s
   PASS  slack        42 of 42 items passed, 305 s
   PASS  clocks       16 of 16 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 525 s
   PASS  power        4 of 4 items passed, 634 s
   PASS  lvs          11 of 11 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1653 s
   OPEN  goals        9 of 10 items passed, 0 s
           fail clock_power_mw: 8.9559 (at most 7.59) [open: ...]
   SIGNOFF OPEN abiu_pca_b (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

Every check passed but the goal on clock power, which stands in
``signoff/pending`` with its figure and cause (run record r40). Revision B is
therefore not signed off. ``--release`` was not run: its bars allow nothing
open, so it cannot pass while the goal is open.

The ``[frozen]`` table against the base's final DEF keeps ``ports``, ``pins``,
``pin_order``, ``outline`` and ``logic`` with 0 changes each, so revision B
differs from the base only in buffers, sizes and the copies of clock gates.
The figures of that comparison: 1,574 cells added, 2,610 removed, 6,963
resized, 12,836 moved (legalization beside the new tree cells; placement is
not frozen), 43,767 nets rerouted.

Figures against the base
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Revision A (r30, r38)
     - Revision B (r41)
   * - ``setup_slack_ns``, ss, func
     - at least +0.5
     - +0.776
     - +0.768
   * - ``hold_slack_ns``, ff
     - at least 0
     - +0.049
     - +0.062
   * - ``clock_power_mw``, typical
     - at most 7.59
     - 10.130
     - 8.956 (missed)
   * - ``power_mw``, typical
     - below A
     - 117.86
     - 117.16
   * - internal, switching, leakage
     -
     - 56.22, 29.52, 0.12
     - 55.60, 29.44, 0.12
   * - sequential, combinational, macro
     -
     - 13.36, 29.48, 64.89
     - 13.37, 29.94, 64.89
   * - ``clock_slew_ps``, typical
     - at most 150
     - 118.0
     - 147.2
   * - ``clock_latency_ns`` (mean at the port registers), ss
     -
     - 5.247
     - 3.404
   * - ``clock_skew_ns``
     -
     - 0.321
     - 0.841
   * - ``port_skew_ns``
     - at most 0.5 (with macros)
     - 0.128
     - 0.327
   * - ``ir_drop_pct``
     - at most 3
     - 0.065
     - 0.065
   * - ``wire_length_um``
     -
     - 5,550,020
     - 5,537,668
   * - lines, branches, mutants
     - 90%, 90%, 26/30, 14/20
     - 99.3%, 99.0%, 29/30, 18/20
     - 99.3%, 99.0%, 29/30, 18/20

The power figures rest on the SRAMs' typical-only Liberty and are estimates.
The clock slew at typical is 147.2 ps at ``u_reg_file.access_wdata[19]``,
within the 150 ps by 3 ps; the leaves were sized to 0.24 ns at slow, and a
tighter bound would take more leaf buffers. The three surviving mutants are
those of r28 (22, 104, 108).

The ten worst paths of each kind, with the clock arrival at their launch and
capture registers, are in ``runs/r41_worst_setup_paths.txt`` and
``runs/r41_worst_hold_paths.txt``, and each loop stage's worst setup slack in
``runs/r41_stage_slack.txt`` (``make timing-paths BUILD=build/b``, on the
flow's own extraction, which reads setup 0.2 ns more pessimistically than the
sign-off). The worst setup path is loop 0's stage 5 (integral to integrator),
launched at 3.590 ns and captured at 3.061 ns, so 0.53 ns of skew comes out
of it; the worst hold paths are register-port inputs on ``clk_reg``.

Hand-off files
--------------

``make b-layout`` and ``make gds views BUILD=build/b`` at 8 threads (MD5). A
second build of the layout in another folder (``make b-layout
REVISION_B=build/b_check``) gave the same GDS, DEF and netlist.

====================================  ================================
File                                  MD5
====================================  ================================
``final/abiu_pca.gds``                3ef73382b6a2a38266649925ee1c3d19
``final/abiu_pca.def``                ce61aaf51e7fafb55070350d1bcf2091
``final/abiu_pca.v``                  0757f0371ee8cbcf428c7e1e84faef8b
``views/abiu_pca_ss_100C_1v60.spef``  d209db17ae2b424ef019f40538b16e28
``views/abiu_pca_tt_025C_1v80.spef``  97821398cd9e307f7952ced0ef58d500
``views/abiu_pca_ff_n40C_1v95.spef``  7f224a2bac3e825ecc853f3092c4e623
====================================  ================================

Project scripts on the layout
-----------------------------

``make signoff-scripts BUILD=build/b``: scan shift through all eight chains,
the four-state reset script, the target check and the pass-through count
pass, with their failing cases; ``make clocks BUILD=build/b`` passes at every
corner (SRAM clock pins within 150 ps of their tile, port registers within
0.190 ns of their mean at slow), and ``make sram-slew BUILD=build/b`` finds no
SRAM input over 0.5 ns.
