Clock power and tree of the released base layout, and why its leaves are small (r38)
=====================================================================================

The baseline for revision B was measured on the released base layout
(revision A, ``build/flow`` as built by ``make`` at commit fd555a6: GDS
2123b76a..., the checksum of r22). Nothing was rebuilt.

Power
-----

``signoff run signoff/abiu_pca.toml --only power --out
build/signoff_a_power`` on the workload run ``+test=workload``, typical
corner:

.. code-block:: text

   PASS  power        4 of 4 items passed, 384 s
   figures: power_mw=117.86

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Figure
     - mW
   * - ``power_mw``
     - 117.86
   * - ``internal_power_mw``
     - 56.22
   * - ``switching_power_mw``
     - 29.52
   * - ``leakage_power_mw``
     - 0.12
   * - ``clock_power_mw``
     - 10.13
   * - ``sequential_power_mw``
     - 13.36
   * - ``combinational_power_mw``
     - 29.48
   * - ``macro_power_mw``
     - 64.89

The SRAMs have a typical view only, so these are estimates, as in r30.

Tree
----

``make clock-tree`` at ss and tt on the same layout:

.. code-block:: text

   clock tree: clk_core at slow, 6324 flops and 16 SRAM clock pins, 1755 buffers and 33 clock gates, flops 13 to 15 cells from the port
   clock tree: clk_core at slow, 1432 cells drive flops, 4.4 flops each, 167848 um of clock wire
   clock tree: clk_core at slow, insertion delay 5.011 to 5.279 ns, mean 5.150 ns, skew 0.268 ns
   clock tree: clk_core at typical, insertion delay 2.752 to 2.885 ns, mean 2.821 ns, skew 0.132 ns
   clock tree: clk_core leaves: 863 drive 1 to 4, 536 drive 5 to 9, 5 drive 10 to 14, 25 drive 15 to 19, 3 drive 20 to 24, 0 drive 25 or more; flops of a leaf span 41 um at the median, 60 um at the 90th percentile; 870 leaves behind a clock gate
   clock tree: clk_core levels: 145 of the 1751 buffers below the root drive one pin

The leaf line is new in ``scripts/clock_tree.tcl``: it counts the flops on
each leaf and the half perimeter of their box.

What the 1,751 buffers under the root do, by level below the pin (slow corner):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Levels
     - Buffers
     - Fan-out
     - Role
   * - 1 to 4
     - 4
     - 1
     - Trunk: a buffer at the port, the pin buffer, a repeater at
       (958, 78 um) and the root.
   * - 5 to 11
     - 79
     - 1.6 to 2.0
     - Branching in twos across the die, with the 33 gates entering at
       levels 10 to 13.
   * - 12
     - 64
     - 4.1
     - Branch buffers, some ending in flops.
   * - 13 to 15
     - 1,608
     - 3.8 to 6.1
     - Leaves and the level above them; 145 buffers in the tree drive a
       single pin and only add delay.

Cause
-----

The tree builder's log of the base's tree stage (excerpt in tools/README.rst,
section Tree builder messages) says which setting bound the leaves and the
levels: leaves aim at a slew of 162.8 ps and at most 20 pins; 373 ps of the
250 ps skew limit are kept back for legalizing and routing; ``clk_core``
reaches a clock gate 1.65 ns before its last register; and because the tree
is deep, far-apart parts of it are joined in twos to fours.

The leaves are small because a leaf may gather only the flops of one clock
domain that lie within the cluster diameter of 60 um (``cts_cluster_diameter``
in the base's settings), and the flops of one domain are sparse. Of the 1,432
leaves, 870 sit behind one of the 33 gates, whose 3,488 flops lie spread over
boxes of 150 x 500 um (a FIFO entry) to 450 x 450 um (a statistics channel),
interleaved with the flops of other domains. Within 60 um a leaf finds 4 or 5
flops of its own domain, and the slew aim (162.8 ps) and the size limit of 20
never bind. A trial on the base's placed database with a diameter of 150 um
and clusters of 24 gave 595 leaves of 10.6 flops and 744 buffers, but still
14 to 17 levels and 4.9 to 5.1 ns of latency.

The depth has a second cause that the cluster settings do not reach. The
builder joins far-apart parts of the tree in twos to fours, so
levels 5 to 11 fan out by two, and it balances the gated branches, which
start 1.65 ns early, against the free-running ones under a skew limit of
250 ps of which 373 ps are held back for routing. The
padding that this balance needs is the 145 single-pin buffers and the extra
levels. The trials on the same placement with the skew limit at 600 ps, a
slew aim of 350 ps, insertion delays ignored, copied gates or a buffer
distance of 1,000 um all kept the binary top and 13 to 17 levels (4.3 to
5.1 ns), so no setting of the builder reaches the figures that revision B
must reach.

Fix
---

Revision B builds ``clk_core`` to a written plan (integration notes, Clock
tree, revision B): leaves gather up to 32 flops on 120 fF without a diameter
limit, each gate stands over its own leaves and is copied where one gate
cannot drive them, and the levels above fan out by up to eight on up to
400 fF, so that every register is six cells below the pin. Run record r39
has the layout.

Not done
--------

The trials named above were run on the base's placed database in a scratch
folder and were not kept; the figures are from their logs. The split of the
base's power by tree level was not measured.
