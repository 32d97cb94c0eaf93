Three RTL mends and the layouts built on them (r54)
===================================================

Three faults were found at the ports of the base, gear and metal sources of
commit 0c3b271, in RTL that every configuration shares. This run mends them,
adds a test for the first two to the testbench, and lays out the
configurations again on the mended RTL at 8 threads. The RTL is commit 919ae03.

Register-port reset during CLEAR
--------------------------------

Cause: ``reg_file`` loaded its copies of the request from the ``clk_reg``
holding registers whenever the synchronized request was low, also while a
taken store access waited for ``CLEAR``, and ``reg_port`` started the next
transfer as soon as it was idle with the acknowledge low. After a
register-port reset the waiting access was performed with the new transfer's
address and data, and the new transfer took its acknowledge. The minimum
reset length had been sized on a wait for the hop sequence (216 ns), which a
clear exceeds 32 times.

Mend: the copies load only while the responder is idle or releasing; an
access whose request level falls raises the acknowledge at once and holds it
until the responder is idle; the ``clk_reg`` acknowledge synchronizer resets
to 1, so no transfer starts after the reset before the core is idle. No flop
is added.

Test (end of ``test=resets +seed=1``), on the RTL of 0c3b271 in the
simulator:

.. code-block:: text

   BENCH FAIL ... register-port reset during a clear after a taken store write, then a read of 0003: the read returns 00000000, expected 00000c02
   BENCH FAIL ... then a read of 0003: the taken store word (2680) reads 00000000, expected 55a5f359
   BENCH FAIL ... then a write of 0004: SETTLE_THRESHOLD (0004) reads 00400000, expected 00300000
   BENCH FAIL ... then a read of 1032: the new transfer is acknowledged in cycle 18002, before the taken access could end
   BENCH FAIL ... after a taken store read, then a read of 0003: the read returns 00000000, expected 00000c02

On the mended RTL the run passes. The address 0x2680 is phase store 3, word
0x080, by the register map.

Store residual
--------------

Cause: a settled dwell wrote ``P(s) + O``, and the loop leaves about 1% of a
phase step uncorrected after 43 updates, up to 0.0025 turn at half scale
with the default threshold. A first visit's step is the state's arbitrary
phase, so its residual stayed in the store and the next visit recorded it.

Mend: the store residual of the Interface. Each loop forms ``O + r`` in every
PI update from the sample of the update before, and the phase store adds the
last update's value to ``P(s)`` at the close. The model computes it bit for
bit.

Test (end of ``test=workload``): coherent half-scale tones for 39 states of a
cleared store and a filler state, 156 hops in the order A X A X B X B X, every
true return error 0, each settled return judged against the source and each
store word within 2\ :sup:`-12` turn of the source's phase. Every run now
judges its settled records against the source's true return error, within
2% plus 2\ :sup:`-9` turn (``make accuracy-bound``). On the RTL of 0c3b271,
with the failure count unlimited in a scratch copy of the testbench:

.. code-block:: text

   BENCH FAIL ... store of channel 2 state 51 is 0.00306 turn off the source's phase
   BENCH FAIL ... record of state 215 channel 2 opened in cycle 12025: error -0.00337 turn, true return error -0.00098 turn
   (23 stores off the source in all)

On the mended RTL: ``RETURNS 132 settled returns judged against a true
return error of 0`` and BENCH PASS.

The structure was reached in five steps, each laid out or timed as far as
the table shows (base configuration):

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Structure
     - cells
     - flow setup
     - worst path
   * - r from ``x(h-4)`` at the close, its operands held at zero outside it
     - 42,931
     - +0.052 ns
     - ``hop_event`` through the close decode into the five-operand add
   * - candidate in every update, five-operand add from the phase vectors
     - 44,193
     - not laid out
     - synthesis: the five-operand add at -2.30 ns before repair
   * - ``O + 4F - ph`` kept by its own recurrence
     - 43,471
     - +0.024 ns
     - sign-off slack check +0.291 ns, phase store write-back into the macro
   * - the phase store's sum registered at the close
     - 43,128
     - +0.045 ns
     - sign-off slack check +0.281 ns, loop 0 stage 4 (``yi`` top bits loaded
       by the amplitude logic)
   * - ``yi``'s top bits registered, sample ``x(k-5)``, ``O + 5F - ph`` (kept)
     - 43,560
     - +0.161 ns
     - sign-off slack check +0.382 ns, the residual's product and add

s_axis_tready
-------------

Cause: ``s_axis_tready`` came from a second synchronizer of ``rst_core_n``,
which can resolve a release a cycle apart from the one that releases the
port registers. Zero-delay simulation cannot show it.

Two structures were tried before the kept one. Ready taken from the reset
tree's net went through its buffers and missed its output budget by 3.72 ns
on a trial layout. A flop beside the synchronizer loaded from its first
stage failed the sign-off's crossing check:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n to u_core_reset_sync.first: stage 1 of 2 (u_core_reset_sync.first) must feed one flip-flop of its own clock and nothing else, and feeds ready, u_core_reset_sync.second

Kept: ready is the synchronizer's last stage, taken ahead of the scan
bypass. The crossing entry says so.

Layouts
-------

The gear and metal changes were ECOs on the released base's routed database.
Their patches found the base's gates by structure and names (``gear patch: no
single GAINS read select (0 found)``, ``metal patch: no net net26515`` on a
base built again), and the mended RTL changes every mask of the base anyway,
so both revisions are now laid out from their patched sources by the base's
flow (``make gear-layout``, ``make metal-layout``). Their ECO rules run at
commit 0c3b271.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Configuration
     - cells synthesized
     - flow setup
     - note
   * - base
     - 43,560 (39,067)
     - +0.161 ns
     - 7,140 registers (6,422)
   * - gear
     - 43,794
     - -0.133 ns
     -
   * - metal
     - 43,301
     - +0.033 ns
     -
   * - revision B
     - the base's
     - +0.044 ns
     - from the base's placement
   * - 100 MHz grade
     - 56,192 (43,682)
     - -0.049 ns
     - synthesis at high effort chose a build 29% larger than the base
   * - compact derivative
     - the base's
     - not routed
     - global routing 8,975 tracks over capacity, detailed routing stopped
       at 5,408 violations, 4,200 of them around tile 1's table
       (1,500 x 1,000 um)

The figures in brackets are those of commit 0c3b271's RTL synthesized by the
same script. The flow's setup figure reads below the sign-off's slack check
(+0.382 ns for the base, +0.208 ns for the gear, +0.406 ns for revision B).

One trial of the compact derivative at a placement density of 45% in place
of 50% stopped in its floorplan, since the hop region then needs 68.5%. The
derivative is not laid out on the mended RTL, and its committed views are
those of the previous RTL.

Channel count
-------------

At ``CHANNELS`` = 3 the mended RTL synthesizes to 34,100 cells (30,617 for
commit 0c3b271's), against 43,560 at 4. Three channels now lie 2,900 cells
from the planned 37,000 and four 6,560, where r00 chose four. The count was
fixed at trial synthesis and the outline at RTL freeze, so the block keeps
four channels.

Not run
-------

Gate-level simulation of the new logic outside the sign-off, the equivalence
proof outside the sign-off, and a second floorplan of the compact derivative.
