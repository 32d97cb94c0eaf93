Region members (r01, r02)
=========================

The placed picture showed the loops' logic away from their tables. A map of
each unit's cells (``make units``) showed why: only the 6,513 registers had
been put into the units' regions, and the placer takes every region's boxes out
of the room of the cells outside it. The 34,000 gates, whose synthesized names
carry no unit, were therefore pushed out of the loop band into the channels
between the macro rows, where their registers could not follow.

.. code-block:: text

   units: loop0  667 registers  97.9% inside,  8811 gates  10.6% inside, centre  720  256 um
   units: loop2  667 registers  99.4% inside,  7339 gates   9.7% inside, centre 1894 1010 um
   units: 59108 members, 79.2% outside their regions

The floorplan now gives each region the gates whose outputs reach the
registers of that unit alone (``flow/lib/units.tcl``). Both runs used the same
netlist.

=========================  ===========  ===========
Figure                     r01 before   r02 after
=========================  ===========  ===========
members outside regions    79.2%        8.5%
placed worst setup slack   -0.649 ns    +0.614 ns
placed total negative      -22.14 ns    0
=========================  ===========  ===========

Global routing was not run on r01.
