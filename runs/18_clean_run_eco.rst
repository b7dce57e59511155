=====================================================
Run 18: make signoff from a clean checkout, ECO round
=====================================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``5581abb``, with an empty build folder. It carried the lane fixes
of ``8374e3d``, the ECO round in sessions of its own (``cd83e27``), the
lane capture buffer ``clkbuf_16`` and the placement density of 0.33
(``3bbe8d1``).

The first global route had no overflow, but the incremental route after
the repairs on the global routes stopped the stage::

    [INFO RSZ-0038] Inserted 389 buffers in 278 nets.
    [INFO RSZ-0045] Inserted 664 buffers, 9 to split loads.
    [INFO RSZ-0051] Resized 4340 instances: 4340 up, 0 up match, 0 down, 0 VT
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: global_route.tcl, 43 GRT-0116

The incremental route runs no congestion iterations of its own. Commit
``4b58a35`` ends the incremental route with ``-allow_congestion`` and
routes every net again with 50 congestion iterations, which stops the
stage if overflow remains. We pulled that commit into the same clone and
ran ``make signoff`` again. The content stamps kept synthesis, floorplan,
placement, scan and the trees, whose inputs are the same in both commits,
and every stage from global route on ran at ``4b58a35``. So this is not a
run of one commit without a stop, but its result is what a clean run of
``4b58a35`` at 10 threads gives, stage for stage. Stage times::

    1_synth 50 s, 2_floorplan 10 s, 3_1_place_gp 1482 s, 3_2_scan 17 s,
    3_3_place_dp 791 s, 4_cts 303 s, 4_cts_shift_hold 34 s,
    5_1_grt 2066 s (stopped), 5_1_grt 2075 s, 5_2_drt 1230 s, 5_3_fill 19 s,
    5_4_eco 143 s, 5_4_eco_route 624 s, 6_final 143 s, 6_gds 13 s;
    sign-off 2287 s

Route and ECO round
===================

Both global routes ended without overflow (39.7% and 39.9% usage), and
no net had a pin outside its guides. Antenna repair on the global routes
left 1,185 nets after 2,462 with jumpers and 6,448 diodes. Detailed route
converged to 0 violations in 20 minutes.

The ECO round ran on the routed database with the routed extraction::

    eco: 0 nets with a pin outside their guides held, 0 cells
    [INFO RSZ-0034] Found 810 slew violations.
    [INFO RSZ-0036] Found 18 capacitance violations.
    [INFO RSZ-0039] Resized 615 instances.
    [INFO RSZ-0038] Inserted 56 buffers in 460 nets.
    [INFO RSZ-0094] Found 124 endpoints with setup violations.
    final |  0 |  276 |  0 |  0 |  0 |  +0.1% |  -0.072 |  -8.0 |  -0.1 |  2 | u_fft.g_stage\[2\]...
    eco: 928 cells new, resized or moved; 3357 nets to route again

Setup repair went from -0.812 to -0.072 ns in the round's own session
(``scan_en`` at 0). Its detailed route needed one session and no retry
(no DRT-1231), 10 minutes to 0 violations.

Sign-off
========

``signoff run`` gave SIGNOFF FAIL with 24 checks passed, LVS and DRC
among them. The one failed check is ``slack``, and only because the
pending row of the output lane's setup no longer matched a miss::

    fail pending/output_setup/func/*: nothing fails under the pending row im2c:slack:output_setup/func/*: remove the row
    fail setup/func/ss_100C_1v60: -0.32333 ns (at least 0), u_fft.g_stage[2].u_stage.g_twiddle.u_twiddle.u_cmul.re_im[1]$_DFF_P_/Q to u_fft.g_stage[2].u_stage.g_twiddle.u_twiddle.product_im[31]$_DFF_P_/D; 74 of 21767 endpoints miss, by 8.305 ns in all
    SIGNOFF FAIL im2c (not signed off): 24 passed; failed: slack; open: antenna, clocks, electrical

The row was removed in ``82dbf85``, so that every remaining miss is an
open item in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (no ECO round)
     - Run 18
   * - setup at ss, ``func`` (sign-off)
     - -1.67 ns, 255 endpoints
     - -0.32 ns, 74 endpoints, -8.3 ns in all
   * - output lane setup at ss, tt, ff
     - -1.11, -0.48, -0.26 ns
     - +0.044, +0.158, +0.155 ns
   * - output lane hold at ss, tt, ff
     - met
     - +0.232, +0.308, +0.374 ns
   * - hold at ff, ``func`` and ``shift``
     - met
     - +0.061 ns
   * - pins over the slew limit at ss, tt, ff
     - 2,429, 318, 56
     - 426, 162, 104
   * - pins over capacitance at ss
     - 55
     - 36
   * - clock slew at tt
     - 165 ps on 56 pins (lane capture flops)
     - 179 ps on 60 pins (receive lane FIFO flops)
   * - antenna nets
     - 1,557
     - 1,569
   * - LVS in the full run
     - Magic stopped with signal 11
     - pass, 11 of 11
   * - core_clk insertion, skew at ss (``make measure``)
     - 4.54 ns, 0.55 ns
     - 4.54 ns, 0.58 ns
   * - core_clk insertion, skew at ff
     - 1.58 ns, 0.17 ns
     - 1.58 ns, 0.17 ns
   * - lane insertion, capture skew at ss
     - tx 0.42, 0.04 ns; rx 0.46, 0.05 ns
     - tx 0.40, 0.02 ns; rx 0.40, 0.02 ns
   * - output data minus ``out_fclk`` at ss, ff
     - +0.66 to +1.10 ns, +0.14 to +0.31 ns
     - -0.20 to -0.06 ns, -0.13 to -0.10 ns
   * - utilization, core less keep-out
     - 45.7%
     - 46.0%
   * - wire length
     - 8.26 m
     - 7.78 m
   * - power on the workload (sign-off)
     - 209.2 mW
     - 207.2 mW

Worst paths of sign-off, each mode at both corners:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - Path
   * - ``func`` ss setup
     - -0.323
     - ``u_cmul.re_im[1]`` to ``product_im[31]``, engine stage 2 twiddle
   * - ``func`` ss hold
     - +0.232
     - ``out_data[18]`` flop to its pin
   * - ``func`` ff setup
     - +0.155
     - ``out_data[6]`` flop to its pin
   * - ``func`` ff hold
     - +0.061
     - ``line_im[21][11]`` to ``line_im[22][11]``, engine stage 3
   * - ``shift`` ss setup
     - +2.524
     - ``scan_in[7]`` to ``u_rx_lane.capture_q[11]``
   * - ``shift`` ss hold
     - +0.269
     - ``scan_in[1]`` to a stage-2 delay line flop
   * - ``shift`` ff setup
     - +7.172
     - ``scan_in[7]`` to ``u_rx_lane.capture_q[11]``
   * - ``shift`` ff hold
     - +0.061
     - ``line_im[21][11]`` to ``line_im[22][11]``

The project's own scripts pass at both corners except core_clk insertion
(``make measure``, ``make check-scan``: 8 chains, 10,508 flops, no bit
wrong; ``make check-xreset``: 35 output bits known in 413 samples)::

    PASS utilization: 46.0% of 5284986 um2 (cells 846342, taps 62078, macros 1522640), target 45%
    FAIL core_clk insertion: 4.538 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.579 ns over 10034 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS output skew: data minus out_fclk -0.201 to -0.061 ns (mean -0.147, worst out_data[18]) at ss_100C_1v60, limit +/-0.6 ns
    PASS output skew: data minus out_fclk -0.131 to -0.100 ns (mean -0.120, worst out_data[18]) at ff_n40C_1v95, limit +/-0.6 ns

Diagnosis
=========

- The output lane closes with the fixes of ``8374e3d``. Of the +/-0.6 ns
  that the baseband allows around ``out_fclk``, the setup and hold
  uncertainty leave data from 0.55 ns before to 0.1 ns after the clock,
  a window of 0.65 ns. The 26 bits lie at -0.20 to -0.06 ns at ss. The
  5% derate on the launch flops' clock and on ``out_fclk``'s own path
  (4.9 to 5.5 ns after ``core_clk`` at ss), which share only the root
  buffer, takes most of the 0.16 ns left on the setup side, so setup
  keeps +0.044 ns and hold +0.232 ns.
- The remaining setup paths are the twiddle multipliers' product adders,
  about 25 cells deep at ss. Launch and capture hang under different top
  branches of the core_clk tree, so 5% of about 3.5 ns of unshared clock
  path (0.35 ns) is the miss. A shorter tree or a register stage in the
  adder would close it.
- The slew and capacitance misses that remain are mostly the ECO round's
  own buffers. Its repair added ``clkbuf_1`` cells (``wire*``,
  ``load_slew*``) on nets of 700 to 900 um, since their new nets had no
  parasitics (EST-0027, wire load models) and looked short to it. For
  example ``wire38267`` drives ``u_bin_proc.u_bin_power.u_sram/addr1[7]``
  over 723 um (4.32 ns at ss), and ``load_slew38286`` a stage-2 delay
  line flop and three diodes over 697 um (222 fF against 81 fF).
- Clock slew at tt now comes from a leaf of the receive lane's FIFO tree
  (``clknet_leaf_5_rx_fclk``, 30 flops over 418 um), which the tree
  builder made for the FIFO side. The capture flops meet the limit on
  their ``clkbuf_16``.

Release run and hand-off
========================

With the stale pending row removed (``82dbf85``), ``signoff run
signoff/im2c.toml --release`` on the same build, with an output folder of
its own::

    FAIL  slack        47 of 48 items passed, 566 s
            fail setup/func/ss_100C_1v60: -0.32333 ns (at least 0), ...
    PASS  lvs          11 of 11 items passed, 1366 s
    PASS  drc          3 of 3 items passed, 2109 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL im2c (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars each open item fails, so ``antenna``, ``clocks``
and ``electrical`` fail beside ``slack``. ``make handoff`` built the views
from this build and ``make check-handoff`` read every one back with no
failure. The port timing that it reads from the netlist and sign-off's
SPEF matches sign-off (output setup +0.044 ns and hold +0.232 ns at ss),
and the Liberty models give core_clk insertion of 4.25, 2.31 and 1.48 ns
at ss, tt and ff. ``make lane-timing`` wrote ``doc/lane_timing.rst``
from this build with every lane met at both corners. The views were built again at ``c7e00e2``, whose hand-off scripts
differ from ``82dbf85`` only in wording, and ``make check-handoff``
passed on them again.

Pictures: ``img/routed_by_unit_run18.png`` (final database, cells
coloured by unit) and ``img/congestion_run18.png`` (the first global
route, rerun by ``make images``).

Not done here: a second ECO round with estimated parasitics for the new
nets, and the antenna round (``ECO_ANTENNA=1``), which a trial on this
run's fill database tested (run 20).
