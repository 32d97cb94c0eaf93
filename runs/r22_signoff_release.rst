Release sign-off of the base revision (r22)
===========================================

``signoff run signoff/abiu_pca.toml --release`` ran on the r20 layout at
commit 8a1aa6b, which adds the acquisition run to the bench (ten runs) and
writes the GDS without time stamps. Nothing was pending.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS abiu_pca: 31 passed; not applicable: frozen, levels, faults

Against r21 the release bars added the comparison of the figures with
``runs/signoff.csv``, which passed. The bench and gate-level runs grew by
the acquisition run. Every other check gave the same figures as r21.

Hand-off files of the base revision, as ``make`` builds them at 8 threads
(MD5). The GDS, DEF and netlist were the same in a second build from a clean
checkout; the SPEF files were built once.

====================================  ================================
File                                  MD5
====================================  ================================
``final/abiu_pca.gds``                2123b76a35932f1f339cd1df6d16bafb
``final/abiu_pca.def``                8b6acd34a8ddfd87f57c57518eb3d2b5
``final/abiu_pca.v``                  c2c6520d3a7afc899fc435f24c327cb9
``views/abiu_pca_ss_100C_1v60.spef``  27f3124f0e9d5a3f3a816890feb62a9f
``views/abiu_pca_tt_025C_1v80.spef``  0b7430b26dc1c3def9bff6ee80d2386e
``views/abiu_pca_ff_n40C_1v95.spef``  5fd57d9f4da8e91f5c78e31af518ff4b
====================================  ================================
