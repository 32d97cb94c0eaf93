Rebuilt layout (r14)
====================

r14 is the layout that the committed flow now builds, with the register
counters beside the hop logic (r12) and chains that always end on a flop with a
reset. In r13's netlist chain 6 held only FIFO words and ended on
``u_fifo.res_data[125]``; r14's chain 6 ends on a flop borrowed from chain 5's
slice, 898 flops long.

==========================================  ==========  ==========
Figure                                      r10         r14
==========================================  ==========  ==========
placed setup slack                          +1.285 ns   +1.291 ns
global-route setup slack                    +0.963 ns   +0.652 ns
global-route overflow                       1,148       175
detailed-route violations                   0           0
final setup slack, flow                     +0.558 ns   +0.502 ns
final hold slack, flow                      +0.060 ns   +0.105 ns
sign-off setup slack                        +0.694 ns   +0.721 ns
sign-off hold slack                         +0.060 ns   +0.105 ns
skew at the core flops, slow corner         235 ps      307 ps
worst SRAM clock pin against its tile       -87 ps      -87 ps
==========================================  ==========  ==========

Every project script passed on r14, as did each of their failing cases. The
layout groups of the sign-off were run again on r14 (``--only``), since the
whole run was made on r10.
