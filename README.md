# abiu-pca

`abiu_pca` is the measurement core of a signal source analyzer: a
four-channel frequency-hopping phase-coherence analyzer in sky130hd at
83.33 MHz. Each channel's down-converted tone is tracked by its own
five-cycle phase-locked loop. On every hop the block predicts the continuous
reference phase of the new frequency state, reloads the loops, times their
settling, and at the end of the dwell reports each channel's return error in a
128-bit record, with running statistics and a settling-time histogram. A
257-bit capture bus passes through in two register stages. The block holds
eight SRAM macros and about 43,600 cells. A 100 MHz speed grade of the same
block, synthesized and laid out again for `clk_core` at 10.0 ns, is signed off
as a configuration of its own. So is the compact derivative, the base's
netlist laid out again on a die of at most 80% of the base's.

![Routed die](doc/abiu_pca_die.png)

The picture shows the base's routed die of layout r54: the eight SRAMs
(grey), the placed cells, and each signal layer shaded by its wire cover. It
is drawn by `make die-picture` (`scripts/die_view.py`) and committed as a
generated file, as is the congestion map of the final global route
(`doc/abiu_pca_congestion.png`, `make congestion-picture`). The placed unit
map (`doc/abiu_pca_units.png`, `make unit-map`) is of release 1.0's layout.

## Results

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Revisions | Sign-off runs |
|---|---|---|---|
| 1.0 | 1e1516e | base, gear | base `--release` r30 (31 passed), gear `--release` r31 (32 passed) |
| 1.1 | fd555a6 | base, gear, metal | metal `--release` r37 (32 passed); base and gear as in 1.0, their inputs unchanged; `make signoff` of the three from a clean clone of c47f97a (r36) |
| 1.2 | f9193c4 | base, gear, metal, revision B | revision B `--record` r41 (commit 59f497f): SIGNOFF OPEN, 30 passed, the clock power goal open, so B is not signed off; `make signoff` from a clean clone of 2c1b09e (r42): base, gear and metal PASS, B OPEN with the same open goal, every recorded checksum met |
| 1.3 | f619b5a | base, gear, metal, revision B, 100 MHz grade | 100 MHz grade `--record` r46 (commit 628697a): SIGNOFF PASS, 31 passed; `--release` r47 (commit ad3b6c6): SIGNOFF PASS, 32 passed; the four earlier configurations as in 1.2, `make signoff` on a clean clone of ad3b6c6 (r47): the five layouts rebuilt to their recorded checksums, base, gear and metal PASS, B OPEN with the same open goal, stopped during the grade's sign-off |
| 1.4 | 88b423f | base, gear, metal, revision B, 100 MHz grade, compact derivative | compact derivative `--record` r49 (commit c03cf39): SIGNOFF PASS, 31 passed; `--release` r50 (commit 220a912): SIGNOFF PASS, 32 passed; `make signoff` of all six from a clean clone of 220a912 (r50), in 97 minutes: the six layouts built to their recorded checksums, base, gear, metal, grade and compact derivative PASS, B OPEN with the same open goal |
| 1.5 | e83c557 | base, gear, metal, revision B, 100 MHz grade, compact derivative | revision B on its clustered placement `--record` r52 (commit 5fc3f71): SIGNOFF PASS, 31 passed; `--release` r52 (commit 9827026): SIGNOFF PASS, 32 passed; `make signoff` of all six from a clean clone of 9827026 (r53): every layout built to its recorded checksums, gear, metal, revision B, grade and compact derivative PASS, the base's routing check ended for want of memory with three sign-offs at once and the base alone then PASS |

Releases 1.0 to 1.5 were built on the RTL before the three mends of run
record r54 (a register-port reset during `CLEAR`, the store residual and
`s_axis_tready`), and their layouts and checksums are built only at their
commits. The mends change every configuration's layout, so the figures below
are of the layouts on the mended RTL: the base and the metal revision of r54
with their sign-offs of r55, and the gear revision, revision B, the grade and
the compact derivative laid out again and signed off in r56. No release has
been named on them.

All configurations are built on the same frozen outline. The base revision
(revision A) is rebuilt by `make`. The gear revision (`make gear-sources
gear-layout`) and the metal revision (`make metal-sources metal-layout`),
which adds `STATUS.SLIP_SEEN`, are laid out from their patched sources by the
base's flow; up to commit 0c3b271 they were ECOs on the base's routed
database. Revision B is the
base laid out again from its placed database, with its free-running flops
drawn into one cluster for each leaf and a clock tree built to a written plan
on them (`make b-layout`), with the base's function, pins and logic. The 100
MHz grade is the mended RTL synthesized for `clk_core` at 10.0 ns and laid
out again with the base's floorplan and revision B's tree (`make
f100-layout`), with the base's ports, pins, pin order and outline. The
compact derivative is the base's synthesized netlist laid out again on an
outline of its own (`make compact-layout`), with the base's ports and each
edge's pin order. Run records are in [runs/](runs/).

| Target | Specification | Base (r54, r55) | Gear (r56) | Metal (r54, r55) | Revision B (r56) | 100 MHz grade (r56) | Compact derivative (r56) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, 30 passed; `--release` PASS, 31 passed (r56) | PASS, 31 passed; `--release` PASS, 32 passed | PASS, 31 passed | OPEN, 30 passed; open: goals (setup) | PASS, 31 passed; `--release` PASS, 32 passed | OPEN, 30 passed; open: goals (setup) |
| setup slack, ss, `func` | at least 0 at 12.0 ns (the grade at 10.0 ns); revision B and the compact derivative +0.5 ns | +0.382 ns, an estimate | +0.208 ns, an estimate | +0.244 ns, an estimate | +0.425 ns, an estimate: goal missed | +0.082 ns, an estimate | +0.49975 ns, an estimate: goal missed by 0.25 ps |
| setup slack, ss, `shift` | at least 0 | +6.941 ns | +7.807 ns | +6.619 ns | +6.528 ns | +6.606 ns | +6.544 ns |
| hold slack, every mode and corner | at least 0 | +0.066 ns, an estimate | +0.070 ns, an estimate | +0.088 ns, an estimate | +0.063 ns, an estimate | +0.051 ns, an estimate | +0.082 ns, an estimate |
| port registers from their mean, ss | as the limits | 0.228 ns | 0.179 ns | 0.300 ns | 0.335 ns | 0.450 ns | 0.095 ns |
| clock slew at typical | at most 150 ps | 127 ps | 107 ps | 111 ps | 139 ps | 135 ps | 125 ps |
| `clk_core` insertion delay at ss, mean |  | 5.09 ns | 5.15 ns | 6.20 ns | 3.66 ns | 4.69 ns | 5.22 ns |
| static IR drop, typical, 4 mW per SRAM | 3% per rail | 0.065%, an estimate | 0.065%, an estimate | 0.065%, an estimate | 0.065%, an estimate | 0.072%, an estimate | 0.061%, an estimate |
| power at the workload, typical | reported; revision B's clock power at most 8.56 mW | 125.9 mW (clock 11.42 mW), an estimate | 127.2 mW (clock 11.72 mW), an estimate | 126.9 mW (clock 11.55 mW), an estimate | 124.2 mW (clock 8.54 mW), an estimate | 150.1 mW (clock 13.28 mW), an estimate | 126.6 mW (clock 11.88 mW), an estimate |
| cells | nearest 37,000 with `CHANNELS` set; at most 74,000 times the size ratio | 43,552 synthesized, 64,166 placed | 43,786 synthesized, 65,513 placed | 43,293 synthesized, 64,142 placed | 43,552 synthesized, 64,000 placed | 56,184 synthesized, 76,723 placed | 43,552 synthesized (the base's netlist), 63,316 placed |
| DRC, LVS, routing, antennas | clean | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations |
| coverage | 90% lines and branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches |
| mutants | 26 of 30, 14 of 20 in control | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 |
| SRAM clock pins against their tile's mean flop arrival (`make clocks`) | within 150 ps | pass at every corner | two of phase store 1 at -0.169 and -0.181 ns at ss: missed | five at -0.173 to -0.229 ns at ss: missed (r55) | pass at every corner | pass at every corner, the table ports in their one-sided window | `u_freq_table` clock 1 at -0.240 ns and `u_histogram` clock 0 at -0.192 ns at ss: missed |
| port registers from their mean (`make clocks`, ss) | at most 300 ps (500 ps for the grade) | 0.174 ns | 0.141 ns | 0.362 ns: missed (r55) | 0.231 ns | 0.398 ns | 0.133 ns |
| global-route overflow before detailed routing | 0 | 37 tracks, all on edges with free tracks: missed | 3 tracks: missed | 27 tracks: missed | 18 tracks: missed | 1,117 tracks, 200 edges short: missed; detailed routing cleared it | 132 tracks, at most 2 on one gcell edge: missed; detailed routing cleared it |
| equivalence (sign-off) | proved | against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 260 of 22,348 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 261 of 22,309 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 267 of 22,306 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles |
| throughput per channel, hop interval, records per hop | 83.33 Msps, 64, 1.0 | 83.333 Msps, 64, 1.0 in every configuration (100 Msps at 10.0 ns for the grade) |  |  |  |  |  |

Setup and hold are estimates, as power and IR drop are: the paths through the
SRAMs are timed on their typical-only Liberty with the 10% derate of a
typical-only view. The base, the gear and metal revisions and the grade are
signed off on the mended RTL. Revision B and the compact derivative are OPEN
on their own setup goal of +0.5 ns, revision B at +0.425 ns and the compact
derivative 0.25 ps short of it, on paths through the ripple-carry adders of
the statistics sums, and both goals stand in `signoff/pending` (run record
r56). The compact derivative's first sign-off failed on that goal alone, and
its second, with the goal pending, reads OPEN. Revision B's clock power goal is met, 8.54 mW against 8.56 mW. The
gear revision and the grade now pass on slew at ss, since the load slew step
puts repeaters along the long wires that run round the SRAMs (r56). The
gear and metal revisions and the compact derivative miss the SRAM clock-pin
window of the project's own clock report (`make clocks`) at ss, and the
metal revision its 300 ps port-register target, since their trees have no
SRAM clock trim.

The GDS, DEF, routed netlist and SPEF of each layout have their checksums in
run records r55 (base, metal) and r56 (gear, revision B, grade, compact
derivative). The gear and grade layouts of r56 were rebuilt from their routed
repair by the committed load slew step to the same DEF and netlist; no
layout was built a second time from an empty folder. The abstract and
Liberty views of each configuration are committed under `views/` and
compared with the rebuilt ones by each sign-off.

The metal change's picture (`doc/abiu_pca_metal_change.png`) is of its ECO in
release 1.1.

## Three RTL mends after release 1.5

Three faults in the RTL that every configuration shares were mended (run
record r54, commit 919ae03), and each has its place in the documents:

- A register-port reset while a taken store or histogram access waits for
  `CLEAR` lost or misdirected the access, and the next transfer took its
  acknowledge. The core now keeps its copies of a taken request to the end,
  and after a register-port reset no transfer starts before the core is idle
  (Specification, Register-port handshake; Interface, Resets). The test at the
  end of `test=resets +seed=1` fails on the previous RTL.
- A settled dwell stored `P(s) + O`, which kept the loop's uncorrected
  residual for the next visit to record. The store now holds the source's
  phase as measured at the end of the dwell (Interface, Store residual;
  Specification, Tracking loop), and a settled record lies within 2% of the
  true return error plus 2^-9 turn, a term derived and checked by `make
  accuracy-bound` (Specification, Hop and dwell sequence). Every run of the
  testbench judges settled records against the source's true return error,
  and the coherent returns at the end of `test=workload` fail on the previous
  RTL.
- `s_axis_tready` came from a second synchronizer of `rst_core_n`. It is now
  the last stage of the core's reset synchronizer, and the sign-off's crossing
  check finds one synchronizer on `clk_core`.

On the mended RTL the base, the gear and metal revisions and the grade are
signed off, and revision B and the compact derivative are OPEN on their setup
goals (r55, r56, and the open points below).

The logic adds about 1,100 cells to each loop and makes four channels 6,560
cells from the planned 37,000 where three are now 2,900 from it (r54); the
block keeps the four channels that trial synthesis chose. The documents also
gained what the Interface left open (the slip threshold's cycle, the clear's
order, the status bits' timing, unused bits, the broadcast window during a
run, the core addresses, the capture data in reset and the beats taken while
ready is low).

## Closed in release 1.5

Revision B signed off on its clock power (run records r51 to r53), in
release 1.5 (commit e83c557). Its own
placement stage (`make b-place`) starts from the base's placed database,
cuts the free-running flops into clusters of about 20, moves each flop
towards its cluster's centre by up to 120 um as its setup slack at
placement allows, lets legalization move the other cells aside and repairs
setup at placement to a 1.0 ns margin. The tree then builds one leaf of at
most `clkbuf_8` on each cluster and holds the register pins to 0.21 ns of
clock slew at slow. Its settings are in `flow/abiu_pca_b/clustered.tcl`,
which only revision B's make rules pass, so the grade, which runs the same
tree and routing scripts, built again to its recorded DEF. The plan, with an
estimate of each lever before the first run, is in the integration notes
(Clock tree, revision B, Placement for the clock); six attempts, each judged
on a clock power estimate calibrated on r40 and on the flow's other figures,
are in r51.

| Figure | Revision A (released) | Revision B, first layout (r40, r41) | Revision B, this release (r51, r52) |
|---|---|---|---|
| sign-off verdict | PASS | OPEN on clock power | PASS: `--record` 31 passed, `--release` 32 passed (r52) |
| `clock_power_mw` at the workload, typical | 10.13 mW | 8.96 mW | 7.36 mW (at most 7.59) |
| `power_mw` at the workload, typical, with the split | 117.86 mW | 117.16 mW | 116.79 mW: internal 54.74, switching 29.92, leakage 0.12; sequential 13.95, combinational 30.61, macros 64.87, clock 7.36 |
| setup slack, ss, `func` | +0.776 ns | +0.768 ns | +0.700 ns |
| hold slack, every mode and corner | +0.049 ns | +0.062 ns | +0.073 ns (ff) |
| `clk_core` insertion delay at ss, mean | 5.150 ns | 3.333 ns | 3.423 ns (`make clock-tree`); 3.492 ns at the port registers in the sign-off |
| clock buffers under the root | 1,751 | 544 | 542 |
| flops per leaf driver, mean | 4.4 | 14.7 | 15.1 |
| clock slew at typical | 118 ps | 147 ps | 131 ps |
| SRAM clock pins against their tile's mean flop arrival | within 150 ps | within 150 ps | within 50 ps at every corner (`make clocks`) |
| port registers from their mean, ss | 128 ps | 327 ps | 227 ps |
| global-route overflow before detailed routing | 16 tracks | 16 tracks | 57 tracks on 55 edges, all with free tracks: missed (target 0) |
| shift setup and hold, scan chains, four-state reset, pass-through, IR, slew, capacitance, DRC, LVS, antennas | pass | pass | pass (r52; `make signoff-scripts BUILD=build/b`) |
| clock wire: free-running leaves, levels above them | 5.5 pF, 7.9 pF (r40) | 44.8 mm (6.58 pF), 41.7 mm (7.11 pF) (r51) | 21.7 mm (3.32 pF), 43.5 mm (7.53 pF) |
| free-running leaves, flops each | not counted | 207, 14.4 | 199, 15.0 |
| hold buffers | 1,180 | 1,353 | 816 |

![clk_core of revision B](doc/abiu_pca_b_clock_tree.png)

Revision B's `clk_core` tree over its routed die (`make clock-picture
BUILD=build/b`, a generated file); the routed die is
`doc/abiu_pca_b_die.png` (`make die-picture BUILD=build/b`).

- The flow's clock power estimate (`make b-clock-power`,
  `scripts/clock_power.tcl`) splits the trees by what each cell drives and
  reproduced the sign-off's free-running part of r40 exactly on the
  sign-off's parasitics; scaled by r40's ratios it read 6.92 mW at the tree
  stage, 7.34 mW on the global routes and 7.32 mW routed, against the
  sign-off's 7.36 mW (r51).
- The findings of the release 1.4 review: the release table lists the
  releases in order; the integration notes give the channel that the chip
  keeps beside the compact derivative's met1 capture-bus pins (Integration
  notes, The compact derivative) and, for every configuration, the minimum
  input delay that each input group's hold assumes and the hold slack left
  (Integration notes, Hold at the input ports).
- `make signoff` on a clean clone of 9827026 (r53), after its layouts had
  been built there by the same make commands in 22.6 minutes, found every
  stage up to date and signed off the six configurations three at a time in
  86 minutes. Every layout met its recorded checksums, revision B's those of
  r52, so its second build from an empty build folder gave the same files.
  Gear, metal, revision B, grade and compact derivative SIGNOFF PASS; the
  base's routing check was ended by the kernel for want of memory, and the
  base's sign-off alone on the same clone then passed (31 passed). CI on a
  clean clone passed in 24.5 minutes.

## Closed in release 1.4

The compact derivative (run records r48 to r50): the base's synthesized
netlist laid out again in `build/compact` on a die of at most 80% of the
base's, 1.5:1 within 1% with the long side west to east, each interface on
the base's edge in the base's pin order (`make compact-layout`), signed off as
a sixth configuration (`signoff/abiu_pca_compact.toml`, with the locked
limits copied unchanged): `--record` r49 on the layout of commit c03cf39, and
`--release` r50 at commit 220a912 on the same layout, which a second build
from an empty build folder gave again file for file (r50). Its floorplan is derived in the Specification (Floorplan,
The compact derivative), and the floorplans tried, with their figures and why
each was kept or dropped, are in r48.

| Figure | Base (released) | Compact derivative |
|---|---|---|
| sign-off verdict | PASS | SIGNOFF PASS under `--record` (r49, 31 passed) and `--release` (r50, 32 passed) |
| die area; width over height | 5,291,090 um2; 1.4935 | 4,232,725 um2 (at most 4,232,800); 1.4980 (1.485 to 1.515) |
| interfaces | the base's edges and pin order | the same edges and order (`pin_order` and `ports` frozen, 0 changes, r49); every pin on a track and outside every macro; the capture bus's pins on met3 and met1 in turn (Integration notes, The compact derivative) |
| setup slack, ss, `func`, 12.0 ns | +0.776 ns | +0.534 ns (r49), over the locked 0 and the configuration's own +0.5 ns |
| hold slack, every mode and corner | +0.049 ns | +0.007 ns at ff (r49) |
| scan shift and register port at 25 MHz, port budgets | pass | pass: shift setup +8.468 ns, `clk_reg` in `func` (r49) |
| port registers from their mean arrival | 128 ps | 142 ps at ss in the sign-off; 164 ps in `make clocks` (limit 300 ps) |
| clock slew at typical; SRAM clock pins against their tile's mean | 118 ps; within 150 ps | 115 ps (r49); within 150 ps at every corner (`make clocks`, r48) |
| global-route overflow before detailed routing | 16 tracks | 1,009 tracks: missed (r48), the lowest of 16 floorplans; detailed routing cleared it |
| DRC, LVS, antennas, router violations | 0 | 0 (r49) |
| static IR drop, 4 mW per SRAM | 0.065% | VDD 0.061% (1.09 mV), VSS 0.059% (1.07 mV) (r49), an estimate |
| power at the workload, typical | 117.9 mW | 118.8 mW (r49), an estimate: internal 55.9, switching 30.8, leakage 0.12; sequential 13.7, combinational 30.0, macros 64.9, clock 10.1 mW (base 56.2, 29.5, 0.12; 13.4, 29.5, 64.9, 10.1) |
| cells | 39,059 synthesized | the base's netlist; 57,938 placed without taps and fill (base 57,804): 1,075 hold buffers (1,180), 14,863 repair buffers (14,706), 810 port buffers (738), 1,663 tree cells (1,778), 4 slew-step buffers (r48) |
| throughput, hop interval, records per hop | 83.333 Msps, 64, 1.0 | 83.333 Msps, 64, 1.0 (r49) |
| equivalence, coverage, mutants, scan shift, four-state reset, the project's own scripts | pass | pass (r49; `make compact-scripts`) |

![Routed die of the compact derivative](doc/abiu_pca_compact_die.png)
![Global-route congestion of the compact derivative](doc/abiu_pca_compact_congestion.png)
![Placed units of the compact derivative](doc/abiu_pca_compact_units.png)

The derivative's routed die, the overfull gcell edges of its global route,
and its placed units (`make die-picture congestion-picture unit-map
BUILD=build/compact UNIT_REGIONS=build/compact/floorplan/regions.txt`,
generated files) are now those of its layout on the mended RTL (r56); the
table above is of release 1.4's layout.

- The floorplan check stops when the stack does not fit after snapping or
  when a region's cells after repair exceed its free area at the placement
  density; `make compact-floorplan-cases` sees each stop once (a core of 570
  rows; a FIFO region at 93.6%).
- The layout check (`make compact-scripts`) holds the derivative's own
  outline limits and its 57.6% at the floorplan in place of the base's frozen
  outline and 46%.
- The findings of the release 1.3 review: the flow's last timing report reads
  the constraints after the extraction, and on OpenRCX it now reads the
  grade's committed layout at +0.183 ns against the sign-off's +0.186 ns
  (3 ps, was 130 ps), and the derivative at +0.544 ns against +0.534 ns
  (10 ps) (r49). The integration notes list the input ports into clock gates
  of all six configurations with each gate's clock against the mean arrival
  and the budget left (Integration notes, Input ports into clock gates).
  `make signoff` built the six configurations from a clean clone, each stage
  once and each to its recorded checksums, and signed them off three at a
  time in 97 minutes (r50): base, gear, metal, grade and compact derivative
  SIGNOFF PASS, revision B SIGNOFF OPEN on its clock power goal alone.

## Closed in release 1.3

The 100 MHz speed grade (run records r43 to r46): the frozen RTL synthesized
for `clk_core` at 10.0 ns and laid out again with the base's floorplan and
revision B's planned tree (`make f100-layout`), signed off as a fifth
configuration (`signoff/abiu_pca_f100.toml`): `--record` r46 on the layout
of commit 628697a, and `--release` r47 at commit ad3b6c6 on the same layout,
built again from an empty build folder (SIGNOFF PASS, 32 passed).

| Figure | 83.33 MHz base (released) | 100 MHz grade |
|---|---|---|
| setup slack, ss, `func`, at the grade's period | +0.776 ns at 12.0 ns (r30) | +0.186 ns at 10.0 ns (sign-off r46); +0.056 ns on the flow's OpenRCX extraction |
| hold slack, ff | +0.049 ns | +0.078 ns (r46) |
| scan shift at 25 MHz, register port at 25 MHz | pass | pass (shift mode and `clk_reg` in r46; `make f100-scripts`) |
| port budgets (4.8, 5.4, 6.0 ns on `clk_core`; 20 ns on `clk_reg`) | pass | pass (r46) |
| throughput per channel, hop interval, records per hop | 83.333 Msps, 64, 1.0 | 100 Msps, 64, 1.0 (the bench at 10 ns, r46) |
| clock slew at typical; port registers from their mean | 118 ps; 128 ps | at most 150 ps (r46; 184 ps in r45 before the fix); within 0.439 ns at ss, inside the sign-off's 500 ps window |
| SRAM clock pins against their tile's mean flop arrival | within 150 ps | table ports from 0.068 ns ahead of to 0.090 ns behind their loop's sine and cosine registers at ss (window −0.10 to +0.139 ns); the other SRAM pins within 150 ps of their tile (`make clocks`) |
| worst skew loss on a loop stage's worst path | (B: 0.53 ns derated) | 0.263 ns at middle arrivals (loop 3, stage 5), stage 2 none: missed (r44) |
| flow against sign-off setup slack | (B: 0.2 ns apart) | 39 ps on the router's extraction (+0.147 ns); 130 ps on OpenRCX (+0.056 ns), where the flow takes the port delays' mean clock arrival before the extraction is loaded (r46) |
| global-route overflow before detailed routing | 16 tracks | 34 tracks, all on edges with free tracks: missed (r44) |
| static IR drop, 4 mW per SRAM | 0.065% | 0.072% (r46), an estimate |
| power at the workload, typical | 117.9 mW | 136.3 mW (clock 11.82 mW) (r46), an estimate |
| cells (synthesized, as the base's count) | 39,059 | 43,682, +11.8%, 82% of it in the loops (r44) |
| outline, pins, pin order, ports | frozen | the base's, 0 changes (`[frozen]`, r46) |
| DRC, LVS, antennas, routing, equivalence, coverage, mutants, the project's own scripts | pass | pass (r46; `make f100-scripts`) |

![Routed die of the 100 MHz grade](doc/abiu_pca_f100_die.png)
![clk_core of the 100 MHz grade](doc/abiu_pca_f100_clock_tree.png)

The grade's routed die and its `clk_core` tree (`make die-picture` and `make
clock-picture` with the grade's settings, generated files).

- The baseline (r43): both released layouts at 10.0 ns fail every loop stage
  but the table stage, by up to −1.43 ns, and the solver by −1.35 ns. The
  means chosen per stage are in the Closure note (The 100 MHz grade).
- Synthesis at high effort for speed met every stage with the frozen RTL, so
  the grade has no RTL change and needs no proof of a changed RTL against the
  frozen one.
- The correlation (r43): the router's own extraction reads setup 0.19 ns
  below the sign-off's, on the same rules file, with the same timer settings;
  OpenRCX reads within 1 ps. The grade's last timing report (`make
  f100-timing`) runs on an OpenRCX extraction.
- The first sign-off of the grade failed on 184 ps of clock slew at typical
  (r45); the tree's leaves are now sized to the slew at their register pins.
- The finding of the release 1.2 review: revision B's placement was the
  base's, reused and not frozen, and a clock-aware placement was not tried.
  Run record r40, the open points below, the pending row and the Design
  review say so.

## Closed in release 1.2

Revision B, the base laid out again with a planned `clk_core` tree (run
records r38 to r41). Its figures against the released base, from `make
clock-tree` (ss and tt) and the sign-off (`--record` r41, commit 59f497f, the
layout of commit b9eefcf):

| Figure | Target | Revision A (r38, r30) | Revision B (r40, r41) |
|---|---|---|---|
| `clk_core` insertion delay at ss, mean | at most 3.8 ns | 5.150 ns | 3.333 ns |
| clock buffers under the root | at most 600 | 1,751 | 544 |
| flops per leaf driver, mean | at least 14 | 4.4 | 14.7 |
| `clock_power_mw` at the workload, typical | at least 25% lower than A | 10.13 mW | 8.96 mW, 11.6% lower: missed |
| `power_mw` at the workload, typical | lower than A | 117.86 mW | 117.16 mW |
| clock slew at typical | at most 150 ps | 118 ps | 147 ps |
| SRAM clock pins against their tile's mean flop arrival | within 150 ps | pass | pass at every corner |
| setup slack, ss, `func` | at least +0.5 ns | +0.776 ns | +0.768 ns |
| hold slack, ff | at least 0 | +0.049 ns | +0.062 ns |
| every other target (IR, slew, capacitance, DRC, LVS, antennas, outline, ports, scan shift, four-state reset, pass-through) | pass | pass | pass (the sign-off's other checks in r41, `make signoff-scripts BUILD=build/b`) |
| clock wire | | 167.8 mm | 161.4 mm |
| cells from the pin to a flop | | 13 to 15 | 6 (7 behind a trimming cell) |
| insertion delay at tt, mean | | 2.821 ns | 1.831 ns |
| clock skew at ss (`make clock-tree`, flops) | | 0.268 ns | 0.735 ns |
| hold buffers in the final layout | | 1,180 | 1,353 |

![clk_core of revision A](doc/abiu_pca_a_clock_tree.png)
![clk_core of revision B](doc/abiu_pca_b_clock_tree.png)

The two `clk_core` trees over the die, buffers coloured by their level from
the pin and the clock gates as diamonds (`make clock-picture`, generated);
revision B's routed die is `doc/abiu_pca_b_die.png` (`make die-picture
BUILD=build/b`).

- The cause of the base's small leaves (r38): a leaf gathers only the flops of
  one domain within the 60 um cluster diameter, where a gated domain's flops
  lie 4 or 5 together, and the tree builder joins the top of the tree in twos
  and pads gated branches to the free-running ones. The Design review has
  the finding.
- Revision B's tree (integration notes, Clock tree, revision B): leaves of up
  to 32 registers bounded by their load, each gate over its own branch
  buffers, branches of up to eight, six cells from the pin to every register,
  balanced by sizing, with the SRAM clock pins and the port registers' leaves
  trimmed on the routed extraction. Its sign-off keeps the base's ports,
  pins, pin order, outline and logic under `[frozen]` with no change.
- `make signoff` builds and signs off the four revisions from a clean checkout in 107 minutes, each stage once, with the base, gear and metal revisions at SIGNOFF PASS and their recorded checksums met again, and revision B at SIGNOFF OPEN on its clock power (r42).
- The metal change's taps are checked over every assignment of their support
  by `make metal-taps` on the base netlist, which fails on the first run-start
  tap `net9518` (`make metal-taps-cases`, r39).
- Releases are named by commit in the table above, since the repository holds
  no tags.

## Closed in release 1.1

- The metal revision (run record r34): `STATUS.SLIP_SEEN` specified in the
  Interface, modelled and tested by the bench's run `slip_seen`, built from
  11 spare cells of the hop clusters with no cell added, moved or resized,
  routed on met1 to met3 with every other wire held, proved equal to the
  resynthesized patched RTL and to the patched RTL, and signed off under
  `--record` and `--release`. The masks that change are mcon, met1, via,
  met2, via2 and met3, from a layer-by-layer comparison of the two GDS files
  (`make metal-layers`, seen to fail on a copy with one cell moved).
- The integration notes say how the `clk_core` tree is built and what sets
  its 5.15 ns of insertion delay at ss (`make clock-tree` on the base release
  layout): 13 to 15 cells from the pin to every flop at about 0.35 ns each,
  with 0.19 ns of wire delay.
- The unit map is drawn again from the released layout (`make unit-map`).
- `make signoff` runs each revision's stages once: the flow's own stages are
  defined for its build folder only, so the gear and metal builds no longer
  gain them as prerequisites and no longer resynthesize or patch a second time.
- Run record r24 speaks of the equivalence checker rather than naming it.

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
lock,design,bench,coverage,mutants`, the loop's stability bounds and the
accuracy bound of the settled records (`make loop-stability accuracy-bound
accuracy-bound-cases`), the gear and metal revisions' benches
on their patched sources, the 100 MHz grade's bench at 10.0 ns, the flow through placement,
the compact derivative's placement, floorplan cases and early sign-off in the
background beside the rest, the proof of
the placed netlist against the RTL, `signoff run --early` on the placed DEF,
and the floorplan and scan target check with its failing cases.

`make` builds the base layout to the routed database and the hand-off views
(GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) under
`build/flow`. `make gear-sources gear-layout gear-equiv` applies the gear
change order to a copy of the sources, synthesizes it and lays it out by the
base's flow in `build/gear`, and proves the routed netlist equal to the
patched RTL; `make gds views BUILD=build/gear` writes its GDS and views.
`make metal-sources metal-layout metal-equiv` does the same for the metal
change in `build/metal`. Up to commit 0c3b271 both were ECOs on the base's
routed database; their rules are kept in `eco/gear/gear_eco.mk` and
`eco/metal/metal_eco.mk`, which the Makefile does not include, and run only
at that commit, since their patches name gates and nets of that commit's
base netlist. `make b-layout` lays out
revision B from the base's placed database into `build/b`, its own placement
stage first, `make gds views clock-tree BUILD=build/b` writes its GDS, views
and tree report, and `make b-clock-power` its clock power estimate at the
tree stage, on the global routes and routed. `make
f100-layout` synthesizes and lays out the 100 MHz grade in `build/f100`,
`make f100-views` writes its GDS and views, and `make f100-scripts` runs the
project's own scripts on it, with its timing on an OpenRCX extraction (`make
f100-timing`). `make compact-layout` lays out the compact derivative in `build/compact` from
the base's synthesized netlist, `make compact-views` writes its GDS and views,
`make compact-scripts` runs the project's own scripts on it, `make
compact-timing` its timing on an OpenRCX extraction, and `make
compact-floorplan-cases` sees its floorplan check fail on an outline a little
too small and on a region made too small. `make signoff` does all of this,
runs the project's own scripts on the six layouts (scan shift, four-state
reset state, clock report, SRAM slew, targets) and then the whole sign-off of
the six configurations (`signoff/abiu_pca.toml`, `signoff/abiu_pca_gear.toml`,
`signoff/abiu_pca_metal.toml`, `signoff/abiu_pca_b.toml`,
`signoff/abiu_pca_f100.toml`, `signoff/abiu_pca_compact.toml`), two at a
time on five cores each (`SIGNOFF_JOBS`, `SIGNOFF_CORES`), each into its own
folder under `build/signoff_full`. Layout targets of a grade must run at one
thread count (8 by default), since the stages count it among their inputs.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the sky130A PDK and its SRAM macros.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | cycle-exact reference model and its support package |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its inputs |
| `constraints/` | SDC of the `func` and `shift` modes, the base's and the 100 MHz grade's |
| `eco/`, `designs/` | the gear and metal revisions' patches on the frozen sources, make rules, and the design descriptions of the gear, metal and 100 MHz configurations |
| `views/` | committed LEF and Liberty views of each configuration |
| `flow/` | the project's Tcl flow: setup, floorplan, power grid, scan, placement, clock tree, routing, ECO; `flow/abiu_pca_b` holds revision B's placement, tree, routing and repair stages, its own settings (`clustered.tcl`) and make rules; the 100 MHz grade (`flow/abiu_pca_f100`, its make rules and settings) runs the tree, routing and repair stages too; `flow/abiu_pca_compact` the compact derivative's floorplan, settings, slew step and make rules |
| `scripts/` | the project's own checks and pictures |
| `tools/` | everything that names the tools: make macros, synthesis script, notes |
| `signoff/` | sign-off configurations of the four revisions, the 100 MHz grade and the compact derivative, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Open points

- Revision B's setup slack is +0.425 ns against its goal of +0.5 ns (r56),
  where the base itself reads +0.382 ns. Its worst paths run through the
  ripple-carry chains of the statistics sums (0.77 ns a full adder at ss)
  and into loop 1's offset. The routed repair aimed at +0.60 ns stopped at
  +0.164 ns on the router's timing, which reads these paths about 0.2 ns
  worse than the sign-off's, and a repair on the sign-off's extraction took
  its changes back. The goal is listed in `signoff/pending`.
- The compact derivative's setup slack is +0.49975 ns against its goal of
  +0.5 ns at one endpoint, `u_stats.g_channel[0].sum[38]`, after a chain of
  seven full adders; the next endpoint has +0.607 ns. Its first sign-off
  failed there alone. An `a22o_2` in place of the chain's last `a22o_1` read
  slower at that light load (+0.445 ns) and was taken back, and timing
  checks of six other resizes on the path found none over +0.5 ns. The goal
  is listed in `signoff/pending` (r56).
- The gear and metal revisions and the compact derivative miss the
  project's SRAM clock-pin window of 150 ps at ss in `make clocks` (gear: two
  pins of phase store 1 at -0.169 and -0.181 ns; metal: five pins at -0.173
  to -0.229 ns; compact: `u_freq_table` clock 1 at -0.240 ns and
  `u_histogram` clock 0 at -0.192 ns), and the metal revision the 300 ps
  port-register target (0.362 ns); the gear and metal sign-offs pass. `make
  signoff-scripts` fails there for them, so `make signoff` stops at the gear
  revision. The base flow has no SRAM clock trim, which revision B's has.
  The compact derivative's integration tables were written with its failing
  clock report.
- The 100 MHz grade's global routing ends 1,117 tracks over capacity with
  200 edges short, which detailed routing cleared, and synthesis at high
  effort chose a build of 56,184 cells, 29% above the base's. Its setup
  slack fell from +0.143 ns (r55) to +0.082 ns (r56) with the load slew
  step's 17 repeaters, one of them on a branch of its clock tree; the path
  that lost the slack was not traced.
- The compact derivative's hop, FIFO and register regions end at 55 to 58%
  placed density, above the 50% that the floorplan's growth factor of 1.27
  allows; it routes, and its layout check still holds the 57.6% utilization
  of release 1.4's netlist, where the mended one gives 58.6% (r56).
- Three channels now lie nearer the planned 37,000 cells than four (34,100
  against 43,560, r54); the channel count was chosen at trial synthesis and
  is kept.
- No layout on the mended RTL was built a second time from an empty folder,
  no whole `make signoff` was run on them, and only the base, the gear
  revision and the grade had a `--release` run (r56).

- `make signoff` ran its sign-offs three at a time near the machine's
  memory, about 43 of 47 GB in use at the peak (r50), and in r53 the kernel
  ended the base's routing check for want of memory at 42 GB in use. It now
  runs two at a time by default (`SIGNOFF_JOBS`); a whole `make signoff` at
  two was not run.
- The 100 MHz grade's loop stage paths lose up to 0.263 ns to their clock at
  middle arrivals (loop 3, stage 5), where 0.15 ns was the aim; four stage
  rows of loops 1 to 3 are over it, and stage 2 loses nothing. Three trees
  were tried (r44). The limit is a few leaves late at their fastest size
  under branches that balancing sized down; sizing those branches up moved
  the SRAM clock pins out of their windows.
- On the previous RTL the 100 MHz grade's global routing ended with 34 tracks over the adjusted
  capacity where the target is 0, all on edges with free tracks. Across
  seventeen layouts of the grade the figure moved between 8 and 97 with the
  repair behind each change of the tree, and two reserve settings did not
  bring it to zero (r44). Detailed routing ends with no violation.
- The grade's port registers lie within 0.439 ns of their mean at ss, inside
  the sign-off's 500 ps window with macros to which its targets hold it, but
  over the base's own 300 ps.
- The compact derivative's global routing ends with 1,009 tracks of
  overflow (met1 437, met2 18, met3 536, met4 18, at most 3 on one gcell edge)
  where the target is 0 (r48). Sixteen floorplans were judged at global
  route; every one that widened the channels over and under the tables or the
  corridor narrowed another band, and the kept one is the lowest. Detailed
  routing cleared it in seven passes and ends with no violation. The target
  is not a sign-off check, so it stands here and in r48, not in
  `signoff/pending`.
- The derivative's corridor differs from the plan: its raw pins take met3 and
  met1 in turn and it is 152.32 um tall, sized by its wires, where the plan
  gave about 190 um on its pins on met3 alone; with 190 um the loop band's
  channels were 99 and 101 um and detailed routing stalled (r48). A chip that
  moves from the base to the derivative routes the capture bus to met1 pins
  too.
- The derivative's floorplan places the clock gates that `raw_in_valid` and
  `res_ready` enable at their pins, and placement puts them there, but the
  tree builder moves them about 180 and 330 um towards their registers. Held
  at their pins through the tree, one SRAM clock pin came 0.219 ns from its
  tile's mean, outside the 150 ps window, and the skew rose to 0.322 ns (r48),
  so the released layout keeps the tree builder's places. Both budgets stay
  above the Specification's 6.0 ns (9.08 and 6.68 ns).
- The derivative's hold slack at ff is +0.007 ns, on the capture bus's input
  ports into the first pass-through stage, against +0.049 ns in the base. It
  is met, with little margin.
- The derivative's floorplans before the kept one were run on earlier states
  of its floorplan script, and their build folders are gone; their figures in
  r48 are the ones that their logs gave at the time and were not built again.
- The derivative's final stage runs OpenRCX to choose the nets of its slew
  step, since the router's own extraction read 0.68 ns on a net that the
  sign-off read at 0.763 ns (r48); the routed repair itself still works on
  the router's extraction.
- The register gap's density limit of the base is still in fixed
  coordinates (Design review): the base's layout is released with recorded
  checksums and is unchanged; the derivative derives its own from the
  floorplan's edges.
- On the previous RTL revision B's global routing ended with 57 tracks on 55 gcell edges over the
  adjusted capacity before detailed routing, all on edges with free tracks,
  where the target is 0 and r40 had 16 (r51). The clustered flops and the
  setup repair at placement made the placement denser around the clusters;
  lowering the routing reserves on met1 to met3 did not bring the figure to 0
  and cost 0.11 ns of flow setup. Detailed routing ends with no violation.
- Revision B's skew is 0.989 ns at ss in the sign-off against 0.321 ns in the
  base, since its tree is balanced by structure and sizing rather than by
  padding. Its setup (+0.700 ns) and hold (+0.073 ns) are met, and it needs
  816 hold buffers against the base's 1,180.
- Revision B's leaves did not get fuller, as the plan intended: a `clkbuf_8`
  holds the register pins to 0.21 ns at slow only up to about 70 fF, so the
  tree splits clusters over 80 fF in its estimate, and the free-running upper
  wire stayed at r40's (43.5 against 41.7 mm). The saving is in the leaves'
  wire and their smaller buffers (r51).
- The attempts for revision B other than the kept one, and the trials on the
  way, are not kept as flows; their figures are from their logs, the flow's
  clock power estimate and partial sign-off runs (r51). The layouts of r40
  and r41 are superseded, as are the trees tried on them (r40).
- The flow's global routes read the register pins' clock slew higher than
  the routed extraction (60 pins over 150 ps at typical on revision B's
  global routes, none routed), so the slew is judged on the routed figure.
- On the previous RTL the base's global routing ended with 16 tracks over the adjusted capacity (r19, r20),
  on gcell edges that all have free tracks, where the target is 0. The router
  ends its rounds once no edge is short of real tracks, and below about 20
  tracks the figure moves with the layout rather than with any setting that
  was tried. In trials on the same netlist (r33) the cells that the density
  limit at the register gap's mouth pushes out pile up along its east edge;
  extending it east and routing every net again after the repair came
  nearest, at one track beside the histogram SRAM's corner, for 0.14 ns of
  setup at global route, and no trial reached 0, so the flow is unchanged.
  Detailed routing ends with no violation.
- Up to commit 0c3b271, the gear ECO registered the gear window in a flag beside each loop's
  selects, and the gear RTL patch describes the same flags (`gear_window` in
  each loop, set from the counter's next state), so that the sign-off's
  register comparison pairs them (r24 failed equiv and rtl before the patch
  had them; the Design review has the finding).
- Up to commit 0c3b271, the gear ECO added 194 cells with 14 flops where the change order estimates
  about 100 gates and ten flops: the 128 selects are one gate per bit, and a
  window flag in each loop keeps the 1.9 mm from the counter to loop 0 off
  the selects' path.
- The gear revision is stable only with `KP_SHIFT` of at least 4 (and
  `KI_SHIFT` at least `KP_SHIFT` + 3) while `GEAR_LENGTH` is not 0
  (`make loop-stability`, bound 2 sin(pi/18) = 0.347). Below it the loop rings
  as the Specification states. The document Settling of the gear revision compares the settling
  of both revisions on RTL, without noise and at one `KI_SHIFT`.
- Three mutants survive in both revisions and are equivalent, as argued
  in run record r28: 22 (`u_loop0.run_length` never reset), 103 (104 before
  the mends; `step == STEP_ADD` stuck at 1 in the prediction add's enable)
  and 108 (`u_solver.spacing` never reset). The sign-off did not decide them within
  its time limit, so they count as survivors. Mutant 18 (loop 2's top Booth
  digit of -2 dropped) survived until r28, because no channel 2 sample fell
  below -0.75 of full scale; the full-scale bench run now catches it.
- The gear revision's bench holds the sign-off's maximum of twelve runs, so
  its full-scale pass follows the pass-through run (`+test=pass_through
  +full_scale`) rather than standing alone.
- The proof against the RTL rests on 20,000 random cycles for 262 of 22,306
  compare points in the base (r55): the predictor's accumulator and the
  store residual's registers, whose values depend on long sequences.
- Setup and hold slack, power and IR drop rest on the SRAMs' typical-only
  Liberty with the 10% derate of a typical-only view and are estimates; the
  drop is fed at the block's met5 straps.
- Up to commit 0c3b271, the metal revision's slip seen flop was a spare `dfxtp_1` without reset or
  scan, cleared through gates from the synchronized reset and the one
  functional flop outside the scan chains. On the mended RTL it is a scan flop
  in a chain; `clk_core` must still run during the core reset.
- Up to commit 0c3b271, the metal revision's sign-off kept via3, met4, via4 and met5 frozen, not
  li1: the new met1 contacts on spare pins count there as vias on li1,
  although the GDS comparison finds the li1 mask unchanged.
- `SLIP_SEEN`'s rule that a clear wins over a slip in the same cycle cannot
  be exercised, since slips come only while a run is active or closing, when
  no run start, `CLEAR` or core reset meets them; a mutant that reversed it
  would be equivalent. Whether a clear acts in its own cycle or the next one
  cannot be seen at the register port either; the set cycle is checked
  exactly. A second mutant draw on the metal sources (seed 2, outside the
  sign-off) left base-logic survivors 4 and 21 (counter carries that a short
  run cannot reach) and 32 (bit 1 of loop 3's integral term, not decided).
- There is one level, so no flat timing across a hierarchy is needed.
