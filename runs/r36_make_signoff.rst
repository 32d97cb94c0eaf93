Whole sign-off of the three revisions from a clean checkout (r36)
=================================================================

``make signoff THREADS=8`` on a fresh clone of commit c47f97a, with an empty
build folder and the locked limits beside it, took 93 minutes and ended:

.. code-block:: text

   SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults

Each stage ran once. The log holds one synthesis of each revision, one gear
ECO, one metal ECO, one proof each of the gear and metal netlists against
their patched RTL, one placement of the base, and no warning of an
overridden recipe (before the fix, the gear build's views resynthesized the
gear netlist and ran its ECO a second time).

The results equal the recorded ones: the base GDS 2123b76a... and the gear
GDS db469830... (r22, r27, r32), and the metal GDS, DEF, netlist and SPEF of
r34. The committed LEF and Liberty views of all three revisions equal the
rebuilt ones.

The metal bench at c47f97a did not yet hold the dropped-record case of its
``slip_seen`` run, which came after; the release run r37 has it.
