Closure of the gear revision, the grade, revision B and the compact derivative on the mended RTL (r56)
======================================================================================================

Run record r55 left four configurations of the mended RTL unsigned: the gear
revision and the 100 MHz grade failed on slew at ss, revision B on its setup
and clock power goals, and the compact derivative did not route. This run
mends the flow for each, lays the four out again, and signs each off with
``signoff run signoff/NAME.toml --record`` on five cores, two at a time,
after ``make gds views views-commit`` for its build folder. The base and the
metal revision keep their layouts of r54 and their sign-offs of r55; the base
also had a ``--release`` run here. The flow is that of commits 627cbb5 (load
slew step, revision B) and 295003a (compact floorplan). The gear revision's
and the grade's sign-offs started before 627cbb5 was committed
(``runs/runs.csv`` gives the commit that each run started on), on layouts
that its load slew step rebuilds to the same DEF and netlist.

Verdicts
--------

.. code-block:: text

   abiu_pca_gear: SIGNOFF PASS abiu_pca_gear: 31 passed; not applicable: levels, faults, record
   abiu_pca_f100: SIGNOFF PASS abiu_pca_f100: 31 passed; not applicable: levels, faults, record
   abiu_pca_b: SIGNOFF OPEN abiu_pca_b (not signed off): 30 passed; open: goals; not applicable: levels, faults, record
   abiu_pca_compact: SIGNOFF FAIL abiu_pca_compact (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record
   abiu_pca_compact (again, with its setup goal pending): SIGNOFF OPEN abiu_pca_compact (not signed off): 30 passed; open: goals; not applicable: levels, faults, record
   abiu_pca --release: SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults
   abiu_pca_gear --release: SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   abiu_pca_f100 --release: SIGNOFF PASS abiu_pca_f100: 32 passed; not applicable: levels, faults

Long wires round the SRAMs
--------------------------

The gear revision's second sign-off of r55 still read 0.775 ns at the input
of the buffer that the load slew step had put at the load of its long net.
The net runs from an ``inv_16`` beside loop 0 on the west edge to the store
adder in the south margin, 935 um apart, but its route runs east along the
loop band and down the channel between the south row's SRAMs at x = 700 um,
1,824 um in all, with 0.30 pF of wire. A buffer at the load leaves that wire
in front of it.

The step now walks the routed wire of each net over 0.70 ns on the
sign-off's extraction (``flow/lib/route_points.py``) and puts a ``buf_8``
every 600 um of wire along it; a net on less wire still gets a ``buf_4`` at
each load. A first try put the repeaters on the straight line between the
pins: the reroute made the same detour round the SRAMs from each repeater, and
the gear's nets then read up to 1.18 ns and the grade's up to 1.24 ns. On
clock nets the span is 1,300 um of wire and the cell a ``clkbuf_16``, since
each repeater delays the registers below it: with one every 600 um the
grade's root copy took four, and its hold slack fell to -0.023 ns on the
router's extraction. A shorter clock net over 0.70 ns is left as it is.

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets over 0.70 ns at ss (sign-off's extraction)
     - Repeaters
     - Worst pin afterwards, sign-off's extraction
   * - gear
     - 2, on 1,824 and 1,964 um of wire
     - 6 ``buf_8``
     - none over 0.70 ns
   * - 100 MHz grade
     - 9, among them the root copy driving a branch over 2,538 um of wire
     - 16 ``buf_8``, 1 ``clkbuf_16``
     - 0.712 ns (``u_pass.u_second_gate`` clock pin)
   * - revision B
     - 1, on 1,967 um of wire
     - 3 ``buf_8``
     - none over 0.75 ns in sign-off

The step now starts from the routed repair's layout, kept as ``repaired.*``,
whenever the final stage's inputs are unchanged, so a rerun of the step alone
does not stack buffers on its own. Rerun that way with the committed files,
the gear and grade layouts came out with the DEF and netlist checksums below.

The grade's setup slack fell from +0.143 ns (r55) to +0.082 ns; the root
copy's repeater delays one branch of the tree, but the path that lost the
slack was not traced. Its clock report now passes at every corner, the table
ports' one-sided window included.

Revision B
----------

The tree's levels are sized down to the delay that the strongest size
reaches at 97% of each level, in place of 90%. The clock power estimate at
the tree stage fell from 7.898 to 7.777 mW with the tree stage's setup slack
unchanged (+0.557 and +0.559 ns), and the sign-off read 8.537 mW against the
goal of 8.56 mW. Leaves of 90 fF in place of 80 fF were tried first: the tree
gained a level, and setup slack at the tree stage fell to +0.045 ns and at
global route to -0.313 ns, so that was dropped.

The routed repair now aims at +0.60 ns in place of +0.05 ns. It stopped at
+0.164 ns on the router's own timing (+0.044 ns before), and the sign-off
read +0.425 ns against the goal of +0.5 ns (+0.406 ns in r55). The worst
endpoints are the statistics sums of channels 1 and 3, through ripple-carry
chains of ``fa_2`` cells (0.77 ns a stage at ss), and loop 1's offset. The
router's timing reads these paths about 0.2 ns worse than the sign-off's on
the same extraction, on which OpenROAD's timer reads +0.447 ns at
``u_stats.g_channel[1].sum[46]`` where the router reads +0.222 ns.
A setup repair inside the load slew step on the sign-off's extraction, at
margins of 0.60 and 0.40 ns and at the slow corner alone, was tried: the
repair resized four cells and took them back, since timed in full they ended
worse than they began. Neither that code nor its trial layouts were kept.
The setup goal stays on the pending list, so the verdict is OPEN.

Compact derivative
------------------

On the mended netlist the floorplan of r48 ended global routing 8,975 tracks
over capacity. The causes, each found at global route, and the fixes
(commit 295003a):

.. list-table::
   :header-rows: 1

   * - Change
     - Global-route overflow
   * - as before
     - 8,975 tracks
   * - the gates that drive each memory's port 0 join the unit that uses the
       port (they had no region, and phase store 2's write-data multiplexers
       once stood in the tie channel over the north row), on the old
       settings alone
     - 1,701
   * - the statistics in a region of their own in the north row's west gap,
       the histogram pushed east against phase store 3, without and with the gates that
       gather from the statistics alone joining them
     - 18,508 and 4,395 (before the first change)
   * - the table channels' mouths, 50 um into the loop strips, at 20% cells
     - 2,808 (before the first change)
   * - all three, with the tables centred
     - 291
   * - all three, with the tables one SRAM grid step lower
     - 114
   * - final settings (hold margin 0.09 ns, placed setup margin 0.7 ns)
     - 132, at most 2 on one gcell edge

Detailed routing then went from 12,267 violations in its first pass to 194 in
its sixth and none after. Stage slack (setup / hold, router's timing):
placement +0.920 ns, tree +0.624 / +0.091 ns, global route +0.297 / +0.090
ns, routed repair +0.115 / +0.088 ns, final +0.416 / +0.089 ns. Placed setup
repair aims 0.7 ns over, since the tree clocks the statistics 0.4 to 0.7 ns
before the solver's record registers that feed their sums (+0.358, +0.434 and
+0.500 ns on OpenRCX's extraction at margins of 0, 0.4 and 0.7 ns). Hold
repair aims 90 ps over, since at 50 ps the pass-through inputs read -7 ps at
ff after the slew step. The compact slew step now also buffers nets driven at
drive strength 0 (an ``o21ai_0`` was left at 0.949 ns). The layout was built
twice from these settings with identical results.

The compact derivative's first sign-off passed every check but its setup
goal:

.. code-block:: text

   fail setup_slack_ns: 0.49975 (at least 0.5)

The one endpoint under +0.5 ns is ``u_stats.g_channel[0].sum[38]``, at the end
of the solver's record bit 5, a carry-in gate and a ripple-carry chain of
seven ``fa_2`` (0.75 ns a stage at ss); the next endpoint reads +0.607 ns.
A named resize through the load slew step put an ``a22o_2`` in place of the
chain's last ``a22o_1``: at that light load it read 0.415 ns against 0.359 ns,
and the path fell to +0.445 ns on OpenRCX's extraction, so it was taken back
(commits 5be0c73 and cdd8594) and the final stage built again, to the same
DEF. A timing check on the sign-off's parasitics of six more resizes found
none that leaves the path over +0.5 ns:

.. list-table::
   :header-rows: 1

   * - Cell
     - Size tried
     - ``sum[38]`` slack
   * - as laid out
     -
     - +0.49975 ns
   * - ``u_solver.record[5]`` (launch)
     - ``sdfxtp_4``
     - +0.4994 ns
   * - ``_46422_`` (last full adder)
     - ``fa_4``
     - +0.0719 ns
   * - ``_46420_`` (full adder before it)
     - ``fa_4``
     - +0.2732 ns
   * - ``_46409_`` (carry-in gate)
     - ``a21boi_2``
     - +0.4070 ns
   * - ``sum[38]`` (capture)
     - ``sdfrtp_2``, ``sdfrtp_4``
     - +0.4955, +0.4998 ns

The goal is listed in ``signoff/pending``, and the derivative was signed off
again on the same layout.

The derivative's clock report misses the 150 ps SRAM window at ss:
``u_freq_table`` clock 1 at -0.240 ns and ``u_histogram`` clock 0 at
-0.192 ns from the centre's mean, where the centre's flops (the hop band and
the statistics gap) arrive at 5.205 ns against 5.120 ns over the whole die.
Its integration tables were written with that failing report (``make
integration-tables TABLE_CLOCKS=...`` on a copy of the three reports). Its
other project scripts (``make compact-scripts``, the layout check against
57.6%, scan shift, reset, SRAM slew and the failing cases) pass, and ``make
compact-floorplan-cases`` sees both stops again (51.0 um under the table on a
core of 570 rows, a FIFO region at 93.8%).

Project scripts on the layouts
------------------------------

- Gear revision: scan shift through all eight chains, the four-state reset,
  the target check, the pass-through count and every failing case pass. Its
  clock report still misses the 150 ps SRAM clock-pin window at ss on phase
  store 1 (-0.181 and -0.169 ns), so ``make signoff-scripts`` stops there
  (the rest was run with ``make -k``).
- 100 MHz grade (``make f100-scripts``): all pass, the clock report at every
  corner included.
- Revision B: all pass, and ``make clock-tree`` ran.
- The metal revision's clock report was not run again; its layout is that of
  r54, with the misses that r55 lists.

Integration tables, input hold and port gate tables of the gear revision, the
grade and revision B were written again from these layouts. Revision B's
integration tables needed a timing table read at 0.02 pF where its model's
load index starts at 0.0268 pF; the generator now extends a table along its
first segment for at most one segment (commit 4631d3f).

Hand-off files
--------------

MD5 of the layouts of this run, each built at 8 threads.

``gear`` (rebuilt by the committed load slew step to the same DEF and netlist):

.. code-block:: text

   final/abiu_pca.gds 9c022e031bbc50ba2a54afd621f19324
   final/abiu_pca.def e616f9d2144b618d477b00b25ff21849
   final/abiu_pca.v 14fcc680ec1b950e32116d34561b8c9b
   views/abiu_pca_ss_100C_1v60.spef 2f61729f6f18caf602accb28924691d7
   views/abiu_pca_tt_025C_1v80.spef 1880a45f11d8df2b0c9d73aa96b9e463
   views/abiu_pca_ff_n40C_1v95.spef 2e2fc3ee5fedc079327a18dc0a45a1b6

``f100`` (rebuilt by the committed load slew step to the same DEF and netlist):

.. code-block:: text

   final/abiu_pca.gds 7921e13e0a5ad0fc82bc5ad3a93c1a2e
   final/abiu_pca.def 69a3d852c38b7e25fd95107263c5a442
   final/abiu_pca.v c81ea83489d70fe8509a3cc02b4efc43
   views/abiu_pca_ss_100C_1v60.spef 5d80487d79b0c998eb9de856a3dc50a9
   views/abiu_pca_tt_025C_1v80.spef d057d0690a1de6baaa0168f3c76ac7d9
   views/abiu_pca_ff_n40C_1v95.spef 42cc49e41c339bc094f56f9d37208c5f

``b``:

.. code-block:: text

   final/abiu_pca.gds dfed78089dc957780cb1f26d92d97d78
   final/abiu_pca.def d22450a0816453351c73cab31f06ba27
   final/abiu_pca.v 3410c09143d6ee303a7a2ea8888781be
   views/abiu_pca_ss_100C_1v60.spef b01bff29090231ef49dc0f803b38a25f
   views/abiu_pca_tt_025C_1v80.spef 8978e1311ba7132ede1475d0a16f63fb
   views/abiu_pca_ff_n40C_1v95.spef 8f01aef105485bb730d6973eb3063626

``compact`` (the final stage built twice, and again after the named resize was
taken back, to the same DEF):

.. code-block:: text

   final/abiu_pca.gds c07393d6ba8a89617f8bb8027cf7584d
   final/abiu_pca.def bcfc8decab735b064f16d900877d0368
   final/abiu_pca.v 1a2a898055e391231973b45bac6ef07f
   views/abiu_pca_ss_100C_1v60.spef eb47933429f2c586da292ae94c853a72
   views/abiu_pca_tt_025C_1v80.spef b64955ba2d8937bfa52763f4e4c67aec
   views/abiu_pca_ff_n40C_1v95.spef a07df81a45b53259ffc98ccdab613226

Not done
--------

- A build of these layouts from an empty folder; only the load slew step of
  the gear and grade layouts was run again.
- ``--release`` runs of revision B and the compact derivative, which would
  fail on their pending goals, and a whole ``make signoff`` (it stops at the
  gear revision's clock report).
- SRAM clock trims for the gear and metal revisions' trees, and the metal
  revision's port-register spread.
