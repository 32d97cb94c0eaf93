Release sign-off of the gear revision (r27)
===========================================

``signoff run signoff/abiu_pca_gear.toml --release`` on the ECO layout r23,
at commit 18f3584, which records r26. Nothing was pending.

.. code-block:: text

   PASS  frozen        7 of 7 items passed, 363 s
   PASS  rtl           7 of 7 items passed, 605 s
   PASS  lvs          11 of 11 items passed, 1087 s
   PASS  drc           3 of 3 items passed, 1770 s
   PASS  goals         7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS abiu_pca_gear: 32 passed; not applicable: levels, faults

Against r26 the release bars added the comparison of the figures with
``runs/signoff.csv``, which passed. Every other check gave r26's figures.

Hand-off files of the gear revision, as ``make gear-eco`` and ``make gds
views BUILD=build/gear`` build them at 8 threads (MD5). The GDS, DEF and
netlist were the same in a second run of the ECO stage (r26); the SPEF files
were built once.

=========================================  ================================
File                                       MD5
=========================================  ================================
``gear/final/abiu_pca.gds``                db4698305ffda2915a6e3ded3de54d69
``gear/final/abiu_pca.def``                400464a09d3480326b80a66cc07973cf
``gear/final/abiu_pca.v``                  114352e6e07b751859b6078640610c81
``gear/views/abiu_pca_ss_100C_1v60.spef``  ae1a262616ffd9017c33d5d709d09fce
``gear/views/abiu_pca_tt_025C_1v80.spef``  82ddc8b9b09fa2c396927cc27445cff4
``gear/views/abiu_pca_ff_n40C_1v95.spef``  5efd5093c8c26f76a74a3293126816db
=========================================  ================================
