Whole sign-off of the gear ECO (r24)
====================================

``signoff run signoff/abiu_pca_gear.toml --record`` on the ECO layout r23, at
commit 441a9bf.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 457 s
         fail registers: 412 of 6435 registers' next states differ from the synthesised netlist:
         channel3.u_loop3.offset[0], ... and 407 more
   FAIL  rtl          5 of 6 items passed, 495 s
   note: 4 registers of the final netlist have no partner: channel3.u_loop3.gear_window,
         u_loop0.gear_window, u_loop1.gear_window, u_loop2.gear_window
   figures: ... synth_cells=39095 power_mw=118.49 setup_slack_ns=0.37355 hold_slack_ns=0.05961 ...
   SIGNOFF FAIL abiu_pca_gear (not signed off): 29 passed; failed: equiv, rtl; not applicable: levels, faults, record

The frozen table passed with cells_added 375, cells_removed 8, cells_resized
5, cells_moved 0 and nets_rerouted 1,421, and the cells-moved goal with it.
DRC, LVS, routing, antennas, the grid, drop, slack, clocks and electrical all
passed. Setup is +0.374 ns at ss in ``func`` (stage 5, from loop 2's window
flag to its offset accumulator) and hold +0.060 ns at ff (register-port
inputs); ``r24_worst_setup_paths.txt``, ``r24_worst_hold_paths.txt`` and
``r24_stage_slack.txt`` list them on this run's extraction.

Cause of the failure: the ECO holds the gear window in a register beside each
loop's selects, set from the counter's next state, where the patched RTL
decodes the counter in the same cycle. Both give the same select in every
cycle, and the equivalence checker proves the ECO netlist equal to the patched RTL with
registers free (``make gear-equiv``). The sign-off pairs registers by name,
finds no partner for the four flags and fails every register that they feed.
A ``[[retimed]]`` entry cannot name them, since they are not registers of the
RTL. The fix states the flags in the gear revision's RTL patch: the top
forms the counter's next state, each loop registers ``gear_window`` from it,
and the selects read the flag. The gear bench passed on it (12 runs), its
synthesis has the four flags under the ECO's names (39,095 cells, 6,436
registers), and ``make gear-equiv`` proved the unchanged ECO netlist equal to
it (EQUIVALENT, exit 0). ``signoff run signoff/abiu_pca_gear.toml --only
equiv,rtl`` then passed at commit 5a3a463 (r25: equiv 6 of 6, rtl 7 of 7).
The whole sign-off was not run again.

Not run: ``--release`` on the gear revision.
