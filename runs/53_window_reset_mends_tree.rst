=====================================================================
Run 53: the window and adaptation reset mends, stopped at the tree
=====================================================================

Run 53 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone of ``ad7e1da``: release 2.0's flow with the RTL mends of the T1
window read, the transmit lane clear and the adaptation reset timing
(see the commit). It was stopped by hand during detailed routing, because
its core_clk tree had come out too late to meet the insertion target.
Stage times (s)::

    1_synth 83   2_floorplan 14   3_1_place_gp 1565   3_2_scan 22   3_3_place_dp 71
    4_cts 259   4_cts_shift_hold 41   5_1_grt 1365

Synthesis gave 72,006 cells (release 2.0: 71,966). The envelope's read
hold adds 64 data flops and four valid flops, and the sequencer and the
bin processor add four.

The tree was later
------------------

The new placement gave a tree whose latest leaf came 0.15 ns later than
revision 2's at the tree stage, with almost twice the delay buffers::

    clock: 723 sinks on 133 leaves, 696 gates beside them, 3 levels above
    clock: latest leaf 4.60 ns at ss, 1204 delay buffers on 829 leaves

``make trial-report`` on its tree database (placement parasitics, ss)::

    flop  10112 sinks  latency 4.047 to 4.582 ns  latest u_fft.g_stage\[6\]...u_cmul.re_im\[29\]$_DFF_P_/CLK
    FAIL core_clk insertion: 4.582 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.535 ns over 10126 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns

Revision 2's tree read 4.432 ns at this stage (run 47) and 3.964 ns on
sign-off's extraction of the routed database (runs 48 and 51), so this
tree would have missed 4.0 ns by about 0.1 ns. The path to the latest
leaf at ss, placement parasitics, as the capture path of a setup check
(early delays, so 0.44 ns under the late arrival that the insertion
reads)::

    Fanout  Cap    Slew   Delay  Time    Cell
     4     0.578  0.776  0.468  0.514   core_clk_root30339/X      clkbuf_16 at the pin
                  1.412  0.576  1.090   core_clk_branch_l3_2/A    2 mm of wire
     3     0.269  0.422  0.899  1.989   core_clk_branch_l3_2/X
     8     0.446  0.668  0.781  2.781   core_clk_branch_l2_7/X
     8     0.224  0.351  0.660  3.453   core_clk_branch_l1_52/X
     1     0.011  0.095  0.393  3.851   u_fft.g_stage[6].u_stage.u_gate.u_gate/GCLK
    18     0.082  0.152  0.292  4.143   u_fft.g_stage[6].u_stage.u_gate.u_gate_leaf_0/X

The single root at the pin drove all four top buffers, 0.58 pF of wire
spread across the die, and its farthest top buffer took 0.90 ns on a
1.41 ns input slew. Run 19 had shown that repeaters on these wires cost
more than they save, so the root was split instead: each top buffer gets
a ``clkbuf_16`` of its own at the pin (``9a3b750``). The tree stage alone,
on run 53's placed database at four threads, then gave::

    clock: 4 top buffers on roots of their own
    clock: latest leaf 4.23 ns at ss, 1591 delay buffers on 829 leaves
    flop  10112 sinks  latency 3.653 to 4.214 ns
    FAIL core_clk insertion: 4.214 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.562 ns over 10126 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns

(the tree stage's own figure, 0.22 ns under revision 2's at the same
stage). At ff the flops came at 1.411 to 1.676 ns. The balance adds 387
more delay buffers than run 53's tree, because the leaves near the pin
now come earlier as well. Their power was not measured here; run 54's
sign-off gives it.

Not checked
-----------

Run 53 did not reach detailed routing or sign-off, and its global-route
database was not measured. The four-thread tree trial is not a clean run;
run 54 builds ``9a3b750`` from an empty folder.
