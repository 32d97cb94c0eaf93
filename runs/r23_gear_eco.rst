Gear ECO on the frozen-outline base (r23)
=========================================

r17 copied 430 gates of the new netlist's cones to change five bits of the
GAINS read data and rerouted 1,175 nets, and its route ended with shorts. The
patch is now written by hand against the routed base netlist
(``eco/gear/gear_patch.tcl``), and only the change goes in:

- the GAINS field: five ``gear_length`` flops, each with a copy of the
  existing write leg of a GAINS bit, and an ``a21o`` read leg ORed in front of
  the holding register of bits 20:16, which read 0 in the base;
- the 5-bit gear counter, loaded by the solver's resume strobe and counted
  down by tile 0's PI updates;
- a window flag in each loop (``gear_window``), set from the counter's next
  state, so that the 1.9 mm from the counter to loop 0 lies on a register
  path of its own and not in front of the selects;
- the 128 selects at the loops' ``proportional`` outputs, each a ``mux2`` of
  the register's own drive.

That is 194 cells with 14 flops, against the change order's estimate of
about 100 gates and ten flops; the four window flags are the difference in
flops, and the 128 selects the difference in gates. The new flops join the
clock leaf and the scan chain of a neighbour. Every base cell is locked
through detailed placement. The base's decap fill is taken out before the
change and put back after it, since it is not removed as fill.

.. code-block:: text

   gear eco: base, worst setup slack 0.593 ns, worst hold slack 0.053 ns
   gear eco: 194 cells added, 8 removed, 0 existing cells moved
   gear eco: 384 nets to route
   gear eco: routed, worst setup slack -3.050 ns, worst hold slack 0.053 ns
   gear eco: repair round 1, worst setup slack 0.009 ns, worst hold slack 0.067 ns
   gear eco: repair round 2, worst setup slack 0.108 ns, worst hold slack 0.067 ns
   gear eco: 379 cells added, 8 removed, 0 moved, 5 resized
   gear eco: 701 nets routed anew, 1239 nets with other wires than the base
   gear eco: 0 routing violations, 0 nets break the antenna rules

The first route missed setup by 3.1 ns, on the long nets from the counter and
the window flags to the selects before they were buffered. Two repair rounds
on the routed database (slew and load, then setup with the base cells locked,
then hold) closed it. The first whole sign-off of an earlier form of this ECO
failed three checks, each fixed at its cause: the counter's decrement drove a
long net with a 3.16 ns slew (the repair round had run timing repair only),
the five GAINS flops on one leaf of the settings clock gate took its clock
slew to 160 ps at the typical corner (they now join the gate's lightest
leaves), and the frozen table listed the decap cells, which the ECO puts back
exactly where they were. ``make gear-equiv`` proved
the ECO netlist equal to the patched RTL (EQUIVALENT, exit 0). The scan shift,
four-state reset, target, pass-through, clock and SRAM slew scripts all
passed on the gear layout (``make signoff-scripts BUILD=build/gear``), with
the ECO's chain list (chains of 900, 897, 902, 897, 903, 897, 898 and 142
flops).

The first sign-off attempt could not read the netlist, because the patch gave
a select and its output net the same name. Nets now take an ``_out`` suffix,
and the patch stops on such a clash.

==============================  ==============  ==============
Figure                          r17             r23
==============================  ==============  ==============
cells of the patch              573             194
flops added                     10              14
cells added with the repair     573             379
existing cells moved            0               0 (5 resized)
nets routed anew                1,175           701
router violations               6 shorts        0
antenna violations              7               0
setup, flow's extraction        not measured    +0.108 ns
hold, flow's extraction         not measured    +0.067 ns
==============================  ==============  ==============
