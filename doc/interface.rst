Interface
=========

This document gives everything that can be seen at the ports and registers of
``abiu_pca``. A testbench and a reference model can be written from it alone.
The internal organisation is in the Specification.

Ports
-----

All ports are single-ended logic levels in the core supply domain. Each input
except ``res_ready`` is registered at its port, and each output is driven from
a register, except ``scan_out`` in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 12.0 ns (83.33 MHz). 40 ns in scan shift.
   * - ``clk_reg``
     - in
     -
     - Register-port clock, 40 ns (25 MHz), asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on ``clk_core``.
   * - ``rst_reg_n``
     - in
     - async
     - Register-port reset, active low. Asserted asynchronously, released
       through a two-stage synchronizer on ``clk_reg``.
   * - ``s_axis_tdata[127:0]``
     - in
     - core
     - Samples. Channel *c* has I in bits ``32c+15:32c`` and Q in bits
       ``32c+31:32c+16``, two's complement.
   * - ``s_axis_tvalid``
     - in
     - core
     - Sample valid. A cycle of a run without it is processed as a zero
       sample and counted.
   * - ``s_axis_tready``
     - out
     - core
     - Low while the core is in reset, high from the first cycle in which the
       core is out of reset. The block never stalls the sample stream.
   * - ``hop_valid``
     - in
     - core
     - Hop event strobe, one cycle per event.
   * - ``hop_state[8:0]``
     - in
     - core
     - Frequency state of the hop event.
   * - ``res_data[127:0]``
     - out
     - core
     - Result record, see `Result records`_.
   * - ``res_valid``
     - out
     - core
     - A record is offered.
   * - ``res_ready``
     - in
     - core
     - The receiver takes the record at a rising edge at which ``res_valid``
       and ``res_ready`` are both high.
   * - ``raw_in_data[255:0]``, ``raw_in_valid``
     - in
     - core
     - Capture bus from the digitizer.
   * - ``raw_out_data[255:0]``, ``raw_out_valid``
     - out
     - core
     - Capture bus to the capture memory controller, two cycles after it
       entered.
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - reg
     - Register-port request, see `Register port`_.
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - reg
     - Register-port acknowledge and read data.
   * - ``test_mode``
     - in
     - static
     - 1 bypasses the reset synchronizers for scan, but ``s_axis_tready``
       still rises two ``clk_core`` edges after the core reset's release. 0 in
       functional use.
   * - ``scan_en``
     - in
     - static
     - 1 shifts the scan chains and opens every clock gate. 0 in functional
       use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - shift
     - Eight scan chains. Chains 0 to 6 are on ``clk_core``, chain 7 is on
       ``clk_reg``. ``scan_out`` is low in functional use before the chains
       are stitched.

Cycles
------

Cycle *n* of ``clk_core`` is the interval between its rising edges *n* and
*n* + 1. An input "in cycle *n*" is the value at the pins that edge *n* + 1
samples. Inputs act in the core one cycle later, in the cycle in which their
port register holds them. Unless a port is named, the cycle numbers below
count these action cycles.

Sample stream
-------------

A run counts samples. The sample count *t* is 0 for the sample at the pins in
the cycle in which the core performs the register write that starts the run,
and it grows by one every cycle until the run has stopped. ``s_axis_tvalid``
low in a cycle of the run makes that cycle's sample zero for every channel,
increments ``MISSING_SAMPLES`` and is remembered against the dwell in which
its detector output is used (see `Settling`_). Outside a run the samples are
ignored.

Hop events and dwells
---------------------

A hop event at the pins in cycle *p* acts in cycle *h* = *p* + 1 and carries
the sample count *t_h* of cycle *p*. It is accepted when all of these hold in
cycle *h*:

* a run is active and no stop is pending,
* at least 64 cycles have passed since the previous accepted hop of this run
  (*h* − *h_prev* ≥ 64). The first hop of a run is always accepted.

Any other hop event is ignored and counted in ``HOPS_IGNORED``, whether or not
a run is active.

An accepted hop closes the open dwell, if there is one, and opens a dwell of
the new state. A run's first hop only opens a dwell. Stopping a run closes the
open dwell, so a run with *H* accepted hops gives *H* records per channel.

Result records
--------------

Each closed dwell gives one 128-bit record per channel.

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``error``
     - Return error, signed, in units of 2\ :sup:`-32` turn: the loop's
       accumulated phase correction over the dwell, reduced to the principal
       value in [−½, ½) turn.
   * - 40:32
     - ``state``
     - Frequency state of the closed dwell.
   * - 42:41
     - ``channel``
     - Channel number.
   * - 43
     - ``settled``
     - The loop was settled when the dwell closed.
   * - 44
     - ``first``
     - First visit: the state's visited flag was clear when the dwell opened.
   * - 45
     - ``slip``
     - Cycle slip (settled, not first, and either \|error\| greater than
       ``SLIP_THRESHOLD`` or the offset accumulator left ±1 turn), judged
       with the ``SLIP_THRESHOLD`` of cycle *h* + 3 + *c*.
   * - 46
     - ``missing``
     - At least one PI update of the dwell used a missing sample.
   * - 47
     - ``stopped``
     - The dwell was closed by a run stop, not by a hop.
   * - 63:48
     - ``settle_time``
     - PI updates from the first update of the dwell to the first update of
       the final run of in-threshold updates. 0xFFFF when not settled.
   * - 95:64
     - ``t_open``
     - Sample count *t_h* of the hop that opened the dwell (low 32 bits).
   * - 127:96
     - ``length``
     - Dwell length in cycles, from the opening hop's action cycle to the
       closing hop's or stop's action cycle.

A dwell closed in cycle *h* (see `Timing of a hop`_) offers the record of
channel *c* to the result FIFO in cycle *h* + 4 + *c*. The FIFO holds 8
records. A record offered while the FIFO holds 8 records is dropped and counted
in ``RECORDS_DROPPED``, even if a record leaves in the same cycle. A record
offered in cycle *k* to an empty FIFO is at ``res_data`` with ``res_valid``
high in cycle *k* + 1. ``res_data`` is stable while ``res_valid`` is high and
``res_ready`` low. The FIFO keeps its contents across a run stop and a run
start, and is emptied only by the core reset.

Return error, stores and statistics
-----------------------------------

Each state *s* has, per channel, a phase-store word ``P(s)`` holding the phase
of the state at *t* = 2, the frame of the prediction below, in bits 31:1 and
the visited flag in bit 0. Software
clears the stores before the first run (see ``CONTROL.CLEAR``).

When a dwell of state *s* closes with offset accumulator *O* (40 bits) on a
channel:

* ``error`` = *O*\ [31:0] as a signed number.
* If settled, the store is written with ``{ ((P(s) & ~1) + A)[31:1], 1 }``,
  where ``P(s)`` is the value read when the dwell opened and *A* is the
  offset with the loop's store residual (see `Store residual`_). An unsettled
  dwell leaves the store unchanged.
* If settled and not first, the channel's statistics are updated: ``COUNT``
  +1, ``SUM`` + ``error`` (48 bits, signed), ``SUMSQ`` +
  (``error``\ [31:16])\ :sup:`2` (64 bits; the square of the signed upper half),
  ``WORST`` = max(``WORST``, \|``error``\|) (unsigned), ``SLIPS`` + ``slip``.
  A first visit and an unsettled dwell never enter these statistics.
* ``FIRST_VISITS`` counts every dwell with ``first`` set.
* The histogram word at address ``{channel[1:0], bin[5:0]}`` increments by one
  (modulo 2\ :sup:`32`), with ``bin`` = min(``settle_time``, 62) for a settled
  dwell and 63 for an unsettled one.

Tracking loop
-------------

Each channel's loop is defined exactly by the equations below. All arithmetic
is two's complement and wraps modulo the stated width. ``>>>`` is an
arithmetic right shift.

Phase and table:

* ``ph(n)`` is the loop's 32-bit phase in cycle *n*, *F* its frequency word,
  ``I`` its 32-bit integrator, *O* its 40-bit offset accumulator.
* The sample at the pins in cycle *n*, ``x(n)`` = (``xi``, ``xq``), is
  derotated by ``ph(n)``.
* Table index ``i = ph[29:22]``, quadrant ``q = ph[31:30]``. The table word
  ``T[i]`` holds ``c`` in bits 31:16 and ``s`` in bits 15:0 (signed 16 bit).
  Software loads ``c = round(32767 cos θ)`` and ``s = round(32767 sin θ)``
  with θ = 2π(*i* + ½)/1024. The unfolded cosine and sine are 17-bit values,
  so the negation is exact for any loaded word:

  ====  =========  =========
  q     cos        sin
  ====  =========  =========
  0     ``c``      ``s``
  1     ``-s``     ``c``
  2     ``-c``     ``-s``
  3     ``s``      ``-c``
  ====  =========  =========

Detector (all products are full 32-bit signed):

* ``yi = xi*cos + xq*sin``, ``yq = xq*cos - xi*sin`` (32 bits each).
* ``d = yq`` when ``yi >= 0``. When ``yi < 0``, ``d = yq + |yi|`` if
  ``yq >= 0`` and ``d = yq - |yi|`` otherwise (33 bits).
* ``e(n) = d >>> 1``, a 32-bit signed detector value. ``e(n)`` is formed from
  ``x(n)`` and ``ph(n)``.

PI filter and NCO, in each cycle *k*:

* ``p = e(k-4) >>> KP_SHIFT``, ``i = e(k-4) >>> KI_SHIFT``, shifted in
  cycle *k* − 1 with the ``GAINS`` of that cycle.
* In a PI-update cycle: ``u = I + i + p``, ``I ← I + i``,
  ``O ← O + sext(u)``, and ``ph(k+1) = ph(k) + F + u``.
* In any other cycle: ``ph(k+1) = ph(k) + F``. ``I`` and *O* hold.
* In the reload cycle of a hop (*h* + 16): ``ph(k+1)`` = prediction,
  *F* ← ``F(s_new)``, ``I ← 0``, ``O ← 0`` and the turn flag is cleared.

The loop thus closes in five cycles: ``ph(n)`` first affects ``ph(n+5)``. The
turn flag is set by any PI update after which *O* lies outside
[−2\ :sup:`32`, 2\ :sup:`32`). After reset ``ph``, *F*, ``I`` and *O* are 0.

PI-update cycles are those of an open dwell from its resume cycle (*h* + 21
for the hop opened in cycle *h*) up to the cycle before the dwell closes.

Prediction:

* ``prediction = (P(s_new) & ~1) + F(s_new) * (t_h + 16)``, modulo
  2\ :sup:`32`, per channel, with ``P(s_new)`` read after the write-back of
  the closed dwell, so a hop to the same state uses the updated value.
* The loop therefore uses ``P(s) + F·(t − 2)`` at sample count *t*. The two
  samples of lag are the same on every visit of a state and cancel in the
  return error.

Settling
--------

In each PI-update cycle the loop judges the detector value that it uses,
``e(k-4)``, together with the valid bit of sample ``x(k-4)``, against the
``SETTLE_THRESHOLD`` and ``SETTLE_COUNT`` of that cycle:

* ``|e| <= SETTLE_THRESHOLD`` with a valid sample: the run counter increments
  (saturating at 63). If it was 0, the update index is stored as the run's
  start. If the counter, after the increment, is at least ``SETTLE_COUNT``,
  the loop is settled, and otherwise it is not.
* Otherwise (outside the threshold, or a missing sample): the run counter is
  cleared and the loop is not settled.

The update index is 0 in the resume cycle and counts PI updates (saturating
at 0xFFFE). ``settled`` in the record is the status at the close. A missing
sample also sets the dwell's ``missing`` flag. So a loop never settles on
missing samples, and a transient that leaves the threshold before the close
is recorded as unsettled.

Store residual
--------------

In each PI-update cycle *k* the loop forms a store candidate ``A(k)`` = *O* +
*r* from sample ``x(k-5)``, whose detector value the update of cycle *k* − 1
used. *r* is the phase between the source and ``ph(k)`` that the dwell's
updates have not yet corrected. With ``yi`` and ``e`` the in-phase product
and detector value of that sample and *F* the dwell's frequency word:

* If the sample was valid and 2\ :sup:`27` <= ``yi`` < 2\ :sup:`31` (``yi``
  signed), the sample gives a residual:

  * *s* is the position of the leading one of ``yi`` (27 to 30) and
    *m* = ``yi[s-1:s-5]``.
  * *R* = round(512 / (π (1 + (*m* + ½) / 32))), from 160 for *m* = 0 down
    to 82 for *m* = 31.
  * *E* = ``e >>> 12``, limited to [−2048, 2047].
  * *c* = *E* · *R* · 2\ :sup:`35−s`.
  * *r* = (``ph(k-5)[31:22]`` · 2\ :sup:`22` + 2\ :sup:`21` + *c* + 5\ *F*
    − ``ph(k)``) modulo 2\ :sup:`32`.

* Otherwise the sample gives none.

A settled dwell that closes in cycle *h* writes its store with the candidate
of the last PI update, ``A(h-1)``, if that update's sample gave a residual,
and with *A* = ``O[31:0]`` of the close otherwise.

The first two terms of *r* are the angle of the table word that derotated the
sample, and *c* is the detected angle ``atan(yq / yi)`` in units of
2\ :sup:`-32` turn to within about 2%, so their sum is the source's phase at
``x(k-5)``, and 5\ *F* carries it to cycle *k*. The stored phase thus holds
the source's phase at *t* = 2 whatever the loop has left uncorrected, and free
of the table's angle steps: the loop uses ``P(s) + F·(t − 2)`` (Prediction),
so the store that makes the next visit's step equal to the true return error
is the source's phase at *t* = 2, the sample at the pins two cycles after the
one in which the core performs the write that starts the run. It differs from
the source's phase at *t* = 0 by 2\ *F*. A sample below 1/8 of full scale gives no
residual.

Timing of a hop
---------------

For an accepted hop that acts in cycle *h*:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - *h*
     - If a dwell is open, each loop's *O*, turn flag, settled status,
       settle time and missing flag are captured; this is the close of that
       dwell. PI updates stop from this cycle.
   * - *h* + 1
     - Each settled channel writes back its store entry. The frequency table
       is read.
   * - *h* + 2
     - Each store reads ``P(s_new)``.
   * - *h* + 4 + *c*
     - Channel *c*'s record of the closed dwell is offered to the FIFO and its
       statistics are updated.
   * - *h* + 4 + 3\ *c*, *h* + 6 + 3\ *c*
     - Histogram read and write for channel *c*.
   * - *h* + 16
     - Reload: every loop loads its prediction and ``F(s_new)``.
   * - *h* + 21
     - PI updates resume, the settle timer starts.

A dwell of the minimum 64 cycles therefore has 43 PI updates.

Run control
-----------

* Writing ``CONTROL.RUN`` = 1 while stopped and not clearing starts a run: in
  the cycle after the write is performed the run is active, the sample count
  starts, no dwell is open, the hop spacing is satisfied and the counters
  ``HOPS_*``, ``MISSING_SAMPLES``, ``RECORDS_DROPPED``, ``ACCESSES_REFUSED``
  and every channel's statistics are 0.
* Writing ``CONTROL.RUN`` = 0 while running requests a stop. From the next
  cycle a stop is pending and hop events are ignored. The stop closes the
  dwell in cycle *c_s*, the first cycle in which 64 cycles have passed since
  the last accepted hop (or at once if no hop was accepted), with the same
  timing as a closing hop and ``stopped`` set in the records. The run is
  stopped from cycle *c_s* + 64, after the last record and statistics update.
* Writing ``CONTROL.CLEAR`` = 1 while stopped writes zero to every phase-store
  word, one address per cycle in ascending order from the cycle after the
  write, for 512 cycles, and to every histogram word in the first 256 of them
  (histogram word *k* with store address *k*). Run starts and further clears are ignored while
  clearing. ``RUN`` and ``CLEAR`` written together while stopped start the
  clear only.
* Other writes to ``CONTROL`` have no effect. While running, any write with
  ``RUN`` = 0 requests the stop.
* ``STATUS`` shows a stop pending from the cycle after the stop write until
  the run has stopped. A stop with no dwell open closes nothing, and the run
  still stops 64 cycles after *c_s*.
* In the metal revision ``STATUS.SLIP_SEEN`` is set at the end of every
  cycle in which a record is produced with its slip flag, so that a channel's
  ``SLIPS`` counter advances. It is cleared at the end of every cycle in which
  the core is in reset, a run start is performed, or ``CLEAR`` runs
  (``STATUS`` bit 2 is 1), and it holds otherwise. A record dropped at a full
  FIFO still counts, since its slip advances ``SLIPS``. The clear wins over a
  slip in the same cycle, although records come only while a run is active or
  closing, so a slip cannot meet a run start, ``CLEAR`` or a core reset in
  operation. A read returns the bit as it stands in the cycle in
  which the read is performed.
* ``SAMPLE_COUNT`` reads the count of the sample acting in the cycle in which
  the read is performed. It and ``MISSING_SAMPLES`` go on counting through the
  pending stop and the closing cycles, then hold until the next run start,
  ``SAMPLE_COUNT`` at the number of samples of the run (its count in cycle
  *c_s* + 64).
* The 32-bit counters wrap at 2\ :sup:`32`, ``SUM`` at 2\ :sup:`48` and
  ``SUMSQ`` at 2\ :sup:`64`.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The master drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until it sees ``reg_ack``.
2. The block raises ``reg_ack`` when the access has been performed.
   ``reg_rdata`` is valid while ``reg_ack`` is high (0 for a write) and 0
   while ``reg_ack`` is low.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again in the
   cycle after it sees ``reg_ack`` low.

The port's inputs pass through port registers on ``clk_reg`` like every
other input. Addresses are word addresses. Every address except
``PORT_STATUS``, mapped or not, is a core address. Core addresses are reached
through a handshake into the ``clk_core`` domain and take about six
``clk_reg`` cycles.
``PORT_STATUS`` is served in the ``clk_reg`` domain in two cycles, also while
the core is in reset. An unmapped address reads 0 and ignores writes. With
three channels the fourth store window and the fourth channel's statistics
are unmapped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 22 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5CA0_0004
     - 0x5CA0_0000 + ``CHANNELS``
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``RUN``: reads 1 while the run is active. bit 1 ``CLEAR``: reads 1
       while clearing.
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - bit 0 running, bit 1 stop pending, bit 2 clearing from the cycle
       after the ``CLEAR`` write, for 512 cycles, bit 3 dwell open from cycle
       *h* + 1 of the run's first accepted hop through the closing cycle
       *c_s*; bit 4 ``SLIP_SEEN`` in the metal revision only, 0 in the base and gear
       revisions (see `Run control`_)
   * - 0x0003
     - ``GAINS``
     - RW
     - 0x0000_0C02
     - bits 4:0 ``KP_SHIFT`` (2), bits 12:8 ``KI_SHIFT`` (12); bits 20:16
       ``GEAR_LENGTH`` in the gear revision only, 0 in the base
   * - 0x0004
     - ``SETTLE_THRESHOLD``
     - RW
     - 0x0040_0000
     - unsigned detector magnitude
   * - 0x0005
     - ``SETTLE_COUNT``
     - RW
     - 8
     - bits 5:0
   * - 0x0006
     - ``SLIP_THRESHOLD``
     - RW
     - 0x1000_0000
     - unsigned error magnitude (1/16 turn)
   * - 0x0008
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - current sample count, low 32 bits
   * - 0x0009
     - ``HOPS_ACCEPTED``
     - RO
     - 0
     -
   * - 0x000A
     - ``HOPS_IGNORED``
     - RO
     - 0
     -
   * - 0x000B
     - ``MISSING_SAMPLES``
     - RO
     - 0
     -
   * - 0x000C
     - ``RECORDS_DROPPED``
     - RO
     - 0
     -
   * - 0x000D
     - ``ACCESSES_REFUSED``
     - RO
     - 0
     - memory writes and table reads refused during a run
   * - 0x0010 + 8\ *c*
     - ``COUNT``
     - RO
     - 0
     - channel *c*, then at offsets 1 to 7: ``SUM_LO``, ``SUM_HI`` (bits 47:32
       sign-extended), ``SUMSQ_LO``, ``SUMSQ_HI``, ``WORST``, ``SLIPS``,
       ``FIRST_VISITS``
   * - 0x1000–0x11FF
     - frequency table
     - RW
     -
     - ``F(s)``
   * - 0x2000 + 0x200\ *c*
     - phase store *c*
     - RW
     -
     - 512 words ``P(s)``
   * - 0x3000–0x30FF
     - histogram
     - RW
     -
     - address ``{channel, bin}``
   * - 0x4000–0x40FF
     - table 0
     - RW
     -
     - channels 0 and 1
   * - 0x4100–0x41FF
     - table 1
     - RW
     -
     - channels 2 and 3
   * - 0x4200–0x42FF
     - both tables
     - WO
     -
     - writes both tables; reads return 0. During a run reads and writes are
       refused and counted in ``ACCESSES_REFUSED``.
   * - 0xFF00
     - ``PORT_STATUS``
     - RW
     - 0
     - bit 0 ``ABORTED``: a transfer was ended by a core reset. Write 1 to
       clear.

Bits outside the named fields read 0 and ignore writes.

Register writes take effect at the end of the core cycle in which they are
performed. A change of ``GAINS``, ``SETTLE_*`` or ``SLIP_THRESHOLD`` during a
run acts from the next cycle (for ``GAINS``, on the terms shifted in the next
cycle, which enter the PI update one cycle later). Reading a 64-bit pair during a run can tear.

Memory access from the register port
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Memory
     - Stopped
     - Running (including a pending stop)
   * - frequency table, stores, histogram
     - read and write performed
     - read performed in a cycle that the hop sequence leaves free; write
       acknowledged, not performed, counted in ``ACCESSES_REFUSED``
   * - tables
     - read and write performed
     - read returns 0 and write is not performed; both counted

While ``CLEAR`` runs, accesses to the stores and the histogram wait until it
ends. A register read of a store or histogram word that the hop sequence writes
near the same cycle returns the value before or after that write; the order is
free. A register-port write and a run start meet only through the core's order
of execution, which is the order of the transfers.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - hop closer than 64 cycles to the previous accepted hop
     - ignored and counted; the open dwell goes on
   * - hop while stopped or while a stop is pending
     - ignored and counted
   * - hop to the state of the dwell that it closes
     - the write-back comes first, so the new dwell uses the updated
       ``P(s)``
   * - record offered to a full FIFO
     - dropped and counted
   * - stop written less than 64 cycles after a hop
     - the stop waits; the closed dwell is its own, and the earlier dwell's
       records are unchanged
   * - missing sample
     - zero sample, counted; clears settling; marks the dwell
   * - run start written during a pending stop
     - no effect (the run is still active)
   * - slip counted in a cycle of core reset, of a run start or of ``CLEAR``
       running (metal revision)
     - the clear wins: ``SLIP_SEEN`` reads 0 afterwards

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_core_n`` alone
     - Every ``clk_core`` register returns to its reset value: the run stops
       at once without records, the FIFO empties, the loops clear,
       ``s_axis_tready`` and ``raw_out_valid`` go low and the core registers
       take their reset values. ``raw_out_data`` keeps the last beat. Memory
       contents are kept. A memory write in the cycle in which the reset is
       asserted, or in the cycle before, may or may not take place. On the register
       port a transfer that is waiting for the core is ended with
       ``reg_ack``, ``reg_rdata`` = 0 and ``ABORTED`` set, and a new transfer
       to a core address waits without acknowledge until the core is out of
       reset. ``PORT_STATUS`` stays accessible. The core-in-reset flag reaches
       the protocol logic two ``clk_reg`` stages after the reset is asserted,
       so a transfer whose start or acknowledge falls within three ``clk_reg``
       periods of the assertion ends either normally or aborted; in either
       case it ends with exactly one acknowledge, and a write is performed at
       most once. ``clk_core`` must run during the minimum length, because
       the metal revision's ``SLIP_SEEN`` is cleared by clock edges in reset.
     - 10 ``clk_core`` cycles (120 ns)
   * - ``rst_reg_n`` alone
     - The register port returns to idle with ``reg_ack`` and ``reg_rdata``
       low and ``ABORTED`` clear; the transfer in progress is dropped without
       acknowledge. The core keeps running. A write that the core had
       already taken is performed once; none is performed twice and none is
       performed with other address or data. After the reset ends, the port
       takes a new request once the core has finished the dropped one,
       however long the core waits for it (a store access waits up to 512
       ``clk_core`` cycles for ``CLEAR``). ``clk_core`` must run during the
       reset.
     - 8 ``clk_reg`` cycles (320 ns)
   * - both
     - Both of the above.
     - both lengths

During a core reset the sample, hop, result and capture ports take no
transfer: ``s_axis_tready``, ``res_valid`` and ``raw_out_valid`` are low. A
sample, hop or capture beat is taken only from the pins of a cycle in which
``s_axis_tready`` is high. During a register-port reset ``reg_ack`` is low.

The core reset must be long enough to pass its own two-stage synchronizer and
be seen by the register port's abort logic, which has a four-stage path on
``clk_reg`` (two to release the core-in-reset flag and two more before the
protocol logic uses it), so it is given three ``clk_reg`` periods. A core
access whose request level falls before it ends holds the core's acknowledge
level high until it has ended, and after its reset the register port starts
no transfer before it has seen that level low. The level is up at most four
``clk_core`` cycles (48 ns) after the request level falls, and the register
port first samples it three ``clk_reg`` edges after its reset ends, so the
register-port reset needs no length for the core's execution. Its 320 ns
are kept as margin over that bound.

The clock edges of ``clk_core`` and ``clk_reg`` must not coincide in a
simulation that checks exact register-port timing; a coincident edge models a
metastable sample and either outcome is correct.

Capture pass-through
--------------------

``raw_out_data`` and ``raw_out_valid`` in cycle *n* + 2 at the pins equal
``raw_in_data`` and ``raw_in_valid`` in cycle *n*. Every beat with
``raw_in_valid`` high leaves exactly once, two cycles later. ``raw_out_data``
holds the last beat while ``raw_out_valid`` is low. The pass-through runs
whether or not a run is active.
