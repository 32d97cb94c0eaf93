Whole sign-off of the four revisions from a clean checkout (r42)
================================================================

``make signoff THREADS=8`` on a fresh clone of commit 2c1b09e, with an empty
build folder and the locked limits beside it, took 107 minutes and ended:

.. code-block:: text

   SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults
   SIGNOFF PASS abiu_pca_metal: 32 passed; not applicable: levels, faults
   SIGNOFF OPEN abiu_pca_b (not signed off): 31 passed; open: goals; not applicable: levels, faults

Revision B's only open item is the clock power goal (8.956 mW against at most
7.59 mW), which stands in ``signoff/pending`` (run record r40). Its record
check compared its figures with those of r41 and passed, so every figure of
r41 came again.

Each stage ran once. The log holds three syntheses (base, gear, metal), one
placement, one tree stage of the base and one of revision B, one routing and
one routed repair stage of revision B, one gear ECO, one metal ECO, two proofs
against the patched RTL (gear and metal), and no warning of an overridden
recipe.

Every recorded checksum came again: the base's GDS, DEF, netlist and SPEF
(r22), the gear revision's GDS, DEF, netlist and SPEF (r27), the metal
revision's GDS, DEF, netlist and SPEF (r34), and revision B's GDS
(3ef73382...), DEF, netlist and SPEF (r41). The committed LEF and Liberty
views of all four revisions equal the rebuilt ones (the sign-offs' rebuilt
check).

The continuous integration run (``bash .ci/run`` with an empty home folder)
passed on a clean clone of 7a22a11 in 16 minutes, while this run went on.
