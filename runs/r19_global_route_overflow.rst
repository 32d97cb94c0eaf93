Global-route overflow at the frozen outline (r19)
=================================================

r14 to r16 ended global routing with 175 tracks over the adjusted capacity.
The congestion report put most of it where the register gap opens into the
loop band, between ``u_phase_store1``, ``u_histogram`` and the north-east
corner of ``u_table0`` (about 1,100 to 1,200 um east, 1,000 to 1,200 um north).
The nets there are the register file's reads of the phase stores, the tables,
the frequency table and the statistics, which converge on the register file
from the whole die, and the read multiplexers' own gates, packed to 46% in a
150 x 230 um window against 12% over the core. A second, smaller spot lay in
loop 1's east strip beside ``u_table0``, and the last few edges in loop 3's
last stage.

Each setting below was judged at global route alone (placement, tree and
global route of the frozen-outline netlist, 4 threads, ``route_global_only``),
by the overflow of the first global route and of the incremental route after
the repair behind it. The router stops its rounds once every overfull gcell
edge still has free tracks (GRT-9010), so each figure is overflow against the
capacity that the adjustments leave, never against the tracks themselves.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 10

   * - Trial
     - Setting
     - First
     - After repair
     - Setup at GR
   * - base
     - density 0.50, met1/met2 held back 0.30
     - 195
     - 174
     - +0.674 ns
   * -
     - one free site beside each last-stage gate
     - 1,454
     - 1,458
     - +0.535 ns
   * -
     - density 0.40
     - 1,420
     - 1,412
     - +0.637 ns
   * -
     - routability-driven placement
     - 429
     - 432
     - +0.596 ns
   * - D
     - 30% density limit at the register gap's mouth
     - 204
     - 379
     - +0.509 ns
   * - B
     - met1/met2 held back 0.20
     - 81
     - 94
     - +0.593 ns
   * - E
     - D and B
     - 11
     - 51
     - +0.470 ns
   * - J
     - D, met1 0.15, met2 0.10
     - 7
     - 6
     - +0.528 ns
   * - M
     - J and one free site beside each last-stage gate
     - 31
     - 12
     - +0.560 ns
   * - P
     - D, met1 0.10, met2 to met4 0.05
     - 16
     - 16
     - +0.555 ns
   * - R
     - D, met1 0.15, met2 0.10, met3 and met4 0.05
     - 3
     - 21
     - +0.492 ns

A lower placement density spread the loops into longer wires and made matters
worse. The density limit moved the cells out of the gap's mouth, and holding
back less of met1 and met2 let the router use tracks that the detailed router
had found free in every earlier run. Lower reserves than J's did not bring the
figure to zero: below about 20 tracks it moves by the layout, not the setting.

The flow takes M: the density limit, met1 0.15 and met2 to met4 0.10, and one
free site on each side of the 4,219 last-stage gates, which the gear change
needs there at a cost of a few tracks. The density limit is taken off after
global placement, because DEF cannot hold a blockage that is both soft and
partial (the first sign-off attempt could not read the layout).

Not reached: zero overflow. The built layout (r20) ends global routing with 5
tracks, and 16 after the repair behind it, all on edges with free tracks; the
detailed router ended with no violation.
