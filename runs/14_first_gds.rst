=====================================================
Run 14: split clock top, repair at global route, GDS
=====================================================

Flow of commits ``efdd1a3`` to the run's record commit, on run 13's
placement (``build/r14`` started from run 13's ``3_3_place_dp.odb``, the
same frozen RTL and netlist). Clock tree and global route with
``THREADS=4``, detailed route with ``THREADS=14``.

Clock tree
==========

The top level now puts at most four branch buffers under each of two top
buffers, both driven by the root at the north pin. Figures from the
project's scripts on the tree database (placement parasitics, one corner
a session)::

    FAIL core_clk insertion: 4.305 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.557 ns over 10034 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS core_clk insertion: 1.825 ns at ff_n40C_1v95, limit 4.0 ns
    PASS core_clk skew: 0.287 ns over 10034 flops and SRAM clock pins at ff_n40C_1v95, limit 0.8 ns
    PASS tx_fclk insertion: 0.460 ns at ss_100C_1v60 (u_tx_lane.capture_flag$_DFF_PN0_), limit 2.0 ns
    PASS rx_fclk insertion: 0.479 ns at ss_100C_1v60 (u_rx_lane.capture_valid$_DFF_PN0_), limit 2.0 ns
    PASS output skew: data minus out_fclk -0.202 to 0.178 ns (mean -0.062, worst out_data[19]) at ss_100C_1v60, limit +/-0.6 ns
    PASS output skew: data minus out_fclk -0.143 to -0.020 ns (mean -0.100, worst out_data[19]) at ff_n40C_1v95, limit +/-0.6 ns

Insertion at ss fell from 4.71 ns (run 13) to 4.31 ns; core_clk setup
after the tree was -0.09 ns. Each check failed once on a damaged tree
(``make check-*-selftest``: skew 3.106 ns, tx_fclk insertion 2.659 ns,
output skew -1.861 ns).

Lanes on the tree database (``make report-lanes``, placement
parasitics). The input lanes are checked from the opposite edge, half
the 16.276 ns period, and held at the same edge::

    LANE transmit input setup at ss_100C_1v60
       6.338    6.338 v input external delay
       8.138    8.138   clock tx_fclk (fall edge)
                0.727   slack (MET)
    LANE transmit input hold at ss_100C_1v60         1.524   slack (MET)
    LANE receive input setup at ss_100C_1v60         0.161   slack (MET)
    LANE receive input hold at ss_100C_1v60          2.118   slack (MET)
    LANE output setup at ss_100C_1v60               -0.204   slack (VIOLATED)
    LANE output hold at ss_100C_1v60                 0.223   slack (MET)
    LANE transmit input setup/hold at ff_n40C_1v95   1.201 / 1.628
    LANE receive input setup/hold at ff_n40C_1v95    0.920 / 1.891
    LANE output setup/hold at ff_n40C_1v95           0.070 / 0.358

At ss the output data leaves its launch flop through a repair buffer
(``buf_12``) and the port buffer, 1.46 ns against the forwarded clock's
1.19 ns of delay cell and driver, so setup misses by 0.20 ns once the
0.5 ns uncertainty and the 5% derate are counted.

Global route
============

In resistance-aware mode the branch nets' guides held 4.0 mm of met1 and
4.1 mm of met2 (trial), against 7.5 and 6.3 mm in run 13, and launch and
capture clocks of the worst path differed by 0.28 ns instead of 2.2 ns.
No overflow (usage 39.5%). Timing with the global routes' parasitics::

    before repair  core_clk -1.64 ns (u_fft.delay_write_data[15], a ripple carry of o21ai_0)
    after repair   core_clk -1.27 ns (u_bin_proc.u_scale.im_high[23]), 360 endpoints of 677
    repair: 775 buffers and 617 resizes (slew and capacitance), then 346 buffers and 2,441 resizes

The worst path after repair starts at a flop whose output drives
0.32 pF at a 1.40 ns slew (1.82 ns clock-to-output). Antenna jumpers::

    [INFO GRT-0012] Found 3720 antenna violations.
    [INFO GRT-0302] Inserted 1449 jumpers for 1212 nets.
    [INFO GRT-0012] Found 2680 antenna violations.

Detailed route
==============

The first detailed route took 22 minutes and ended with 2 violations,
metal spacing on met1 against the keep-out's routing blockage at
x = 2,323.8 um, where a cell stands at the end of its row::

    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:net23862
        bbox = (2323.8150, 422.6750) - (2323.9200, 422.9050) on Layer met1

Antenna repair on the routed wires found 2,949 nets (3,101 pins) and
inserted 20,472 diodes. The detailed route after them started at 149,824
violations and stood at 4,579 after eight iterations and 45 minutes; it
was stopped. The stage now reports antennas without repairing them
(commit ``23bc247``), and the route was run again from the global route:
22 minutes with ``THREADS=14``, 2 violations after 30 iterations, and
2,949 nets over the antenna rule left in its report. Then fill, the final
stage from fill (``make final ECO=0``: no ECO round) and the GDS.

Stage times::

    4_cts 100 s, 5_1_grt 1552 s (route 596 s, repair and incremental route),
    5_2_drt 1303 s, 5_3_fill 17 s, 6_final, 6_gds 12 s

Routed measurements
===================

``make measure`` on ``6_final.odb`` with the sign-off run's parasitics,
one corner a session::

    PASS utilization: 44.6% of 5284986 um2 (cells 772351, taps 62078, macros 1522640), target 45%
      flop  10020 sinks  latency 3.905 to 4.561 ns
      gate    344 sinks  latency 3.121 to 3.640 ns
      sram     14 sinks  latency 3.906 to 4.240 ns
    FAIL core_clk insertion: 4.561 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.655 ns over 10034 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS core_clk insertion: 1.623 ns at ff_n40C_1v95, limit 4.0 ns
    PASS core_clk skew: 0.225 ns over 10034 flops and SRAM clock pins at ff_n40C_1v95, limit 0.8 ns
    PASS tx_fclk insertion: 0.446 ns at ss_100C_1v60, limit 2.0 ns
    PASS rx_fclk insertion: 0.468 ns at ss_100C_1v60, limit 2.0 ns
    PASS output skew: data minus out_fclk -0.194 to 0.198 ns at ss_100C_1v60, limit +/-0.6 ns
    PASS output skew: data minus out_fclk -0.138 to -0.014 ns at ff_n40C_1v95, limit +/-0.6 ns

The utilization item first read 98.8%: it counted the fill cells. It now
leaves out cells of class CORE SPACER.

On the final netlist, ``make check-scan`` shifted through all eight
chains (10,508 flops, 0 bits wrong) and ``make check-xreset`` found all
35 output bits known after reset.

Sign-off
========

``signoff run signoff/im2c.toml -D build=build/r14``, both modes, all
corners, with ``--record`` (``runs/signoff.csv``). Verdict::

    SIGNOFF FAIL im2c (not signed off): 24 passed; failed: routing, antenna, slack, clocks, electrical
    PASS  drc          3 of 3 items passed, 1740 s   (SRAMs black boxes; density not checked)
    PASS  lvs          11 of 11 items passed, 1110 s
    power_mw=196.62 (estimate: SRAM power from Liberty only)

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals. The misses::

    fail setup/func/ss_100C_1v60: -1.0965 ns, u_fft.g_stage[4].u_stage.g_twiddle.u_twiddle.u_cmul.re_im[1]$_DFF_P_/Q
         to u_fft.g_stage[4].u_stage.g_twiddle.u_twiddle.product_im[28]$_DFF_P_/D; 261 of 21690 endpoints miss
    fail output_setup/func/ss_100C_1v60: -0.22478 ns, out_data[5]$_DFF_PN0_/Q to out_data[5]; 10 of 26 endpoints miss
    fail hold/func/ff_n40C_1v95: -0.003716 ns; 1 of 21672 endpoints miss
    fail setup/shift/ss_100C_1v60: -21.613 ns, scan_en to u_rx_lane.capture_q[5]$_DFF_NN0_/SCE; 49 of 32550 endpoints miss
    fail hold/shift/ss_100C_1v60: -1.4163 ns, u_tx_lane.write_pointer_gray[0] to its synchronizer's first stage; 60 endpoints
    fail slew/func/ss_100C_1v60: 11307 pins over; worst u_fft.g_stage[6].u_stage.u_gate.u_gate_clone31/SCE 38.88 ns
    fail capacitance/shift/ss_100C_1v60: 79 pins over; worst scan_en 5557 fF (at most 353.4)
    fail port_skew/func/ss_100C_1v60/rx_fclk: 1.6476 ns (at most 0.5), capture_q[4] at 0.397, mean 2.045
    fail port_skew/func/ss_100C_1v60/tx_fclk: 1.1998 ns (at most 0.5), capture_q[6] at 0.3795, mean 1.579
    fail slew/func/tt_025C_1v80: 557.17 ps (at most 150), u_config.staged_word[9]$_SDFFCE_PN0P_/CLK; 759 of 10508 pins over
    fail nets: 2949 nets break an antenna rule (ratios up to about 475 against 400 on met1)
    fail rules/Metal_Spacing/met1: 1 at 2323.885 422.790 um

Causes, as far as read:

* setup in ``func``: the multipliers' cones, with long nets from flops
  to their loads; no ECO round has run on the routed database;
* the scan enable: the clock gate clones that the tree makes are joined
  to the scan_en net after scan insertion built its buffer tree, so the
  port drives 5.6 pF directly;
* port skew: each lane's capture flops have their own buffer at the pin,
  while the rest of the lane domain is on a deeper tree, so the capture
  flops lead the domain's mean arrival, from which sign-off counts the
  port budgets;
* shift hold: the lanes and core_clk share the scan clock in shift, and
  the lane pointers enter the core synchronizers from the short lane
  trees.

Every miss has its row in ``signoff/pending``.

ECO stage
=========

``make eco BUILD=build/r14`` on the routed database, three tries, all
stopped in setup repair::

    [INFO RSZ-0094] Found 230 endpoints with setup violations.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_080849_/Y' and net '_023310_'
        at grid (865950, 928050): found route to 1 pins, expected 2
    (with -skip_buffering, and again after a fresh global route in the session)
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_083386_/Y' and net '_025737_'
        at grid (2328750, 672750): found route to 1 pins, expected 2

Sizing alone and a global route made again in the session did not help,
so the cause is not only routes missing from the saved database; it is
not yet found. The extracted timing before repair (230 violating
endpoints with both corners loaded) agrees with the sign-off run. No ECO
round is in run 14.
