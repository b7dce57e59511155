=====================================================================
Run 38: GRT-0183 with the south row moved at global route (trace)
=====================================================================

Run 35 moved the south row 1.1 um down at the start of the global-route
stage and stopped in the stage's first ``repair_design``::

    [ERROR GRT-0183] Net net34026: heap underflow during 3D maze routing.

This run repeated that stage on a copy of run 36's tree database (the
same placement and tree as run 35), with ``macro_route_offset_south`` at
6.6 um (the 1.1 um move) and ``repair_design`` caught, at 4 threads.
It stopped on the same net after the same first route (5,123,332 um,
run 35: 5,123,325 um at 8 threads). No net of the database held the same
instance pin twice afterwards (run 35's record listed the net's pins
twice); the net's pins as the database held them::

    pin                                          cell       pin shape (um)
    place30453/A                                 buf_12     x 1331.8 to 1333.4, y 210.9
    u_bin_proc.update_index\[5\]\[4\]$_DFF_P_/D  sdfxtp_1   x 1829.6 to 1829.9, y 183.3
    wire34011/X                                  buf_16     x 1336.1 to 1343.1, y 427.3

``wire34011`` is a buffer that ``repair_design`` had just put in, not yet
legalized: its output pin ends 0.085 um short of ``u_bin_power``'s west
edge (x = 1343.2 um), inside
the macro's 4 um halo and in the grid column from 1338.6 to 1345.5 um that
the macro also occupies, at a height within the macro's. The flop stands
6.6 um east of the same macro's east edge. This net is the one whose
routed descendant carried run 36's slew pin (``update_index[5][4]/D``,
1.046 ns at sign-off).

A second session caught the error and tried again (legalization, a new
``global_route`` from scratch, a new estimate). The new route stopped::

    [ERROR GRT-0171] Invalid index for position (265, 26).

Grid cell (265, 26) is the one that holds the flop's ``D`` pin (x 1828.5
to 1835.4 um, y 179.4 to 186.3 um). So the router failed twice on this
net's pins beside ``u_bin_power``, once at the new buffer and once at the
flop, and the session's state after the first error is not usable. Why
the moved row makes these pins fail (neither lies in a row that the move
changed) was not found. The move at global route is left out of the flow;
the routing offset stays at 0.8 um (no move).
