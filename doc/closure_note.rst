Closure of the tracking loop
============================

Each of the four tracking loops closes in exactly five cycles of ``clk_core``,
from the phase register through the table read, the derotation and the filter
back to the phase register. The loop gains assume this delay, so the loop is
not pipelined further and matches the reference model cycle for cycle. Timing
was closed by moving work between the five stages and by keeping the phase in
carry-save form, not by adding stages.

Stages as built
---------------

The registers below are those of ``track_loop``. Each loop also has a
tile-edge sample register (``edge_i``, ``edge_q``), which holds the sample for
stage 3 and forms its radix-4 Booth digits (``edge_digits_i``,
``edge_digits_q``) a cycle ahead.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Stage
     - Registers at its end
     - Work
   * - 1 address
     - ``swap``, ``negate_cosine``, ``negate_sine``, and the table's own
       address register
     - one 32-bit carry-propagate add resolves ``phase_sum`` and
       ``phase_carry``. Bits 29:22 address the table (port 0 for the even
       loop, port 1 for the odd one) and bits 31:30 give the quadrant.
   * - 2 table
     - ``cosine``, ``sine`` (17 bits each)
     - the table word arrives after the falling edge, and its halves are
       swapped and negated for the quadrant in the remaining half cycle
   * - 3 multiply
     - ``inphase_sum``, ``inphase_carry``, ``quadrature_sum``,
       ``quadrature_carry``, ``product_valid``
     - four Booth products, each reduced by 3:2 compressors to two vectors,
       then summed to yi and yq in carry-save form. ``xi*sin`` is formed from
       negated digits, so yq needs no correction.
   * - 4 detect
     - ``error``, ``error_valid``, ``proportional``, ``integral``
     - two compressor levels form yq + yi and yq − yi beside yi and yq, four
       carry-propagate adds run side by side, the signs of yi and yq select
       the detector output, and two shifters form the proportional and
       integral terms with that cycle's gains
   * - 5 filter
     - ``phase_sum``, ``phase_carry``, ``integrator``, ``offset``, ``turn``,
       ``frequency``, settle timer (``update_index``, ``run_length``,
       ``run_start``, ``settled``, ``missing``)
     - phase update without carry propagation, hop reload, integrator add,
       40-bit offset accumulator, settle timer

Stage 3 carries 126 product flops per loop, against 236 when the four products
were registered as eight vectors.

The last stage
--------------

The phase is held as a sum vector and a carry vector. Stage 5 adds the
frequency word ``F`` and the filter output, which is the integrator ``I`` plus
the integral term ``i`` plus the proportional term ``p``, so the phase update
is the three-operand add phase + ``F`` + (``I`` + ``i`` + ``p``). It is built
as four levels of 3:2 compressors whose result is registered as the new sum
and carry vectors, so no carry propagates in stage 5. The levels take, in
order, the two phase vectors and ``F``, then ``I``, then ``i``, then ``p``.
The sum is exact modulo 2\ :sup:`32` and is resolved by the carry-propagate
add of stage 1, which otherwise holds only the address.

``I``, ``i`` and ``p`` enter through gates that the PI-update window
(``pi_enable``) opens. The hop reload is a two-way select in front of the
phase registers. With ``reload`` asserted, ``phase_sum`` takes the prediction
and ``phase_carry`` is cleared. The same strobe clears the integrator and the
offset accumulator and loads ``frequency`` through its clock gate.

The offset accumulator forms its low word as one four-operand sum of the
accumulator, ``I``, ``i`` and ``p``, with a single carry-propagate add. Its
high byte moves by −1, 0 or +1, by the carry out of the low word and the sign
of the update. The turn flag is set from the registered accumulator and so
lags it by one update, and the capture at the close adds the accumulator's own
range.

Because ``p`` enters the last compressor level, its way to the phase registers
crosses its enable gate, one full adder and the reload select. The gear
revision's RTL patch puts its select on this way. It passes ``p << 2`` while
the shared 5-bit gear counter is not zero, and ``p`` otherwise. The selected
term replaces ``p`` in the last compressor level and in both sums of the
offset accumulator, so the select runs beside the first three levels and adds
no level to the phase update. The counter sits at the top level, is loaded
with ``GEAR_LENGTH`` by the solver's early resume strobe and counts down in
every PI update of tile 0. In the ECO on the routed base database (r17) the
select went in at the 128 outputs of the ``proportional`` registers, one for
each bit of each loop, and the stage-5 compressor trees (about 3,900 gates)
kept their cells. The flow keeps one free site on each side of the 4,219
last-stage gates, so that such a change finds sites beside them (r19).

Half-cycle table read
---------------------

The table macros register their address on the rising edge and give read data
after the falling edge, so the table word reaches the ``cosine`` and ``sine``
registers in half a cycle less the macro's clock-to-output time. The macros
have a typical Liberty view only, which the SDC times with a derate of 10%, so
every figure of stages 1 and 2 below is an estimate. In the worst stage-2 path
of the signed-off layout, ``u_table1`` launches on the falling edge at 11.390
ns, gives ``dout0[17]`` 0.448 ns later, and the swap and negate logic brings
the bit to ``u_loop2.sine[11]`` at 15.124 ns, against a required time of
16.571 ns.

The macro's clock pin decides how the cycle is shared between the two stages.
A table clock that arrives early makes stage 1 meet an earlier edge at the
address pins and gives the difference to stage 2, and a late one does the
reverse. The SRAM clock pins are therefore sinks of the same tree as the loop
registers. The clock-tree stage keeps them on the root net below the planted
root in the centre of the loop band, and the routed repair evens out the
routed tree to a skew of 150 ps (``repair_clock_tree``) before it repairs
timing. ``make clocks`` holds every SRAM clock pin within 150 ps of the mean
flop arrival of its tile, at each corner. On the signed-off layout the table
pins lie at the slow corner at −27 ps and −70 ps (``u_table0`` port 0 and port
1) and +34 ps and −46 ps (``u_table1``) from their tile's mean. The worst of
all macro pins is ``u_freq_table.u_sram/clk0`` at −96 ps.

Slack by stage
--------------

The worst setup slack at the slow corner (ss, 100 C, 1.60 V, func, 5% OCV and
0.36 ns uncertainty) is taken at the end registers of each stage, and for
stage 1 also at the table address pins that the loop's phase drives. The base
figures are those of layout r20, whose whole sign-off is run r21, timed on the
sign-off's own extraction. They come from ``make timing-paths`` with
``TIMING_SLOW_SPEF`` and ``TIMING_FAST_SPEF`` naming that extraction, which
reproduces the sign-off's worst setup slack (+0.776 ns) and hold slack (+0.049
ns). On the flow's own extraction, the default of the target, every figure is
0.07 to 0.27 ns lower. The gear figures are those of the ECO layout r23, whose
whole sign-off is run r26, timed the same way on that run's extraction (r24's
extraction of the same layout gave the same figures).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Stage (ns)
     - Loop 0, r21
     - Loop 1, r21
     - Loop 2, r21
     - Loop 3, r21
     - Gear revision, r26, worst loop
   * - 1 address
     - +1.004
     - +1.304
     - +1.141
     - +1.269
     - +0.992 (loop 0)
   * - 2 table
     - +1.723
     - +1.545
     - +1.447
     - +1.460
     - +1.449 (loop 2)
   * - 3 multiply
     - +1.013
     - +1.052
     - +1.232
     - +1.027
     - +1.012 (loop 3)
   * - 4 detect
     - +1.065
     - +1.034
     - +1.006
     - +0.944
     - +0.962 (loop 3)
   * - 5 filter
     - +1.091
     - +1.039
     - +0.966
     - +0.841
     - +0.373 (loop 2)
   * - 1, table address pins only
     - +1.448
     - +1.392
     - +1.569
     - +1.405
     - +1.391 (loop 1)
   * - 5, phase registers only
     - +1.748
     - +2.230
     - +2.938
     - +1.667
     - +1.646 (loop 0)
   * - 5, from ``p``
     - +1.694
     - +1.511
     - +1.560
     - +1.699
     - +0.896 (loop 1)

The worst stage-5 figures end at the integrator (loops 0 and 3), into which
``i`` enters through one carry-propagate add, at the offset accumulator (loop
1), and at the settle timer's ``run_start`` (loop 2), which the settle
threshold of the register file reaches. The worst path into the phase
registers starts at the hop's port register (``hop_event``), which closes the
PI-update window in the cycle of the hop, and crosses the gates of ``I``,
``i`` and ``p`` and three compressor levels. The compressor tree itself leaves
more room. Separate queries on the same layout and parasitics give +4.443 ns
(loop 3) from the phase registers back to themselves and +6.078 ns (loop 0)
from ``p`` to the phase registers. The worst path from ``p`` into stage 5 ends
at the offset accumulator's high byte, which the gear select also feeds.

Among the ten worst setup endpoints of the whole block at r21, seven are in
the loops: stage 5 four times, stage 4 twice (``integral`` of loops 2 and 3)
and stage 1 once (``negate_cosine`` of loop 0). The other three are two
write-backs of loop 0's captured offset into ``u_phase_store0``, the worst at
+0.776 ns, and one path of the solver at +0.820 ns. The ten worst hold
endpoints at the fast corner are all register-port inputs (``reg_addr``,
``reg_wdata``), from +0.049 ns.

In the gear revision stage 5 binds. Its worst paths start at a loop's window
flag (``gear_window``), which selects ``4p`` or ``p`` and so reaches the
offset accumulator and the phase registers through the select, one more gate
than the term itself. Nine of the ten worst setup endpoints are in stage 5,
from +0.373 ns (loop 2's ``offset[39]``), and one is a window flag itself at
+0.405 ns, fed from the counter 1.9 mm away. The ten worst hold endpoints are
register-port inputs again, from +0.060 ns.

Tried and not kept
------------------

The records show these attempts on the loop and on the clocks that it depends
on.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Record
     - Attempt
     - Outcome
   * - commit 3a6782d
     - stage 4 took the four products as eight vectors and ran four 3:2
       levels before its carry-propagate adds
     - replaced by the yi and yq pairs of stage 3. In synthesis the worst
       path into ``proportional`` and ``integral`` went from +1.26 to
       +1.84 ns, and stage 3 from +2.32 to +2.08 ns.
   * - commit e8dd179
     - the turn flag was set from the accumulator's next value, behind the
       update add, the 40-bit add and the range check
     - replaced by the flag from the registered accumulator. In stand-alone
       synthesis the path went from +1.77 to +8.02 ns (−1.11 ns in
       synthesis' own estimate before repair).
   * - commit 5507532
     - the loop strobes were decoded from the solver's registered state
     - the decode reached the loops' update index at −0.03 ns in synthesis,
       so the strobes are now decoded a cycle early and registered at each
       tile
   * - r07
     - clock trees built only on the planted root and the gated nets
     - setup −0.191 ns and registers 3.1 ns apart. The kept tree balances
       everything below the held root (216 ps, +0.666 ns).
   * - r09, r10
     - the routed tree without a repair
     - four SRAM clock pins 156 to 215 ps ahead of their tile. The routed
       repair now evens the tree out (worst pin −87 ps).
   * - r19
     - one free site beside each last-stage gate, alone
     - first global route 1,454 tracks over, against 195 without it. It is
       kept only together with the density limit and the lower reserves
       (trial M).
   * - r17
     - the reroute round on the gear ECO database
     - 27 violations after 10 passes, not kept. The ECO layout still has 6
       shorts and 7 antenna violations.

Not measured
------------

No setup or hold figure exists yet for the gear revision. Its ECO database
(r17) ended routing with 6 shorts, the extractor refused it, and no sign-off
ran on it. The gear column above reads "not measured" until a routed gear
layout is signed off. ``make timing-paths BUILD=build/gear`` then fills it
from that layout's own views. Every figure of stages 1 and 2 rests on the
SRAMs' typical-only view and is an estimate.

The 100 MHz grade
-----------------

The 100 MHz grade closes the same RTL, loop and floorplan with ``clk_core`` at
10.0 ns. Its SDC keeps every port delay of the Specification in ns, so the
block keeps 4.0 to 5.2 ns of each port cycle, and bounds ``scan_en``, the
resets and the crossings by one period of 10.0 ns. The loop still closes in
exactly five cycles: the grade adds no register anywhere.

Budget
~~~~~~

A full-cycle stage has 10.0 ns less the 0.36 ns setup uncertainty and the
capturing flop's setup time, with the data path and the launching clock
derated by +5% and the capturing clock by −5%. That leaves about 9.2 ns from
the launching clock pin to the capturing register's input at ss, clock to
output included, where revision B's worst stages used 10.0 to 10.6 ns at
12.0 ns. Stage 2 has half a cycle, 5.0 ns, less the macro's clock to output
under its derate of 10%.

The baseline is the two released layouts timed at 10.0 ns by the flow's timer
on their own slow extraction, before any change (run record r43). Each stage's
worst slack at 10.0 ns, the means chosen for it and its budget:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Stage or unit
     - A at 10 ns
     - B at 10 ns
     - Means
   * - 1 address
     - −1.212
     - −1.348
     - The carry-propagate add of the phase's sum and carry vectors is built
       by synthesis for the 10.0 ns clock, with a wider carry network where
       the path is late, in place of the chains of ``fa`` cells that a 12.0 ns
       build keeps (0.8 to 1.5 ns a step at ss). Stage 1 gives up to 0.10 ns
       of its cycle to stage 2 (below).
   * - 2 table
     - +0.375
     - +0.136
     - No change of logic. The macro's clock pin may lead the loop's sine and
       cosine registers by at most 0.10 ns, and never lags them by more than
       in revision B's routed tree (+0.139 ns at ss). Stage 2 takes no skew
       loss.
   * - 3 multiply
     - −1.145
     - −0.999
     - The Booth compressor tree is shaped by synthesis for the 10.0 ns clock,
       late inputs entering near its root, and sized by the placement's
       repair. It has no final adder, so adders alone would not close it.
   * - 4 detect
     - −1.277
     - −1.402
     - The carry-propagate add of the products' sum and carry vectors, as in
       stage 1. The shift gains are wiring.
   * - 5 filter
     - −1.292
     - −1.427
     - The integrator and offset adds as in stage 1, and the clock skew held
       on the loop's stage paths: B's worst path lost 0.53 ns to its clock.
   * - 5, hop reload
     - −0.457
     - −0.216
     - The reload's fan-out from ``hop_event`` to 256 phase flops, buffered
       by the placement's repair.
   * - Solver
     - see r43
     - −1.346
     - Control logic (``a221o``, ``maj3``), mapped by synthesis for the
       10.0 ns clock. No change of RTL.

The grade is synthesized at high effort for speed (``tools/`` names the
options), in its own build folder. In synthesis's own estimate the default
build meets 10.0 ns by 0.02 ns and the speed build comes to 9.12 ns, for
43,690 cells against 41,468. The RTL stays the frozen RTL unless a stage's
report shows that only a change of its structure can meet the clock.

Floorplan and tree
~~~~~~~~~~~~~~~~~~

The grade keeps the base's outline, pins, pin order, macro places and unit
regions, in which each loop tile sits beside its table. Nothing is moved
unless a path of the grade shows the need.

The clock tree is revision B's plan: leaves of up to 32 registers, each gate
over its own branch buffers, six cells from the pin. The stage paths of a
loop must not lose over 0.15 ns to their clock (capture earlier than launch),
and stage 2 none. Each table port's clock pin is held by ``make clocks``
against the mean arrival of its loop's 34 sine and cosine registers, from
0.10 ns early to no later than revision B had it (+0.139, +0.076 and +0.042
ns at ss, tt and ff, run record r41). Stages 1 and 2 are budgeted together at
each table port. An early macro clock moves up to 0.10 ns from stage 1 to
stage 2, and stage 1 can pay for it once its add is built for 10.0 ns.

As built
~~~~~~~~

Synthesis for the grade's clock closed every stage with the frozen RTL, so the
grade has no RTL change (run record r44). The table below is the committed
layout timed by the flow's timer on an OpenRCX extraction of its DEF (``make
f100-timing``), which read revision B's worst path within 1 ps of its
sign-off (run record r43), against the baseline of revision B at 10.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage, worst of the four loops (ns)
     - B at 10 ns (r43)
     - Grade (r46)
     - Grade's worst path loses to its clock
   * - 1 address
     - −1.348
     - +0.816
     - 0.081
   * - 2 table
     - +0.136
     - +1.045
     - none (gains 0.45 to 0.56)
   * - 3 multiply
     - −0.999
     - +0.349
     - 0.164
   * - 4 detect
     - −1.402
     - +0.468
     - 0.110
   * - 5 filter
     - −1.427
     - +0.494
     - 0.262
   * - 1, table address pins only
     - −1.348
     - +1.006
     - 0.081
   * - 5, phase registers only (hop reload)
     - −0.216
     - +1.013
     - none
   * - 5, from ``p``
     - −0.900
     - +0.973
     - 0.263

The loss is the launching register's clock latency less the capturing one's,
each at the middle of its early and late arrival. Four stage rows lose more
than the planned 0.15 ns, all in stage 5 and stage 3 of loops 1 to 3, where a
few leaves stay up to 0.30 ns late at their fastest size (run record r44).
Every table port's clock pin lies between 0.068 ns ahead of and 0.090 ns
behind its loop's sine and cosine registers at slow, inside the planned window,
so stage 2 takes no loss. The worst paths of the grade are two port paths into
clock gate enables (``raw_in_valid`` +0.056 ns, ``res_ready`` +0.114 ns), whose
gates are clocked 1.5 ns before the port registers from which the input delays
count. The sign-off (run record r46) reads the same path at +0.186 ns, since it
takes the mean clock arrival behind the input delays from the extracted layout,
where the flow's timer takes it before the extraction is loaded. It signs the
grade off with setup +0.186 ns and hold +0.078 ns.
