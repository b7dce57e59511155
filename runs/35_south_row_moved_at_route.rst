=====================================================================
Run 35: the south row moved at global route (stopped on GRT-0183)
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
``e53f438``: floorplan and placement with the south row at its old
offset (top edges 0.8 um above a grid line), the row moved 1.1 um down at
the start of the global-route stage with the supply grid built again
(``d95860e``), the tree stage's leaves for branch-net sinks, the ECO
antenna round's slew repair and antenna buffers.

Stage times (s)::

    1_synth 57   2_floorplan 10   3_1_place_gp 1351   3_2_scan 17   3_3_place_dp 82
    4_cts 369   4_cts_shift_hold 36   5_1_grt 270 exit 1

Placement and tree were those of run 31, as intended::

    clock: latest leaf 4.32 ns at ss, 275 delay buffers on 702 leaves

The move::

    global route: u_bin_proc.u_tx_spectra top edge 483.80 um, now 482.70 um
    global route: u_bin_proc.u_weights top edge 463.10 um, now 462.00 um
    global route: u_bin_proc.u_bin_power top edge 463.10 um, now 462.00 um
    global route: 1095 nets renamed apart from instances
    [INFO GRT-0018] Total wirelength: 5123325 um

(run 31: 5,141,997 um). The same move and grid rebuild on run 31's tree
database in a scratch session changed six supply shapes, all at the moved
macros, and left the supply grid's eleven PDN-0110 warnings of the
floorplan (met4 to met5 at the keep-out's edge) as they were.

Then the stage's ``repair_design``, whose incremental route keeps the
changed nets' routes up to date, stopped::

    [ERROR GRT-0183] Net net34026: heap underflow during 3D maze routing.
    Error: global_route.tcl, 79 GRT-0183

``net34026`` is a net that repair had made. The same stage at 6 threads
on a copy of run 35's tree database, with ``repair_design`` caught,
stopped the same way, and listed the net's pins as the database held them
then::

    place30453 sky130_fd_sc_hd__buf_12 A at 1331.7 209.44 status PLACED
    u_bin_proc.update_index\[5\]\[4\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 D at 1827.12 182.24 status PLACED
    wire34011 sky130_fd_sc_hd__buf_16 X at 1333.08 427.04 status PLACED
    u_bin_proc.update_index\[5\]\[4\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 D at 1827.12 182.24 status PLACED
    wire34011 sky130_fd_sc_hd__buf_16 X at 1333.08 427.04 status PLACED

The flop's ``D`` and the buffer's ``X`` appear twice on the net, which a
net should never show, in the channel between ``u_weights`` and
``u_bin_power`` and beside ``u_bin_power``'s east edge. Whether the move
or repair's own buffering of this net is the cause was not traced in this
session. The routing offset went back to 0.8 um (``ea80ca6``), which
moves nothing, and run 36 is the clean run without the move. Its
placement and tree were the same as run 35's (the same tree-stage lines,
``latest leaf 4.32 ns``, the same four branch-net moves), and its
global-route stage, without the move, ran through repair and ended with
no overflow: the move is what set off GRT-0183 here.
