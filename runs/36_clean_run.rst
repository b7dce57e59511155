=====================================================================
Run 36: clean run with the tree leaves, diode-net slew repair and antenna buffers
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
``ea80ca6``, on one commit and without a stop. Against run 30
(``7690b12``) the flow carries the tree stage's leaves for branch-net
sinks, the ECO antenna round's slew repair of the diode nets and its
buffers at pins that need more than twenty diodes. The south row stays at
0.8 um above a grid line (runs 33 and 35), so the read-port detour of run
31 is in this run too.

Stage times (s)::

    1_synth 73   2_floorplan 13   3_1_place_gp 1552 (beside CI)   3_2_scan 20   3_3_place_dp 86
    4_cts 389   4_cts_shift_hold 40   5_1_grt 1721   5_2_drt 1005   5_3_fill 26
    5_4_eco 195   5_4_eco_route 315   5_4_eco_antenna (about 60)   5_4_eco_antenna_route 392
    6_final 100   6_gds 12

Flow figures::

    tree stage        latest leaf 4.32 ns at ss, 275 delay buffers on 702 leaves; branch-net sinks
                      moved to leaves of their own: 1 (tx), 14, 1 and 1 (rx)
    global route      1,095 nets renamed apart from instances; 5,141,038 um first route,
                      5,172,281 um after repair; overflow 0; antenna nets 266 after jumpers,
                      119 after 604 diodes
    detailed route    router violations 0
    ECO round         setup repair from -0.500 ns to +0.040 ns in its own view (339 cells sized
                      up, 6 endpoints left inside the 0.15 ns margin); second repair 125 buffers
                      on 39 nets (37 capacitance violations); 706 cells new, resized or moved;
                      1,645 nets routed again
    antenna round     281 nets on the ECO routes, 976 diodes on 277 pins, 31 pins over twenty,
                      0 clock pins left; 31 buffers with 31 diodes at those pins; slew repair of
                      the diode nets: 94 slew and 10 capacitance violations in its view, 85 cells
                      resized, 43 buffers on 40 nets; 1,166 cells new, resized or moved, 483 nets
                      routed again; router violations 0

``make macro-detours`` on the global-route database: ``u_tx_spectra``
port 1, 32 of 43 nets over 100 um, 14,214 um in all (run 31: 32, 14,254
um).

Our own checks on the final database, before sign-off's verdict (own
OpenSTA, one corner a session, the final stage's extraction, the kit's
typical SRAM Liberty with a 10% derate; ``check_antennas``)::

    setup at ss   -0.02 ns on spectra_read_data[13]; next +0.03 ns (a twiddle multiplier)
    hold at ff    +0.05 ns
    slew at ss    1 pin over 1 ns besides the listed SRAM pins: u_bin_proc.update_index[5][4]/D,
                  1.05 ns
    antennas      20 nets (22 pins)

Sign-off (the run in ``make signoff``; DRC 1,740 s)::

    OPEN  antenna      0 of 1 items passed
          fail nets: 20 nets break an antenna rule: net30745 on met1 at _089109_/A2 (ratio 488.16,
          at most 400.00), _041635_ on met1 at place30126/A (ratio 568.58, at most 400.00), net19351
          on met3 at u_fft.g_stage[6].u_stage.butterfly_re[10]$_DFF_P_/D (ratio 5123.02, at most
          5042.96) and 17 more
    FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 1 pins over; worst u_bin_proc.update_index[5][4]$_DFF_P_/D
          1.046 ns (at most 1)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bin_proc.u_tx_spectra.u_sram/dout1[1]
          28.25 fF (at most 27.56)
          (and the same two in shift)
    OPEN  slack        47 of 48 items passed
          fail setup/func/ss_100C_1v60: -0.019194 ns (at least 0), u_bin_proc.u_tx_spectra.u_sram/dout1[13]
          to u_bin_proc.spectra_read_data[13]$_DFFE_PP_/D; 1 of 21761 endpoints miss
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF FAIL im2c (not signed off): 26 passed; failed: electrical; open: antenna, slack;
    not applicable: frozen, rebuilt, levels, faults, record

Hold +0.053 ns, power 171.17 mW and IR drop 0.47% (8.5 mV), all
estimates where they rest on the SRAMs' typical views
(``runs/signoff.csv``). It failed rather than stood open because
``signoff/pending`` at ``ea80ca6`` had no row for the two electrical pins
(the diode-net slew repair was expected to clear ``electrical``); the rows
are in the next commit.

``make measure`` (in the ``make signoff`` target), every item passes::

    PASS utilization: 44.4% of 5284986 um2 (cells 761971, taps 62078, macros 1522640), target 45%
    PASS core_clk insertion: 3.936 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.681 ns over 10034 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS core_clk insertion: 1.452 ns at ff_n40C_1v95, limit 4.0 ns
    PASS core_clk skew: 0.212 ns over 10034 flops and SRAM clock pins at ff_n40C_1v95, limit 0.8 ns
    PASS tx_fclk insertion: 0.382 ns at ss, capture skew 0.014 ns; 0.155 ns at ff, 0.010 ns
    PASS rx_fclk insertion: 0.394 ns at ss, capture skew 0.017 ns; 0.160 ns at ff, 0.011 ns
    PASS output skew: data minus out_fclk -0.201 to -0.111 ns at ss, -0.131 to -0.114 ns at ff

(the lane lines are shortened here). On the same build: ``make
check-scan``, 8 chains, 10,508 flops, no bit wrong; ``make check-xreset``,
35 output bits known in 413 samples. Pictures:
``img/routed_by_unit_run36.png`` and ``img/congestion_run36.png`` (``make
images``). Not run on this build: ``make lane-timing``, ``make handoff``.

Against run 30: setup -0.128 to -0.019 ns, slew pins 38 to 1, clock slew
met, antenna nets 51 to 20 (none into an SRAM pin); capacitance went from
met to one pin on a detoured SRAM read net.

Second sign-off, at ``8004e64`` (a clean clone on the same build folder;
it differs from ``ea80ca6`` in ``signoff/pending``, run records, pictures,
the README and ``runs/signoff.csv``; DRC 1,853 s)::

    SIGNOFF OPEN im2c (not signed off): 26 passed; open: antenna, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

with the same figures; the ``runs/signoff.csv`` it wrote is the same file.
CI passed on ``8004e64`` with an empty ``HOME`` in 696 s.
