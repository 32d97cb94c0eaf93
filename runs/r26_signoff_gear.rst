Whole sign-off of the gear revision (r26)
=========================================

``signoff run signoff/abiu_pca_gear.toml --record`` on the ECO layout r23, at
commit ac491d9, whose gear RTL patch registers the window flag in each loop
(r25). The ECO stage was not rerun for it: its inputs were unchanged, and
``make gear-eco`` found nothing to do.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 95 s
   PASS  equiv         6 of 6 items passed, 212 s
   PASS  frozen        7 of 7 items passed, 365 s
           note: clock_tree: frozen.except allows 14 changes
           note: placement: frozen.except allows 8 changes
   PASS  rtl           7 of 7 items passed, 592 s
           note: not a full proof: 40 of 20194 compare points rest on 20000 random cycles
                 (u_predictor.accumulator[10], ... and 37 more)
   PASS  lvs          11 of 11 items passed, 1128 s
   PASS  drc           3 of 3 items passed, 1837 s
   SIGNOFF PASS abiu_pca_gear: 31 passed; not applicable: levels, faults, record

The equiv and rtl checks that failed in r24 pass, every other check gives
r24's figures, and ``runs/signoff.csv`` holds the gear revision's figures of
this run (synthesis gives 39,087 cells on the final RTL patch, against 39,095
in r24).

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
   * - cells added, removed, resized, moved
     - 375, 8, 5, 0 (goal: at most 300 moved)
   * - nets rerouted
     - 1,421
   * - setup slack, ss, ``func``
     - +0.374 ns (stage 5, from loop 2's window flag)
   * - hold slack, ff
     - +0.060 ns
   * - clock slew at typical
     - 119 ps
   * - DRC, router and antenna violations
     - 0, 0, 0
   * - power at the workload, typical (estimate)
     - 118.5 mW
   * - static IR drop, typical (estimate)
     - 0.065% (1.16 mV)
   * - placed cells
     - 58,175

Repeatability: the ECO stage was run a second time at 8 threads into a
separate folder from the same base database (``make gear-eco
GEAR=build/gear2``, 80 s, then ``make gds BUILD=build/gear2``). Its database, DEF, netlist, GDS
and change list were identical to the first run's:

====================================  ================================
File                                  MD5
====================================  ================================
``final/abiu_pca.gds``                db4698305ffda2915a6e3ded3de54d69
``final/abiu_pca.def``                400464a09d3480326b80a66cc07973cf
``final/abiu_pca.v``                  114352e6e07b751859b6078640610c81
====================================  ================================

Four mutants survive, as in the base revision's r21 and r22: 18 and 22 of
the full draw, 104 and 108 of the control draw. The mutant figures pass their
limits. Not run here: ``--release``.

``r26_worst_setup_paths.txt``, ``r26_worst_hold_paths.txt`` and
``r26_stage_slack.txt`` are written by ``make timing-paths BUILD=build/gear``
with ``TIMING_SLOW_SPEF`` and ``TIMING_FAST_SPEF`` naming this run's
extraction. They give the same paths and slacks as r24's files.
