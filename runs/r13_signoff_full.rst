Whole sign-off of the r10 layout (r13)
======================================

``signoff run signoff/abiu_pca.toml --record --out build/signoff_full`` ran once
on the r10 layout, with nothing else running, in 28 minutes (drc 27 of them,
lvs 17). The verdict was SIGNOFF FAIL, with 28 groups passed and one failed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 110 s
           fail unlisted/func: 145 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
           u_ready_sync.second (clk_core), rst_core_n (asynchronous) to u_reg_port.u_core_flag_sync.second
           (clk_reg), rst_reg_n (asynchronous) to u_reg_reset_sync.second (clk_reg) and 6 more
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  lvs          11 of 11 items passed, 999 s
   figures: setup_slack_ns=0.69353 hold_slack_ns=0.06022 power_mw=118.64 cell_area_um2=5.6583e+05

The one failure is the sign-off configuration's list of crossings, not the
layout: the reset inputs and the register port's handshake and held words had
no ``[[crossing]]`` entry. The configuration has since listed them. Every
layout group passed: placement, macros, grid, antenna, routing, parasitics,
electrical, slack in both modes at the three corners, clocks, power, IR drop,
DRC and LVS, with equivalence to the synthesized netlist and to the RTL.

=====================  ===========
Figure                 r13
=====================  ===========
setup slack            +0.694 ns
hold slack             +0.060 ns
power                  118.6 mW
cell area              565,825 um2
wire length            5.69 m
DRC markers            0
=====================  ===========

The figures are in ``runs/signoff.csv``. SRAM paths rest on the macros'
typical-only views and are estimates.
