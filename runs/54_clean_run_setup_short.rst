=====================================================================
Run 54: the mended RTL from an empty folder, setup 0.093 ns short
=====================================================================

Run 54 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone of ``9a3b750``: the window and adaptation reset mends with a root
buffer per top buffer of the core_clk tree. It ran from an empty build
folder to GDS in 1 h 22 min, beside other work on the machine for most
of it, then sign-off and the project's checks. Stage times (s)::

    1_synth 80   2_floorplan 12   3_1_place_gp 1653   3_2_scan 22   3_3_place_dp 71
    4_cts 289   4_cts_shift_hold 37   5_1_grt 1138   5_2_drt 1025   5_3_fill 22
    5_4_eco 171   5_4_eco_route 345   5_4_eco_antenna 59   5_4_eco_antenna_route 261
    5_4_eco_antenna2_slack 40   5_4_eco_antenna2 59   5_4_eco_antenna2_route 284
    5_4_eco_antenna3_slack 33   5_4_eco_antenna3 71   5_4_eco_antenna3_route 385
    6_final 123   6_gds 17

Placement and the tree equal run 53's, and the tree equals the four-thread
trial in run 53's record (latest leaf 4.23 ns at ss, 1,591 delay
buffers). The ECO round's antenna rounds left 241, 18 and 0 nets over the
rule, so the third round had nothing to repair::

    eco antenna round 2: 51 cells new, resized or moved; 32 nets to route again
    [INFO ANT-0002] Found 0 net violations.
    eco antenna round 3: 0 cells new, resized or moved; 0 nets to route again

Sign-off
--------

::

    FAIL  slack        47 of 48 items passed, 444 s
            fail setup/func/ss_100C_1v60: -0.093295 ns (at least 0),
            u_fft.g_stage[6].u_stage.g_twiddle.u_twiddle.factor_im[14]$_SDFF_PP0_/Q to
            u_fft.g_stage[6].u_stage.g_twiddle.u_twiddle.u_cmul.im_im_high[21]$_DFF_P_/D;
            2 of 22226 endpoints miss, by 0.0954 ns in all
    SIGNOFF FAIL im2c (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt,
    levels, faults, record

Everything else passed: power 142.72 mW (clock network 36.00 mW), hold
+0.004 ns at ff, clock slew 145.9 ps at tt, IR drop 0.44%, DRC, LVS,
antenna and router violations 0, mutants 30 of 30 and 19 of 20. ``make
measure`` passed, with core_clk insertion 3.721 ns and skew 0.548 ns at ss
(release 2.0: 3.964 and 0.583 ns)::

    PASS core_clk insertion: 3.721 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.548 ns over 10126 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns

The failing path runs from a twiddle factor register of engine stage 6,
whose bit drives 14 loads and then 22 through an ``inv_4``, into the
twiddle multiplier, 10.36 ns of data. Its launch leaf comes 0.29 ns after
its capture leaf, on two branches of the same top buffer. The ECO round's
setup repair, which only sizes, had ended on it in its own view::

    final |  0 | 627 | 0 | 0 | 0 | +0.1% | -0.017 | -8.4 | -0.0 | 6 | ...u_cmul.im_im_high[21]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

So the ECO round now runs a second setup repair on the endpoints that
sizing leaves under its margin, with buffering and gate cloning allowed
(``6d61cf7``). Run 55 is that round on a copy of this build from fill.
