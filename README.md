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

![Placed units over the macros](doc/abiu_pca_units.png)

The picture shows each unit's cells over the eight SRAMs (grey): loop 0 red,
loop 1 orange, loop 2 blue, loop 3 cyan, the hop logic green, the register
file white, the result FIFO magenta and the two pass-through stages yellow. It
is drawn by `make units` (`scripts/unit_map.py`) from the placed database of
run r14 and committed as a generated file.

## Results

Figures from the whole sign-off run r16 (commit eaed8d4, layout r14), which
ended in **SIGNOFF PASS**. The run records are in [runs/](runs/).

| Target | Specification | Measured |
|---|---|---|
| core clock, ss 100 C 1.60 V, 5% OCV, 0.36 ns uncertainty | setup slack at least 0 at 12.0 ns | +0.721 ns (func); +8.570 ns (shift, 40 ns) |
| hold, every mode and corner, 50 ps uncertainty | at least 0 | +0.105 ns (ff, both modes) |
| port budgets, skew at port registers | as the limits | pass; port skew 128 ps |
| slew, capacitance, fanout | Liberty and SDC limits | pass |
| clock slew at typical | at most 150 ps | 113 ps |
| SRAM clock pins against their tile's mean flop arrival | within 150 ps | worst 87 ps (`make clocks`, slow corner) |
| static IR drop, typical, 4 mW extra per SRAM | 3% per rail | 0.065% (1.16 mV), fed at the block's met5 straps; an estimate, as the SRAMs have a typical-only Liberty |
| utilization at the floorplan | 46% | 45.9% (cells and macros), 1.5:1 |
| cells | nearest 37,000 with `CHANNELS` set | 39,059 synthesized at `CHANNELS` = 4 (32,037 at 3) |
| throughput per channel | 83.33 Msps | 83.333 Msps (333.333 aggregate, 4 channels) |
| hop interval | 64 cycles | 64 |
| records per channel per hop | 1.0 | 1.0 |
| DRC, LVS, routing, antennas | clean | 0 DRC, LVS clean, 0 router violations, 0 antenna violations |
| equivalence, routed netlist against synthesis and RTL | proved | against synthesis proved; against the RTL proved but for 41 of 20,152 points (the predictor's accumulator), which rest on 20,000 random cycles |
| coverage | 90% lines and branches | 99.3% lines, 99.0% branches |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (two equivalent survivors, below) |
| power at the workload, typical | reported | 117.6 mW, an estimate (SRAM power from Liberty plus 4 mW each) |
| scan shift through all eight chains | passes | pass, 96 bits through each chain (`make signoff-scripts`) |
| no control output unknown after reset, four-state | passes | pass (`make signoff-scripts`) |
| pass-through register stages | exactly two | 2 for all 257 bits (`make signoff-scripts`) |

Status: the whole sign-off passes (run r16). The project's own open item,
the planned cell count of the locked limits, stands in
[signoff/pending](signoff/pending). Global routing still ends with 175 tracks
of overflow, which detailed routing resolves without violations.

## Frozen outline (freeze candidate)

The freeze candidate is commit eaed8d4 (RTL last changed in f868f61): 39,059
synthesized cells at `CHANNELS` = 4, sign-off verdict SIGNOFF PASS (run r16),
with one own open item (`planned_cells`) in `signoff/pending`. Its outline
comes from the synthesis at `CHANNELS` = 4:
390,274 um2 of cells and 1,994,830 um2 of macros, 2,385,104 um2 in total. At
46% utilization the core needs 5,184,574 um2, which at 1.5:1 gives a height of
1,859.1 um, rounded up to 684 rows of 2.72 um (1,860.48 um), and a width of
1.5 times that rounded up to the 0.46 um site, 2,790.82 um. The core is
2,790.82 x 1,860.48 um (5.192 mm2) and the die, with a 10 um margin rounded
to rows and sites, 2,811.06 x 1,882.24 um (5.291 mm2). This outline is what
the limits hold from RTL freeze on.

## Use

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the bench, coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, the gear revision's bench on its patched
sources, the flow through placement, the proof of
the placed netlist against the RTL, `signoff run --early` on the placed DEF,
and the floorplan and scan target check with its failing cases.

`make` builds the layout to the routed database and the hand-off views (GDS,
LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) under
`build/flow`. `make signoff` also runs the project's own scripts (scan shift,
four-state reset state, clock report, targets) and then the whole sign-off.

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

- The mutants check leaves two survivors that no test can catch, because
  they change no output: `u_loop0.run_length` never reset (the resume strobe
  clears the run counter before its first use) and `step == STEP_ADD` stuck at
  1 in the prediction add's enable (the prediction is only read at the reload,
  by when the repeated adds have settled on the same value).
- The locked limits plan 74,000 cells where the statement of work estimates
  about 37,000; the item is listed in `signoff/pending`.
- There is one level, so no flat timing across a hierarchy is needed.
- The gear-shift change order stands as patches on the frozen RTL, model and
  testbench in `eco/gear/`, applied by `make gear-sources` to a copy, with
  its own configuration `signoff/abiu_pca_gear.toml`; its bench passes. The
  ECO on the routed base database (`make gear-synth gear-eco gear-equiv`,
  run r17) adds 573 cells, moves no existing instance, and its netlist is
  proved equal to the patched RTL, but its reroute still ends with 6 shorts
  and 7 antenna faults, so it has no extracted timing, GDS or sign-off yet. The four-times gain exceeds the
  five-cycle loop's stability bound at the default `KP_SHIFT`, so the gear revision requires `KP_SHIFT` of at least 4
  while the window is used (`make loop-stability`); `doc/gear_settling.rst` compares the settling of both revisions.
