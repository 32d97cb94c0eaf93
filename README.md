# abiu-pca

`abiu_pca` is the measurement core of a signal source analyzer: a
four-channel frequency-hopping phase-coherence analyzer in sky130hd at
83.33 MHz. Each channel's down-converted tone is tracked by its own
five-cycle phase-locked loop. On every hop the block predicts the continuous
reference phase of the new frequency state, reloads the loops, times their
settling, and at the end of the dwell reports each channel's return error in a
128-bit record, with running statistics and a settling-time histogram. A
257-bit capture bus passes through in two register stages. The block holds
eight SRAM macros and about 39,000 cells.

![Routed die](doc/abiu_pca_die.png)

The picture shows the routed die of layout r20: the eight SRAMs (grey), the
placed cells, and each signal layer shaded by its wire cover. It is drawn by
`make die-picture` (`scripts/die_view.py`) and committed as a generated file,
as are the congestion map of the final global route
(`doc/abiu_pca_congestion.png`, `make congestion-picture`) and the placed unit
map of the released layout (`doc/abiu_pca_units.png`, `make unit-map` on the final database of release 1.0).

## Results

Release 1.0 is commit 1e1516e (tag `release-1.0`). It holds two revisions
of the block, built from the same frozen RTL and outline, and both pass
`signoff run --release` on that commit: the base revision in r30, the gear
revision in r31. The base revision is rebuilt by `make`; the gear revision is
an ECO on the base's routed database (`make gear-sources gear-synth
gear-eco`). Run records are in [runs/](runs/).

| Target | Specification | Base: layout r20, r21 / r30 (commit dc4395f / 1e1516e) | Gear: layout r23, r26 / r31 (commit ac491d9 / 1e1516e) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (`--record` r21, 30 passed; `--release` r30, 31 passed) | PASS (`--record` r26, 31 passed; `--release` r31, 32 passed) |
| core clock, ss 100 C 1.60 V, 5% OCV, 0.36 ns uncertainty | setup slack at least 0 at 12.0 ns | +0.776 ns (func); +8.620 ns (shift, 40 ns) | +0.374 ns (func); +8.620 ns (shift) |
| hold, every mode and corner, 50 ps uncertainty | at least 0 | +0.049 ns (ff) | +0.060 ns (ff) |
| port budgets, skew at port registers | as the limits | pass; port skew 128 ps | pass; port skew 128 ps |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| SRAM input slew (project's own, `make sram-slew`) | at most 0.5 ns | 0.370 ns at ss | 0.370 ns at ss |
| clock slew at typical | at most 150 ps | 118 ps | 119 ps |
| SRAM clock pins against their tile's mean flop arrival | within 150 ps | pass at every corner (`make clocks`) | pass (`make clocks BUILD=build/gear`) |
| static IR drop, typical, 4 mW extra per SRAM | 3% per rail | 0.065% (1.16 mV), an estimate (typical-only SRAM Liberty) | 0.065%, an estimate |
| outline | die 5,291,000 to 5,291,200 um2 | 2,811.06 x 1,882.24 um (5,291,090 um2), 45.9% utilization at the floorplan | the same |
| cells | nearest 37,000 with `CHANNELS` set; at most 74,000 | 39,059 synthesized at `CHANNELS` = 4 | 39,087 synthesized (r26) |
| global-route overflow before detailed routing | 0 | 16 tracks, all on edges with free tracks (missed, below) | not rerouted globally |
| throughput per channel, hop interval, records per hop | 83.33 Msps, 64 cycles, 1.0 | 83.333 Msps, 64, 1.0 | the same |
| DRC, LVS, routing, antennas | clean | 0 DRC, LVS clean, 0 router and antenna violations | 0 DRC, LVS clean, 0 router and antenna violations |
| equivalence | proved | against synthesis proved; against the RTL proved but for 41 of 20,152 points (the predictor's accumulator), which rest on 20,000 random cycles | against synthesis proved; against the patched RTL proved but for 40 of 20,194 points (the predictor's accumulator), which rest on 20,000 random cycles |
| ECO bounds | clock tree, macros, pins frozen; at most 300 moved | | pass: 375 cells added, 8 removed, 5 resized, 0 moved, 1,421 nets rerouted |
| coverage | 90% lines and branches | 99.3% lines, 99.0% branches | 99.3% lines, 99.1% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (r30; three equivalent survivors, below) | 29 of 30, 18 of 20 (r29, r31; the same three) |
| power at the workload, typical | reported | 117.9 mW (r30), an estimate | 118.1 mW (r31), an estimate |
| scan shift, four-state reset, pass-through, clocks (`make signoff-scripts`) | pass | pass | pass (`BUILD=build/gear`) |

Both revisions' GDS, routed netlist and SPEF are built by `make` and by
`make gear-eco` with `make gds views BUILD=build/gear`; their checksums are
in runs r22 (base) and r27 (gear). Two builds of the base from clean
checkouts at 8 threads gave the same DEF and GDS, and two runs of the gear
ECO stage on the same base database gave the same database, DEF, netlist and
GDS (r26). A rebuild of both revisions from an empty build folder at commit
9454e45 gave every one of these checksums again, the SPEF files included
(r32). The abstract LEF and the Liberty views of the three corners of
each revision are committed under `views/` and proved equal to the rebuilt
ones by each sign-off.

## Closed in release 1.0

- The base revision rebuilt on the frozen outline, with SRAM inputs driven to
  at most 0.5 ns (0.370 ns worst, at ss), 286 spare cells in clusters over the
  loop tiles, the hop logic and the register file, decap fill (197,969
  cells), and the worst-path excerpts, die picture and congestion map
  committed with the result (r20, r21).
- The gear change as an ECO on the routed base database: 194 cells and 14
  flops, 0 cells moved, routed and repaired to 0 violations in one scripted
  stage, proved equal to the resynthesized gear netlist and to the patched
  RTL, with its scan chains, four-state reset state and pass-through count
  checked on its netlist (r23, r26).
- The gear window's stability rule: `KP_SHIFT` at least 4 (and `KI_SHIFT` at
  least `KP_SHIFT` + 3) while `GEAR_LENGTH` is not 0, from the bound
  2 sin(pi/18) = 0.347 on the gain per update, in the Specification, the
  model and the bench, and the settling comparison of both revisions.
- Hand-off views of both revisions, the integration notes and the closure
  note on the loop restructuring.

## Frozen outline

The outline was frozen at RTL freeze from the synthesis of the freeze
candidate at `CHANNELS` = 4 (390,274 um2 of cells and 1,994,830 um2 of
macros at 46% and 1.5:1): core 2,790.82 x 1,860.48 um, die 2,811.06 x
1,882.24 um. The flow takes these as fixed figures (Specification,
Floorplan).

## Use

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the bench, coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, the gear revision's bench on its patched
sources, the flow through placement, the proof of
the placed netlist against the RTL, `signoff run --early` on the placed DEF,
and the floorplan and scan target check with its failing cases.

`make` builds the base layout to the routed database and the hand-off views
(GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) under
`build/flow`. `make gear-sources gear-synth gear-eco gear-equiv` applies the
gear change order to a copy of the sources, synthesizes it, patches the
routed base database into `build/gear` and proves the result equal to the
patched RTL; `make views BUILD=build/gear` writes its views. `make signoff`
does all of this, runs the project's own scripts on both layouts (scan shift,
four-state reset state, clock report, SRAM slew, targets) and the whole
sign-off of both configurations (`signoff/abiu_pca.toml`,
`signoff/abiu_pca_gear.toml`).

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the sky130A PDK and its SRAM macros.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | cycle-exact reference model and its helper package |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its inputs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the project's Tcl flow: setup, floorplan, power grid, scan, placement, clock tree, routing, ECO |
| `scripts/` | the project's own checks and pictures |
| `tools/` | everything that names the tools: make macros, synthesis script, notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Open points

- Global routing ends with 16 tracks over the adjusted capacity (r19, r20),
  on gcell edges that all have free tracks, where the target is 0. The router
  ends its rounds once no edge is short of real tracks, and below about 20
  tracks the figure moves with the layout rather than with any setting that
  was tried. In trials on the same netlist (r33) the cells that the density
  limit at the register gap's mouth pushes out pile up along its east edge;
  extending it east and routing every net again after the repair came
  nearest, at one track beside the histogram SRAM's corner, for 0.14 ns of
  setup at global route, and no trial reached 0, so the flow is unchanged.
  Detailed routing ends with no violation.
- The gear ECO registers the gear window in a flag beside each loop's
  selects, and the gear RTL patch describes the same flags (`gear_window` in
  each loop, set from the counter's next state), so that the sign-off's
  register comparison pairs them (r24 failed equiv and rtl before the patch
  had them; the Design review has the finding).
- The gear ECO adds 194 cells with 14 flops where the change order estimates
  about 100 gates and ten flops: the 128 selects are one gate per bit, and a
  window flag in each loop keeps the 1.9 mm from the counter to loop 0 off
  the selects' path.
- The gear revision is stable only with `KP_SHIFT` of at least 4 (and
  `KI_SHIFT` at least `KP_SHIFT` + 3) while `GEAR_LENGTH` is not 0
  (`make loop-stability`, bound 2 sin(pi/18) = 0.347). Below it the loop rings
  as the Specification states. The document Settling of the gear revision compares the settling
  of both revisions on RTL, without noise and at one `KI_SHIFT`.
- Three mutants survive in both revisions and are equivalent, as argued
  in run record r28: 22 (`u_loop0.run_length` never reset), 104
  (`step == STEP_ADD` stuck at 1 in the prediction add's enable) and 108
  (`u_solver.spacing` never reset). The sign-off did not decide them within
  its time limit, so they count as survivors. Mutant 18 (loop 2's top Booth
  digit of -2 dropped) survived until r28, because no channel 2 sample fell
  below -0.75 of full scale; the full-scale bench run now catches it.
- The gear revision's bench holds the sign-off's maximum of twelve runs, so
  its full-scale pass follows the pass-through run (`+test=pass_through
  +full_scale`) rather than standing alone.
- The proof against the RTL rests on 20,000 random cycles for 41 of 20,152
  compare points in the base (40 of 20,194 in the gear revision), the
  predictor's accumulator.
- Power and IR drop rest on the SRAMs' typical-only Liberty and are
  estimates; the drop is fed at the block's met5 straps.
- There is one level, so no flat timing across a hierarchy is needed.
