First sign-off of slack and limits (r06)
========================================

``signoff run --only slack,electrical`` on the r05 layout failed two items.

.. code-block:: text

   fail output_setup/shift/ss_100C_1v60: -10.665 ns (at least 0), rst_core_n to s_axis_tready
   fail slew/func/ss_100C_1v60: 5 pins over; worst _39007_/S 1.383 ns (at most 0.75)

In the shift mode ``test_mode`` bypasses the reset synchronizers, so
``rst_core_n`` reached ``s_axis_tready`` through gates alone, against a 12 ns
bound and a 20 ns output budget. The chains shift with the resets released, so
the shift constraints now hold both resets at 1.

The five slow pins hang on the ``test_mode`` inverter near the south pins,
which drives the synchronizer bypass in the register gap 1.1 mm away. The flow
repaired slew under the functional constraints, in which ``test_mode`` is a
constant, so the net was never buffered. Placement now repairs design limits
with the case analysis on ``test_mode`` lifted.

Hold slack was +0.090 ns at sign-off.
