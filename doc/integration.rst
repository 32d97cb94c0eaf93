Integration notes
=================

``abiu_pca`` is delivered as one hard block with its GDS, LEF abstract,
Liberty views for the three corners, the routed netlist, SPEF for each corner
and the SDC of each mode. ``make views`` builds them from the routed database.
The abstract and the Liberty views are also kept in the repository, in
``views/abiu_pca`` for the base revision, ``views/abiu_pca_gear`` for the
gear revision, ``views/abiu_pca_metal`` for the metal revision and
``views/abiu_pca_b`` for revision B, and the sign-off checks them against the
views just built.
This page lists what the chip level must provide and what it can rely on. Its
tables are written by ``make integration-tables`` from the abstract, the
Liberty views and the clock reports of the base revision.

Every configuration is laid out on the RTL of the three mends of run record
r54: the base in r54, the 100 MHz grade in r56, and the gear and metal
revisions as ECOs on the base's routed database, revision B and the compact
derivative in r57. Revision B's tree
figures below come from its layout of r51 on the previous RTL, where the plan
was judged.

Placement at the chip level
---------------------------

The block sits between the digital down-converter (west) and the capture
memory controller (east). Its pins are on the edges named in the
Specification: samples, hop events and the capture bus input on the west
edge, results and the capture bus output on the east edge, the register port
on the north edge, clocks, resets and scan on the south edge. The capture bus
pins take the northern part of the west and east edges, so a straight channel
north of the block's macro rows carries the bus from neighbour to neighbour.

Signals use li1 to met4 inside the block. met5 carries only the block's power
straps, so the chip grid joins the block on met5 and must not route signals
over it on met5. The abstract blocks every layer from nwell to met5 over the
whole outline.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Pins sit on the routing tracks of their layer, so the step between
neighbouring bits is a whole number of tracks and varies along a bus. The
mean pitch is the span divided by the number of steps.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which feed the cells'
rails and the SRAMs' ``vccd1`` and ``vssd1``. Both are horizontal met5
straps across the full width of the block.

.. include:: integration_tables.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

The static drop limit of 3% per rail at the typical corner is the share of the
block in the chip's budget, and counts from the block's met5 straps. The chip
grid's own drop to those straps adds to it and must be budgeted at the chip
level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - ``clk_core``
     - 83.33 MHz in operation, 25 MHz in scan shift. Its tree inside the block
       starts at the pin.
   * - ``clk_reg``
     - 25 MHz, asynchronous to ``clk_core``. Both clocks must run while
       either reset is released.
   * - ``rst_core_n``
     - Asserted low for at least 120 ns. It may be asserted at any time; it
       is released inside the block through a two-stage synchronizer.
   * - ``rst_reg_n``
     - Asserted low for at least 320 ns, released through a two-stage
       synchronizer on ``clk_reg``.
   * - ``test_mode``, ``scan_en``
     - Held low in operation. In scan shift both are high and both clocks run
       at 40 ns.

Either reset may be applied alone. The Interface states what each does to
the ports, in particular to a register-port transfer in progress.

The insertion delay below runs from the clock pin to the clock pins of the
block's flops, from the routed layout with the parasitics of each corner. The
Liberty views carry this delay as clock-tree path arcs of ``clk_core``
and ``clk_reg``, so that the chip's clock tree can be balanced against the
block's registers.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Clock tree
----------

``clk_core`` enters at its pin in the south pin gap (723, 0 um) and runs as
a single trunk to its root, a ``sky130_fd_sc_hd__clkbuf_16`` placed in the
centre of the loop band at (1335, 817 um). Three cells come ahead of the
root: a ``clkbuf_16`` beside the pin, the ``clkbuf_8`` pin buffer, and a
``clkbuf_16`` at (958, 78 um) that drives the last 1,144 um of the trunk's
1,452 um. Below the root, 1,751 buffers (``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16``) form a balanced tree over the whole die, and the tree has
168 mm of wire in all. Its first seven levels fan out by two or less, with
branches of up to 970 um, and its 1,432 leaf buffers drive 4.4 flops each. The
16 SRAM clock pins are sinks of the same tree. Every one of the 6,324 flops
is 13 to 15 cells below the pin.

The 33 clock gates (``sky130_fd_sc_hd__sdlclkp_1``, ``_2`` and ``_4``) are
10 to 13 cells below the pin, beside the registers that they drive. There
are four in each loop, four in the statistics unit, eight in the result
FIFO, two in the pass-through, two in the register file and one on the
predictor's product register. Each gate drives a subtree of its own with 5
to 92 buffers in two to four levels, and together the gates clock 3,488
flops. The tree is balanced by delay, with the gate counted as one of the
cells on its path (0.27 to 0.44 ns at slow), so gated and free-running flops
are both 13 to 15 cells below the pin (14.4 and 13.8 on average).

The insertion delay is set by that depth. At the slow corner the cells
average 0.35 ns each (0.21 to 0.46 ns by level), and the wire's own delay
adds only 0.19 ns on the way to a flop. Of that, 0.07 ns is the
``sky130_fd_sc_hd__buf_2`` that the constraints assume drives the pin. Wire
capacitance appears in the cells' delay instead. The cell that drives the
long run of the trunk takes 0.43 ns, and the buffers six and seven cells
below the pin, which drive the longest branches, take 0.43 to 0.46 ns,
against 0.33 to 0.37 ns at the leaves. Because the delay is almost all cell delay, it scales between
corners as the cells do, and the slow corner's 5.15 ns is 1.83 times the
typical corner's 2.82 ns. ``clk_reg`` is built in the same way, with 7 cells
to each of its 142 flops and its root in the register gap at
(1004, 1383 um), which gives 2.29 ns at slow and 1.27 ns at typical.

The table splits the insertion delay of ``clk_core`` into its parts. The
figures come from ``scripts/clock_tree.tcl`` (``make clock-tree``) on the
released base layout of run r30 (commit 1e1516e), timed with the SPEF of
each corner. The latest flop is ``u_loop2.cap_error[19]`` at slow and
``u_loop2.inphase_carry[11]`` at typical. The wire's length from the root
to a flop is 2,971 um on average, and the longest is 4,783 um, to the
pass-through's first valid flop.

.. list-table:: Insertion delay of ``clk_core`` in ns, from the pin to the flops
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Part
     - Slow, mean
     - Slow, latest flop
     - Typical, mean
     - Typical, latest flop
   * - Pin to the root's input (three cells and the trunk)
     - 1.019
     - 1.019
     - 0.570
     - 0.570
   * - Buffers from the root down
     - 3.859
     - 3.795
     - 2.096
     - 2.234
   * - Clock gates
     - 0.191
     - 0.356
     - 0.097
     - 0.000
   * - Wire below the root
     - 0.081
     - 0.108
     - 0.058
     - 0.081
   * - Insertion delay
     - 5.150
     - 5.279
     - 2.821
     - 2.885

Clock tree, revision B
----------------------

Revision B is the base revision laid out again from the same placed database
with a ``clk_core`` tree built to a written plan rather than by the tree
builder's own choice of topology. The function, pins, ports and macros are
those of the base revision (revision A), and the chip can take B in A's
place. Its own placement stage draws the free-running flops of the base's
placement into clusters, one for each leaf of the tree (Placement for the
clock, below). The tree is built by ``flow/abiu_pca_b/tree.tcl`` with the
settings of ``flow/abiu_pca_b/settings.tcl`` and revision B's own
``flow/abiu_pca_b/clustered.tcl`` (``make b-layout``).

The plan starts from what limits the base tree (run record r38). Its top
levels fan out by two, so reaching 6,324 flops from one root takes 13 to 15
cells at about 0.35 ns each. A ``clkbuf_16`` at the slow corner takes about
0.45 ns with 100 fF on its output and about 0.75 ns with 400 fF, while the
wire of the clock nets is almost free of delay (1 mm of met3 adds about
70 ps). A shallow tree of well loaded buffers is therefore faster than a deep
tree of lightly loaded ones, and it has fewer cells to switch.

Every register is the same number of cells below the pin, so the tree is
balanced first by its structure:

.. list-table:: Levels of ``clk_core`` in revision B, from the pin to the registers
   :header-rows: 1
   :widths: 18 24 58

   * - Level
     - Cells
     - Role
   * - 1
     - pin buffer, ``clkbuf_16``
     - Beside the pin in the south pin gap (728, 23 um), driving the 1.4 mm
       trunk to the centre of the loop band.
   * - 2
     - root and three copies
     - At the centre of the loop band (1338, 815 um), all four on the trunk,
       each driving at most 400 fF.
   * - 3
     - 7 branch buffers
     - Each at the centre of its inputs, driving up to eight inputs on up to
       400 fF.
   * - 4
     - 8 branch buffers, 37 clock gates
     - Over the free-running branches one more level of buffers. Beside them
       stand the 33 gates and 4 copies of them. Each gate sits at the centre
       of its own branch buffers, so that a gate's branch carries its
       buffers and is still when the gate is closed. A gate is copied where
       its branches need more than 120 fF or four inputs.
   * - 5
     - 74 branch buffers
     - Over the leaves of one domain, up to eight leaves on up to 250 fF.
   * - 6
     - 446 leaf buffers
     - Up to 32 registers of one domain on up to 120 fF, for 150 ps at the
       register pins at the typical corner; each SRAM clock pin on a leaf of
       its own.

A leaf's load follows from the 150 ps clock slew allowed at the register
pins at the typical corner. A ``clkbuf_8`` reaches 150 ps at about 120 fF
there, which is 32 flops (1.7 to 2.4 fF each) on about 300 um of wire. The
loads are estimated from a minimum spanning tree over each group's pins at
0.2 fF/um. The spare flops of the spare clusters remain sinks, so that a
later metal change can use them.

The loads within a level still differ, so each level is then sized, from the
leaves up, to the delay that its strongest size reaches at nine tenths of the
level. Each cell takes the smallest buffer (or a clock delay cell) that keeps
its mean delay to the registers below it within that target, leaves within
0.24 ns of slew at the slow corner (0.21 ns since the clustered placement,
below). This is done on the placement's parasitics and again on the global
routes. After detailed routing, on the
routed extraction, each SRAM clock pin's leaf is sized to the mean arrival at
its tile's flops, and a leaf whose port registers lie more than 150 ps from
the mean of all port registers is sized back towards it. Where a leaf alone
cannot get there, a cell is placed ahead of it. Nine leaves of port
registers have such a cell and sit seven cells below the pin. The routed
repair of the base flow leaves such a tree as it is, so the trims are done
by the flow's own stage.

The tree as built, from ``make clock-tree BUILD=build/b``, against the plan's
estimate, the base and the first layout of revision B (run record r40), which
the clustered placement of run record r51 superseded:

.. list-table:: ``clk_core`` of revision B against revision A
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Revision A
     - Plan's estimate
     - Revision B, r40
     - Revision B, r51
   * - Cells from the pin to a register
     - 13 to 15
     - 6
     - 6 (7 for 164 flops)
     - 6 (7 for 239 flops)
   * - Buffers under the root
     - 1,751
     - about 490
     - 544
     - 542
   * - Registers per leaf buffer
     - 4.4
     - about 14.5
     - 14.7
     - 15.1
   * - Clock gates
     - 33
     - about 80 with copies
     - 37 with copies
     - 37 with copies
   * - Clock wire
     - 168 mm
     - not estimated
     - 161 mm
     - 141 mm
   * - Insertion delay at slow, mean (range)
     - 5.150 ns (5.011 to 5.279)
     - about 3.6 ns
     - 3.333 ns (2.873 to 3.608)
     - 3.423 ns (2.894 to 3.774)
   * - Insertion delay at typical, mean (range)
     - 2.821 ns (2.752 to 2.885)
     -
     - 1.831 ns (1.558 to 1.999)
     - 1.874 ns (1.569 to 2.091)
   * - Port registers from their mean, slow
     - 0.126 ns
     -
     - 0.190 ns
     - see the clock tables below
   * - Clock power at the workload, typical
     - 10.13 mW (r38)
     - 7.59 mW at most
     - 8.96 mW (r41)
     - 7.36 mW (r52)

The plan placed the gates directly over their leaves. Built so, the tree
had 92 gates with their copies, and the free-running upper levels had to
reach every copy across the die, which cost more wire that never stops than
the gates saved. The gates now stand one level higher, over their own branch
buffers (run record r40).

The skew of revision B is larger than the base's (0.880 ns at slow against
0.268 ns), because the tree is balanced by structure and sizing rather than by
padding. The chip's tree balances to the mean insertion delay of the block's
registers. The port timing of the Liberty views of revision B, in the tables
below, already counts from that mean, as the constraints do.

.. include:: integration_tables_b.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Placement for the clock
~~~~~~~~~~~~~~~~~~~~~~~

The first layout of revision B (run records r40 and r41) reused the base's
placement and drew 8.96 mW of clock power at the workload, against at most
7.59 mW. The sign-off's power of each tree cell, split by what the cell drives
(``make b-clock-power`` with ``CLOCK_POWER_MEASURED`` set to the sign-off's
``power/instances.tsv``), gives 8.44 mW to the free-running part and 0.52 mW
to the gates and everything behind them. The free-running leaves take 2.10 mW
internal and 3.36 mW switching on 6.58 pF of wire and 5.93 pF of pins, the
levels above them 0.69 and 2.29 mW on 7.11 pF of wire. A leaf's internal power
follows its size, not its load: 14.3 uW for a ``clkbuf_16``, 7.5 uW for a
``clkbuf_8`` at typical. The pins and the flops do not move, so the saving
must come from the leaf wire, the number of leaves and their size.

Revision B therefore has a placement stage of its own (``make b-place``),
which starts from the base's placed database and keeps its scan chains:

1. The free-running flops of each clock are cut into clusters of about 24 by
   the tree's own bisection, on count alone.
2. Each flop is moved towards its cluster's centre by half its distance, at
   most 40 um. Flops with less than 0.3 ns of setup slack at placement stay
   where they are, and so do the spare flops. Legalization follows, then the
   base's setup repair. A move of 40 um adds at most 80 um of data wire, about
   10 ps at the slow corner.
3. The tree stage builds one leaf on each cluster, split only where it is
   over 32 registers or 120 fF, and the leaves take at most a ``clkbuf_8``.
4. The register pins are held to 0.21 ns of clock slew at slow on the routed
   extraction, as in the 100 MHz grade.

The estimate of each lever, before the first run, comes from the tree-stage
placement of r40 with the flops moved as in step 2 before legalization
(``scripts/leaf_estimate.py``; leaf wire taken as the spanning tree over the
pins, which matched r40's routed leaf wire within 3%):

.. list-table:: Clock power levers of revision B, estimated against r40 (8.96 mW)
   :header-rows: 1
   :widths: 34 40 26

   * - Lever
     - Figure, r40 to plan
     - Clock power
   * - Flops drawn to their clusters
     - free-running leaf wire 43.7 to 27.8 mm, 6.58 to 4.19 pF
     - -0.64 mW
   * - Fuller leaves
     - free-running leaves 200 to 147 (14.2 to 19.3 flops each), branches
       over them 27 to 22, their wire 17.7 to 14.1 mm
     - -0.77 mW (leaf buffers -0.50, branch wire -0.16, branch buffers
       -0.07, leaf inputs -0.04)
   * - Both
     - 
     - -1.41 mW, 7.55 mW
   * - Leaves of ``clkbuf_8`` at most
     - 147 leaves at 7.5 uW, against about 9.4 uW each in r40's mix
     - -0.28 mW
   * - All three
     - 
     - -1.69 mW, about 7.27 mW

The first two levers, which r40's plan named, reach only 1.41 mW against the
aim of 1.6 mW, so the third is needed. It is taken only because the clustered
leaves carry about 70 fF at the median and 100 fF at the 90th percentile in
the estimate, within the 120 fF that a ``clkbuf_8`` drives in 150 ps. Leaves
over that are split by the tree. The buffers fall from 544 to about 490, and
the flops per leaf driver rise from 14.7 to about 16.8 over all leaves. The
insertion delay grows by the ``clkbuf_8``'s slower edge, about 0.1 ns at slow.

Each attempt is judged at the tree stage and on the global routes on every
figure that the flow can read there: the clock power estimate (``make
b-clock-power``, scaled to the sign-off by 0.956 at the tree stage, 0.914 on
the global routes and 0.987 on the router's extraction, the ratios that r40's
layout gave against its sign-off power run), setup and hold after repair (the
flow reads setup about 0.2 ns below the sign-off, r41), insertion delay at
slow, buffers, flops per leaf, clock slew at the register pins at typical and
global-route overflow. Only an attempt that meets all of them is routed, and
its power is confirmed by the sign-off's power check.

The plan above was written before the first run. Six attempts were judged
this way (run record r51), and the kept one differs from the plan in four
points, each forced by a figure that the flow read:

* Clusters of about 20, not 24, since a ``clkbuf_8`` holds the register pins
  to 0.21 ns at slow only up to about 70 fF, which 20 clustered flops and
  their wire come to.
* The flops move to the free sites nearest their cluster's centre and
  legalization moves the other cells aside. Moving into free space alone
  (attempt 4) shortened the clusters' wire by 19%, not half, and saved
  0.25 mW.
* Setup is repaired at placement to a margin of 1.0 ns. The cells moved
  aside lengthened the loops' stage 4 paths, which read +0.456 ns at
  sign-off with the base's margin of 0 (attempt 3).
* A flop may move up to 120 um, not 40. At 80 um the clusters kept flops
  that stretched their leaves, so that more of them were split at 80 fF
  (attempt 5, 7.62 mW).

Only the clustered leaves take a ``clkbuf_8`` at most, within 80 fF in the
tree's estimate. The leaves behind the gates keep the full range, since
capping them as well broke the pin slew on 240 registers (attempt 1). The
loops' leaves are not trimmed to their mean, since the trims added about 90
cells (attempt 2).

.. list-table:: Clock power of revision B against the plan
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r40
     - Plan
     - r51
   * - Free-running leaf wire
     - 44.8 mm, 6.58 pF
     - 27.8 mm, 4.19 pF
     - 21.7 mm, 3.32 pF
   * - Free-running leaves, flops each
     - 207, 14.4
     - 147, 19.3
     - 199, 15.0
   * - Free-running upper wire
     - 41.7 mm, 7.11 pF
     - 3.6 mm less over the leaves
     - 43.5 mm, 7.53 pF
   * - Clock power at the workload, sign-off
     - 8.96 mW
     - about 7.27 mW
     - 7.36 mW (r52)

The leaf wire fell further than planned, but the leaves did not get fuller,
because a ``clkbuf_8`` holds the register pins to 0.21 ns only up to about
70 fF, and the upper wire did not shrink. The saving came from the leaf wire
and from the leaves' smaller buffers.

Revision B has the pins, supplies and outline of the base revision. Its
abstract differs from the base's only in the antenna figures of the pins,
which follow the routing. Its port timing, from its own Liberty views
(``make integration-tables BUILD=build/b TABLE_OUT=doc/integration_tables_b.rst``),
is that of its layout of r57. The Liberty view's load index at typical starts
at 26.8 fF there, so the 20 fF column extends that table along its first
segment:

.. include:: integration_tables_b.rst
   :start-after: .. begin ports
   :end-before: .. end ports

Timing budgets at the boundary
------------------------------

Every budget counts from the mean clock arrival at the block's port
registers, as the Specification's budgets state. An input delay is the time
that the chip level takes outside the block (4.8 ns from the clock to a sample
at the block's pin, for example), and the block uses the rest of the period.
An output delay is the time left to the chip level after the block's pin.
Inputs are assumed to be driven by a ``sky130_fd_sc_hd__buf_2`` and each
output to drive 20 fF.

The capture bus crosses the block in exactly two register stages on
``clk_core``, so ``raw_out_*`` is ``raw_in_*`` two cycles late.

The tables below give what the Liberty views ask of each port. The figures
are taken against the clock at the block's clock pin, so they contain the
insertion delay: setup times are negative and hold times are long. A chip
clock tree that is balanced against the block's registers cancels both. The resets and ``scan_en`` have a setup (recovery)
check only, because their assertion is asynchronous, and ``test_mode`` has no
timing arc, because it is held at 0 in operation.

.. include:: integration_tables.rst
   :start-after: .. begin ports
   :end-before: .. end ports

Input ports into clock gates
----------------------------

Two inputs reach the enable of a clock gate through logic alone, with no
register between. ``raw_in_valid`` enables the gate of the first pass-through
stage (``u_pass.u_first_gate.u_cell``), and ``res_ready`` the gate of the
result FIFO's head entry (``u_fifo.u_head_gate.u_cell``). A gate's latch is
open while its clock is low, so the enable must be settled before the
rising edge at the gate's clock pin. Each gate stands above the subtree that
it drives, higher in the ``clk_core`` tree than the registers, and its clock
arrives about 1.4 to 1.5 ns before the mean arrival at the block's
registers. The input delays count from that mean. On these two paths the
block therefore keeps that much less of the cycle than on a path that ends at
a register.

The neighbour may use the input delay plus the setup slack of the path into
the enable, and no more. This budget counts from the mean arrival, as the
Specification's budgets do, and holds for a chip tree that is balanced to the
block's mean insertion delay. In the base, gear and metal revisions both
paths have more than 1.1 ns of slack, in revision B more than 1.6 ns, and in
the compact derivative more than 1.4 ns. In the 100 MHz
grade they are among the block's worst setup paths and leave about 0.25 ns
over the Specification's 6.0 ns. The chip should not count on more
than the Specification's delay at these two pins.

The tables list every input port whose fan-out reaches the enable (``GATE``)
of a clock gate in ``func``, at the slow corner with the extracted parasitics
of the final layout. The gate's clock is the middle of its early and late
arrival at the gate's clock pin. The mean arrival is taken in the same way at
the register from which the constraints count the port delays, which is the
register nearest the mean of ``clk_core``. The slack is that of the worst
setup path from the port to the enable, with the 5% OCV derate and 0.36 ns of
uncertainty, and the last column is the input delay plus that slack. The
tables are written by ``make port-gates`` (``scripts/port_gates.tcl``),
with ``PORT_GATES_OUT=doc/port_gates_base.rst`` for the base revision and
``PORT_GATES_OUT=doc/port_gates_f100.rst``, ``BUILD=build/f100`` and the
grade's SDC and settings, as ``flow/abiu_pca_f100/f100.mk`` passes them, for
the grade.

The base revision at 83.33 MHz:

.. include:: port_gates_base.rst

The gear revision (``BUILD=build/gear``, ``PORT_GATES_OUT=doc/port_gates_gear.rst``):

.. include:: port_gates_gear.rst

The metal revision (``BUILD=build/metal``, ``PORT_GATES_OUT=doc/port_gates_metal.rst``):

.. include:: port_gates_metal.rst

Revision B (``BUILD=build/b``, ``PORT_GATES_OUT=doc/port_gates_b.rst``), whose planned tree takes both gates
about 1.3 ns ahead of its shorter mean arrival:

.. include:: port_gates_b.rst

The 100 MHz grade:

.. include:: port_gates_f100.rst

The compact derivative (``BUILD=build/compact``, ``FLOW_SETTINGS=flow/abiu_pca_compact/settings.tcl``,
``PORT_GATES_OUT=doc/port_gates_compact.rst``). Its floorplan places each gate in a 20 um box at its pin, and the
placement puts it there; the tree builder then takes both gates into the tree and moves them towards their registers,
``u_pass.u_first_gate.u_cell`` by about 180 um and ``u_fifo.u_head_gate.u_cell`` by about 330 um. A trial that held
both at their pins through the tree (run record r48) left the budgets at 8.78 and 7.59 ns, but lengthened the gated
branches, took the mean insertion delay at ss from 5.27 to 5.60 ns and the skew from 0.27 to 0.32 ns, and put one
SRAM clock pin 0.219 ns from its tile's mean, outside the 150 ps window; the released layout keeps the tree
builder's places:

.. include:: port_gates_compact.rst

Hold at the input ports
-----------------------

Every input group has a minimum input delay of 0 ns in ``func``, in the
base's constraints and in the grade's alike. The minimum counts from the
same register as the maximum, the one nearest the mean arrival of the
group's clock, so a minimum of 0 assumes that a neighbour's output changes
no earlier than the clock edge reaches the block's registers, with the
chip's tree balanced to the block's mean insertion delay.

The hold slack of a group is how far the earliest change at its pins may
come before that edge before hold fails at the block's first register. The
chip must keep the earliest arrival of each input, counted from the mean
register arrival and including its own skew between the neighbour's
launching register and the block's registers, at or above the lowest
minimum delay in the tables. The resets, ``scan_en`` and ``test_mode`` have
no hold check, because their assertion is asynchronous or they are held in
operation. Shift mode is not covered, since its ports are budgeted at half
the 40 ns shift period.

The tables give each group's worst hold path at ff and its slack at each
corner, from ``make input-hold`` (``scripts/input_hold.tcl``), which times
each corner in a session of its own on the final database with that
corner's SPEF from the hand-off views. The configurations are run as for
the input ports into clock gates.

The base revision (layout of r54):

.. include:: input_hold_base.rst

The gear revision (``BUILD=build/gear``, layout of r57):

.. include:: input_hold_gear.rst

The metal revision (``BUILD=build/metal``, layout of r57):

.. include:: input_hold_metal.rst

Revision B (``BUILD=build/b``, layout of r57):

.. include:: input_hold_b.rst

The 100 MHz grade (``BUILD=build/f100`` with its constraints and settings,
layout of r56):

.. include:: input_hold_f100.rst

The compact derivative (``BUILD=build/compact`` with its settings, layout of
r57):

.. include:: input_hold_compact.rst

The register port leaves the least in the base, gear and metal revisions,
revision B and the grade, +0.053 to +0.089 ns at ff on ``reg_addr`` and
``reg_wdata`` into the register port's input registers on ``clk_reg`` (r54 to
r57), and so does the compact derivative, +0.085 ns on the hand-off SPEF and
+0.082 ns on OpenRCX's extraction (the same script on
``build/compact/final/extracted/fast.spef`` of ``make compact-timing``, r56).
Its capture bus leaves +0.156 and +0.122 ns there. The two extractions have
differed by up to 50 ps on a group, in either direction, in the compact
derivative and the grade, so a group whose slack is within 50 ps of zero
should be taken at the lower figure. The base, gear and metal revisions
and revision B were not timed on OpenRCX's extraction by this script.

``make input-hold-cases`` shows that the report fails, never passes, without
its SPEF, on another corner's or another layout's SPEF, on a required port
that the layout does not have, and on a constraint group that matches no
input (``tests/cases/input_hold_unmatched.sdc``).

Software
--------

Before the first run, software loads the sine/cosine table (the broadcast
window writes both tables), the frequency words of the states in use, and
clears the phase stores and the histogram with ``CONTROL.CLEAR``. The register
map is in the Interface.

Gear revision
-------------

The gear revision adds gear-shifted acquisition, which the Specification
describes under its change order. For the first ``GEAR_LENGTH`` PI updates
of each dwell, every loop's proportional term is multiplied by four.
``GEAR_LENGTH`` is ``GAINS`` bits 20:16, from 1 to 31, and 0 switches the
window off. It resets to 0, so the gear revision behaves as the base until
software writes the field. In the base revision the field reads 0 and writes
to it have no effect.

The five-cycle loop is stable up to a proportional gain of
2 sin(π/18) = 0.347 per update. At full-scale amplitude the gain is
0.785 / 2\ :sup:`KP_SHIFT`, and four times that inside the window, which is
0.39 at ``KP_SHIFT`` = 3 and 0.196 at ``KP_SHIFT`` = 4. ``KP_SHIFT`` must
therefore be at least 4 while ``GEAR_LENGTH`` is not 0. Both fields are in
``GAINS``, so one write sets them together. The counter takes
``GEAR_LENGTH`` once per hop and a window that has started runs to its end,
so ``KP_SHIFT`` is lowered below 4 only while the run is stopped.

At the chip level the two revisions are interchangeable. They have the same
ports, outline, pin shapes, layers and obstructions, the same clocks, resets,
port budgets and SDC, and the same supply pins and straps, because the change
order freezes the clock tree, the macros and the pins and the gear revision is
an ECO on the base's routed database. Only the Liberty views, the netlist, the
SPEF and the GDS differ, and in the abstract the antenna figures of pins whose
nets the ECO reroutes. The tables on this page are those
of the base revision. The gear revision's abstract and Liberty
views are in ``views/abiu_pca_gear``, and a chip that takes the gear revision
uses them for its timing and its antenna check.

Metal revision
--------------

The metal revision adds ``STATUS.SLIP_SEEN`` (bit 4) to the base revision in
metal only, and the Interface specifies it. Its cells, their places, the
clock tree, the pins and met4 and met5 are those of the base, and the masks
that differ are mcon, met1, via, met2, via2 and met3. A chip that moves from
the base to the metal revision exchanges those masks, the netlist, the SPEF
and the Liberty views (``views/abiu_pca_metal``). The abstract has the same
pins, shapes and antenna figures as the base's and lists the two supply pins
first, since the metal layout is read back from its DEF. The bit's flop is
cleared by clock edges while the core reset is asserted, so ``clk_core`` must
run during the core reset's minimum length of 10 cycles. The flop is outside
the scan chains, which are otherwise unchanged.

The 100 MHz grade
-----------------

The 100 MHz grade is the same block closed with ``clk_core`` at 10.0 ns at
ss, 1.60 V, 100 C. Its function, ports, pin shapes and places, pin order,
outline, supplies and straps are the base's, and its sign-off holds ports,
pins, pin order and outline unchanged against the base's final DEF. A chip
takes it with its own netlist, SPEF, GDS and views (``views/abiu_pca_f100``)
and the grade's SDC (``constraints/abiu_pca_f100_func.sdc``), in which the
neighbours' delays at the ports stay as the Specification gives them in ns.
The register port and scan shift keep their 25 MHz clocks and budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 83.33 MHz base (r54, r55)
     - 100 MHz grade (r56)
   * - ``clk_core`` period
     - 12.0 ns
     - 10.0 ns
   * - Worst setup slack, ss, ``func``
     - +0.382 ns
     - +0.082 ns
   * - Worst hold slack, ff
     - +0.066 ns
     - +0.051 ns
   * - Power at the workload, typical
     - 125.9 mW, an estimate
     - 150.1 mW, an estimate, at 100 Msps per channel
   * - Cells, synthesized
     - 43,552
     - 56,184
   * - Clock tree (layouts of r30 and r46)
     - the tree builder's, 13 to 15 cells from the pin
     - revision B's plan, 6 to 7 cells from the pin
   * - ``clk_core`` insertion delay, mean at ss, tt, ff (``make clocks``)
     - 5.030, 2.740, 1.808 ns
     - 4.551, 2.488, 1.599 ns
   * - Views
     - ``views/abiu_pca``
     - ``views/abiu_pca_f100``

The chip's ``clk_core`` tree balances to the mean insertion delay of the
grade's registers, from which its Liberty views and SDC count every port
delay. The grade's insertion delay is 0.5 ns shorter than the base's at ss,
so a chip that moves from the base to the grade must balance its tree again.

.. include:: integration_tables_f100.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The grade's port timing at 10.0 ns, from its own Liberty views (``make
integration-tables BUILD=build/f100 TABLE_OUT=doc/integration_tables_f100.rst``
with the grade's SDC and settings, as ``flow/abiu_pca_f100/f100.mk`` passes
them), and the clock figures above, are those of its layout of r56:

.. include:: integration_tables_f100.rst
   :start-after: .. begin ports
   :end-before: .. end ports

The compact derivative
----------------------

The compact derivative, ``abiu_pca_compact``, is the base's synthesized
netlist laid out again on a smaller outline for a slot about a fifth smaller.
Its function, ports, pin order on each edge, supplies, port budgets, modes and
``clk_core`` at 12.0 ns are the base's, and its sign-off holds its ports and
each edge's pin order against the base's final DEF. A chip takes it with its
own netlist, SPEF, GDS and views (``views/abiu_pca_compact``) and the base's
SDC. The floorplan is derived in the Specification (Floorplan, The compact
derivative).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base (r30)
     - Compact derivative (r56)
   * - Die
     - 2,811.06 x 1,882.24 um, 5,291,090 um\ :sup:`2`, 1.4935:1
     - 2,518.04 x 1,680.96 um, 4,232,725 um\ :sup:`2`, 1.4980:1
   * - Core
     - 2,790.82 x 1,860.48 um
     - 2,497.80 x 1,659.20 um
   * - Utilization at the floorplan
     - 45.9%
     - 58.6% (57.6% with release 1.4's netlist)
   * - Sample and hop pins, west edge, met3
     - y = 483.1 to 1,151.3 um
     - y = 469.3 to 1,061.6 um
   * - Result pins, east edge, met3
     - y = 483.1 to 1,151.3 um
     - y = 469.3 to 1,061.6 um
   * - ``raw_in_*`` (west) and ``raw_out_*`` (east)
     - met3, y = 1,607.8 to 1,851.4 um, 0.95 um apart
     - met3 and met1 in turn (even data bits and the valid on met3, odd
       data bits on met1), y = 1,525.3 to 1,612.3 um, 0.34 um apart, each
       layer's pins 0.68 um apart
   * - Register-port pins, north edge, met2
     - x = 723.2 to 1,135.6 um
     - x = 723.2 to 773.8 um
   * - Clock, reset, test and scan pins, south edge, met2
     - x = 723.2 to 1,034.0 um
     - x = 723.2 to 945.7 um
   * - Views
     - ``views/abiu_pca``
     - ``views/abiu_pca_compact``

Every pin lies on a routing track of its layer and outside every macro's
outline, so it is reached without crossing a macro. The pins keep their
edges and their order along each edge; their positions are not the base's,
so a chip that moves from the base to the derivative routes to them again.
The capture bus's pins now also use met1 at the west and east edges, at half
the pitch of the base's met3-only row.

The chip must reach 128 met1 pins on each of those edges. A met1 pin is a
0.6 x 0.14 um shape at the edge, and the abstract blocks met1 and met2 over
the whole outline, so the chip's wire leaves each pin on met1 along the pin's
own track. Inside the group's span every met3 track carries a met3 pin, so
met1 is the only horizontal layer left to the met1 pins there. Standard-cell
rows beside the edge would put 32 met1 rails in the span, each taking at
least one of the pins' tracks, so rows there leave at least 32 met1 pins on
each edge without a way out. The chip can take the met1 pins out in one of
two ways:

* Straight to the neighbour on met1, with the group's span kept free of rows
  and of other met1 all the way from the block's edge to the neighbour's
  pins, as in the straight channel under Placement at the chip level.
* Out of the span on met2 close to the edge, 64 to the north and 64 to the
  south. The 64 wires that leave to the north all pass the north end of the
  span, so they need 64 met2 tracks side by side (29.44 um at 0.46 um) and
  one more for the offset of the chip's met2 grid, and the same tracks serve
  the 64 that leave to the south. Beyond the span each wire turns onto a met3
  track of its own.

For the second way the chip keeps a channel 30 um wide beside each edge, as
below (``make pin-channel BUILD=build/compact
PIN_CHANNEL_OUT=doc/pin_channel_compact.rst`` on the layout of run record
r56). The figures are computed from the pin shapes and track pitches alone.
They have not been routed at the chip level, and no routing trial has
checked them. The met3 pins need only their own tracks straight to the
neighbour.

.. include:: pin_channel_compact.rst

The derivative's ``clk_core`` tree is the base's plan, built again on the new
places. Its insertion delay and skew are below. The tree brought
``u_freq_table`` clock 1 and ``u_histogram`` clock 0 0.240 and 0.192 ns ahead
of the centre's mean flop arrival at ss, so each has a ``clkbuf_2`` of its own
at its pin (``flow/abiu_pca_compact/load_slew.tcl``), and every SRAM clock pin
lies within the 150 ps window that ``make clocks`` holds at every corner (run
record r57).

.. include:: integration_tables_compact.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The derivative's pins, supplies and port timing, from its own abstract and
Liberty views (``make integration-tables BUILD=build/compact
TABLE_OUT=doc/integration_tables_compact.rst``):

.. include:: integration_tables_compact.rst
   :start-after: .. begin pins
   :end-before: .. end pins

.. include:: integration_tables_compact.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

.. include:: integration_tables_compact.rst
   :start-after: .. begin ports
   :end-before: .. end ports
