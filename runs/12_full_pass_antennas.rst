=============================================================
Run 12: full pass, stopped by antenna repair in global route
=============================================================

Commit ``2a96b47``, ``make final THREADS=10``. Changes against run 10:
the engine stages' gate enables from last cycle's activity
(``d99672b``), the core_clk tree built by location with leaf balance, and
the north row's top edge 3.5 um above the routing grid.

Stage times (``build/im2c/stage_times.txt``)::

    1_synth 49 s, 2_floorplan 12 s, 3_1_place_gp 1229 s, 3_2_scan 17 s,
    3_3_place_dp 971 s, 4_cts 93 s, 5_1_grt 4513 s exit 1

Placement::

    slow  setup wns   -1.184 tns    -31.879   hold wns    0.591 tns      0.000
    fast  setup wns   -0.323 tns     -6.731   hold wns    0.166 tns      0.000
    cells 84325  taps 49615  design area 2317317 um2
    u_bin_proc.u_source_product.re_re_high[22]$_DFF_P_/D   10.51   11.18   -0.67 (VIOLATED)

core_clk misses by 0.67 ns at ss, against 0.31 ns in run 10 (the next
endpoint is at -0.32 ns); the -1.18 ns is the output lane with ideal
clocks.

Clock tree::

    clock: 3546 sinks on 148 leaves, 344 gates beside them, 3 levels above
    clock: latest leaf 4.68 ns at ss, 207 delay buffers on 492 leaves
    FAIL core_clk insertion: 4.683 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.507 ns over 10034 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS core_clk insertion: 1.934 ns at ff_n40C_1v95, limit 4.0 ns
    PASS core_clk skew: 0.234 ns over 10034 flops and SRAM clock pins at ff_n40C_1v95, limit 0.8 ns

(placement parasitics, ``scripts/check_core_clock.tcl``). After the tree
and repair, core_clk setup WNS at ss was -0.17 ns; the clock gates' enable
paths no longer appear.

Global route ended without overflow, the north row's edge fixed::

    met1            781712        272315           34.84%             0 /  0 /  0
    met2            810534        447578           55.22%             0 /  0 /  0
    met3            698796        173318           24.80%             0 /  0 /  0
    met4            472457        230414           48.77%             0 /  0 /  0
    Total          2763499       1123625           40.66%             0 /  0 /  0

Antenna repair on the global routes then failed the stage::

    [INFO GRT-0012] Found 4659 antenna violations.
    [INFO GRT-0302] Inserted 2338 jumpers for 1841 nets.
    [INFO GRT-0015] Inserted 24968 diodes.
    [INFO GRT-0012] Found 2306 antenna violations.
    [INFO GRT-0015] Inserted 14966 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

About 40,000 diodes for a few thousand long nets, with a 30% ratio
margin, filled the rows and the routing. Antenna repair now runs only
after detailed routing, on the real wires. No detailed route, GDS or full
sign-off run was made in this session.

The sign-off rtl check, run on run 10's tree database, also failed:
1,792 flops of the delay lines of engine stages 2 to 5 had lost their RTL
names to the coarse memory passes. Commit ``73a3b80`` maps arrays word by
word first; the rtl check then passed on that netlist's floorplan
database (7 of 7 items, 452 s). Run 12's netlist predates that commit.
