Register file counters (r12)
============================

After r10 the global route still overflowed by 1,148 tracks, 710 of them on
met2, at the mouth of the register gap west of ``u_histogram``:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1062.6, 1159.2) (1090.2, 1186.8) um: 127% of what detailed routing can fill

The nets there were the register file's event counters
(``u_reg_file.hops_accepted``, ``hops_ignored``, ``missing_samples``,
``records_dropped``). Their registers are named for the register file and were
placed in the register gap, while their increment logic, fed by the hop logic's
strobes, gathered into the centre, so every counter bit crossed the mouth twice.
These four counters now belong to the hop logic, and only their read data enters
the gap. A density-limited blockage over the register gap was tried first and
refused by legalization, since the gap's tap cells lie under it.

A trial to global routing, on the r10 netlist:

=========================  ==========  ==========
Figure                     r10         r12
=========================  ==========  ==========
global-route overflow      1,148       201
  of it on met2            710         125
routed setup, estimate     +0.963 ns   +0.697 ns
placed setup               +1.285 ns   +1.205 ns
=========================  ==========  ==========

Setup at global routing fell by 0.27 ns but stays well positive. Lowering the
met2 adjustment from 0.30 to 0.25 in the same trial raised the
overflow to 1,206, and the met4 adjustment made no difference, so the
adjustments stay.
