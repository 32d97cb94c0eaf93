Rebuild from an empty build folder, and a global-route trial (r32, r33)
=======================================================================

r32: rebuild of release 1.0
---------------------------

At commit 9454e45, on a machine whose build cache was empty, ``make views
signoff-scripts`` built the base revision and ``make gear-sources gear-synth
gear-eco gear-equiv`` with ``make gds views signoff-scripts BUILD=build/gear``
built the gear revision, at 8 threads. Every hand-off file came out with the
checksum that runs r22 (base) and r27 (gear) record, the SPEF files included,
which had been built only once before:

====================================  ================================
File                                  MD5
====================================  ================================
``final/abiu_pca.gds``                2123b76a35932f1f339cd1df6d16bafb
``final/abiu_pca.def``                8b6acd34a8ddfd87f57c57518eb3d2b5
``final/abiu_pca.v``                  c2c6520d3a7afc899fc435f24c327cb9
``views/abiu_pca_ss_100C_1v60.spef``  27f3124f0e9d5a3f3a816890feb62a9f
``views/abiu_pca_tt_025C_1v80.spef``  0b7430b26dc1c3def9bff6ee80d2386e
``views/abiu_pca_ff_n40C_1v95.spef``  5fd57d9f4da8e91f5c78e31af518ff4b
``gear/final/abiu_pca.gds``           db4698305ffda2915a6e3ded3de54d69
``gear/final/abiu_pca.def``           400464a09d3480326b80a66cc07973cf
``gear/final/abiu_pca.v``             114352e6e07b751859b6078640610c81
``gear/views/*_ss_100C_1v60.spef``    ae1a262616ffd9017c33d5d709d09fce
``gear/views/*_tt_025C_1v80.spef``    82ddc8b9b09fa2c396927cc27445cff4
``gear/views/*_ff_n40C_1v95.spef``    5efd5093c8c26f76a74a3293126816db
====================================  ================================

The rebuilt abstract LEF and the three Liberty views of each revision were
byte for byte the committed ones under ``views/``. The project's own scripts
(scan shift, four-state reset state, pass-through count, clock report, SRAM
slew, targets) passed on both layouts, and each failed on its bad case.

Each Liberty view is written in a session that holds its corner alone, so
that the fast view cannot take the slow corner's delays. The views show it:
the clock-to-output of ``reg_ack`` at the smallest load and slew is
1.358 ns in the fast view, 2.060 ns in the typical and 3.832 ns in the slow
(base revision; the gear revision within 0.5 ps of these).

No sign-off ran on this rebuild: nothing that the sign-off reads changed,
and runs r30 and r31 stand for commit 1e1516e.

r33: a fresh global route after the repair
------------------------------------------

The flow repairs setup and hold on the global routes and then updates the
routes incrementally, which ends with 16 tracks over the adjusted capacity
(r20). In a copy of the base's clock-tree database (``build/exp``, 8
threads, global routing only) a full global route of every net was added
after that repair and the antenna repair:

=========================================  ========  ============
Route                                      Tracks    Gcell edges
=========================================  ========  ============
first route, before repair (as r20)        5         4
incremental update after repair (as r20)   16        16
full route after repair (trial)            10        9
=========================================  ========  ============

Setup slack on the global routes was +0.673 ns in both, and hold +0.052 ns
against +0.053 ns. All ten tracks of the trial lie on edges with free tracks,
between 1,145 and 1,297 um east and 925 and 1,194 um north: the mouth of the
register gap that r19 found, where the register file's reads converge.

The column of overfull edges at 1,262 to 1,297 um east lies just outside the
east edge (1,250 um) of the 30% density limit that the flow sets over the
gap's mouth, and it follows that edge: in a trial with a ring of 45% around it
(1,250 to 1,350 um east, and 900 to 950 um north), the column moved to
1,352 um, the ring's east edge. The cells that the
limit pushes out pile up along its border, and the reads from the east cross
them there. Further trials, each from the frozen-outline netlist through
placement, tree and global route at 4 threads (the unchanged flow gives the
same figures at 4 threads as at 8). Setup is the worst slack on the global
routes after the full route:

==============================================  =====  ============  ===========  ==========
Trial                                           First  After repair  Full route   Setup (GR)
==============================================  =====  ============  ===========  ==========
flow as built (control)                         5      16            10           +0.673 ns
limit extended east to 1,340 um                 2      8             1            +0.531 ns
the same, histogram SRAM 0.69 um higher         3      6             5            +0.623 ns
limit as built, histogram SRAM 0.69 um higher   10     10            11           +0.475 ns
==============================================  =====  ============  ===========  ==========

The extended limit, with a full route after the repair, came nearest: one
track, on the edge at the histogram SRAM's south-west corner (1,159 to 1,166
um east, 1,187 to 1,194 um north), where the gcell row that holds the
SRAM's port-0 pins keeps only the 3.5 um below the macro. Lifting the SRAM
so that more of that row lies free did not remove it and moved the overflow
elsewhere, so below about ten tracks the figure again moves with the layout.
As in r19, the router ends its rounds once no edge is short of real tracks.
None of these reached 0, and the best costs 0.14 ns of setup at global
route, so the flow was not changed and zero overflow stays a listed miss;
its best figure is one track (this trial), against 16 in the built layout.
