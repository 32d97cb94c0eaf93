Revision B on a placement drawn to its tree (r51)
=================================================

Revision B's first layout (run records r40 and r41) reused the base's
placement and drew 8.96 mW of clock power at the workload against the goal of
at most 7.59 mW. This run gives revision B a placement stage of its own
(``make b-place``), which draws the free-running flops of the base's placed
database into clusters, and builds the tree's leaves on them. The plan and its
estimate were written into the integration notes (Clock tree, revision B,
Placement for the clock) at commit 933ff88, before the first run. The kept
flow is commit 5fc3f71 at 8 threads, with revision B's own settings in
``flow/abiu_pca_b/clustered.tcl``. It supersedes the layout of r40 and r41.

Result
------

.. code-block:: text

   place: 150 clusters of the free-running flops, 2851 flops drawn in, 40.5 um at the median, 128.8 um at most
   place: the clusters' spanning wire from 47.9 mm to 24.3 mm
   tree: clk_core has 2836 sinks in 142 clusters from placement under 189 leaves and 0 in none under 0 leaves
   cts: worst setup slack 0.806 ns, total negative slack 0.000 ns
   route: global routes, worst setup slack 0.539 ns, total negative slack 0.000 ns, worst hold slack 0.059 ns
   tree: clk_core slew at register clock pins at most 0.222 ns after 5 steps up and 10 registers split off, limit 0.210 ns
   eco: final, worst setup slack 0.448 ns, total negative slack 0.000 ns, worst hold slack 0.074 ns
   clock power: estimate 7.420 mW on abiu_pca_tt_025C_1v80.spef, 7.322 mW scaled by 0.9867 to the sign-off

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A
     - Revision B, r40/r41
     - Revision B, r51/r52
   * - ``clock_power_mw`` at the workload, typical
     - 10.13
     - 8.96
     - 7.36
   * - setup slack, ss, ``func``, sign-off
     - +0.776 ns
     - +0.768 ns
     - +0.700 ns
   * - setup slack, flow's final report
     - +0.776 ns
     - +0.573 ns
     - +0.448 ns
   * - buffers under the root (``make clock-tree``)
     - 1,751
     - 544
     - 542
   * - flops per leaf driver, mean
     - 4.4
     - 14.7
     - 15.1
   * - clock wire of ``clk_core``
     - 168 mm
     - 161 mm
     - 141 mm
   * - insertion delay at slow, mean (range)
     - 5.150 ns
     - 3.333 ns (2.873 to 3.608)
     - 3.423 ns (2.894 to 3.774)
   * - hold buffers in the final layout
     - 1,180
     - 1,353
     - 816
   * - global-route overflow before detailed routing
     - 16 tracks
     - 16 tracks
     - 57 tracks on 55 edges, all with free tracks
   * - detailed-routing violations
     - 0
     - 0
     - 0

The sign-off figures are those of run record r52. The hold buffers come from
``scripts/cell_counts.py`` on the three final DEF files. The overflow is the
last incremental global route ahead of detailed routing, after the repairs
on the global routes (GRT-9010); the target of 0 was met by no attempt, nor
by A or r40, and the detailed router ended each of them with 0 violations.

The clock power estimate
------------------------

``scripts/clock_power.tcl`` (``make b-clock-power``) loads the typical corner
alone, finds every cell of both trees from the clock ports and splits them by
what they drive: free-running leaves, free-running upper levels, the gates,
and the leaves and upper levels behind a gate. The timer's own power of each
cell at clock activity is exact for the free-running part. The gated part
draws only a share of it on the workload. On r40's routed layout with the
sign-off's own typical SPEF, the free-running part came to 8.439 mW, equal to
the sign-off's power of the same cells in ``power/instances.tsv``, and the
gated part to 0.165 of the timer's figure (0.516 against 3.138 mW). The
estimate is the free-running part plus 0.165 of the gated part.

At earlier stages the parasitics differ, so each stage's estimate is scaled
by what it gave on r40 against the sign-off's 8.956 mW:

.. list-table:: Calibration on r40's layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage and parasitics
     - Estimate
     - Scale to the sign-off
     - Kept attempt, scaled
   * - tree stage, placement parasitics
     - 9.369 mW
     - 0.9559
     - 6.916 mW
   * - global routes, after their repair (``route/global.guide``)
     - 9.794 mW
     - 0.9144
     - 7.339 mW
   * - routed, the flow's typical SPEF
     - 9.077 mW
     - 0.9867
     - 7.322 mW
   * - routed, the sign-off's typical SPEF
     - 8.955 mW
     - 1.0
     - 7.357 mW (sign-off 7.357)

On the attempts that were signed off, the routed estimate was within 50 uW of
the sign-off (8.676 against 8.706, 7.589 against 7.634, 7.565 against 7.621,
7.322 against 7.357 mW). The global routes' pin slew reads higher than the
routed extraction (60 pins over 150 ps at typical on the kept attempt, none
routed), so the slew goal is judged on the routed figure. Rerunning r40's
route stage with the global routes kept gave r40's route DEF again
(93b19d76), so the new branch in the shared routing script changes nothing
where it is not set.

Attempts
--------

Every attempt starts from the base's placed database. Each was routed and
taken through the routed repair, since the figures that decided between
them, setup after the routed repair and the routed estimate, come only from
that stage, and a whole layout takes about three minutes here. No attempt met
the overflow target on the global routes, so that goal was not used to stop
one. Only the kept flow is
committed; the others differ in the settings named, and their figures come
from their logs, ``make b-clock-power`` and, where named, ``signoff run
--only slack,power,clocks`` on a copy of the configuration pointing at their
build folder.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 11 11

   * - Attempt
     - Tree stage, scaled
     - Routed estimate, scaled
     - Sign-off clock power
     - Setup, flow (sign-off)
     - Buffers under ``clk_core``'s root
     - Kept
   * - 1: clusters of 24 drawn into blocks that move the other cells aside,
       up to 80 um; every leaf at most ``clkbuf_8``
     - 6.59 mW
     - not run
     - not run
     - +0.090 ns
     - not counted
     - no: 240 registers split off for pin slew
   * - 2: clusters of 20 in blocks; only the clustered leaves at most
       ``clkbuf_8``, split at 80 fF; leaves sized to 0.21 ns; loops' leaves
       trimmed to 75 ps of their mean
     - 7.08 mW
     - 7.74 mW
     - not run
     - +0.279 ns
     - 638
     - no: power, buffers
   * - 3: attempt 2 without the loop trims
     - 7.08 mW
     - 7.59 mW
     - 7.634 mW
     - +0.200 ns (+0.456)
     - 563
     - no: setup, power
   * - 4: clusters of 20 drawn into free sites only, r40's leaf rules
     - 8.49 mW
     - 8.68 mW
     - 8.706 mW
     - +0.400 ns (+0.700)
     - 514
     - no: power
   * - 5: attempt 3 with setup repaired at placement to a 1.0 ns margin
     - 7.10 mW
     - 7.57 mW
     - 7.621 mW
     - +0.278 ns (+0.529)
     - 551
     - no: power
   * - 6: attempt 5 with moves of up to 120 um
     - 6.92 mW
     - 7.32 mW
     - 7.357 mW
     - +0.448 ns (+0.700)
     - 542
     - yes

Attempt 1 capped the leaves behind the gates as well, which carry up to
120 fF, so the routed repair of pin slew split 240 registers off their leaves
and setup fell to +0.090 ns. The pin slew was not read at the tree stage then;
``scripts/clock_power.tcl`` reports it since. Attempt 2 kept the cap to the
clustered leaves and trimmed the loops' leaves as the grade does, since its
tree stage had launch and capture leaves of one loop stage up to 0.67 ns
apart, but the trims added about 90 cells, 638 buffers in all, and their
power. Without them (attempt 3) the sign-off read +0.456 ns of setup, the
loops' stage 4 having lost 0.3 to 0.5 ns of data path to the cells that the
blocks moved aside. Attempt 4 moved no other cell, and kept setup at
+0.700 ns, but drew the clusters only 19% tighter and saved 0.25 mW.
Attempt 5 repaired setup at placement to a 1.0 ns margin, so that the moved
cells' paths were mended before the tree, and met setup at +0.529 ns, but
missed the power goal by 31 uW: with moves of at most 80 um some clusters
kept far flops that stretched their leaves, so the tree split them at 80 fF.
Attempt 6 lets a flop with enough slack move up to 120 um, which drew the
clusters from 26.1 to 24.3 mm of spanning wire, left 199 free-running leaves
in place of 215, and met every goal that the flow and the sign-off read.

Trials on the way, each run once and dropped where named:

* The first placement moved each flop half way to its centre and left the
  rest to legalization, which put most flops back (spanning wire 47.4 to
  42.5 mm); the slot search of attempt 1 replaced it.
* On attempt 2: each level sized to its slowest cell (+0.050 ns of flow
  setup); the root and upper levels on 300 fF (a seventh level, +0.317 ns on
  the global routes); moves only above 2.0 ns of slack at 60 um per ns
  (8.37 mW, +0.135 ns).
* On attempt 3: the clusters' listing holding only the flops that moved
  (7.98 mW, +0.072 ns).
* On attempt 4: the clustered leaves capped and the loops' leaves trimmed as
  in attempt 2 (8.83 mW, +0.361 ns); clusters of 28 (8.59 mW, +0.329 ns).
* On attempt 5: the gated domains clustered too (8.00 mW, +0.148 ns, 40
  tracks of overflow); clusters split at 95 fF (19 register pins over 150 ps
  at typical); leaves sized to 0.24 ns (7.61 mW, +0.242 ns).
* On attempt 6: the global routing's reserves lowered on met1 to met3, which
  left 8 tracks of overflow on the last full global route and lost 0.11 ns
  of flow setup.

Power split by what each cell drives
------------------------------------

From the sign-off's power of each cell in run record r52 and its typical
SPEF (``make b-clock-power CLOCK_POWER_MEASURED=...``), in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk_core`` and ``clk_reg`` trees, internal + switching
     - Revision A (r40)
     - r40
     - r51
   * - leaves of free-running flops
     - 2.27 + 2.89
     - 2.10 + 3.36
     - 1.35 + 2.48
   * - upper levels, free-running
     - 1.41 + 2.80
     - 0.69 + 2.29
     - 0.70 + 2.32
   * - gates and everything behind them
     - 0.58
     - 0.52
     - 0.52
   * - all
     - 10.13
     - 8.96
     - 7.36

.. list-table:: Free-running clock nets, sign-off's typical SPEF
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r40
     - r51
   * - leaf wire
     - 44.8 mm, 6.58 pF
     - 21.7 mm, 3.32 pF
   * - leaf pins
     - 5.93 pF
     - 5.89 pF
   * - upper wire
     - 41.7 mm, 7.11 pF
     - 43.5 mm, 7.53 pF
   * - free-running leaves, flops each
     - 207, 14.4
     - 199, 15.0

The saving is in the leaves: their wire (the clusters) and their internal
power (``clkbuf_8`` at most on the clustered leaves). The upper levels did not
shrink, because the leaves did not get fuller: a ``clkbuf_8`` holds the
register pins to 0.21 ns only up to about 70 fF, and the clusters that the
tree split at 80 fF kept the leaf count near r40's.

Placement moves
---------------

The placement stage moved 2,851 free-running flops towards their clusters'
centres, 40.5 um at the median and 128.8 um at most. Against the base's
placed DEF, 3,470 flops moved (median 33.0 um, 90th percentile 89.1 um), and
8,886 other synthesized cells were moved aside by legalization (median 2.3 um,
90th percentile 9.6 um); a few inverters that the setup repair rebuffered
moved further, up to 1.88 mm. The setup repair at a margin of 1.0 ns removed
2,169 buffers, inserted 2,599 and resized 13,390 cells, and placement's worst
setup slack went from +1.232 to +1.281 ns. The scan chains keep the base's
order, and the sign-off's frozen comparison with revision A's final DEF finds
the same logic (run record r52).

Tree and stages
---------------

``make clock-tree BUILD=build/b``: 542 buffers and 37 clock gates, flops 6 to
7 cells from the port, 420 cells driving flops with 15.1 each, 141 mm of
clock wire; insertion delay at slow 2.894 to 3.774 ns (mean 3.423 ns), at
typical 1.569 to 2.091 ns (mean 1.874 ns). Every SRAM clock pin lies within
50 ps of its tile's mean at every corner (``make clocks``). The tree picture
is ``doc/abiu_pca_b_clock_tree.png`` and the routed die
``doc/abiu_pca_b_die.png``.

Each loop stage's worst setup slack is in ``runs/r51_stage_slack.txt`` and the
ten worst setup and hold paths with their clock arrivals in
``runs/r51_worst_setup_paths.txt`` and ``runs/r51_worst_hold_paths.txt``
(``make timing-paths BUILD=build/b``, on the flow's extraction, which reads
setup about 0.25 ns below the sign-off here). The worst setup path is loop 1's
address stage (+0.448 ns), launched at 3.615 ns and captured at 3.347 ns;
stage 4 of loop 3 follows at +0.457 ns. The worst hold paths are register-port
inputs (+0.075 ns at ff).

Not done
--------

The settings of the dropped attempts and trials are not kept as flows. The
global-route overflow was not brought to 0.
