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
are of the layouts on the mended RTL: the base of r54 with its sign-off of
r55, the grade laid out again and signed off in r56, and the gear and metal
revisions made again as ECOs on the base's routed database, revision B and
the compact derivative, signed off in r57. No release has been named on
them.

All configurations are built on the same frozen outline. The base revision
(revision A) is rebuilt by `make`. The gear revision (`make gear-sources
gear-synth gear-eco`) is the change order's ECO on the base's routed
database, under its freeze, and the metal revision (`make metal-sources
metal-synth metal-eco`), which adds `STATUS.SLIP_SEEN`, a change in metal
only on the same database from its spare cells. Revision B is the
base laid out again from its placed database, with its free-running flops
drawn into one cluster for each leaf and a clock tree built to a written plan
on them (`make b-layout`), with the base's function, pins and logic. The 100
MHz grade is the mended RTL synthesized for `clk_core` at 10.0 ns and laid
out again with the base's floorplan and revision B's tree (`make
f100-layout`), with the base's ports, pins, pin order and outline. The
compact derivative is the base's synthesized netlist laid out again on an
outline of its own (`make compact-layout`), with the base's ports and each
edge's pin order. Run records are in [runs/](runs/).

| Target | Specification | Base (r54, r55) | Gear (r57) | Metal (r57) | Revision B (r57) | 100 MHz grade (r56) | Compact derivative (r57) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, 30 passed; `--release` PASS, 31 passed (r56); `make signoff` PASS, 31 passed (r60) | PASS, 31 passed; `--release` PASS, 32 passed; `make signoff` PASS, 32 passed (r60) | PASS, 31 passed; `--release` PASS, 32 passed; `make signoff` PASS, 32 passed (r60) | PASS, 31 passed; `--release` PASS, 32 passed; `make signoff` PASS, 32 passed (r60) | PASS, 31 passed; `--release` PASS, 32 passed; `make signoff` PASS, 32 passed (r60) | PASS, 31 passed; `--release` PASS, 32 passed; `make signoff` PASS, 32 passed (r60) |
| setup slack, ss, `func` | at least 0 at 12.0 ns (the grade at 10.0 ns); revision B and the compact derivative +0.5 ns | +0.382 ns, an estimate | +0.244 ns, an estimate | +0.382 ns, an estimate | +0.515 ns, an estimate | +0.082 ns, an estimate | +0.607 ns, an estimate |
| setup slack, ss, `shift` | at least 0 | +6.941 ns | +6.941 ns | +6.941 ns | +6.528 ns | +6.606 ns | +6.544 ns |
| hold slack, every mode and corner | at least 0 | +0.066 ns, an estimate | +0.093 ns, an estimate | +0.066 ns, an estimate | +0.063 ns, an estimate | +0.051 ns, an estimate | +0.082 ns, an estimate |
| port registers from their mean, ss | as the limits | 0.228 ns | 0.232 ns | 0.229 ns | 0.335 ns | 0.450 ns | 0.095 ns |
| clock slew at typical | at most 150 ps | 127 ps | 134 ps | 127 ps | 139 ps | 135 ps | 125 ps |
| `clk_core` insertion delay at ss, mean |  | 5.09 ns | 5.10 ns | 5.09 ns | 3.66 ns | 4.69 ns | 5.22 ns |
| static IR drop, typical, 4 mW per SRAM | 3% per rail | 0.065%, an estimate | 0.065%, an estimate | 0.065%, an estimate | 0.065%, an estimate | 0.072%, an estimate | 0.061%, an estimate |
| power at the workload, typical | reported; revision B's clock power at most 8.56 mW | 125.9 mW (clock 11.42 mW), an estimate | 126.5 mW (clock 11.45 mW), an estimate | 125.9 mW (clock 11.42 mW), an estimate | 124.2 mW (clock 8.54 mW), an estimate | 150.1 mW (clock 13.28 mW), an estimate | 126.6 mW (clock 11.89 mW), an estimate |
| cells | nearest 37,000 with `CHANNELS` set; at most 74,000 times the size ratio | 43,552 synthesized, 64,166 placed | 43,786 synthesized, 64,857 placed | 43,293 synthesized (the proof's reference), 64,166 placed (the base's cells) | 43,552 synthesized, 64,004 placed | 56,184 synthesized, 76,723 placed | 43,552 synthesized (the base's netlist), 63,319 placed |
| DRC, LVS, routing, antennas | clean | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations |
| coverage | 90% lines and branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches | 99.4% lines, 99.2% branches |
| mutants | 26 of 30, 14 of 20 in control | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 | 96.7% of 30, 90% of 20 |
| SRAM clock pins against their tile's mean flop arrival (`make clocks`) | within 150 ps | pass at every corner | pass at every corner | pass at every corner | pass at every corner | pass at every corner, the table ports in their one-sided window | pass at every corner |
| port registers from their mean (`make clocks`, ss) | at most 300 ps (500 ps for the grade) | 0.174 ns | 0.177 ns | 0.175 ns | 0.231 ns | 0.398 ns | 0.133 ns |
| global-route overflow before detailed routing | 0 | 37 tracks, all on edges with free tracks: missed | the base's routes; the ECO's 1,158 rerouted nets routed with 0 violations | the base's routes; the change's 34 nets routed on met1 to met3 with 0 violations | 18 tracks: missed | 1,117 tracks, 200 edges short: missed; detailed routing cleared it | 132 tracks, at most 2 on one gcell edge: missed; detailed routing cleared it |
| equivalence (sign-off) | proved | against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 263 of 22,348 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 261 of 22,309 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 267 of 22,306 points, which rest on 20,000 random cycles | against synthesis proved; against the RTL proved but for 262 of 22,306 points, which rest on 20,000 random cycles |
| ECO rules (sign-off `[frozen]` and goals) | gear: clock tree, macros and pins frozen, at most 300 cells moved; metal: metal only | | clock tree, pins, pin order, outline, ports and placement kept but for the ECO's 19 own cells; 1 cell moved, 692 added, 4 removed, 10 resized | base layers, clock tree, pins, pin order, outline and ports kept, via3, met4, via4 and met5 unchanged; 0 cells added, removed, resized or moved; 34 nets rerouted | | | |
| throughput per channel, hop interval, records per hop | 83.33 Msps, 64, 1.0 | 83.333 Msps, 64, 1.0 in every configuration (100 Msps at 10.0 ns for the grade) |  |  |  |  |  |

Setup and hold are estimates, as power and IR drop are: the paths through the
SRAMs are timed on their typical-only Liberty with the 10% derate of a
typical-only view. The design is signed off: one `make signoff` from a
clean clone of 73cc552 with an empty build folder ran every step and script
of its recipe, built the six layouts to their recorded checksums and gave
SIGNOFF PASS for each of the six configurations, every script passing and
every case failing as intended (run record r60).
Revision B and the compact derivative meet their own setup goal of +0.5 ns
since their capture registers under it, at the ends of the statistics sums'
ripple-carry chains and loop 1's offset, are clocked through a buffer of their
own (r57), and revision B still meets its clock power goal (8.54 mW against
8.56 mW). The gear and metal revisions keep the base's tree, so their SRAM
clock pins and port registers pass the project's own clock report (`make
clocks`); the compact derivative's two early SRAM clock pins have a buffer of
their own.

The GDS, DEF, routed netlist and SPEF of each layout have their checksums in
run records r55 (base), r56 (grade) and r57 (gear, metal, revision B,
compact derivative). On clean clones of b1b3c4e (run record r59) and
73cc552 (r60) with an empty build folder, `make signoff` built all six
layouts to those GDS, DEF and netlist checksums, and in r60 to those SPEF
checksums too. The abstract and Liberty views of each
configuration are committed under `views/` and compared with the rebuilt
ones by each sign-off.

The metal change's picture (`doc/abiu_pca_metal_change.png`, `make
metal-picture`, a generated file) shows its rerouted nets and spare cells
over the routed layout of r57.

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

On the mended RTL the design is signed off by one whole `make signoff`
(r60).

The logic adds about 1,100 cells to each loop and makes four channels 6,560
cells from the planned 37,000 where three are now 2,900 from it (r54); the
block keeps the four channels that trial synthesis chose. The documents also
gained what the Interface left open (the slip threshold's cycle, the clear's
order, the status bits' timing, unused bits, the broadcast window during a
run, the core addresses, the capture data in reset and the beats taken while
ready is low).

## Store residual bins in the bench

The full-scale run of the testbench ends with a pass that sets each
channel's amplitude to the middle of one store residual bin (leading one of
`yi` at 27, 28 or 29 and mantissa 0 to 31, 96 bins), so that each of the 32
ratios *R* of the loop's table enters a stored phase at three shifts, which
the register port reads against the model. A monitor of the reference model
counts a bin only at a settled close whose residual had `E >>> 12` not 0;
missed bins are given again in up to two more passes, and the run fails
unless all 96 are reached (`+skip_bin=N` leaves one out, and the run then
fails). A ratio of mantissa 22 changed from 96 to 97 fails the run at 12 ns
and at 10 ns (run record r58), and each of the 32 ratios changed by one step
up or down, 64 changes, fails it at 12 ns (run record r59).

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
`build/flow`. `make gear-sources gear-synth gear-eco gear-equiv` applies the gear change
order to a copy of the sources, synthesizes it as the proof's reference, makes
the change as an ECO on the base's routed database in `build/gear` under the
change order's freeze (the base's gates found by their structure and
function, the new flops on existing clock leaves and scan chains, only new
and resized cells placed), and proves the ECO's netlist equal to the patched
RTL; `make gds views BUILD=build/gear` writes its GDS and views. `make
metal-sources metal-synth metal-eco metal-equiv` makes the metal change in
`build/metal` from the base's spare cells, routed on met1 to met3 with every
other wire held, and proves it equal; `make metal-taps metal-taps-cases`
checks the patch's taps against their intended functions, and `make
metal-layers metal-layers-cases` the masks that differ from the base's GDS.
The rules that laid both revisions out from their patched sources by the
base's flow are kept in `eco/gear/gear_layout.mk` and
`eco/metal/metal_layout.mk`, which the Makefile does not include, and run at
commit 509cd3a. `make b-layout` lays out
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

- The metal change drives wires of up to about 400 um between the hop
  clusters and the register read logic from drive-2 spare cells, and its
  first form failed the slew limit at ss on 22 pins (up to 1.19 ns, r57).
  The second form relays each long run through a cell in each cluster on the
  way and taps strongly driven copies; its worst such pin is 0.688 ns at ss on the sign-off's parasitics (a `nor2` input on the register read tap).
  In hop cluster 1 the held wires shut in the inverters' outputs, so two
  `nand2` cells with both inputs on one net serve as inverters there. The
  change takes 18 of the hop clusters' 44 spare gates, among them all of
  cluster 0's inverters and `nor2` cells, and one of their eight spare
  flops; a later metal change near the register file meets the same
  distances with fewer cells.
- Revision B's four and the compact derivative's one capture register under
  +0.5 ns, and the derivative's two early SRAM clock pins, are named by
  instance in `flow/abiu_pca_b/load_slew.tcl` and
  `flow/abiu_pca_compact/load_slew.tcl` (r57); a layout built from another
  netlist or placement must find its own.
- The 100 MHz grade's global routing ends 1,117 tracks over capacity with
  200 edges short, which detailed routing cleared, and synthesis at high
  effort chose a build of 56,184 cells, 29% above the base's. Its setup
  slack fell from +0.143 ns (r55) to +0.082 ns (r56) with the load slew
  step's 17 repeaters, one of them on a branch of its clock tree; the path
  that lost the slack was not traced. Its port registers lie within 0.450 ns
  of their mean at ss in the sign-off, inside its 500 ps window but over the
  base's own 300 ps. The skew that its loop stages lose to their clock was
  measured only on the previous RTL's layouts (r44).
- The compact derivative's global routing ends 132 tracks over capacity, at
  most 2 on one gcell edge, which detailed routing clears (r56). Its hop,
  FIFO and register regions end at 55 to 58% placed density, above the 50%
  that the floorplan's growth factor of 1.27 allows, and its layout check
  still holds the 57.6% utilization of release 1.4's netlist, where the
  mended one gives 58.6% (r56).
- The derivative's corridor differs from the plan: its raw pins take met3 and
  met1 in turn and it is 152.32 um tall, sized by its wires, where the plan
  gave about 190 um on its pins on met3 alone. A chip that moves from the
  base to the derivative routes the capture bus to met1 pins too.
- The derivative's final stage runs OpenRCX to choose the nets of its slew
  step, since the router's own extraction reads slew lower than the
  sign-off's; the routed repair itself works on the router's extraction.
- The base's density limit at the register gap's mouth is in fixed
  coordinates (Design review); the derivative derives its own from the
  floorplan's edges.
- The base's global routing ends 37 tracks over the adjusted capacity (r54),
  and revision B's 18 (r56), all on gcell edges with free tracks, where the
  target is 0. Detailed routing ends with no violation. Trials on an earlier
  netlist (r33) found no setting that brought the base's figure to 0.
- Revision B's skew is 0.980 ns at ss in the sign-off against 0.393 ns in
  the base, since its tree is balanced by structure and sizing rather than by
  padding; its setup (+0.515 ns) and hold (+0.063 ns) are met (r57).
- Revision B's leaves are not fuller than the base's plan intended: a
  `clkbuf_8` holds the register pins to 0.21 ns at slow only up to about
  70 fF, so the tree splits clusters over 80 fF in its estimate, and the
  free-running upper wire is not shorter; the saving is in the leaves' wire
  and their smaller buffers (r51).
- The flow's global routes read the register pins' clock slew higher than
  the routed extraction, so the slew is judged on the routed figure.
- Three channels now lie nearer the planned 37,000 cells than four (34,100
  against 43,560, r54); the channel count was chosen at trial synthesis and
  is kept.
- The project's timing path report (`scripts/timing_paths.tcl`) runs in
  `make signoff` for the 100 MHz grade only (`make f100-timing`). Run by
  hand on every endpoint of each of the six layouts (r60), it classed every
  path, but the timer gave no hold path in `func` to the scan flops' `SCE`
  pins (7,177 of the base's 25,040 setup endpoints); why was not looked
  into.
- The gear ECO registers the gear window in a flag beside each loop's
  selects, and the gear RTL patch describes the same flags (`gear_window` in
  each loop, set from the counter's next state), so that the sign-off's
  register comparison pairs them (Design review). It adds 195 cells with 14
  flops where the change order estimates about 100 gates and ten flops: the
  128 selects are one gate per bit, and a window flag in each loop keeps the
  1.9 mm from the counter to loop 0 off the selects' path. Its repair then
  adds about 500 buffers (r57).
- The gear revision is stable only with `KP_SHIFT` of at least 4 (and
  `KI_SHIFT` at least `KP_SHIFT` + 3) while `GEAR_LENGTH` is not 0
  (`make loop-stability`, bound 2 sin(pi/18) = 0.347). Below it the loop rings
  as the Specification states. The document Settling of the gear revision compares the settling
  of both revisions on RTL, without noise and at one `KI_SHIFT`.
- Three mutants survive in both revisions and are equivalent, as argued
  in run record r28: 22 (`u_loop0.run_length` never reset), 103
  (`step == STEP_ADD` stuck at 1 in the prediction add's enable) and 108
  (`u_solver.spacing` never reset). The sign-off did not decide them within
  its time limit, so they count as survivors.
- The gear revision's bench holds the sign-off's maximum of twelve runs, so
  its full-scale pass follows the pass-through run (`+test=pass_through
  +full_scale`) rather than standing alone.
- The proof against the RTL rests on 20,000 random cycles for 262 of 22,306
  compare points in the base (r55): the predictor's accumulator and the
  store residual's registers, whose values depend on long sequences.
- Setup and hold slack, power and IR drop rest on the SRAMs' typical-only
  Liberty with the 10% derate of a typical-only view and are estimates; the
  drop is fed at the block's met5 straps.
- The metal revision's slip seen flop is a spare `dfxtp_1` without reset or
  scan, cleared through gates from the synchronized reset, and the one
  functional flop outside the scan chains; `clk_core` must run during the
  core reset.
- The metal revision's sign-off keeps via3, met4, via4 and met5 frozen, not
  li1: the new met1 contacts on spare pins count there as vias on li1,
  although the GDS comparison finds the li1 mask unchanged.
- `SLIP_SEEN`'s rule that a clear wins over a slip in the same cycle cannot
  be exercised, since slips come only while a run is active or closing, when
  no run start, `CLEAR` or core reset meets them; a mutant that reversed it
  would be equivalent. Whether a clear acts in its own cycle or the next one
  cannot be seen at the register port either; the set cycle is checked
  exactly.
- The store residual bins of leading one 30 (`yi` of at least 2^30, which
  only clipped samples give, at mantissa 13 at most) are reached only in bin
  30/0, in the full-scale dwells, so that shift's select is tested for that
  bin alone (r58).
- There is one level, so no flat timing across a hierarchy is needed.
