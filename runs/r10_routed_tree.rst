Routed clock tree and chain ends (r09, r10)
===========================================

The project's sign-off scripts ran for the first time on r09. Two of them
failed.

.. code-block:: text

   reset: FAIL  320 unknown samples of the control outputs after the resets
   clocks: clk_core at slow, 6280 flops, insertion delay 4.710 to 5.167 ns, mean 4.929 ns, skew 0.457 ns
   clocks: FAIL  u_phase_store2.u_mem.u_sram/clk1 -0.215 ns from the mean of tile1, window 0.150 ns

Five of the eight chains ended on data flops without a reset
(``u_pass.out_data``, ``u_phase_store1.opened``, ``u_fifo.res_data``), so their
scan outputs stayed unknown after the resets in operation. The chain stitcher
now moves a segment that ends on a flop with a reset to the end of each chain.

At the clock tree the skew at the core flops was 184 ps by estimate, and the
builder warned that routing might add as much again. It added more: 457 ps
after routing, with four SRAM clock pins (``clk1`` of ``u_freq_table``,
``u_phase_store2`` and ``u_phase_store3``, ``clk0`` of ``u_phase_store1``) 156
to 215 ps ahead of their tile's mean, because they sit on short branches that
routing did not lengthen. The routed-repair stage now evens out the routed tree
(``repair_clock_tree`` at 150 ps) before it repairs timing.

The same run showed one SRAM output pin at 0.7501 ns against the 0.75 ns
limit at sign-off, so slew and load are now repaired 10% inside their limits.

==========================================  ==========  ==========
Figure (slow corner, extracted)             r09         r10
==========================================  ==========  ==========
skew at the core flops                      457 ps      235 ps
worst SRAM clock pin against its tile       -215 ps     -87 ps
port registers' spread from their mean      209 ps      78 ps
final setup slack, flow                     +0.161 ns   +0.558 ns
final hold slack, flow                      +0.084 ns   +0.060 ns
sign-off setup slack                        not run     +0.694 ns
sign-off hold slack                         not run     +0.060 ns
==========================================  ==========  ==========

r10 also carries the RTL's new FIFO pop decode. The typical-corner skew of r10
is 149 ps and the fast-corner skew 100 ps; every script and each of its failing
cases passed.
