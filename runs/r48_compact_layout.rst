Compact derivative: floorplans and layout (r48)
===============================================

The compact derivative is the base's synthesized netlist
(``build/flow/synth/abiu_pca.v``, 39,059 cells) laid out again on an outline
of at most 80% of the base's die (Specification, Floorplan, The compact
derivative). This record gives the floorplans that were tried, why each was
kept or dropped, and the kept layout's figures against the base's.

The kept layout was built by ``make THREADS=8 compact-layout`` on the flow of
commit c988b59 (the layout files are unchanged by the later commits up to
c03cf39, which add documents and report scripts) and its figures were read
from that build's logs and from ``make compact-density``, ``make
compact-timing``, ``make compact-scripts``, ``make port-gates`` and
``scripts/cell_counts.py``. Its files:

.. code-block:: text

   8c047048d576f7ad15fe36703d607c76  compact/final/abiu_pca.gds
   3c2b873dfc35f8648c2d24429facc5be  compact/final/abiu_pca.def
   473b1463672b3ac65f762b473b63ccb2  compact/final/abiu_pca.v
   6a6cf643cf5beb85b0e24942bbeb1dc0  compact/views/abiu_pca_ss_100C_1v60.spef
   bc61f02c6daabff43b6503e86ae4f704  compact/views/abiu_pca_tt_025C_1v80.spef
   94d0558b581bc3b9bad3a1ba092ad4a8  compact/views/abiu_pca_ff_n40C_1v95.spef

The same layout was built twice in this build folder, with the held-gate
trial below between the two builds; the second build's abstract and Liberty
views equal the committed ones, which the first build wrote.

Floorplans tried
----------------

Each floorplan was judged at placement and global route (placed setup at
ss, overflow by layer, the congestion map and placed density by region)
before any detailed routing. The rows before X0 were run before this
record's build on the floorplan script as it then stood; their build
folders are gone, and their figures are the ones that their logs gave at the
time. The overflow is the global router's total over met1 to met4, in tracks.

.. list-table::
   :header-rows: 1
   :widths: 14 42 16 28

   * - Floorplan
     - What changed
     - Placed setup; overflow
     - Kept or dropped, and why
   * - v1
     - the plan's stack (met3 corridor about 190 um); table channels open to
       the loops; the south-west row gap to loop 1
     - −2.90 ns; 21,252
     - dropped: loop 0 in the channel under its table (42% of its free area)
       crowded the pins of the table's and phase store 0's port 0; phase
       store registers left to no unit were placed in the tie channel and
       the south margin
   * - v2
     - as v1 with the south row's gaps given to the hop logic
     - about −6 ns; not routed
     - dropped: the hop logic's band collapsed, and loops 0 and 2 were split
       across their table (−8.2 ns into the phase stores)
   * - v3
     - channels open, no row gaps to any unit
     - 21,000
     - dropped: the channel overflow of v1 stayed
   * - v4
     - channels kept clear, as in the base; loop band 563 um
     - 17,000
     - dropped: channels of 79 and 87 um over and under each table
   * - v5
     - tie margins of two rows; loop band 598 um, channels 99 and 101 um
     - 8,523
     - dropped: a trial of detailed routing stalled at 7,749 violations
   * - B, C, D
     - v5 with the tables shifted 20 um; channels at 20% density; both
     - 9,100; 10,600; 8,600
     - dropped: no gain over v5
   * - v6
     - statistics in the north-east gap, narrower register gap
     - −1.38 ns; 29,700
     - dropped
   * - F
     - both loops of each tile between the die's edge and their table
     - +0.225 ns; 39,000
     - dropped: the sample and result buses crossed the loops
   * - G
     - tables at the die's edges
     - −7.8 ns; 68,000
     - dropped
   * - corridor 103
     - raw pins on met3 and met1 in turn, corridor sized by its pins alone
       (103 um)
     - 24,000
     - dropped: the overflow lay in the corridor, about a fifth over the
       capacity over each north-row macro
   * - **X0**
     - raw pins on met3 and met1 in turn, corridor sized by its 257 wires at
       50% of its usable tracks (152.32 um); loop band 632.26 um; channels
       clear; row gaps that no unit takes at 10%
     - +0.794 ns; **1,009**
     - **kept**: the lowest overflow of all; detailed routing cleared it
       (below)
   * - X2
     - X0 with a corridor of 171 um
     - 10,300
     - dropped: the loop band's channels narrowed again
   * - Y
     - X0 with the histogram pushed east and the hop logic in the rest of the
       west gap
     - 22,481
     - dropped: the band between the tiles narrowed to 162 um
   * - P
     - X0 with the phase stores' port registers given to their loops
     - 2,229 (tree stage +0.917 ns)
     - dropped: detailed routing stalled at 300 to 400 violations
   * - X0, gap density 0
     - the unclaimed row gaps kept fully clear
     - 18,000
     - dropped: detailed routing failed
   * - X0, gates held
     - (this record's build) the two clock gates that ``raw_in_valid`` and
       ``res_ready`` enable held at their pins through the tree (FIRM and
       don't-touch before the tree builder)
     - +0.794 ns; 948 (met1 393, met2 22, met3 472, met4 61); tree stage
       +0.358 ns, global route +0.014 ns, final +0.504 ns in the flow
     - dropped: the gated branches from the die's edge took the mean
       insertion delay at ss from 5.268 to 5.604 ns and the skew from 0.270
       to 0.322 ns, and ``u_phase_store2.u_mem.u_sram/clk1`` came 0.219 ns
       from its tile's mean, outside the 150 ps window (``make clocks``
       failed). Its budgets at the two gates were 8.781 and 7.586 ns.

Routed repair on X0 was also run with setup margins of 0.4 and 0.6 ns before
the skew bound of 0.10 ns was added (final +0.165 ns in the flow); the kept
settings are a margin of 0.6 ns and that bound.

The slew step at the end of the final stage went through two versions in this
record's work. The first buffered every net over 0.62 ns at ss on the
router's own extraction: it put 158 buf_4 cells behind drivers that repair
had already made strong, and 38 nets then read over 0.75 ns, up to 1.41 ns.
The second, kept, buffers only nets whose driver is a delay cell or of
drive strength 1 or 2, and chooses them on an OpenRCX extraction of the
repaired layout, which read 0.76 ns on the net that sign-off read at
0.763 ns where the router's own read 0.68 ns. It buffered 4 nets.

The kept floorplan
------------------

Die 2,518.04 x 1,680.96 um (4,232,725 um\ :sup:`2`, 1.4980:1), core 2,497.80 x
1,659.20 um in 610 rows of 5,430 sites, utilization at the floorplan 57.6%
(base: 45.9%). The stack, from south to north: margin 21.88, south row
416.54, loop band 632.26, north row 416.54, tie channel 19.66 and corridor
152.32 um; each table has 113.10 um below and 121.66 um above it. The
regions, sized from their cells after repair at the placement density of 50%
and spread, are in the Specification (Floorplan, The compact derivative).

Placed density by region (``make compact-density COMPACT_STAGE=place``), with
taps, spares and the cells that repair adds counted:

.. code-block:: text

   region        cells     cell um2     free um2  density
   loop0          9974        76622       187301    40.9%
   loop1         10280        78823       180611    43.6%
   loop2         10266        79011       183520    43.1%
   loop3          9718        75081       185556    40.5%
   hop           16509       127282       289660    43.9%
   fifo           3553        37305        83471    44.7%
   pass1          1407        11397        45696    24.9%
   pass2          1659        12210        45696    26.7%
   registers      3583        24525       129325    19.0%
   u_first_gate        0            0          400     0.0%
   u_head_gate        0            0          400     0.0%
   outside       14058        50470            -
   core          81007       572726      2149520    26.6%

The two gate regions read 0 because each gate was legalised onto the row just
under its 20 um box: the placed gates stand at (23.0, 1,602.1) um and
(2,486.3, 1,063.5) um, by their pins at (0.4, 1,612.6) and (2,517.6,
1,057.1) um.

Global route, before detailed routing (the route stage's congestion report):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            558963        259779           46.48%             2 /  0 / 437
   met2            560308        221159           39.47%             0 /  2 / 18
   met3            411592        232755           56.55%             1 /  0 / 536
   met4            398184        133480           33.52%             0 /  1 / 18
   Total          1929047        847173           43.92%             3 /  3 / 1009
   Tightest area (2070.0, 1076.4) (2097.6, 1104.0) um: 119% of what detailed
   routing can fill; 12.7% of the die is above 100%.

The target of no overflow before detailed routing is missed: 1,009 tracks,
at most 3 on any gcell edge, most of them over the north-east corner of table
1 and in the north row's gaps (``doc/abiu_pca_compact_congestion.png``). The
route stage goes on past it under the derivative's settings
(``route_congestion_allowed``), and detailed routing cleared it: 10,378,
4,373, 3,171, 1,673, 1,269, 239 and 0 violations in its passes. Of the
floorplans tried, X0 is the only one whose overflow came near zero; each
attempt to widen the channels narrowed another band.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (flow's own timing at ss and ff)
     - Setup
     - Hold
     - Other
   * - placement
     - +0.794 ns
     -
     - 286 spares in 22 clusters
   * - clock tree and repair
     - +0.487 ns
     - +0.056 ns
     - ``clk_core`` root at (1,192, 765) um
   * - global route
     - +0.219 ns
     - +0.052 ns
     - 1,009 tracks of overflow
   * - detailed route, routed repair (before it)
     - +0.027 ns
     - +0.048 ns
     - 0 violations, 0 antenna nets
   * - final, after routed repair
     - +0.391 ns
     - +0.040 ns
     -
   * - final, after the slew step
     - +0.391 ns
     - +0.044 ns
     - 4 buffers, 0 DRC
   * - final, OpenRCX (``make compact-timing``)
     - +0.544 ns
     - +0.005 ns
     - the constraints read after the extraction

The worst setup path on OpenRCX is a phase-store port path in loop 1
(``u_loop1.cap_error[1]`` into ``u_phase_store1`` at +0.544 ns); the next nine
are statistics paths between +0.589 and +0.618 ns. The worst hold paths are
the capture bus's input ports into the first pass-through stage, from
+0.005 ns. The ten worst of each, with their clock arrivals, and the stage
table by loop are committed as ``r48_worst_setup_paths.txt``,
``r48_worst_hold_paths.txt`` and ``r48_stage_slack.txt`` (written by
``scripts/timing_paths.tcl``). Every loop stage keeps at least +0.685 ns.

Against the base
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (r22, r30)
     - Compact derivative (this build)
   * - die; core
     - 2,811.06 x 1,882.24 um; 2,790.82 x 1,860.48 um
     - 2,518.04 x 1,680.96 um; 2,497.80 x 1,659.20 um
   * - utilization at the floorplan
     - 45.9%
     - 57.6%
   * - global-route overflow
     - 16 tracks
     - 1,009 tracks (missed)
   * - routed wire length
     - 5.55 m (sign-off)
     - 5.87 m (router, final)
   * - ``clk_core`` tree at ss: buffers, gates, levels
     - 1,755 buffers, 33 gates, flops 13 to 15 cells from the port
     - 1,643 buffers, 33 gates, flops 13 to 17 cells from the port
   * - cells driving flops, flops each, clock wire
     - 1,432, 4.4, 167,848 um
     - 1,324, 4.8, 169,613 um
   * - insertion delay and skew at ss
     - 5.011 to 5.279 ns, mean 5.150 ns, skew 0.268 ns
     - 5.090 to 5.360 ns, mean 5.268 ns, skew 0.270 ns
   * - insertion delay and skew at tt
     - 2.752 to 2.885 ns, mean 2.821 ns, skew 0.132 ns
     - 2.755 to 2.932 ns, mean 2.863 ns, skew 0.177 ns
   * - ``make clocks``: SRAM pins, port registers
     - pass; within 128 ps of their mean
     - pass; within 0.164 ns of their mean at ss, limit 0.30 ns
   * - logic cells (synthesized, resized in place)
     - 38,769
     - 38,748
   * - hold buffers; repair buffers; port buffers
     - 1,180; 14,706; 738
     - 1,075; 14,863; 810
   * - clock tree cells; slew-step buffers; diodes
     - 1,778; 0; 325
     - 1,663; 4; 467
   * - placed cells without taps and fill
     - 57,804
     - 57,938
   * - taps; fill and decap
     - 41,065; 231,888
     - 26,460; 144,306

The clock tree figures of both come from ``make clock-tree`` on each final
database in this build folder, and the cell counts from
``scripts/cell_counts.py`` on the two final DEFs. Power, IR drop and the
sign-off's own timing are in the sign-off record (r49).

Input ports into clock gates (``make port-gates``): ``raw_in_valid``'s gate
clock at 4.146 ns against the mean of 5.268 ns, setup slack +3.082 ns, 9.082
ns left to the neighbour; ``res_ready``'s at 4.078 ns, +0.675 ns, 6.675 ns
left. The tree builder moved the two gates from their pins towards their
registers (to (190.0, 1,553.1) and (2,471.6, 737.1) um), as the held-gate
trial above explains.

Pictures
--------

``doc/abiu_pca_compact_die.png`` (routed die), ``doc/abiu_pca_compact_congestion.png``
(the global route's overfull gcell edges over it) and
``doc/abiu_pca_compact_units.png`` (placed units), drawn by ``make
die-picture congestion-picture unit-map BUILD=build/compact
UNIT_REGIONS=build/compact/floorplan/regions.txt``.
