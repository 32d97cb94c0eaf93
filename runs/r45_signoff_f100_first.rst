First sign-off of the 100 MHz grade: clock slew (r45)
=====================================================

``signoff run signoff/abiu_pca_f100.toml --record`` ran on layout 4 of run
record r44 (flow of commit 77420df, views of 7100183), 29 minutes. It failed
on one check:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 307 s
   FAIL  clocks       14 of 16 items passed, 558 s
           fail slew/func/tt_025C_1v80: 183.8 ps (at most 150), u_pass.out_valid$_DFF_PP0_/CLK; 22 of 6466 pins over
           fail slew/shift/tt_025C_1v80: 183.8 ps (at most 150), u_pass.out_valid$_DFF_PP0_/CLK; 22 of 6466 pins over
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL abiu_pca_f100 (not signed off): 30 passed; failed: clocks; not applicable: levels, faults, record

Every other check passed, the timing ones with setup +0.277 ns and hold
+0.078 ns (``figures`` line: ``setup_slack_ns=0.27654 hold_slack_ns=0.078412
power_mw=137.2 synth_cells=43682 channel_msps=100``). The project's own
``make clocks`` failed on the same layout: the histogram's clock pins at
+0.194 and +0.182 ns from the centre's mean (window 150 ps), and ``u_table1``
port 1 at −0.116 ns from loop 3's sine and cosine registers (planned lead at
most 0.10 ns).

Cause: revision B's tree bounds the slew at each leaf's own output (0.24 ns
at slow), not at the register pins. ``u_pass.out_valid`` shared a
``clkbuf_16`` leaf with two of loop 3's phase registers 470 um away, and six
other leaves drove pins over 150 ps at typical behind a slow input slew. The
histogram's leaves hung under a branch that arrived too late for any leaf
size to reach the centre's mean.

Fix (run record r44, runs 9 to 17): the routed tree's leaves are sized up
until the slew at their register pins is within 0.21 ns at slow, a register
far from its leaf's others gets a leaf of its own on the nearest branch of the
same level and gate, and each SRAM leaf hangs one level up so that it arrives
early and is delayed to its target. A second sign-off, of run 11 with 0.22 ns,
found one pin at 154 ps and was stopped in its DRC check, every other check
having passed. The sign-off of the committed layout is run record r46.

The flow read setup +0.192 ns on this layout on the router's own extraction,
and +0.283 ns on an OpenRCX extraction of its DEF (``flow/lib/extract.tcl``
by hand, then ``scripts/timing_paths.tcl``): 85 ps and 6 ps from the
sign-off's +0.277 ns. The ``--record`` run wrote the grade's rows of
``runs/signoff.csv``, which r46 replaced.
