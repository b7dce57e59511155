=====================================================================
Run 33: the south row at 6.6 um from the floorplan on (stopped)
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
``2f28d24`` (``c38b601``'s flow: the south row's top edges 0.3 um below a
routing grid line from the floorplan on, the tree stage's leaves for
branch-net sinks, the slew repair in the ECO antenna round). Stopped by
hand during detailed routing, for the reason below.

Stage times (s)::

    1_synth 72   2_floorplan 15   3_1_place_gp 1544   3_2_scan 18   3_3_place_dp 79
    4_cts 292   4_cts_shift_hold 36   5_1_grt 1080

The detour was gone
-------------------

``make macro-detours`` on its global-route database, after repair::

    macro                              port    nets   over 100  excess um worst
    u_bin_proc.u_tx_spectra.u_sram     1         43          0         56 8 um (addr1[0])
    u_bin_proc.u_weights.u_sram        1         42          4        744 167 um (addr1[5])
    u_bin_proc.u_bin_power.u_sram      1         42          4        670 149 um (addr1[4])

(run 31: ``u_tx_spectra`` 32 nets, 14,254 um).

The tree was not
----------------

Moving the macros by 1.1 um before placement gave another placement,
and the core_clk tree, built by location on it, came out later::

    run 33  clock: 3546 sinks on 313 leaves, 427 gates beside them, 3 levels above
            clock: latest leaf 4.68 ns at ss, 1229 delay buffers on 740 leaves
    run 31  clock: 3546 sinks on 287 leaves, 415 gates beside them, 3 levels above
            clock: latest leaf 4.32 ns at ss, 275 delay buffers on 702 leaves

The latest leaf's path, placement parasitics at ss, in the tree
database: root 0.455 ns, top branch 1.435 ns (0.483 pF), second branch
0.798, first branch 0.707, the ``u_fft.g_stage[2]`` gate clone 0.452,
its leaf 0.243 (run 31's latest: 0.463, 1.236, 0.804, 0.678, 0.397,
0.280). The top levels drive the die's width from one pin, and their
delay follows where the groups' centres fall. The leaf balance then
brought every leaf to the latest, with 1,229 delay buffers. Run 30's
tree, from the same placement as run 31, reached 3.943 ns at ss on
sign-off's extraction, against the 4.0 ns target; 0.36 ns more would
miss it. The global-route stage's own report read -1.34 ns on core_clk
(run 31: -0.96 ns).

So the floorplan keeps the old offset and the global-route stage moves
the row after placement (``d95860e``); run 35 is that flow.
