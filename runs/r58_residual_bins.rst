Store residual ratios at every mantissa (r58)
=============================================

A change of one store residual ratio passed every run of the testbench:
``5'd22: amplitude_ratio = 8'd96`` in ``rtl/track_loop.sv`` changed to
``8'd97``. This run adds the test that shows it at the ports of
``abiu_pca``. The RTL is unchanged; the testbench is commit a880edf.

Cause
-----

The ratio *R* is selected by the leading one of ``yi`` (bits 27 to 30) and
the five bits below it (Interface, Store residual), and it enters the stored
phase only at a settled close whose last PI update gave a residual with
``E >>> 12`` not 0. ``yi`` of a locked loop is the amplitude times
32767\ :sup:`2` to within a few parts in a million, and the bench drove the
loops at fixed amplitudes: 0.95, 0.83, 0.71 and 0.59 of full scale on
channels 0 to 3, 0.5 in the coherent returns and 1.02, clipped, in the
full-scale dwells. To count what that reached, a copy of the new testbench
with its new pass removed printed every bin marked by its monitor (below) at
the end of each run. Over the eleven runs at 12 ns and at 10 ns it marked 6
of the 128 bins (leading one / mantissa): 28/31, 29/5, 29/13, 29/21, 29/28
and 30/0. So 27 of the 32 ratios, mantissa 22 among them, never entered a
stored phase, and a change of any of them reached no port.

Test
----

The full-scale run (``test=full_scale``, and ``test=pass_through
+full_scale`` in the gear revision) now ends with the store residual bins,
from a new run over states 64 to 127 with cleared stores (state 64 holds
the dwells between passes):

- Each dwell sets each channel's amplitude so that ``yi`` lies at the middle
  of one bin: 2\ :sup:`L` (1 + (m + 0.5) / 32) / 32767\ :sup:`2` of full
  scale for leading one *L* of 27, 28 or 29 and mantissa *m* of 0 to 31. The
  first pass gives the 96 bins in 24 dwells, four to a dwell, with small
  phase steps that differ between dwells. The amplitude changes in the cycle
  of the hop, after the last sample that the closing dwell uses.
- A monitor of the reference model marks a bin at each settled close whose
  candidate (formed one edge before the close) came from a residual with
  ``E >>> 12`` not 0. One step of *R* then moves the stored phase by at
  least 2\ :sup:`5` units.
- Bins not marked are given again on new states with new phase steps, in
  up to two more passes, and the run fails unless all 96 are marked.
- The error is judged on settled records at leading one 29 (amplitudes of
  half to full scale, the Specification's range); every output is compared
  with the model in every cycle, and the stores of all the states are read
  over the register port against the model.
- ``+skip_bin=N`` moves bin *N* (0 to 95) to its neighbour in every pass.

The full-scale run takes 24,826 cycles at 12 ns (11,826 before) and
29,154 at 10 ns; at 10 ns bin 27/4 closed with ``E >>> 12`` at 0 on its
first dwell and was marked on its second, so that run has 25 dwells.

Runs
----

With the sign-off's bench build, repeated by hand on the committed sources and
on a copy with the mutated ratio, ``+test=full_scale``:

===============================  ==================  ==================
Sources                          12 ns               10 ns
===============================  ==================  ==================
RTL as committed                 BENCH PASS          BENCH PASS
R of mantissa 22 at 97           BENCH FAIL          BENCH FAIL
as committed, ``+skip_bin=86``   BENCH FAIL (29/22)  BENCH FAIL (29/22)
as committed, ``+skip_bin=4``    BENCH FAIL (27/4)   BENCH FAIL (27/4)
===============================  ==================  ==================

The mutated ratio fails on the stores of the three bins of mantissa 22:

.. code-block:: text

   BENCH FAIL 215243000 ns cycle 17937: reg_rdata differs from the model: ffff6e23, model ffff9e23
   BENCH FAIL 208883000 ns cycle 20888: reg_rdata differs from the model: ffffc9dd, model ffffc5dd

and a bin left out fails the run's check:

.. code-block:: text

   AMPLITUDE_BINS 95 of 96 store residual bins (leading one 27 to 29, mantissa 0 to 31) reached in 26 dwells
   BENCH FAIL 300883000 ns cycle 25074: store residual bins not reached at a settled close with E >>> 12 not 0: 29/22

Sign-off checks on the sources at commit a880edf, each with its own
``--out``, the gear and metal revisions after ``make gear-sources
metal-sources``:

- Base, ``--only lock,design,bench,coverage,mutants``: SIGNOFF PARTIAL, 5
  passed; 96 of 96 bins in 24 dwells; lines 99.36%, branches 99.16%;
  mutants 29 of 30, and 18 of 20 in control.
- Gear revision, ``--only lock,design,bench,coverage,mutants``: SIGNOFF
  PARTIAL, 5 passed; 96 of 96 bins in 24 dwells (``test=pass_through
  +full_scale``, 26,753 cycles); lines 99.38%, branches 99.18%; mutants 29 of
  30, and 18 of 20 in control.
- Metal revision, ``--only lock,design,bench``: SIGNOFF PARTIAL, 3 passed;
  96 of 96 bins in 24 dwells.
- 100 MHz grade, ``--only lock,design,bench``: SIGNOFF PARTIAL, 3 passed; 96
  of 96 bins in 25 dwells.

The four-state simulator's bench target (``tools/bench.mk``), limited to
``+test=full_scale`` at 12 ns, passes on the RTL with 96 of 96 bins in 24
dwells.

In both the base and the gear revision the survivors are the three of run
record r28 (22, 103 and 108).
Revision B and the compact derivative use the base's bench.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on 339caa2, the
code of this run, in 37 minutes, with 96 of 96 bins in each of the four
benches' full-scale runs.

Not done
--------

- No layout was on this machine, so the gate-level runs of the bench
  (the sign-off's gatesim check, on the synthesized and final netlists) and
  the whole sign-offs were not run with the new pass; the configurations'
  verdicts remain those of run records r55 to r57, on the previous bench.
- The other 31 ratios were not each mutated and run. Each bin that the pass
  marks moves a stored phase by at least 2\ :sup:`5` units per step of its
  ratio, which the store read compares with the model; that a change of any
  ratio fails the run rests on this argument.
- Leading one 30 (``yi`` of at least 2\ :sup:`30`) needs a sample magnitude
  above 32767, which only clipped samples near 45 degrees give, and at most
  mantissa 13. The bench reaches it only in bin 30/0, in the full-scale
  dwells, so the ratio select and shift of that leading one are tested for
  that bin alone.
