Integration notes
=================

``abiu_pca`` is delivered as one hard block with its GDS, LEF abstract,
Liberty views for the three corners, the routed netlist, SPEF for each corner
and the SDC of each mode. ``make views`` builds them from the routed database.
This page lists what the chip level must provide and what it can rely on.

Placement at the chip level
---------------------------

The block sits between the digital down-converter (west) and the capture
memory controller (east). Its pins are on the edges named in the
Specification: samples, hop events and the capture bus input on the west
edge, results and the capture bus output on the east edge, the register port
on the north edge, clocks, resets and scan on the south edge. The capture bus
pins take the northern part of the west and east edges, so a straight channel
north of the block's macro rows carries the bus from neighbour to neighbour.

Signals use li1 to met4 inside the block. met5 carries only the block's power
straps, so the chip grid joins the block on met5 and must not route signals
over it on met5.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``, for the cells and the
SRAMs. Its static drop limit of 3% per rail at the typical corner is the share
of the block in the chip's budget, and counts from the block's met5 straps.
The chip grid's own drop to those straps adds to it and must be budgeted at the
chip level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - ``clk_core``
     - 83.33 MHz in operation, 25 MHz in scan shift. Its tree inside the block
       starts at the pin; the Liberty views give the insertion delay.
   * - ``clk_reg``
     - 25 MHz, asynchronous to ``clk_core``. Both clocks must run while
       either reset is released.
   * - ``rst_core_n``
     - Asserted low for at least 120 ns. It may be asserted at any time; it
       is released inside the block through a two-stage synchronizer.
   * - ``rst_reg_n``
     - Asserted low for at least 320 ns, released through a two-stage
       synchronizer on ``clk_reg``.
   * - ``test_mode``, ``scan_en``
     - Held low in operation. In scan shift both are high and both clocks run
       at 40 ns.

Either reset may be applied alone. The Interface states what each does to
the ports, in particular to a register-port transfer in progress.

Timing budgets at the boundary
------------------------------

Every budget counts from the mean clock arrival at the block's port
registers, as the Specification's budgets state. An input delay is the time
that the chip level takes outside the block (4.8 ns from the clock to a sample
at the block's pin, for example), and the block uses the rest of the period.
An output delay is the time left to the chip level after the block's pin. Inputs are assumed to be
driven by a ``sky130_fd_sc_hd__buf_2`` and each output to drive 20 fF.

The capture bus crosses the block in exactly two register stages on
``clk_core``, so ``raw_out_*`` is ``raw_in_*`` two cycles late.

Software
--------

Before the first run, software loads the sine/cosine table (the broadcast
window writes both tables), the frequency words of the states in use, and
clears the phase stores and the histogram with ``CONTROL.CLEAR``. The register
map is in the Interface.
