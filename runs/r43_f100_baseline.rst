Baseline timing of the released layouts at 10.0 ns (r43)
========================================================

The 100 MHz grade starts from the two released layouts, timed at ``clk_core``
10.0 ns before any change. Nothing was rebuilt. Revision A is ``build/flow``
as built at commit fd555a6 (GDS 2123b76a..., DEF 8b6acd34..., slow SPEF
27f3124f..., the checksums of r22). Revision B is ``build/b`` from the flow
of b9eefcf, signed off in r41 at 59f497f (GDS 3ef73382..., DEF ce61aaf5...,
slow SPEF d209db17...). Both were timed with
``constraints/abiu_pca_f100_func.sdc``, which differs from the base's only in
the period and the bounds that follow it (resets, crossings, ``scan_en`` and
the idle scan ports at 10.0 ns and half of it). Every port delay stays in ns.

``scripts/timing_paths.tcl`` ran at the slow corner (ss, 100 C, 1.60 V, 5%
OCV, SRAMs on their typical view with the 10% derate, 0.36 ns uncertainty) on
each layout's final database and its own slow SPEF, 40 paths each. Its tables
are ``runs/r43_stage_slack_a.txt``, ``runs/r43_stage_slack_b.txt`` and
``runs/r43_worst_setup_paths_b.txt``.

Worst slack at 10.0 ns
----------------------

Loop rows are the worst of the four loops, from the stage tables. The unit
rows are the worst path of ``report_checks``-style queries in the flow's
timer on the same database, SPEF and constraints: ``find_timing_paths
-path_delay max -to`` the ``D`` pins of ``u_solver.*``, ``u_predictor.*``,
``u_stats.*``, ``u_reg_file.*``, ``u_fifo.*`` and ``u_phase_store?.*``, to
the phase stores' macro input pins, ``-from`` every input but the clocks,
resets, ``scan_en`` and ``test_mode``, and ``-to`` all outputs. The two
right-hand columns are the same queries on the sign-off's extraction, B's from r41 and A's made by the sign-off's extraction commands (see the correlation below).

======================  =========  =========  ==============  ==============
Stage or unit           A, flow    B, flow    A, sign-off     B, sign-off
                        SPEF       SPEF       extraction      extraction
======================  =========  =========  ==============  ==============
1 address               −1.212     −1.348     −0.996          −1.178
2 table                 +0.375     +0.136     +0.447          +0.221
3 multiply              −1.145     −0.999     −0.987          −0.874
4 detect                −1.277     −1.402     −1.056          −1.098
5 filter                −1.292     −1.427     −1.159          −1.233
1 table address         −0.780     −1.348     −0.608          −1.178
5 phase only            −0.457     −0.216     −0.333          −0.121
5 from p                −0.732     −0.900     −0.489          −0.674
solver                  −1.361     −1.346     −1.180          −1.117
predictor               −0.987     −1.082     −0.764          −0.825
statistics              −1.205     −1.301     −0.972          −1.105
register file           −0.707     −0.493     −0.455          −0.318
FIFO                    −0.506     −0.161     −0.368          −0.070
phase store registers   −1.110     −1.091     −0.929          −0.875
phase store macro       −1.407     −0.990     −1.224          −0.791
port input              −0.567     −0.676     −0.569          −0.689
port output             +0.416     +0.342     +0.464          +0.379
worst (WNS)             −1.407     −1.427     −1.224          −1.233
======================  =========  =========  ==============  ==============

Every stage but the table stage and every unit but the output ports fails at
10.0 ns. The worst path of A is a phase store's write data
(``u_loop0.cap_error[1]`` to ``u_phase_store0`` ``din0[31]``), that of B loop
0's stage 5 (``integral[0]`` to ``integrator[31]``). In A the worst stage 5
path is the settle timer (``u_reg_file.settle_threshold[1]`` to
``u_loop2.run_start[14]``), not the phase add. The worst input path in both
is ``raw_in_valid`` to the enable of the first pass-through clock gate.

What the worst paths spend
--------------------------

``report_checks -format full_clock_expanded -fields {slew cap input_pins
nets}`` on each path, flow SPEF, 10.0 ns, ns. Clock to Q is the launching
flop's arc (the macro's clock to output for stage 2, marked m). Carry counts
``fa``, ``ha`` and ``maj3`` arcs, other logic every other cell arc of the
data path, wire the net delays alone (each wire's load sits in its driver's
delay). Skew is the capture clock's arrival less the launch clock's, so a
negative figure is a loss. The last column holds setup time and uncertainty
less the common path credit. For the input path the launch column is the port
registers' mean arrival, from which the input delay (6.0 ns) counts, and the
clock to Q column holds that delay (marked in). Stage 2 has half a cycle (5.0
ns). Each row adds up to its slack.

Revision B:

===================  ======  =========  ============  =============  =====  ======  ===========
Path (loop)          Slack   Clock to   Carry         Other logic    Wire   Skew    Setup, unc.
                             Q, macro   (cells)       (cells)                       less CRPR
===================  ======  =========  ============  =============  =====  ======  ===========
stage 1 (1)          −1.348  0.841      4.663 (6)     5.102 (24)     0.023  −0.312  0.407
stage 2 (0)          +0.136  0.396 m    0             3.896 (14)     0.015  +0.041  0.599
stage 3 (1)          −0.999  0.737      7.099 (6)     2.222 (8)      0.042  −0.183  0.716
stage 4 (3)          −1.402  0.763      1.933 (2)     7.804 (28)     0.015  −0.138  0.749
stage 5 (0)          −1.427  0.886      3.862 (6)     5.267 (22)     0.015  −0.529  0.866
hop reload (0)       −0.216  0.784      3.281 (3)     4.596 (17)     0.287  −0.434  0.833
solver               −1.346  0.886      0.660 (1)     8.701 (35)     0.134  −0.359  0.605
input port           −0.676  6.000 in   0             2.134 (2)      0.017  −1.802  0.723
===================  ======  =========  ============  =============  =====  ======  ===========

Revision A:

===================  ======  =========  ============  =============  =====  ======  ===========
Path (loop)          Slack   Clock to   Carry         Other logic    Wire   Skew    Setup, unc.
                             Q, macro   (cells)       (cells)                       less CRPR
===================  ======  =========  ============  =============  =====  ======  ===========
stage 1 (0)          −1.212  0.804      4.204 (7)     5.096 (26)     0.018  −0.551  0.540
stage 2 (2)          +0.375  0.448 m    0             3.311 (14)     0.028  −0.426  0.412
stage 3 (0)          −1.145  0.995      7.259 (6)     1.898 (7)      0.030  −0.584  0.378
stage 4 (3)          −1.277  0.684      2.179 (2)     7.271 (25)     0.020  −0.560  0.563
stage 5 (2)          −1.292  0.846      0             8.968 (30)     0.100  −0.533  0.846
hop reload (3)       −0.457  0.719      3.347 (3)     4.896 (21)     0.186  −0.448  0.861
solver               −1.361  0.944      0.660 (1)     8.515 (37)     0.140  −0.614  0.488
input port           −0.567  6.000 in   0             1.951 (2)      0.014  −1.849  0.753
===================  ======  =========  ============  =============  =====  ======  ===========

Stage 3 spends 7.1 to 7.3 ns in six full adders of the compressor tree, and
stage 1 and B's stage 5 3.9 to 4.7 ns in carry chains, but stage 4 and the
solver spend 7.3 to 8.7 ns in ordinary gates with one or two carry cells, and
A's stage 5 (the settle timer) 9.0 ns in gates alone. Wire delay is 0.3 ns at
most. The hop reload's other logic holds 12 repeaters (3.0 ns) in B and 16
(4.1 ns) in A, the fan-out of ``hop_event`` to the phase registers. Skew
costs B 0.53 ns on stage 5, where the capture flop sits behind loop 0's
filter gate (3.061 ns) and the launch flop on a free leaf (3.590 ns), and
costs A 0.43 to 0.61 ns on every path, of which common path pessimism removal
gives back 0.17 to 0.41 ns. The input path is ``raw_in_valid`` through a 1.45
ns delay cell (``dlygate4sd3_1``) on the port to ``u_pass.u_first_gate``, a
clock gate near the root whose clock arrives 1.80 to 1.85 ns before the port
registers' mean arrival.

Correlation of the flow's timer with sign-off
---------------------------------------------

At 12.0 ns the flow's timer read B's worst setup as +0.573 ns (r41's stage
table, on B's own SPEF) and the sign-off +0.768 ns, on the same path. The
sign-off's timing script (``build/signoff_b/timing/func/ss_100C_1v60``) reads
the same cell Liberty, the same SRAM timing tables (the flow's copies differ
only in their ``max_transition`` limits), the same SDC procedures with the
same derates (1.05 and 0.95, 1.10 and 0.90 on the SRAMs), uncertainty,
on-chip variation and common path pessimism removal. What differs is the
SPEF: the sign-off extracts its own (``parasitics/ss_100C_1v60.tcl``) with
OpenRCX, the rules file ``rules.openrcx.sky130A.max.calibre`` and cut
resistances of 9.3 (mcon), 4.5 (via), 3.41 (via2, via3) and 0.38 (via4) ohms,
while the flow's views are the router's own extraction with the same rules
file and no cut resistances.

The flow's timer on the sign-off's SPEF reads +0.767 ns, and on its own
+0.573 ns. The same path in both (12.0 ns, ns):

================================  ==========  ==============  ==========
Item                              Flow SPEF   Sign-off SPEF   Sign-off
                                                              report
================================  ==========  ==============  ==========
launch clock at ``integral[0]``   3.590       3.701           3.7005
clock to Q (33.4 vs 30.8 fF)      0.886       0.868           0.8675
carry, 6 cells                    3.862       3.810
other logic and wire              5.282       5.112
data path                         10.031      9.790           9.789
capture at ``integrator[31]``     3.061       3.122           3.1217
common path credit                0.133       0.136           0.1355
setup time                        0.639       0.639           0.6391
slack                             +0.573      +0.767          +0.768
================================  ==========  ==============  ==========

The router's extraction makes the data path 0.240 ns slower and the clock
0.050 ns kinder (an earlier launch by 0.111 ns against an earlier capture by
0.061 ns). Per net, it gives short signal nets more grounded capacitance and
the clock trunk less capacitance and resistance:

==============================  ============================  ============================
Net                             Flow SPEF (total, ground, R)  Sign-off SPEF
==============================  ============================  ============================
``u_loop0.integral[0]``         22.29, 16.66 fF, 262 ohm      19.74, 12.36 fF, 267 ohm
``_19352_`` (carry out)         2.54, 2.41 fF, 65 ohm         1.86, 1.59 fF, 69 ohm
``clk_core_root28065``          331.1, 194.9 fF, 490 ohm      351.7, 198.1 fF, 541 ohm
``clk_core_branch4_529_clock``  205.4, 120.5 fF, 442 ohm      225.4, 111.0 fF, 481 ohm
``clk_core_branch4_530_clock``  205.8, 137.1 fF, 444 ohm      210.2, 126.5 fF, 602 ohm
==============================  ============================  ============================

Two extractions separate the parts. The router's extraction with the
sign-off's cut resistances gives +0.567 ns, and OpenRCX without them +0.774
ns, so the cut resistances move the slack by 6 to 7 ps and the extraction
engine by 0.19 ns. The base is no different. Its own SPEF gives +0.593 ns at
12.0 ns on the worst path (``cap_error[1]`` to ``u_phase_store0``
``din0[31]``), and an OpenRCX extraction of its final DEF made as the
sign-off makes it gives +0.776 ns, the sign-off's figure of r30. The base's
figures agreed only because the stage tables of the base and gear revisions
(r21, r24, r26) were made on the sign-off's SPEF (the second line of each
names it), while r41's was made on the router's. At 10.0 ns the gap stays:
WNS −1.407 and −1.427 ns on the flow SPEF against −1.224 and −1.233 ns on the
sign-off's extraction, and 0.07 to 0.30 ns per row of the table above (the
port rows 0.05 ns at most).

The grade's flow must therefore time its routed layout on OpenRCX's
extraction with the sign-off's rules file and cut resistances, either by
having the slow SPEF view written by OpenRCX in the sign-off's way or by
running the stage tables with ``TIMING_SLOW_SPEF`` naming the sign-off's
``parasitics/ss_100C_1v60.spef``. On that extraction the flow's timer reads
within 1 ps of sign-off on both layouts. No timer setting needs to change. A
fixed offset on the router's figures cannot stand in for it, because the
router's extraction errs one way on the clock and the other on data, so the
error changes from path to path. The routed repair, which uses the router's
extraction, also sees data paths about 2.4% slower than sign-off does.

Not run, not checked
--------------------

No layout was rebuilt and no sign-off was run. The sign-off figures are r41's
output in ``build/signoff_b``, and A's sign-off extraction was made with the
sign-off's own extraction commands on A's final DEF, not by the sign-off.
Only setup at the slow corner in ``func`` was timed. Hold at the fast corner,
``shift`` mode, slew, capacitance and the port skew goal at 10.0 ns were not
checked. The crossing and reset bounds at 10.0 ns were in the timing but were not reported on their own. The paths through the SRAMs rest on their
typical-only view with the 10% derate, so the stage 2, stage 1 address and
phase store figures are estimates. Crosstalk is not timed by either timer.
