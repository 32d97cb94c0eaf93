The 100 MHz grade laid out (r44)
================================

The grade is the frozen RTL synthesized for ``clk_core`` at 10.0 ns and laid
out again in ``build/f100`` (``make f100-layout``, 8 threads) with the base's
floorplan, placement scripts and outline, and revision B's tree, routing and
routed repair scripts under the grade's own settings
(``flow/abiu_pca_f100/settings.tcl``). The plan in the Closure note (The
100 MHz grade) was committed at bea1105, after the synthesis trials below and
while the first layout was running, before its figures were read.

Synthesis
---------

At 10.0 ns the default build met the clock by 0.02 ns in synthesis's own
estimate of the layout, 41,468 cells. The build at high effort for speed came
to 9.12 ns for 43,690 cells (43,682 at the floorplan, counted as the base's
39,059 were), with the same 6,422 registers, and was taken. No change of RTL
was needed: every loop stage met 10.0 ns from the first layout on, so no
stage's report called for one and the grade's RTL is the frozen RTL.

Cells at the floorplan by unit, by the floorplan's own unit rules
(``unit_members`` of ``flow/lib/units.tcl``, an ad hoc query on each
floorplan database):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Unit
     - Base
     - Grade
     - Added
   * - loop 0, 1, 2, 3
     - 5,915, 5,897, 5,903, 5,806
     - 6,745, 6,736, 7,147, 6,706
     - +830, +839, +1,244, +900
   * - hop logic (predictor, solver, statistics, counters)
     - 9,600
     - 10,369
     - +769
   * - FIFO
     - 1,842
     - 1,801
     - −41
   * - pass-through stages
     - 516
     - 516
     - 0
   * - register port and file
     - 1,220
     - 1,161
     - −59
   * - not in a unit (ties, shared gates)
     - 2,360
     - 2,501
     - +141
   * - all
     - 39,059
     - 43,682
     - +4,623 (+11.8%)

The loops take 82% of the added cells, in wider carry networks and the
compressor trees of stages 3 to 5.

Layouts
-------

Each layout ran from the same netlist and placement. Figures are the flow's
(``eco: final`` on the router's extraction, which reads setup about 0.1 to
0.2 ns low, run record r43), the global-route overflow before detailed
routing, and the clock loss of the worst loop stage path at middle arrivals
(``scripts/timing_paths.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 12 24

   * - Run
     - Change
     - Setup, flow
     - Overflow
     - Result
   * - 1
     - revision B's scripts and settings as they are
     - +0.206
     - 15
     - loop clock loss up to 0.312 ns on 10 of 32 stage rows over 0.15
   * - 2
     - the four loops' leaves trimmed to 75 ps of their mean; met1 held
       back 10%
     - +0.096
     - 39
     - loss up to 0.322 ns, 4 rows over 0.15; met1 change dropped
   * - 3
     - the trim with the base's reserves
     - +0.196
     - 58
     - loss up to 0.351 ns
   * - 4
     - the trim, met3 held back 5%
     - +0.192
     - 12
     - sign-off r45: every check but ``clocks`` (184 ps of clock slew at
       typical on 22 pins); ``make clocks``: the histogram 0.19 ns late on
       its tile, ``u_table1`` port 1 0.116 ns ahead of loop 3's table
       registers
   * - 5, 6
     - late SRAM leaves moved to an earlier branch (not kept)
     - +0.088, +0.347
     - 8, 97
     - the moved leaves loaded their branches (skew 1.02 ns, port registers
       0.59 ns apart); with the branch's other pins held to 20 ps the
       histogram still ended 0.160 ns late
   * - 7
     - leaves held to 0.20 ns of slew at their outputs (not kept)
     - +0.066
     - 18
     - 183 ps at typical remained: the slew was at far register pins, not
       at the leaf outputs
   * - 8
     - the routed tree sized up to 0.22 ns at every pin it drives (not
       kept)
     - +0.056
     - 92
     - the SRAM leaves' delay cells were sized up too, and the SRAM pins
       came 0.37 ns early
   * - 9 to 11
     - SRAM leaves one level up, so that they arrive early and are delayed;
       the routed tree sized up to 0.22 ns at the register pins only, ahead
       of the trims; a register far from its leaf's others moved to a leaf
       of its own on the nearest branch of the same gate
     - +0.178
     - 72 (92 in run 9)
     - every SRAM window and the table window pass; a sign-off of run 11
       found 154 ps of clock slew at typical on one pin (``sample_valid``),
       which the router's extraction had at 0.219 ns at slow, and was
       stopped in its DRC check
   * - 12
     - the two branches over late leaves sized up (not kept)
     - +0.098
     - 72
     - SRAM pins 0.28 ns early, port registers 0.388 ns apart
   * - 13, 14
     - every tree cell sized up to 0.20 ns at its register pins (not kept)
     - +0.287, +0.219
     - 21
     - a far register split onto any branch of its gate went 1.9 ns early;
       on a branch of its leaf's own level, an SRAM pin 0.32 ns early and
       port registers 0.521 ns apart
   * - 15
     - leaves only, to 0.21 ns
     - +0.292
     - 21
     - one SRAM pin 0.27 ns early: no size of its leaf that kept the
       register leaves' 0.24 ns of slew was slow enough
   * - 16
     - SRAM leaves allowed 0.40 ns of slew (under the 0.5 ns to which every
       SRAM input is driven)
     - +0.047
     - 84
     - a table port 0.154 ns late on its tile's mean while inside its
       loop's window, another 0.101 ns ahead of its loop
   * - 17
     - table ports aimed at the middle of what their loop's window and
       their tile's allow, and judged by the grade's one-sided table window
       alone, as the grade's targets state
     - +0.147
     - 34
     - every project check passes

Run 17 is the committed flow. Its port registers lie within 0.439 ns of their
mean at the slow corner, over the base's own 300 ps but within the sign-off's
window of 500 ps with macros, which the grade's targets name, so the grade's
``make clocks`` holds them to 500 ps. The last leaves late at their fastest
size sit under branches that balancing had sized down, and lifting those
branches (run 12) moved the SRAM pins out of their windows. Every run from 9
on changed only the clock tree's routed stages, yet setup at the flow moved
between +0.05 and +0.29 ns and the overflow between 21 and 92, with the
repair that follows each change.

A second build of run 17 from an empty folder (``make f100-layout
F100=build/f100x``, then ``make gds BUILD=build/f100x``) gave the same GDS,
DEF and netlist:

.. code-block:: text

   e3e831a23a581e99e58205f6bd9b7ea6  final/abiu_pca.gds
   fff73b251cdbac199be33b877bad3688  final/abiu_pca.def
   9e0e2d055fb97cb715d6782b4ea19cf9  final/abiu_pca.v

The final layout
----------------

.. code-block:: text

   tree: clk_core has 6340 registers and SRAM pins under 444 leaves, 14.3 each, 33 gates and 3 copies of them
   tree: clk_core slew at register clock pins at most 0.209 ns after 43 steps up and 3 registers split off, limit 0.210 ns
   eco: final, worst setup slack 0.147 ns, total negative slack 0.000 ns, worst hold slack 0.071 ns, total negative hold slack 0.000 ns
   clock tree: clk_core at slow, 6324 flops and 16 SRAM clock pins, 644 buffers and 36 clock gates, flops 6 to 7 cells from the port
   clock tree: clk_core at slow, 431 cells drive flops, 14.7 flops each, 163298 um of clock wire
   clock tree: clk_core at slow, insertion delay 3.190 to 4.070 ns, mean 3.664 ns, skew 0.880 ns
   clock tree: clk_core at typical, insertion delay 1.736 to 2.251 ns, mean 2.008 ns, skew 0.515 ns
   clocks: clk_core at fast, 6324 flops, insertion delay 1.122 to 1.452 ns, mean 1.298 ns, skew 0.330 ns
   clocks: pass  clk_core at slow, 794 port registers from 3.543 to 4.070 ns, within 0.439 ns of their mean 3.630 ns, limit 0.500 ns
   clocks: pass  u_table1.u_sram/clk0 +0.090 ns from the mean of 34 sine and cosine registers of loop2, window -0.100 to +0.139 ns

On the OpenRCX extraction (``make f100-timing``, ``runs/r46_stage_slack.txt``)
the worst setup path is the pass-through's ``raw_in_valid`` into its first
clock gate's enable, +0.056 ns: the gate's clock arrives 1.5 ns before the
port registers' mean, from which the 6.0 ns input delay counts, and the port's
buffer carries 0.71 ns of hold delay. The next is ``res_ready`` into the
FIFO's head gate, +0.114 ns. Every loop stage keeps +0.349 ns or more. Hold
is +0.077 ns at ff, on the register port's address inputs.

Missed
------

- Clock loss on the loops' stage paths: at most 0.15 ns was the aim, and the
  worst stage rows lose 0.263 ns (loop 3, stage 5 from ``p``), 0.262 ns
  (loop 3, stage 5), 0.251 ns (loop 1, from ``p``), 0.236 ns (loop 1, stage
  5), 0.188 ns (loop 2, stage 5) and 0.164 ns (loop 3, stage 3) at middle
  arrivals; stage 2 gains 0.45 to 0.56 ns. Three attempts: the tree as
  revision B builds it (0.312 ns), the loops' leaves trimmed to one mean (0.322
  to 0.351 ns), and the committed tree (0.263 ns). The limit is the leaves
  late at their fastest size (up to +0.30 ns from the loops' mean), which
  trimming cannot bring forward. Derated (late launch against early capture)
  every row reads 0.3 to 0.4 ns more, since the 5% derate takes 10% of the
  latency that two registers do not share.
- Global-route overflow before detailed routing: 0 was the target, and the
  committed layout has 34 tracks over the adjusted capacity, all on edges
  with free tracks. The figure moved between 8 and 97 with changes of the
  tree alone (table above); the reserves of met1 (run 2) and met3 (run 4)
  did not bring it to zero. The detailed router ended every run without a
  violation.

Not run: a clock-aware placement, other synthesis efforts than default and
high for speed, and any change of the floorplan, which no path called for.
