Revision B: the base laid out again with a planned clock tree (r40)
===================================================================

Revision B starts from the base revision's placed database (``build/flow/place``,
release layout), spare cells and scan chains included, and builds its own tree,
routing and routed repair in ``build/b`` (``make b-layout``, commit b9eefcf,
8 threads). The base flow and ``build/flow`` are unchanged. The tree follows
the plan in the integration notes (Clock tree, revision B), written before
the first run and revised once, as below.

Result
------

.. code-block:: text

   tree: clk_core has 6340 registers and SRAM pins under 446 leaves, 14.2 each, 33 gates and 4 copies of them
   tree: clk_core has 4 root buffers on its trunk, 5 cells from the trunk to a register
   tree: clk_core has 793 port registers, mean arrival 3.583 ns, 16 leaves trimmed towards it
   eco: final, worst setup slack 0.573 ns, total negative slack 0.000 ns, worst hold slack 0.064 ns, total negative hold slack 0.000 ns
   clock tree: clk_core at slow, 6324 flops and 16 SRAM clock pins, 549 buffers and 37 clock gates, flops 6 to 7 cells from the port
   clock tree: clk_core at slow, 430 cells drive flops, 14.7 flops each, 161446 um of clock wire
   clock tree: clk_core at slow, insertion delay 2.873 to 3.608 ns, mean 3.333 ns, skew 0.735 ns
   clock tree: clk_core at typical, insertion delay 1.558 to 1.999 ns, mean 1.831 ns, skew 0.442 ns
   clocks: all passed

(``make b-layout``, then ``make gds views clock-tree clocks sram-slew
signoff-scripts BUILD=build/b``; the flow's figures are on its own
extraction, the sign-off's are in run record r41.)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A (r38)
     - Revision B
   * - buffers under the root
     - 1,751
     - 544
   * - flops per leaf driver, mean
     - 4.4
     - 14.7
   * - cells from the pin to a flop
     - 13 to 15
     - 6 (7 for 164 flops behind a trimming cell)
   * - clock wire
     - 167.8 mm
     - 161.4 mm
   * - insertion delay at ss, mean
     - 5.150 ns
     - 3.333 ns
   * - insertion delay at tt, mean
     - 2.821 ns
     - 1.831 ns
   * - skew at ss (flops)
     - 0.268 ns
     - 0.735 ns
   * - port registers from their mean, ss
     - 0.126 ns
     - 0.190 ns
   * - hold buffers in the final layout (inserted after the tree, at global
       route, routed)
     - 1,180 (153, 678, 349)
     - 1,353 (772, 496, 85)
   * - global-route overflow
     - 16 tracks
     - 16 tracks, all on edges with free tracks
   * - flow's setup slack at ss, final
     - +0.776 ns
     - +0.573 ns

Attempts
--------

Four trees were routed and their clock power measured by ``signoff run
signoff/abiu_pca_b.toml --only power`` on the workload. Only the last flow is
committed; the others differ in the settings named.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 10 12 10 12

   * - Tree
     - buffers
     - gates
     - flops per leaf
     - insertion, ss mean
     - flow setup
     - clock power
   * - 1: gates copied over their leaves (gate load 70 fF)
     - 502
     - 92
     - 14.7
     - 3.520 ns
     - +0.597 ns
     - 9.20 mW
   * - 2: gates over their own branch buffers (committed, with the routed
       trims of r40)
     - 549
     - 37
     - 14.7
     - 3.333 ns
     - +0.573 ns
     - 8.91 mW (before the trims)
   * - 3: leaves of clkbuf_8 at most on 100 fF
     - 639
     - 37
     - 12.2
     - 3.557 ns
     - +0.337 ns
     - 8.40 mW
   * - 4: tree 2 with clock nets on met1 to met4
     - 549
     - 37
     - 14.7
     - 3.290 ns
     - +0.415 ns
     - 8.85 mW

Tree 1 put each gate directly over its leaves and copied it until each copy
drove 70 fF. The free-running upper levels then had to reach all 92 gates and
copies across the die. Tree 2 stands each gate over its own branch buffers,
so that the branch behind a closed gate is still. Tree 3 held the leaves to
``clkbuf_8`` to cut their internal power. It saved 0.5 mW but needed 639
buffers, left 12.2 flops per leaf and lost 0.24 ns of setup to the skew of the
slower leaves. Tree 4 let the clock nets use met1 and met2, which have less
capacitance per micron than met3. It saved 0.06 mW and lost 0.16 ns of setup.

Three ways of balancing were tried on tree 2 and dropped. Sizing each level
to the delay of its slowest cell rather than its ninth decile made 433 cells
smaller but ended at +0.509 ns of setup at the flow's extraction, and the tree
report stopped on that layout because it found a leaf net's wire not reaching
the clock pin of the spare flop ``spare_loop1_0_dfxtp_1_0`` (not looked into,
since the layout was dropped; the committed layout's report and the
sign-off's routing check pass). Passing the delay
that a cell cannot absorb down to the cells below it, and balancing the whole
tree again on the routed extraction, both narrowed the spread of arrivals but
cost setup on loop 2's stage 5 (+0.196 ns at the end), whose launch and
capture flops sit on branches that the balance moved apart. The committed
flow balances on the placement and the global routes only, and on the routed
extraction trims the 16 SRAM leaves to their tiles and the 16 leaves of port
registers that lie over 150 ps from the port registers' mean.

What limits the clock power
---------------------------

From the sign-off's power of each cell (``power/instances.tsv``) and the
extracted wire of each tree net (typical SPEF), split by what the cell drives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk_core tree, mW (internal + switching)
     - Revision A
     - Revision B, tree 2
   * - leaves of free-running flops
     - 2.27 + 2.89
     - 2.04 + 3.32
   * - leaves behind a gate
     - 0.14 + 0.20
     - 0.14 + 0.22
   * - upper levels, free-running
     - 1.41 + 2.80
     - 0.66 + 2.25
   * - gates and upper levels behind them
     - 0.13 + 0.11
     - 0.10 + 0.06
   * - all
     - 3.95 + 6.00
     - 2.95 + 5.84

Revision B needs 173 more hold buffers than A, because its skew is larger
(0.735 against 0.268 ns); they are data-path cells and count under the
combinational power.

The gated part of both trees is almost still on the workload. Of the rest,
the switching of the always-clocked nets is the same in both revisions, about
13.5 pF of wire (5.5 + 7.9 pF in A, 7.2 + 6.6 pF in B) and the clock pins of
the 2,836 free-running flops and the SRAMs. Where the leaves are larger their
wire is longer and the wire above them shorter, so the sum follows from where
placement put the flops, not from the tree. Revision B's tree saves most of
the buffers' internal power (1.0 mW), which gives 12% of the clock power, not
25%. A further cut would need the free-running flops placed closer together,
or thinner leaves at the cost of setup, as tree 3 showed. Revision B's
``[frozen]`` table keeps no placement: the base's placement was reused, not
frozen, and legalization moved 12,836 of its cells (r41). A clock-aware
placement, with the free-running flops drawn towards their leaf clusters, was
not tried.

Not done
--------

The settings of trees 1, 3 and 4 and of the three dropped balancing methods
are not kept as flows; their figures come from their logs and power runs. The
clock power of the committed tree 2 with its routed trims is the sign-off's,
in run record r41.
