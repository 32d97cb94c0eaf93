Layout on the frozen outline (r20) and its whole sign-off (r21)
===============================================================

From RTL freeze on, the flow takes the core (2,790.82 x 1,860.48 um) and die
(2,811.06 x 1,882.24 um) as fixed figures. The same netlist (39,067 cells at
synthesis) gives 45.9% utilization in them. Five changes went into the run
together, each from a finding on r14 to r16:

- SRAM input slew. The flow's copy of the SRAM Liberty now carries the
  library's own default limit of 0.5 ns on every input, so repair drives the
  address, data, mask, chip-select and write-enable pins to it. r14 had 0.665
  ns on ``u_histogram.u_sram/addr0[5]`` and 0.580 ns on a data pin at the slow
  corner. ``make sram-slew`` reports every class of SRAM input at each corner.
- Global-route overflow, from the trials of r19: a 30% density limit at the
  register gap's mouth during global placement, met1 held back 0.15 and met2
  to met4 0.10, and one free site beside each of the loops' 4,219 last-stage
  gates.
- Spare cells: 286 in 22 clusters with their tie cells, dont_touch but for
  the flops.
- Decap fill: 197,969 decap cells after the routed repair, and plain fill in
  the gaps under three sites. 3,310 decap cells that abutted a padded cell
  (a last-stage gate or a tie cell) gave way to plain fill.

The first whole sign-off could not read the layout: DEF holds no blockage
that is both soft and partial. The density limit is now taken off after
global placement.

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
   eco: final, worst setup slack 0.593 ns, total negative slack 0.000 ns, worst hold slack 0.053 ns
   slew: pass slow addr1   worst 0.360 ns at u_table0.u_sram/addr1[1], limit 0.500 ns
   slew: pass slow din0    worst 0.370 ns at ...
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  lvs          11 of 11 items passed, 702 s
   figures: ... power_mw=118.21 period_ns=12 setup_slack_ns=0.77645 hold_slack_ns=0.048883 ...
   SIGNOFF PASS abiu_pca: 30 passed; not applicable: frozen, levels, faults, record

==========================================  ==========  ==========
Figure                                      r16 (r14)   r21 (r20)
==========================================  ==========  ==========
global-route overflow, before detail route  175         16
detailed-route violations                   0           0
sign-off setup slack, ss, func              +0.721 ns   +0.776 ns
sign-off hold slack, ff                     +0.105 ns   +0.049 ns
worst SRAM input slew, ss                   0.665 ns    0.370 ns
placed cells (sign-off)                     57,198      57,804
spare cells                                 0           286
decap cells                                 0           197,969
power, typical (estimate)                   117.6 mW    118.2 mW
IR drop, typical (estimate)                 0.065%      0.065%
clock slew                                  113 ps      118 ps
DRC check time                              about 24 min  20 min
==========================================  ==========  ==========

Every project script passed on r20 (``make signoff-scripts``: scan shift,
four-state reset state, targets, pass-through, clocks, SRAM slew), as did
each of their failing cases. Two builds of r20 from clean checkouts at 8
threads gave the same DEF and, once the GDS merge stopped writing time
stamps, the same GDS (MD5 ``2123b76a35932f1f339cd1df6d16bafb``). The whole
sign-off ran at commit dc4395f; the commits after it change the testbench
(a tenth bench run) and the GDS time stamps, not the layout.

Not reached: zero global-route overflow (r19). The hold margin fell from
+0.105 to +0.049 ns at the fast corner, inside the flow's margin of 0.05 ns
but positive.
