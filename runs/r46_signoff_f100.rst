Sign-off of the 100 MHz grade (r46)
===================================

``signoff run signoff/abiu_pca_f100.toml --record`` on the committed layout
(run 17 of run record r44, flow and views of commit 628697a), 30 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 160 s
   PASS  bench        15 of 15 items passed, 313 s
   PASS  frozen       4 of 4 items passed, 334 s
   PASS  slack        42 of 42 items passed, 426 s
   PASS  clocks       16 of 16 items passed, 752 s
   PASS  lvs          11 of 11 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 1776 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS abiu_pca_f100: 31 passed; not applicable: levels, faults, record

Every check passed. The goals are those of the locked limits (100 Msps per
channel, hops every 64 cycles, one record per channel per hop, the frozen
outline) and the grade's setup slack of at least 0.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base (r30)
     - Grade
   * - setup slack, ss, ``func``
     - +0.776 ns at 12.0 ns
     - +0.186 ns at 10.0 ns
   * - hold slack, ff
     - +0.049 ns
     - +0.078 ns
   * - setup slack, ``shift`` at 40 ns
     - +8.620 ns
     - +5.888 ns
   * - clock slew at typical
     - 118 ps
     - 146 ps
   * - clock skew; port skew
     - 0.268 ns; 128 ps
     - 0.944 ns; 417 ps (limit 500 ps with macros)
   * - power at the workload, typical
     - 117.9 mW
     - 136.3 mW
   * - of it: clock
     - 10.13 mW (r38)
     - 11.82 mW
   * - of it: sequential, combinational, macros
     - not restated here
     - 16.57, 36.46, 71.43 mW
   * - static IR drop
     - 0.065%
     - 0.072% (1.29 mV)
   * - cells synthesized
     - 39,059
     - 43,682 (61,484 placed, by the sign-off's count)
   * - wire, router violations, DRC
     - 0 router violations, 0 DRC
     - 5.88 m, 0 router violations, 0 DRC
   * - coverage, lines and branches
     - 99.3%, 99.0%
     - 99.3%, 99.0%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 22, 104 and 108 as before)
   * - ``[frozen]`` against the base's final DEF
     - (the base itself)
     - ports, pins, pin order, outline: 0 changes

Power rises by 16% for 20% more clock rate at the same workload: the macros'
share (71.4 mW) is their Liberty power at the faster clock with the 4 mW of
the specification added, and the logic switches 20% more often. Power and IR
drop rest on the SRAMs' typical-only Liberty and are estimates. The proof
against the RTL rests on 20,000 random cycles for 42 of 20,152 compare points
(the predictor's accumulator), as in the base.

Flow against sign-off
---------------------

The flow's last report reads +0.147 ns on the router's extraction, 39 ps from
the sign-off's +0.186 ns, and +0.056 ns on the OpenRCX extraction of ``make
f100-timing``, 130 ps from it. In both the flow and the sign-off the worst path
is a port path into a clock gate's enable (``raw_in_valid`` into
``u_pass.u_first_gate``), whose input delay counts from the mean clock
arrival that the SDC takes (``at_mean_arrival``). The sign-off reports that
mean at 3.760 ns at ss; the flow's timer evaluates it when the SDC is read,
before the extraction is loaded, and the 130 ps between the two reads match
the difference. This is reasoned from the figures and was not rerun with the
extraction read first. On register-to-register paths the OpenRCX extraction
was within 1 ps of the sign-off on revision B (r43). The checksums of the
layout, equal in a second build (r44):

.. code-block:: text

   e3e831a23a581e99e58205f6bd9b7ea6  final/abiu_pca.gds
   fff73b251cdbac199be33b877bad3688  final/abiu_pca.def
   9e0e2d055fb97cb715d6782b4ea19cf9  final/abiu_pca.v
   5031f101ef527df8e417c7ca27a12f93  views/abiu_pca.v
   0339cb34f36d8b3c664657f1b564bdf3  views/abiu_pca_ss_100C_1v60.spef
   e4592ad9459e11d3ebea8f9cc2c5b930  views/abiu_pca_tt_025C_1v80.spef
   3db203b8d77741fd9c21c5aba21b15a9  views/abiu_pca_ff_n40C_1v95.spef

``runs/r46_stage_slack.txt``, ``runs/r46_worst_setup_paths.txt`` and
``runs/r46_worst_hold_paths.txt`` are ``make f100-timing`` on the OpenRCX
extraction: the stage table with each stage's clock loss, and the ten worst
setup and hold paths with their clock arrivals. ``make f100-scripts`` passed
on the same layout: scan shift through all eight chains, the four-state reset,
the layout targets, the pass-through's two stages, ``make clocks`` at every
corner (the table ports inside their one-sided window), SRAM input slew and
the failing cases of each.

The clock tree, from ``make clock-tree`` with the grade's settings: 644
buffers and 36 clock gates, flops 6 to 7 cells from the pin, 14.7 flops per
leaf, 163.3 mm of clock wire, insertion delay 3.190 to 4.070 ns (mean 3.664,
skew 0.880) at ss and 1.736 to 2.251 ns (mean 2.008, skew 0.515) at tt.
