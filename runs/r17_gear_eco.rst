Gear-shift ECO on the routed base layout (r17)
==============================================

The gear revision was synthesized with the base's script and settings
(``make gear-synth``) and brought into the routed base database by
``make gear-eco``. The registers that the change touches are found in the
new netlist by tracing forward from the gear counter and the length field.
Those of the register file (the GAINS read data, bits 20:16) and the ten new
flops take their fan-in cones from the new netlist. The loops' phase and
offset registers, whose cones are the stage-5 adder trees (about 3,900
gates), keep their gates, and a select is placed at each ``proportional``
output instead, four times the term while the counter runs. Gates left
without loads were swept. The ECO netlist was then compared with the patched
RTL (``make gear-equiv``).

.. code-block:: text

   cone_patch: 10 new registers, 15 endpoints patched, 412 left to the select, 430 gates, 278 leaf nets
   gear eco: 128 selects in the loops, 430 gates copied, 10 registers added
   gear eco: 286 gates swept, 0 diodes removed
   gear eco: 573 cells added, 286 removed, 0 existing cells moved
   gear eco: 1175 nets rerouted
   gear eco: 7 nets break the antenna rules
   [ERROR RCX-0577] 10 faults of the layout; no parasitics are kept.

==============================  ==============================
Figure                          r17
==============================  ==============================
synthesized cells               39,103 (base 39,067), 10 more registers
cells added by the ECO          573 (10 flops, 430 copied gates, 133 select gates)
cells removed                   286 swept gates
existing cells moved            0 (limit 300)
router violations               6 shorts after 30 passes
antenna violations              7 nets
setup and hold, extracted       not measured (extraction refused the shorts)
equivalence with patched RTL    EQUIVALENT, exit 0
==============================  ==============================

Every cell that was not new was locked through detailed placement, so only
new cells moved. 27 of them landed more than 12 rows from their start, the
farthest a select of loop 0 (61.4 um). The gear counter joined the ungated
``clk_core`` leaf of ``u_solver.sample_count[18]`` and the chain behind that
flop. The length field joined the settings gate's leaf of
``u_reg_file.settle_threshold[18]`` and the chain behind
``u_reg_file.settle_threshold[17]``. Where a proportional output feeds its chain
through a buffer that also drives the adders (first seen on bit 6 of loop 0),
the select takes over that buffer's adder loads and the buffer is left to the
chain.

The first route ran without a pass limit. After about 30 passes in two
minutes it settled between 10 and 50 violations, with passes of two to four
minutes each, and it was stopped at pass 38. The script now stops the router
after 30 passes. That run ended with 6 shorts (two between ECO nets, the
others between nets of the base next to them) and 7 antenna violations after
one repair round, so the extractor refused the layout and no timing was
reported. A timing estimate from placement alone gave the same worst setup
and hold slack on the base and the ECO layout (-3.875 and -4.548 ns, an
estimate that the base's sign-off does not support), so it says nothing
about the change.

The equivalence check proved the netlist after placement, and then the
routed netlist, equal to the patched RTL, each in under 5 seconds. As a
check of the check, the unchanged base netlist against the patched RTL ended
INCONCLUSIVE (exit 2) after 16 minutes, which is a failure. A further round on the ECO database, with the wires of the ten shorted nets
destroyed and 10 router passes, ended with 27 violations, so it was not kept.
No GDS was
written and no sign-off ran on the ECO layout. The shorts, the antenna
violations and the timing are still open. The scan chain list that the shift
check reads (``scan_chains.txt``) was not updated for the ten new flops.
