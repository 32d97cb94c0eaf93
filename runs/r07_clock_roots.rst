Clock roots (r07)
=================

The tree builder's own tree for ``clk_core`` started at a buffer beside the
pin and had 273 ps of skew and 3.9 to 4.1 ns of insertion delay. The planned
structure puts a buffer beside each clock pin in the south gap and the root of
``clk_core`` in the centre of the loop band, with ``clk_reg``'s root at the
centre of its registers.

Three ways were tried on the same placement:

=====================================  =============  ======  ============
Tree                                   Setup          Skew    Latency
=====================================  =============  ======  ============
stock, from the pin                    +0.697 ns      273 ps  3.9-4.1 ns
roots planted, trees on the root and   -0.191 ns      3.1 ns  0.6-5.4 ns
gated nets only
roots planted and held, tree below     +0.666 ns      216 ps  4.6-4.8 ns
=====================================  =============  ======  ============

Naming the root and gated nets to the tree builder left the branches behind the
33 clock gates unbalanced against the rest (registers 3.1 ns apart), so that
form was dropped. Without the planted buffers held by ``set_dont_touch`` and a
fixed place, the builder moved the pin buffer into the centre. The kept form
holds both and lets the builder balance everything below the root. The SRAM
clock pins stay within 63 ps of their tile's mean flop arrival at the slow
corner (``scripts/clock_report.tcl``).
