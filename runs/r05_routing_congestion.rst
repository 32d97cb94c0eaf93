Routing congestion (r03 to r05)
===============================

The first global route (r03, density 0.60, capacity adjustments of 0.45, 0.35,
0.10 and 0.10 on met1 to met4) overflowed by 24,429 tracks, and detailed
routing still had 7,512 violations in its fourth pass, when it was stopped.
The congestion map (``scripts/congestion_map.py``) showed three hot spots: the
channel between ``u_table0`` and ``u_phase_store0``, the channel between
``u_table1`` and ``u_phase_store3``, and the mouth of the register gap west of
``u_histogram``.

.. code-block:: text

   [INFO GRT-9011] Tightest area (1035.0, 1173.0) (1062.6, 1200.6) um: 151% of what detailed routing can fill

The nets in the register mouth were the register file's read multiplexers
(``u_reg_file.hops_accepted``, ``missing_samples``, ``freq_read_data``,
``ext_rdata``), which had been pulled into the register gap whole. Gates that
gather into the register file from other units, and gates that feed several
units, now join the hop logic in the centre (r04). The two table channels, where
both macros have pins, are soft-blocked. A soft blockage over the register
mouth itself only moved the hot spot up into the gap and was dropped.

Trials ran to global routing from the same netlist:

===================================================  ========  ==============
Setting                                              Overflow  Routed setup
===================================================  ========  ==============
r03: fan-out members, density 0.60                   24,429    -1.274 ns
r04: shared logic in the centre                      6,217     +0.067 ns
r04 and table channels blocked                       2,163     +0.048 ns
and density 0.50                                     2,292     +0.389 ns
and a blockage over the register mouth               3,458     +0.157 ns
density 0.50, adjustments 0.30, 0.30, 0.10, 0.10     1,881     +0.235 ns
===================================================  ========  ==============

With the last setting and no mouth blockage, r05 reached 1,225 tracks of
overflow and detailed routing ended with no violations after 63 s. The routed
database then timed at +0.189 ns setup and +0.087 ns hold, by the flow's own
extraction.
