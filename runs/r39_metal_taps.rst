Metal taps checked over their supports (r39)
============================================

Run record r34 said that each tap of the metal change had been checked over
its support by scripts that the repository did not hold. The check is now
``scripts/tap_check.py``, run by ``make metal-taps`` on the base revision's
routed netlist (``build/flow/final/abiu_pca.v``, release layout). It reads the
taps from ``eco/metal/metal_patch.tcl``, traces each one back through the
netlist to flops, ports, tie cells and SRAM pins by the cells' functions in
the typical Liberty file, and compares it with its intended function, written
from the patched RTL, in every assignment of the two supports together.

.. code-block:: text

   metal taps: pass  run_start        net20438             = run_start: 45 cells, support 13, all 8192 assignments equal
   metal taps: pass  register_bit4    _02913_              = !(statistics read of channels 2, 3, bit 4): 106 cells, support 25, all 67108864 assignments equal; also enumerated: u_reg_file.access_addr[5]
   metal taps: largest support 25 inputs (register_bit4, _02913_), 33554432 assignments; bound 28
   metal taps: pass  8 of 8 taps equal their intended functions in every assignment of their support

``make metal-taps-cases`` sees the check fail on the first run-start tap,
``net9518``, which reads neither the write data nor the running and clearing
states, and on a support bound below the largest support:

.. code-block:: text

   metal taps: FAIL  run_start        net9518              differs from run_start in 15 of 8192 assignments
   metal taps: FAIL  register_bit4    _02913_              support of 25 inputs (26 with the intended function's) exceeds 24; not enumerated, not checked

What the check leaves out: it is combinational, so a register is taken as its
flop's stored value and timing is left to the sign-off; the intended function
of ``_02913_`` (a term of read data bit 4 that synthesis chose) is written from
the RTL's statistics read of bit 4 for channels 2 and 3, and the check also
shows that a 0 on it sets ``u_reg_file.rdata_hold[4]``'s input to 1.
