=====================================================================
Run 41: clean run with the second antenna round
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
``3c3639d`` (run 36's flow with the ECO round's second antenna round),
one commit, no stop.

Stage times (s)::

    1_synth 64   2_floorplan 15   3_1_place_gp 1457   3_2_scan 23   3_3_place_dp 87
    4_cts 369   4_cts_shift_hold 42   5_1_grt 1668   5_2_drt 1160   5_3_fill 20
    5_4_eco 202   5_4_eco_route 363   5_4_eco_antenna 58   5_4_eco_antenna_route 340
    5_4_eco_antenna2_slack 45   5_4_eco_antenna2 61   5_4_eco_antenna2_route 389
    6_final 118   6_gds 19

Up to the first antenna round's route every stage repeated run 36's
lines (``eco: 706 cells new, resized or moved; 1645 nets to route
again``; ``round 1: antenna nets 281 ... 31 buffers with 31 diodes``), and
the second round repeated trial run 39's::

    round 2: antenna nets 20 on the routes before it, 9 diodes on 9 pins, 0 pins over the
      diode limit, 0 clock pins left; 13 buffers with 13 diodes on pins over the limit
    eco antenna round 2: 37 cells new, resized or moved; 38 nets to route again

Sign-off (``signoff 1.6d``)::

    PASS  antenna      1 of 1 items passed, 190 s
    OPEN  electrical   15 of 19 items passed, 409 s
        fail slew/func/ss_100C_1v60: 1 pins over; worst u_bin_proc.update_index[5][4]$_DFF_P_/D 1.042 ns (at most 1)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bin_proc.u_tx_spectra.u_sram/dout1[1] 28.25 fF (at most 27.56)
    OPEN  slack        47 of 48 items passed, 413 s
        fail setup/func/ss_100C_1v60: -0.027905 ns (at least 0), u_bin_proc.u_tx_spectra.u_sram/dout1[13] to
          u_bin_proc.spectra_read_data[13]$_DFFE_PP_/D; 1 of 21761 endpoints miss, by 0.0279 ns in all
    PASS  drc          3 of 3 items passed, 2291 s
    PASS  lvs          11 of 11 items passed, 1393 s
    SIGNOFF OPEN im2c (not signed off): 27 passed; open: slack, electrical; not applicable: frozen,
      rebuilt, levels, faults, record

The antenna check passes for the first time (20 nets in run 36). The
other misses are run 36's (run 40 traces them to the ECO round's second
repair pass), with the read path 9 ps worse (our own session on trial
run 39's identical database read -0.027 ns). Hold +0.053 ns; power
171.18 mW (estimate). ``make measure``: every check passes, core_clk
3.899 ns and 0.645 ns at ss, 1.447 ns and 0.207 ns at ff; output skew
-0.201 to -0.111 ns at ss.

Run 42, at ``58b73da``, adds the ECO fix of run 40; this run's build was
not used further (no pictures, no hand-off views).
