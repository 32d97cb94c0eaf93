Full-scale bench run and the surviving mutants (r28, r29)
=========================================================

Each loop forms the radix-4 Booth digits of its I and Q samples in the
tile-edge register (``booth_recode`` in ``rtl/track_loop.sv``). The -2
multiple of the top digit is selected only by sample bits 15 to 13 at 1, 0, 0,
that is by a sample in [-32768, -24577], below -0.75 of full scale. The bench
drives the four channels at 0.95, 0.83, 0.71 and 0.59 of full scale, so
channel 2 never reaches that range. Mutant 18 (``digit[2] & ~digit[1]`` stuck
at 0 in ``u_loop2.edge_digits_i``, which drops that multiple) therefore
survived in both revisions.

The full-scale run
------------------

``+test=full_scale`` brings the block up, opens a run with a hop to state 59,
and then raises each channel in turn to 1.02 of full scale for four dwells of
64 cycles over states 60 to 63, while the other channels keep their usual
amplitudes. The tone generator clips at the sample format's limits, so I and
Q reach -32768 and 32767 near the peaks. The amplitude is changed in the cycle
after the hop, before the first PI update of the dwell. Every output is
compared with the model in every cycle, and every record is checked as in the
other runs, with the accuracy bound on settled revisits. The settled status is
not judged, because the clipped peaks put a ripple on the detector. The run
then checks the counters, statistics and stores, and counts the samples at
-32768 at the pins for the channel at full scale, which must be at least 8 in
I and in Q.

The gear revision's run list already holds the twelve runs that the sign-off
allows, so there the full-scale pass follows the capture pass-through run
(``+test=pass_through +full_scale``, 13,753 cycles) instead of standing
alone. The bench pauses its port checks for that second start-up and places
its resets between clock edges. The tb patch of the gear revision still
applies unchanged.

=================================  ==========================
Figure                             ``test=full_scale``
=================================  ==========================
core cycles                        11,826
records                            72, all settled
records within the accuracy bound  64
samples at -32768, I / Q, ch 0     13 / 16
samples at -32768, I / Q, ch 1     14 / 17
samples at -32768, I / Q, ch 2     16 / 19
samples at -32768, I / Q, ch 3     14 / 18
=================================  ==========================

On mutant 18 the run fails with 31 failures in the base (32 in the gear
revision), from the first record of channel 2 at full scale on:

.. code-block:: text

   BENCH FAIL 115416000 ns cycle 9618: res_data differs from the model: 4000000282ffff043c014a06bb, model 400000028200020c3c003614f4
   BENCH FAIL 129683000 ns cycle 10807: reg_rdata differs from the model: 9, model d

With the full-scale amplitude set to 1.0 by hand in a copy of the testbench, no
sample reaches -32768 and the sample count fails on every channel:

.. code-block:: text

   BENCH FAIL 141803000 ns cycle 11817: channel 2 reached -32768 in 0 I and 0 Q samples at full scale

Mutants check
-------------

Both revisions were run with ``--only lock,design,bench,mutants`` at commit
1e1516e, the base with ``--out build/mut_h1`` (r28) and the gear revision
after ``make gear-sources`` with ``--out build/mut_h2`` (r29).

==============  ==================  ==================
Revision        before              after
==============  ==================  ==================
base, all       28 of 30            29 of 30
base, control   18 of 20            18 of 20
gear, all       28 of 30            29 of 30
gear, control   18 of 20            18 of 20
==============  ==================  ==================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 717 s
           note: survivor 22 (all): rtl/track_loop.sv:390: u_loop0.run_length is never reset
           note: survivor 104 (control): rtl/wrap_solver.sv:282: 'step == STEP_ADD' stuck at 1 in 'step == STEP_ADD && seq_hop', in the logic of u_solver.store_add
           note: survivor 108 (control): rtl/wrap_solver.sv:186: u_solver.spacing is never reset

The gear revision gives the same three survivors. Mutant 18 is caught by
``test=full_scale`` in the base and by ``test=pass_through,full_scale`` in the
gear revision.

The other survivors
-------------------

The three remaining survivors change no output, so no test can catch them.
The mutants check did not decide them within its time limit, so they count as
survivors.

Mutant 22 (``u_loop0.run_length`` never reset) is equivalent.
``run_length`` is read only through ``run_now``, which is 0 while ``resume``
is high, and only in the branch of the settle timer that runs with
``pi_enable`` high. The settle clock is gated by ``pi_enable | resume``, and
``tile_window`` and ``tile_resume`` rise in the same cycle, because the
solver's ``pi_window_next`` and ``loop_resume_next`` are both decoded from
``step == STEP_RESUME - 1`` with ``seq_hop``. Both are reset, so the first
cycle after a reset in which ``pi_enable`` is high also has ``resume`` high,
and ``run_length`` is loaded from 0 before its value is ever used. The gear
patch leaves the settle timer as it is.

Mutant 104 (``store_add`` high in every cycle with ``seq_hop``) is
equivalent. ``prediction`` is read only by the loops' reload in step 16
(``tile_reload``), so the mutant changes only what the register holds before
that. ``opened`` loads only under ``read_pending``, one cycle after the hop
sequence's store read in step 2, and holds until the next sequence. The
predictor's ``accumulator`` takes its last digit at the end of step 10, after
which ``active`` is low and its clock gate is closed until the next
``product_start``. Between steps 11 and 16 both operands are therefore those
of step 11, and the reload loads the same prediction. A stop sequence clears
``seq_hop``, and the hop spacing of 64 cycles keeps a new sequence from
starting before the reload.

Mutant 108 (``u_solver.spacing`` never reset) is equivalent. ``spacing`` acts
only through ``hop_accepted``, which needs ``running``, through
``stop_close``, which needs ``stop_pending``, through the end of the closing
interval, which needs ``closing``, and through ``loop_hop_close_next`` and
``loop_stop_close_next``, which need ``running_next`` or
``stop_pending_next``. All of these are reset, and the only way out of the
stopped state is ``run_start``, which loads ``spacing`` with ``HOP_SPACING``
in the same cycle. ``hop_ignored`` is ``hop_valid`` alone while the run is
stopped. The gear patch does not change the solver.

Not run
-------

The coverage check, the gate-level simulation of the new run and a whole
sign-off of either revision were not run. The gate-level runs start the
bench from random values, and the new task sets every variable it uses
before use, but that has not been seen on a netlist.
