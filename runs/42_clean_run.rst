=====================================================================
Run 42: clean run, SIGNOFF PASS
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
``58b73da`` (run 41's flow with the ECO round's second repair pass held
to the nets that its first pass made or split, run 40), one commit, no
stop, ECO round and both antenna rounds included.

Stage times (s)::

    1_synth 86   2_floorplan 17   3_1_place_gp 1580   3_2_scan 22   3_3_place_dp 90
    4_cts 437   4_cts_shift_hold 56   5_1_grt 2048   5_2_drt 1154   5_3_fill 23
    5_4_eco 207   5_4_eco_route 353   5_4_eco_antenna 72   5_4_eco_antenna_route 310
    5_4_eco_antenna2_slack 36   5_4_eco_antenna2 56   5_4_eco_antenna2_route 346
    6_final 95   6_gds 12

(Placement, global route and the tree ran beside run 41's sign-off and
trial runs, hence their longer times.) Placement, tree and routes up to
fill are run 36's and run 41's (``clock: latest leaf 4.32 ns at ss, 275
delay buffers on 702 leaves``; first global route 5,141,038 um, no
overflow; ``router violations 0`` after detailed route).

The ECO and antenna rounds repeated trial run 40 c line for line::

    eco: second repair pass on 73 nets, 86733 held
    eco: 564 cells new, resized or moved; 1434 nets to route again
    round 1: antenna nets 269 on the routes before it, 965 diodes on 265 pins, 31 pins over
      the diode limit, 0 clock pins left; 31 buffers with 31 diodes on pins over the limit
    round 2: antenna nets 20 on the routes before it, 8 diodes on 8 pins, 0 pins over the
      diode limit, 0 clock pins left; 14 buffers with 14 diodes on pins over the limit
    router violations 0

``check_antennas`` on the final routes: no net over the rule.

Sign-off
--------

``signoff 1.6d``, inside ``make signoff`` (``--record`` wrote
``runs/signoff.csv``)::

    PASS  antenna      1 of 1 items passed, 249 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  slack        48 of 48 items passed, 342 s
    PASS  clocks       10 of 10 items passed, 475 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  lvs          11 of 11 items passed, 1060 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The worst path of each mode, corner and
check, from sign-off's own reports (``timing/MODE/CORNER/sta.tsv``, slack in
ns)::

    func  ss  setup  +0.0043  u_fft.g_stage[2]...u_cmul.re_re_high[23]/D from butterfly_re[4]/Q
    func  ss  hold   +0.2319  out_flag from out_flag$_DFF_PN0_/Q
    func  tt  setup  +0.1791  out_data[17] from out_data[17]$_DFF_PN0_/Q
    func  tt  hold   +0.1165  u_tx_lane.fifo_memory[6][9]/SCD from u_tx_lane.capture_flag/Q
    func  ff  setup  +0.1691  out_data[17] from out_data[17]$_DFF_PN0_/Q
    func  ff  hold   +0.0532  u_tx_lane.overflow_sticky/D from u_tx_lane.capture_flag/Q
    shift ss  setup  +4.0914  u_rx_lane.capture_q[7]/SCD from scan_in[7]
    shift ss  hold   +0.2546  u_fft.g_stage[2].u_stage.line_re[23][4]/SCD from scan_in[0]
    shift tt  setup  +6.4924  u_rx_lane.capture_q[7]/SCD from scan_in[7]
    shift tt  hold   +0.1165  u_tx_lane.fifo_memory[6][9]/SCD from u_tx_lane.capture_flag/Q
    shift ff  setup  +7.5539  u_rx_lane.capture_q[7]/SCD from scan_in[7]
    shift ff  hold   +0.0532  u_tx_lane.overflow_sticky/D from u_tx_lane.capture_flag/Q

The next setup endpoints at ss in ``func``: ``im_im_low[19]`` of the same
multiplier (+0.025), ``u_bin_proc.u_power_square.im_re_high[20]`` (+0.061),
``u_fft.g_stage[6]``'s ``re_im_low[21]`` (+0.085). The SRAM read that missed
in run 36 is not among them (our own session on trial run 40 c's
identical final database: +2.216 ns). Other figures: IR drop 0.475% on
VSS and 0.463% on VDD (8.5 mV, estimate); power 170.9 mW (estimate);
coverage 99.6% of lines and 99.0% of branches; mutants 29 of 30 caught
(all) and 18 of 20 (control); 72,688 synthesized cells, 70,102 without
buffers and ties.

The project's checks
--------------------

``make measure`` (inside ``make signoff``)::

    PASS utilization: 44.4% of 5284986 um2 (cells 761409, taps 62078, macros 1522640), target 45%
    PASS core_clk insertion: 3.907 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.654 ns over 10034 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS core_clk insertion: 1.449 ns at ff_n40C_1v95, limit 4.0 ns
    PASS core_clk skew: 0.209 ns over 10034 flops and SRAM clock pins at ff_n40C_1v95, limit 0.8 ns
    PASS tx_fclk insertion: 0.382 ns at ss_100C_1v60, limit 2.0 ns
    PASS tx_fclk capture skew: 0.014 ns over 26 capture flops at ss_100C_1v60, limit 0.5 ns
    PASS rx_fclk insertion: 0.394 ns at ss_100C_1v60, limit 2.0 ns
    PASS rx_fclk capture skew: 0.017 ns over 26 capture flops at ss_100C_1v60, limit 0.5 ns
    PASS output skew: data minus out_fclk -0.201 to -0.111 ns (mean -0.159, worst out_flag) at ss_100C_1v60, limit +/-0.6 ns
    PASS output skew: data minus out_fclk -0.131 to -0.114 ns (mean -0.123, worst out_data[11]) at ff_n40C_1v95, limit +/-0.6 ns

and at ff the lanes at 0.155 and 0.160 ns, skews 0.010 and 0.011 ns.
On the same build, afterwards, in the run's clone at ``58b73da``:

* ``make check-scan``: ``PASS 8 chains, 10508 flops`` (no bit at
  ``scan_out`` wrong);
* ``make check-xreset``: ``PASS 35 output bits known in 413 samples``;
* ``make lane-timing RUN_NAME='run 42 (commit 58b73da)'``: 157 lane paths
  at each of ss and ff, none through an SRAM, no miss
  (``doc/lane_timing.rst``);
* ``make handoff``: ``manifest: 15 files, commit 58b73da``; ``make
  check-handoff``: 34 checks, no failure (model corners: core_clk
  insertion 3.647 ns at ss, 2.059 at tt, 1.354 at ff in the Liberty
  models);
* ``make images``: ``runs/img/routed_by_unit_run42.png`` and
  ``runs/img/congestion_run42.png`` (the congestion map of the first
  global route, which is run 36's placement and route, so the map is the
  same as run 36's).

Setup margin is thin: the twiddle multiplier's path read +0.029 ns in
run 36 and +0.004 ns here, with the same cells, after the ECO and antenna
rounds routed nets near it again (run 40).

Release run
-----------

``signoff run signoff/im2c.toml --release --out`` (a folder of its own)
on this build, in the run's clone at ``58b73da``, after the checks above::

    PASS  drc          3 of 3 items passed, 1924 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3 (README) is this build.
