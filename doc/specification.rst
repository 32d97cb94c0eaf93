Specification
=============

``abiu_pca`` measures the phase return of up to four channels of a hopping
synthesizer. Each channel's down-converted tone is tracked by its own
phase-locked loop. On every hop the block predicts the continuous reference
phase of the new frequency state, reloads each loop with it and times how long
the loop takes to settle. At the end of each dwell the loop's accumulated phase
correction is the channel's return error for that state. The block emits one
128-bit record per channel per hop and keeps running statistics. A 257-bit
capture bus passes through the block in two register stages.

The block is one flat level in sky130hd, closed at 12.0 ns on ``clk_core``.
What is seen at its ports and registers, including every cycle relation that a
testbench needs, is in the Interface document. This document gives the
organisation that produces it, the floorplan and clocking, and the derived
sizes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Module
     - Instances
     - Function
   * - ``track_loop``
     - ``u_loop0`` to ``u_loop3``
     - NCO, table address, unfold, derotation, detector, PI filter, offset
       accumulator, settle timer
   * - ``sincos_table``
     - ``u_table0``, ``u_table1``
     - 256x32 table of one channel pair: port 0 for the even channel and for
       register-port writes, port 1 for the odd channel
   * - ``phase_store``
     - ``u_phase_store0`` to ``u_phase_store3``
     - 512x32 reference-phase store of one channel, with the prediction add
       and the write-back
   * - ``phase_predictor``
     - ``u_predictor``
     - sequential product ``F(s) * (t_h + 16)``, four bits per cycle
   * - ``sram_512x32``
     - ``u_freq_table``
     - frequency-word table
   * - ``wrap_solver``
     - ``u_solver``
     - run control, hop acceptance and sequencing, dwell capture, record
       assembly, memory arbitration
   * - ``statistics``
     - ``u_stats``
     - per-channel count, sums, worst case, slips, first visits, histogram
       read-modify-write, one shared 16x16 squarer
   * - ``sram_256x32``
     - ``u_histogram``
     - settling-time histogram
   * - ``result_fifo``
     - ``u_fifo``
     - 8 records of 128 bits, valid/ready output, drop count
   * - ``reg_port``
     - ``u_reg_port``
     - register-port protocol on ``clk_reg``, request and response holding
       registers, core-in-reset flag
   * - ``reg_file``
     - ``u_reg_file``
     - core-side responder, register file, memory windows
   * - ``pass_through``
     - ``u_pass``
     - two register stages of the capture bus
   * - wrappers
     -
     - ``sram_256x32``, ``sram_512x32``, ``clock_gate``
       (``sky130_fd_sc_hd__sdlclkp``), ``sync_2ff``, ``reset_sync``

The parameter ``CHANNELS`` (3 or 4) sets the number of loops and stores. It is
chosen after the first synthesis, as the value whose cell count is nearest
37,000. The tables follow it: one per channel pair, so three channels keep both
tables and leave port 1 of ``u_table1`` idle. Loop 3 and store 3 stand in a
generate scope named ``channel3``, so their full names are
``channel3.u_loop3`` and ``channel3.u_phase_store3``.

Tracking loop
-------------

The loop closes in exactly five cycles from the phase register back to itself.
The gains assume this delay, so the stage map is fixed and the RTL matches the
model cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Stage
     - Work
     - Timing at ss, 100 C
   * - 1 address
     - resolves the carry-save phase, drives the table address
       (``ph[29:22]``) and pipes the quadrant on
     - carry-propagate add of 32 bits, then the macro's address setup
   * - 2 table
     - macro read, quadrant swap and negate, cosine and sine registers
     - half a cycle: the macro's data follows the falling edge
   * - 3 multiply
     - four 16x16 products (``xi*cos``, ``xq*sin``, ``xq*cos``,
       ``xi*sin``), each kept as two carry-save vectors
     - Booth tree without its final adder
   * - 4 detect
     - product sums, detector, proportional and integral terms shifted by
       their gains
     - two 32-bit adds and a shifter
   * - 5 filter
     - integrator update, phase = phase + ``F`` + filter output in carry-save
       form, hop reload, offset accumulator, settle timer
     - 3:2 compressors, no carry propagation on the phase

The phase is held in carry-save form (a sum and a carry vector) in stage 5 and
resolved in stage 1, which otherwise holds only the address. The phase stays
exact modulo 2\ :sup:`32`, so the model does not see the difference. The
proportional term enters the last level of the stage-5 compressor tree, so the
gear select of the change order adds a multiplexer in parallel with the
earlier levels and no level to the critical path.

Samples enter through the port register and a second register at the tile
edge, for every channel alike. A sample at the pins in cycle *n* reaches stage
3 in cycle *n* + 2, where it meets the table word addressed by ``ph(n)``.

Each table word holds the cosine and sine of one angle of the first quadrant,
so one read per cycle serves one channel and no index fold is needed. The
quadrant swap and negation fit into the half cycle after the macro's data,
because the negation of a value of at most 32767 needs no saturation.

The store residual (Interface, Store residual) is formed beside the loop from
its registers alone, off the five-cycle path. Five 10-bit registers carry
``ph[31:22]`` five cycles on. Stage 4 gives it a register of the top bits of
``yi``, whose leading one and five-bit mantissa then select *R*, registered
already shifted by 30 − *s* beside *E*, since those bits are the latest of the
detector. A 32-bit register follows ``O + 5F − ph`` by a recurrence of its
own: *O* and ``ph`` move by the same update, so it loses *F* in every cycle
and takes ``5F − prediction`` at the reload. In each PI update a 12 by
11-bit product and one three-operand add form ``O + r`` into a register on
the filter's clock gate. At the close the phase store adds the last update's
value, or *O* where its sample gave no residual, to ``P(s)`` into a register
of its own, so that the write-back in *h* + 1 drives the macro from a
register.

Hop and dwell sequence
----------------------

The solver keeps the run state (active, stop pending, dwell open), the sample
count ``t``, a spacing counter that saturates at 64 and starts saturated, and
the state and opening time of the open dwell. An accepted hop in cycle *h*
starts the sequence below. The stop that closes a run uses the same sequence
from the capture to the last statistics update, without the reads, the product
and the reload.

1. Cycle *h*: each loop's offset accumulator, turn flag, settled status,
   settle time and missing flag are captured, if a dwell is open. The loops'
   PI updates stop.
2. Cycle *h* + 1: each phase store whose loop settled writes back
   ``P(s_old) + A``, with the visited flag set, where *A* is the offset with
   the store residual of the loop's last PI update (Interface, Store
   residual). ``P(s_old)`` is the value read
   when the closed dwell opened, kept in the store unit. The predictor reads
   ``F(s_new)``.
3. Cycle *h* + 2: each store reads ``P(s_new)``. Because the write came first,
   a hop to the same state reads the updated value.
4. Cycles *h* + 3 to *h* + 10: the predictor forms ``F(s_new) * (t_h + 16)``
   modulo 2\ :sup:`32`, four multiplier bits per cycle. In *h* + 11 each store
   adds its ``P(s_new) & ~1``.
5. Cycle *h* + 16: every loop reloads its phase with its prediction, loads
   ``F(s_new)`` and clears its integrator and offset accumulator.
6. Cycle *h* + 21: the first detector value from the reloaded phase reaches
   stage 5. This resume strobe restarts the PI updates and the settle timer
   and, in the gear revision, the gear counter. Errors from the old phase are
   never judged.
7. Cycles *h* + 4 to *h* + 15: the closed dwell's records are offered to the
   FIFO (channel *c* in *h* + 4 + *c*), the statistics are updated in the same
   cycles, and the histogram is read and written for each channel. All of
   this ends well before the earliest next hop at *h* + 64.

A dwell of the minimum 64 cycles thus has 43 PI updates. The detector gives
about 0.78 of the phase error, in turn units, times the input amplitude, so
with ``KP_SHIFT`` = 2 the proportional gain per update lies between 0.098 and
0.195 for amplitudes between half and full scale. With *kp* and *ki* the
proportional and integral gains per update, the loop's characteristic
polynomial is z\ :sup:`4` (z − 1)\ :sup:`2` + *kp* (z − 1) + *ki* z, and the
five-cycle delay keeps it stable below a proportional gain of 2 sin(π/18) =
0.347. The integral gain must stay well below a quarter of the proportional
one, so ``KI_SHIFT`` must be at least ``KP_SHIFT`` + 3. The default
``KI_SHIFT`` of 12 keeps the integral path slow, because the source is
coherent and the frequency word is exact. With a larger integral gain the
delayed loop overshoots: at ``KI_SHIFT`` = 8 a phase step still carries about
11% of its size after 43 updates at half scale. At the defaults a phase step
that can still settle leaves at most 1.5% of its size after the 43 updates of
a minimum dwell, for amplitudes between half and full scale. The true return
error is the change of the source's phase, against its continuous reference,
since the state's previous settled visit. Because the store holds the source's
phase as measured at the close (Interface, Store residual), a settled record
lies within 2% of the true return error plus 2\ :sup:`-9` turn, for every
frequency word. The term covers the table's angle step of half a bin
(2\ :sup:`-11` turn) as the loop passes it on, with a worst gain of 2.24, and
the store residual's own error. ``scripts/accuracy_bound.py`` derives it from
the loop's linear response and checks records simulated bit for bit against
it (``make accuracy-bound``). The worst simulated record came 1.18 ×
2\ :sup:`-11` turn beyond 2% of its true return error. The stored phase
itself lies within 2\ :sup:`-12` turn of the source's phase at *t* = 2, since the residual's
estimate errs by at most 1.9% of the detected angle, which at a settled close
with the default ``SETTLE_THRESHOLD`` stays below about 0.003 turn. The workload run of the testbench checks every settled record
against the true return error with this bound.

Return error and slips
----------------------

The offset accumulator is 40 bits wide, so that a correction of more than one
turn is seen. The return error is its low 32 bits, which is the principal
value. A slip is flagged when a settled dwell that is not a first visit has an
error magnitude above ``SLIP_THRESHOLD``, or when the accumulator left ±1 turn
during the dwell.

A first visit has no earlier visit to return to. Its offset is the arbitrary
starting phase of the state, so it is written to the store (when settled) and
recorded with ``first`` set, but it never enters the error statistics and
never flags a slip.

Settling is live: any detector value outside the threshold, and any missing
sample, clears the settled status and the run counter. The record's status is
the one at the close, so a loop that settles and then leaves the threshold
records an unsettled dwell, and its transient never reaches the store. The
settle time is the update index at which the final in-threshold run began.

A dwell that did not settle is recorded with its flag and counted in the
histogram's last bin. It neither advances its stored phase nor enters the
error statistics.

Run stop
--------

A stop that arrives soon after a hop must not capture the new dwell before its
loops have reloaded, and must not overwrite the capture of the previous dwell
while that dwell's records are still being written. The solver therefore holds
a stop pending until 64 cycles have passed since the last accepted hop,
ignoring new hops meanwhile, then closes the open dwell and reports the run
stopped 64 cycles later, when the closing sequence has finished. Memory writes
and a new run start are accepted only from then on.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Memory
     - Macro
     - Port 0 (read/write)
     - Port 1 (read)
   * - sine/cosine tables
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - even channel every cycle; register-port access while stopped
     - odd channel every cycle
   * - frequency table
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - hop read in *h* + 1; register port otherwise
     - disabled
   * - phase stores
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - write-back in *h* + 1, read in *h* + 2; clear; register port
       otherwise
     - disabled
   * - histogram
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - read-modify-write per channel; clear; register port otherwise
     - disabled

The macros register their inputs on the rising edge and give read data after
the falling edge, so a read in cycle *k* is registered at the end of cycle
*k* + 1. Every port-0 user is granted by the solver in a fixed order: the hop
sequence, then the clear, then the register port. A register-port request
waits while a higher user holds the port. Port 1 of the stores, the frequency
table and the histogram is held disabled (chip select high) with its address
tied. The wrappers drive chip select only in the cycles of a real access,
because a disabled port draws no read current.

The macros have a typical view only. They are timed with the 10% derate of a
typical-only view, and their address and mask pins carry a 0.04 ns slew limit
that no cell meets. That limit is listed as a macro-pin exception and replaced
by the SDC's own limit.

Register-port handshake
-----------------------

The ``clk_reg`` side (``reg_port``) takes a request at a rising edge with
``reg_req`` high, ``reg_ack`` low and the port idle. It loads the address,
write flag and write data into holding registers and raises the request level.
The ``clk_core`` side (``reg_file``) sees the level through a two-stage
synchronizer. In the cycle in which the synchronized level is high and the
responder is armed, the responder performs the access: a register write takes
effect at the end of that cycle, and a register read is captured into the
read-data holding register at the same edge. A memory access is performed
when the solver grants port 0. Its read data is registered beside the memory
at the end of the next cycle and captured two cycles after the grant, so that
only a whole cycle crosses the die. In both cases the responder raises the
acknowledge level at the edge of the capture. The ``clk_reg`` side sees it
through a two-stage synchronizer, copies the read data to ``reg_rdata``,
raises ``reg_ack`` and lowers the request level. The responder lowers its
acknowledge level when it sees the request level low, and ``reg_ack`` falls
once ``reg_req`` and the synchronized acknowledge are both low.

The request level is held from the load of the holding registers until the
acknowledge is seen, and the read data from its capture until the request
level has fallen, so both crossings carry stable data qualified by a
synchronized level. The ``clk_core`` side copies the address, write flag and
write data into registers of its own while the synchronized level is low and
the responder is idle or releasing. The last copy is taken at the edge at
which the level rises, a core period after the first synchronizer stage saw
it, and the access is decoded from the copies alone. The copies hold while an
access waits for its grant or its data, so an access always completes with
the address and data with which it was taken. The responder is armed only after it has seen the request
level low, so a request that was already high when the core's reset ended is
never performed.

Resets of one domain:

* The holding registers on both sides have no reset. The ``clk_reg`` side
  loads its holding registers only while idle with the synchronized
  acknowledge low. An access that the core has taken and whose request level
  falls before it ends (a ``clk_reg`` reset) raises the acknowledge level at
  once and keeps it high until the access has ended and the responder is idle
  again. The acknowledge synchronizer on the ``clk_reg`` side resets to 1, so
  after its reset the ``clk_reg`` side starts no transfer before it has seen
  the core's acknowledge level low. A request is thus performed as it was
  written, or not at all, and a new transfer never takes the acknowledge of a
  dropped one, whatever the length of the execution.
* ``rst_core_n`` sets a core-in-reset flag in the ``clk_reg`` domain
  asynchronously. The flag is released through its own two-stage synchronizer
  after the core reset ends, and passes through two further ``clk_reg``
  stages, reset to 1 by ``rst_reg_n``, before the protocol logic uses it.
  While it is set, a transfer waiting for the core ends with ``reg_ack``, read
  data 0 and ``ABORTED`` set, and no new transfer to a core address starts.
  The extra stages keep the state, acknowledge and abort registers from
  sampling a signal that changes between them.

Capture pass-through
--------------------

Stage 1 registers ``raw_in_data`` and ``raw_in_valid`` near the west edge,
stage 2 near the east edge, so that the 2.8 mm between them get a whole
cycle. The 256 data flops of each stage are clock-gated by that stage's
incoming valid. The two valid flops run on the free-running clock, because a
valid gated by itself would hold its last 1.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk_core``
     - ``clk_core``
     - 12.0 ns; 40 ns in shift
     - everything except the register-port front end
   * - ``clk_reg``
     - ``clk_reg``
     - 40 ns
     - register-port protocol, request and response holding registers,
       core-in-reset flag

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. ``s_axis_tready`` is driven by the last stage
of the core's reset synchronizer, the flop whose output also releases the
core, so it rises at the ``clk_core`` edge at which the sample, hop and capture
port registers leave reset. A second synchronizer of the same release would
resolve it on its own and could let ready rise a cycle before or after them.
The port is taken ahead of the scan bypass, so that it does not sit behind the
reset's buffer tree, and in ``shift`` it follows that flop.
The modes are ``func`` and ``shift``. In
``shift``, ``test_mode`` = 1 bypasses the reset synchronizers and ``scan_en`` =
1 opens the clock gates through their test enables. Both clock ports are driven
at 40 ns. There are eight chains, seven on ``clk_core`` and one on
``clk_reg``, stitched by placement, and no chain mixes domains or ends on a
synchronizer's first stage.

Clock gates stand per loop (the stage registers that only move in a run), on
the predictor's product registers, the statistics accumulators, the register
file, the FIFO entries and the 256 data flops of each pass-through stage.

Floorplan
---------

The core is sized for 46% utilization, counting standard cells and macros,
with a 1.5:1 outline whose long side runs west to east. With four channels the
macros take 1.995 mm\ :sup:`2` (three 479.78 x 397.5 um and five 683.1 x
416.54 um macros). With an estimated 0.47 mm\ :sup:`2` of cells the core is
about 5.36 mm\ :sup:`2`, 2,835 x 1,890 um. The outline was computed from the
synthesis at the chosen ``CHANNELS`` and is frozen since RTL freeze. The flow
takes the core and die below as fixed figures, reports the utilization that
the netlist gives in them, and stops when the bands no longer fit or the cells
exceed the placement density beside the macros.

The frozen outline follows from the synthesis of the freeze candidate at
``CHANNELS`` = 4, which has 390,274 um\ :sup:`2` of cells beside the
1,994,830 um\ :sup:`2` of the eight macros:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Core
     - Die
   * - area needed at 46%: 2,385,104 / 0.46
     - 5,184,574 um\ :sup:`2`
     -
   * - height: sqrt(area / 1.5), rounded up to 684 rows of 2.72 um
     - 1,860.48 um
     - 1,882.24 um
   * - width: 1.5 x height, rounded up to the 0.46 um site
     - 2,790.82 um
     - 2,811.06 um
   * - area
     - 5,192,265 um\ :sup:`2`
     - 5,291,090 um\ :sup:`2`

The die adds a margin of about 10 um on each side, rounded to rows and sites.
With this core the bands take 249.7 um for the corridor and leave 708.2 um for
the loop band, against 517.5 um that the table and its loop rows need.

From south to north the core has five bands:

1. A south macro row, 30 um above the core edge, in orientation FS so that
   port 0's data pins face north: ``u_phase_store0``, ``u_freq_table``,
   ``u_phase_store2``. The clock, reset and scan pins sit in the gap west of
   ``u_freq_table``.
2. The loop band. Tile 0 in the west holds ``u_table0`` with loop 0 on its
   south and west sides and loop 1 on its north and east sides. Seven of port
   1's address pins are on the macro's south edge near its south-east corner,
   so that corner, about 85 x 85 um, belongs to the odd loop. The hop logic
   sits in the centre. Tile 1 in the east holds ``u_table1`` with loops 2 and
   3, and the FIFO sits at the east end beside the result pins.
3. A north macro row in orientation N, so that port 0's data pins face south:
   ``u_phase_store1`` over loop 1, ``u_histogram`` over the hop logic,
   ``u_phase_store3`` over loop 3. The register port and register file sit in
   the gap west of ``u_histogram``, under the register-port pins.
4. A 30 um channel for the tie cells of the unused port-1 pins. Two port-1
   address pins of each 512x32 macro face the loop band, and their tie cells
   sit there.
5. The pass-through corridor along the north edge, free of macros.
   ``raw_in_*`` pins take the northern part of the west edge and
   ``raw_out_*`` the northern part of the east edge.

The corridor's height follows from its 257 wires on met3 at 70% use of the
0.68 um pitch: 257 x 0.68 / 0.7 = 250 um. The macro rows take 416.54 um each,
the south margin and the tie channel 30 um each, and the loop band the
remainder, 747 um at a core height of 1,890 um. The floorplan script fails when
the loop band would be shorter than the table height plus the loops' rows
around it.

Each phase store sits beside its own loop, so only the shared product, the
state address and the sequence strobes cross the die. The capture bus never
enters the loop band, and the register-port wires cross the corridor on
vertical layers only. Samples for loops 2 and 3 and the record words to the
FIFO cross a tile, so they are registered at the tile edge, with the same
latency for every channel.

The sequence strobes to the loops (reload, resume and the PI-update window)
are decoded by the solver from its next state and registered once for each
tile, beside its two loops, so they cross the die a cycle early. A hop acts in
the cycle in which its port register holds it, so each tile also registers
whether a hop would close the dwell, and forms the close and the end of the PI
updates from that register and the hop's port register. Every strobe reaches
the loops in the cycle that the hop sequence above gives it.

Signals use li1 to met4. met5 carries power only: horizontal met5 straps over
the whole die, vertical met4 straps between macros, and a macro grid that joins
each macro's met4 ring from met5. The static drop limit is 3% of each rail at
the typical corner, taking 4 mW for each SRAM on top of its own Liberty power
(about 2.3 mW for each clocked port at 83.33 MHz). The clock root is in the
centre of the loop band, fed from the south pin gap. SRAM clock pins are sinks
of the same tree and are held within 150 ps of their tile's mean flop arrival.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

The compact derivative, ``abiu_pca_compact``, is the base's synthesized netlist
laid out again for a slot about a fifth smaller: a die of at most
4,232,800 um\ :sup:`2` (80% of the frozen 5,291,090 um\ :sup:`2`), 1.5:1
within 1% with the long side west to east, each interface on the base's edge
in the base's pin order. Function, RTL, netlist, macros, port budgets, the
12.0 ns ``clk_core`` and every other target are the base's. Its floorplan is
derived by the derivative's floorplan script from these limits, the macros and
the netlist. The figures below are the ones that the script printed on the
mended RTL's synthesized netlist (``make compact-floorplan``, run record
r56).

*Outline.* The die keeps the base's margins (four rows and 22 sites on each
side). The script takes the largest number of rows whose 1.5:1 core gives a
die within the area limit, and then the widest core in sites that keeps the
die within both limits:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Core
     - Die
   * - rows of 2.72 um; sites of 0.46 um
     - 610 rows, 5,430 sites
     -
   * - width x height
     - 2,497.80 x 1,659.20 um
     - 2,518.04 x 1,680.96 um
   * - area; width over height
     - 4,144,350 um\ :sup:`2`
     - 4,232,725 um\ :sup:`2` (at most 4,232,800); 1.4980
   * - utilization of the floorplan: 432,333 um\ :sup:`2` of cells and
       1,994,830 um\ :sup:`2` of macros
     - 58.6%, 2,149,520 um\ :sup:`2` free
     -

*Band stack.* The base's stack does not fit this core (Design review, entry
13): its met3 corridor of 250 um and its 30 um margins leave a loop band of
508 um after snapping, where a table with 60 um of spacing above and below
needs about 524 um. The derivative's stack, from south to north:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Band
     - Height
     - What sizes it
   * - south margin
     - 21.88 um
     - the macros' 10 um halo and two rows of cells for the tie cells of the
       south row's unused port-1 pins, the row's top snapped to the grid
   * - south macro row, FS
     - 416.54 um
     - ``u_phase_store0``, ``u_freq_table`` (centred on the hop logic),
       ``u_phase_store2``; port 0 faces the loop band
   * - loop band
     - 632.26 um
     - the remainder; each table (397.5 um) one SRAM grid step (6.9 um)
       below its centre, with 106.20 um below and 128.56 um above after
       snapping, against 60 um at least
   * - north macro row, N
     - 416.54 um
     - ``u_phase_store1``, ``u_histogram`` (pushed east in its gap, beside
       ``u_phase_store3``), ``u_phase_store3``
   * - tie channel
     - 19.66 um
     - the halo and two rows of cells, as in the south margin
   * - pass-through corridor
     - 152.32 um
     - its 257 wires, see below

*Corridor.* The 257 ``raw_in_*`` pins take the west edge and the 257
``raw_out_*`` pins the east edge, on met3 and met1 in turn at the wider pitch
of the two (0.68 um), so the pins of one edge span 102.7 um with 7.5 um at each
end. The corridor's wires run west to east on met1 and met3, which give 3.38
usable tracks per um of height once the router's reserve and met1's rails are
taken off. At 50% of those tracks, so that the nets over the north row keep
room, the 257 wires need 152.0 um, snapped to 152.32 um: 672 tracks, of which
the wires take 38%. The plan had sized the corridor by its pins on met3 alone
(about 190 um). That floorplan left channels of 99 and 101 um over and under
each table, through which every pin of the table's and the phase store's ports
must be reached; its global routing overflowed by 8,523 tracks and detailed
routing stalled at 7,749 violations. With the pins on met3 alone in 103 um,
the corridor itself overflowed by 24,000 tracks (run record r48).

*Tiles and regions.* Along the loop band, west to east: tile 0 (loop 0 west
of ``u_table0``, loop 1 east of it), the hop logic, tile 1 (loops 2 and 3
around ``u_table1``) and the FIFO by the result pins. Each phase store's
registers and gates join its own loop's region, beside which the store stands,
and the strobes that the solver registers once for each tile join that tile's
loop nearer the hop logic. The gates that drive a memory's port 0 join the unit
that uses the port: the phase stores' their loops, the histogram's the
statistics and the frequency table's the hop logic. Left to no unit, the
phase stores' write-data multiplexers were placed far from both ends, and
global routing overflowed by 8,975 tracks (run record r56).

The north row's west gap holds the register port and file under their pins
and, east of them, the statistics in a region of their own, with the histogram
pushed east against ``u_phase_store3``. The gates that gather only from the statistics
into the register file join the statistics, so that their 32-bit read data,
not each counter, leaves the gap. With the statistics in the hop logic's band
and the row's east gap, their nets passed a 100 um mouth at ``u_table1``'s
north-west corner and the tie channel over the histogram, where global routing
overflowed (run record r56).

The channels over and under each table are kept clear of cells, as in the
base, since both macros have pins along them, and their mouths, 50 um into the
loop strips on either side, hold at most 20% cells, since the wires into a
channel turn there. The south row's gaps and the tie rows hold the clock pins'
buffers, the ties and the spares, at a cell density of at most 10% in global
placement, and the 100 um on either side of the register gap's lower edge, its
mouth, where the register file's reads of every unit converge, at most 30%.
These boxes are computed from the macros' places and the band's edges, not
given as coordinates (Design review, entry 16). The clock gates that
``raw_in_valid`` and ``res_ready`` enable each take a 20 um box at their pin.

Each region's cells after repair are its synthesized cells times 1.27, the
growth from synthesis to routing that the base's layout showed by region (17
to 27%), plus the tap cells' share of its free area (1.66%). The script sizes
the tiles so that every region fits at the placement density of 50%, then
spreads the room left over in proportion to the cells, which took every
region to 49.5% or less:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Region
     - Cells
     - Synthesized (um\ :sup:`2`)
     - After repair (um\ :sup:`2`)
     - Free area (um\ :sup:`2`)
     - Share
   * - loop 0
     - 7,635
     - 71,356
     - 93,769
     - 189,578
     - 49.5%
   * - loop 1
     - 7,438
     - 70,660
     - 92,855
     - 187,725
     - 49.5%
   * - loop 2
     - 7,521
     - 70,878
     - 93,144
     - 188,473
     - 49.4%
   * - loop 3
     - 7,557
     - 71,353
     - 93,766
     - 189,578
     - 49.5%
   * - hop logic
     - 3,853
     - 36,245
     - 47,661
     - 98,180
     - 48.5%
   * - statistics
     - 6,163
     - 60,263
     - 80,016
     - 209,786
     - 38.1%
   * - FIFO
     - 1,762
     - 26,642
     - 35,013
     - 70,973
     - 49.3%
   * - pass-through, stage 1 and stage 2
     - 257, 258
     - 5,150, 5,170
     - 7,299, 7,324
     - 45,696 each
     - 16.0%
   * - register port and file
     - 979
     - 13,515
     - 17,761
     - 35,904
     - 49.5%

Tile 0 spans 10.12 to 1,120.56 um with its table at 330.28 um, the hop logic
reaches 1,278.34 um, tile 1 reaches 2,392.00 um with its table at 1,592.06 um,
and the FIFO ends at 2,507.92 um. In the base each loop strip would hold its
cells at about 74% at placement and 100% after repair (Design review, entry
14). On the routed layout the hop logic, the FIFO and the register file end
at 55 to 58% placed density, above the 50% that the 1.27 growth allows, and
the loops at 47 to 49%.

*Pins.* Every port stays on its base edge, in the base's order, on a track:
140 sample and hop pins on the west edge and 130 result pins on the east edge,
each spread on met3 over the loop band from 469.3 to 1,061.6 um (about 4 um
apart); the raw pins as above; the 83 register-port pins on met2 on the north
edge over the register gap, from 723.2 to 773.8 um; the 22 clock, reset, test
and scan pins on met2 on the south edge under the south row's west gap, from
723.2 to 945.7 um. No pin lies in front of a macro, so each is reached without
crossing one.

*Power and clock.* The base's grid is laid again on the new outline and macro
places: met5 straps over the whole die, met4 straps between the macros and a
macro grid joining each macro's ring from met5. ``clk_core`` enters on the
south edge at x = 723 um, and its tree's root stands in the hop logic's band
(1,199 x 765 um); ``clk_reg`` enters beside it and its root stands in the
register gap. The tree is the base's plan, with the SRAM clock pins held within
150 ps of their tile's mean flop arrival.

*Checks.* The floorplan script stops when the stack does not fit after
snapping ("the bands do not fit") and when a region's cells after repair
exceed its free area at the placement density ("the regions do not hold their
cells"). ``make compact-floorplan-cases`` sees each stop once: on a core of
570 rows, one under the shortest that fits, where the table has 51.0 um below
it, and on a FIFO region made too small, at 93.8% (run record r56).

Spare cells, decoupling and routing room
----------------------------------------

Changes after tapeout are made in metal only, so spare cells are placed after
global placement in 22 clusters: four over each loop's widest region box,
four over the hop logic and two over the register file. Each cluster holds
three ``nand2_2``, three ``nor2_2``, three ``inv_2``, two ``mux2_1`` and two
``dfxtp_1``, 286 cells in all, with every input tied low through the
cluster's own ``conb_1``. The gates are ``dont_touch`` so that repair neither
sizes nor removes them. The spare flops are clocked by ``clk_core`` so that
they can take a data input by a metal change, and they are left free of
``dont_touch`` because the clock tree builder must connect them. Their
instance names begin with ``spare_``, and they stand outside the scan chains.

The metal change used 11 of them on the released base (see `Metal change:
slip seen`_). What it met shows what the set lacks for a change that needs
state. The spare flops
have neither reset nor scan, so a flop taken from them must be cleared
through gates from the synchronized reset, which needs ``clk_core`` to run in
reset, and it stays outside the chains and untested by them. Every spare
drives as a size 2 cell at most, and no cluster stands in the register gap,
where the register file's read data and address decode run, so a change to a
read needs a term that the read logic already qualifies and inverter chains
over the 180 to 190 um between hop clusters. The next full-layer revision
should add a scan flop with asynchronous reset (``sdfrtp_1``), a size 4
buffer and a second ``mux2`` to each cluster, and place two clusters in the
register gap beside the read data register.

After routing every gap of three sites or more is filled with
``sky130_fd_sc_hd`` decap cells (12, 8, 6, 4 and 3 sites), and the rest with
plain fill, so that the SRAMs and the clock tree's drivers have decoupling
capacitance beside them.

The loops' last stage (the phase and offset registers and their adder trees)
keeps one free site on each side of every gate, so that a change there finds
sites and tracks nearby. Where the register gap opens into the loop band, the
register file's reads of every unit converge, so the cell density there is
held to 30% by a partial placement blockage. The global router holds back 15%
of met1 and 10% of met2 to met4 for pin access.

Every SRAM input is driven with a transition of at most 0.5 ns, the
library's default limit. The SRAM Liberty characterizes its inputs only up to
0.04 ns, but its setup and hold tables are flat over that range, so the
constraint that is read beyond it does not grow.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Target
   * - placed worst setup slack at ss, with scan flops, clock gates, 5% OCV
       and 0.36 ns uncertainty, before RTL freeze
     - at least -0.6 ns
   * - sign-off setup and hold, every mode and corner
     - at least 0
   * - cells
     - nearest 37,000 with ``CHANNELS`` set; the sign-off's ceiling is the
       ``cells`` setting of 74,000 times the size ratio: 1.5 (111,000) for
       the base, its revisions and the grade, 1.0 (74,000) for the compact
       derivative
   * - utilization at the floorplan
     - 46%
   * - throughput
     - one sample per channel per cycle, hops every 64 cycles, one record per
       channel per hop
   * - static IR drop
     - 3% per rail

The cell count has two figures. About 37,000 is the estimate, and it is the
project's own target, which the choice of ``CHANNELS`` meets most nearly. The
sign-off's ``cells`` setting of 74,000 is twice the estimate, because
synthesis settings alone move the count by up to half. The sign-off admits
that setting times a size ratio, which the released limits leave at 1.5, so
they admit 111,000 synthesized cells; the compact derivative's limits set the
ratio to 1.0, so that 74,000 is its ceiling (Design review, entry 17). The
released limits stay as they are.

Port budgets count from the mean clock arrival at the port registers: inputs
4.8 ns (samples), 5.4 ns (hops), 6.0 ns (capture bus), 20 ns (register port);
outputs 6.0 ns (results, capture bus, ``s_axis_tready``) and 20 ns (register
port). Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output
drives 20 fF. In ``shift`` every port has half the 40 ns period.

Change order: gear-shifted acquisition
--------------------------------------

The gear revision multiplies the proportional term by four for the first
``GEAR_LENGTH`` PI updates after each resume strobe (1 to 31, 0 switches it
off). ``GEAR_LENGTH`` is ``GAINS`` bits 20:16, which read 0 in the base
revision and as written in the gear revision. A 5-bit down-counter shared by
all loops is loaded by the resume strobe, and each loop's stage 5 selects
``p << 2`` while the counter is not zero. The counter takes the
``GEAR_LENGTH`` of cycle *h* + 20, as the first update takes the
``KP_SHIFT`` of that cycle, and counts down in every PI update, so updates 0
to ``GEAR_LENGTH`` − 1 of the dwell are boosted and a later write acts from
the next hop. The change is a patch on a copy of the shared sources
(``eco/gear``), and the revision is an ECO on the base's routed database
under the change order's freeze: the clock tree, the macros and the pins are
kept, the new field, counter, window flags and 128 selects are wired into the
base's netlist with the base's gates found by their structure and function,
the 14 new flops join existing clock leaves and scan chains, and only new and
resized cells are placed (``eco/gear/gear_patch.tcl``,
``flow/abiu_pca/gear_eco.tcl``). The sign-off holds the clock tree, pins, pin
order, outline, ports and placement against the base's routed DEF, with the
ECO's own cells excepted, and at most 300 cells moved.

Inside the window the proportional gain per update is four times the one
given above, 0.39 to 0.79 at the default ``KP_SHIFT`` of 2 for amplitudes
between half and full scale, which is above the bound of 0.347. The gear
revision therefore requires ``KP_SHIFT`` of at least 4 while ``GEAR_LENGTH``
is not 0, with ``KI_SHIFT`` at least ``KP_SHIFT`` + 3 as in any setting. The
boosted gain is then 0.098 to 0.196, the base revision's default, and the gain
after the window a quarter of it. ``KP_SHIFT`` = 3 is stable in the window
only below 0.88 of full scale. The script ``scripts/loop_stability.py`` gives
the bound, the spectral radius of every setting of ``KP_SHIFT`` and
``KI_SHIFT`` with and without the factor of four, and the residuals below, and
``make loop-stability`` checks the rule with it.

At ``KP_SHIFT`` = 4 and ``KI_SHIFT`` = 12, a window of 8 to 31 updates leaves
at most 6.6% of a phase step that can still settle after the 43 updates of a
minimum dwell, for amplitudes between half and full scale, so a settled record
lies within 7% of the true return error plus 2\ :sup:`-9` turn, for every
frequency word (``scripts/accuracy_bound.py``). Without a window,
``KP_SHIFT`` = 4 leaves up to 25%.

The block does not enforce the rule. Below it every loop still follows the
equations of the Interface exactly, with the boosted term ``p << 2`` taken
modulo 2\ :sup:`32`, and the reference model does the same. The loop is then
unstable for the length of the window: at full scale the phase error grows by
a factor of up to 1.14 per update at ``KP_SHIFT`` = 2, and 1.02 at
``KP_SHIFT`` = 3, instead of decaying. At ``KP_SHIFT`` = 2 with a window of 31
updates, a minimum dwell ends with up to 7.8 times the phase step that it
started with, so the loop is not settled at the close. After the window the
normal gain is stable and the loop settles again, although the integral term
charged by the ringing can keep the detector outside the settle threshold for
several hundred updates. A dwell that has not settled at its close is recorded
as unsettled and neither advances its store nor enters the statistics. The
next visit of its state is then measured against an older visit, and a return
error above ``SLIP_THRESHOLD`` is flagged and counted in ``SLIPS`` as in any
dwell. The settling of both revisions on one workload is compared in the
document Settling of the gear revision.

Metal change: slip seen
-----------------------

The metal revision adds ``STATUS.SLIP_SEEN`` (bit 4), which the Interface
specifies, to the base revision. The gear revision does not have it. The
change is a patch on a copy of the shared sources (``eco/metal``). The bit is
a flop whose next state is ``!(clear) & (q | record_valid & record[45])``,
with ``clear`` set by the synchronized core reset, a run start or ``CLEAR``
running. It has no reset of its own and is cleared by a clock edge in reset,
so ``clk_core`` must run during the core reset's minimum length of 10 cycles.

The change is made in metal only on the base's routed database, from 19
spare cells of the hop clusters, with no cell added, removed, moved or
resized: the flop is a spare ``dfxtp_1`` without reset or scan, the one
functional flop outside the scan chains, and the changed nets are routed on
met1 to met3 with every other wire held, so via3, met4, via4 and met5 keep
their shapes (``eco/metal/metal_patch.tcl``; its taps on the base's netlist
are checked against their intended functions by ``make metal-taps``, and the
masks against the base's GDS by ``make metal-layers``).

Revision B: planned clock tree
------------------------------

Revision B is the base revision laid out again from its placed database with a
``clk_core`` tree built to the plan in the integration notes (Clock tree,
revision B). It has the base revision's function exactly, with no RTL change
and no ``SLIP_SEEN``, and the base's outline, pins, pin order, ports, macro
places and logic, but for buffers, sizes and copies of the clock gates. The
sign-off compares its layout with the base's under ``[frozen]`` (``logic``,
``ports``, ``pins``, ``pin_order``, ``outline``). The gear and metal
revisions are ECOs on revision A's routed database, with its tree, and do not
carry revision B's.

Revision B's setup goal of +0.5 ns is met with useful skew: the four capture
registers under it after routing, three statistics sums at the ends of their
ripple-carry chains and loop 1's offset register, are each clocked through a
``clkbuf_1`` of their own, which delays their clock by about 0.15 ns at ss
where their own outputs have more than 1.5 ns of setup slack
(``flow/abiu_pca_b/load_slew.tcl``). The compact derivative does the same for
its one such register, ``u_stats.g_channel[0].sum[38]``, and gives the two
SRAM clock pins that its tree brings too early a ``clkbuf_2`` of their own
(``flow/abiu_pca_compact/load_slew.tcl``).
