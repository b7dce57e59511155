=====================================================================
Run 13: detailed route reached; top clock nets on met1, diode flood
=====================================================================

Commit ``45b559a`` with the detailed-route stage saving before it
extracts (committed in ``efdd1a3``), ``make final THREADS=10``. First
pass of the frozen RTL (``d99672b``) and the synthesis naming fix
(``73a3b80``) through detailed routing. Stopped during the second
detailed route, after antenna repair.

Stage times (``build/im2c/stage_times.txt``)::

    1_synth 49 s, 2_floorplan 11 s, 3_1_place_gp 1151 s, 3_2_scan 16 s,
    3_3_place_dp 690 s, 4_cts 105 s, 5_1_grt 384 s, 5_2_drt stopped

Placement meets the placed-timing target of the trial netlist::

    stage 3_3_place_dp
    slow  setup wns   -1.190 tns    -33.732   hold wns    0.584 tns      0.000
    cells 82688  taps 49615  design area 2301694 um2
    u_bin_proc.u_power_square.re_im_low[22]$_DFF_P_/D   10.30   10.79   -0.49 (VIOLATED)

core_clk misses by 0.49 ns at ss with ideal clocks (the -1.19 ns is the
output lane, whose clock is generated and ideal here). Utilization after
the tree, from the floorplan check::

    PASS utilization: 44.1% of 5284986 um2 (cells 744037, taps 62078, macros 1522640), target 45%

After the tree core_clk missed by 0.14 ns (placement parasitics); the
latest leaf was 4.71 ns after the pin at ss.

Global route had no overflow (usage 39.7%), but with its parasitics
core_clk missed by 3.05 ns::

    u_bin_proc.u_scale.re_low[26]$_DFF_P_/D   14.43   17.48   -3.05 (VIOLATED)
    clock network delay (propagated) 6.10 at launch, 3.91 at capture
    8    1.190    1.462    1.070    1.633 ^ core_clk_branch_l3_0/X (sky130_fd_sc_hd__clkbuf_16)
    7    0.449    0.694    3.054    4.688 ^ core_clk_branch_l2_3/X (sky130_fd_sc_hd__clkbuf_16)

The single top buffer drove eight branch buffers across the die, 1.19 pF
at a 1.46 ns slew, and its net was routed largely on met1 and met2 in
spite of the clock layers from met3 (guide lengths of that net: met1
2,774 um, met2 1,325 um, met3 3,008 um). Over all branch nets the guides
held 7.5 mm of met1 and 6.3 mm of met2.

Detailed routing converged in 21 minutes to 2 violations, which stayed
through the last of its 64 iterations. Antenna repair on the routed wires
then found 3,561 nets (3,776 pins) over the rule and inserted 25,558
diodes in its first pass (38,747 in all, with jumpers on 329 nets); the
router warned that one pass is the rule on detailed routes (GRT-0121).
The second detailed route started at 160,713 violations and stood at
28,979 after four iterations, when the run was stopped in favour of
run 14.

Fixes carried into run 14:

* the core_clk tree's top level puts at most four branch buffers under
  each top buffer, both driven by the root (latest leaf 4.31 ns at ss,
  against 4.71 ns);
* global route in resistance-aware mode (branch guides: met1 4.0 mm,
  met2 4.1 mm in a trial on this tree database);
* timing repair on the global routes, with the changed nets routed again;
* antenna jumpers on the global routes, and diodes after detailed routing
  one pass a round, at most three rounds.

A trial of the CUGR global router on this database ended with 103,796
overflow and was not pursued.
