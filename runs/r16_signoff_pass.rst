Whole sign-off of the r14 layout (r16)
======================================

After the register port's crossings were listed, the whole sign-off ran once
more, with ``--record``, on the layout that the committed flow builds at
commit eaed8d4 (the r14 settings, rebuilt from routing on).

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 100 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed, 817 s
   figures: ... power_mw=117.62 period_ns=12 setup_slack_ns=0.72053 hold_slack_ns=0.10459 ...
   SIGNOFF PASS abiu_pca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==========  ==========
Figure                          r13         r16
==============================  ==========  ==========
verdict                         FAIL        PASS
failed checks                   crossings   none
setup slack, ss, func           +0.694 ns   +0.721 ns
hold slack, ff                  +0.060 ns   +0.105 ns
power, typical                  118.6 mW    117.6 mW
placed cells                    57,576      57,198
==============================  ==========  ==========

The notes that the run printed still stand: 41 of 20,152 compare points of
the RTL comparison (the predictor's accumulator) rest on random cycles, power
and drop rest on the SRAMs' typical-only Liberty, and DRC does not judge
density. Global routing ended with 175 tracks of overflow; detailed routing
ended with no violations.
