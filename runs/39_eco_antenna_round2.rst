=====================================================================
Run 39: a second antenna round on the ECO routes (trial)
=====================================================================

All 20 antenna nets of run 36's final database were nets that the
antenna round had repaired (281 nets on the ECO routes, 976 diodes):
its own detailed route changed them, and it does not check its routes
again. Fourteen pins had kept a ratio over the bare limit of 400 (met1 to
met3 pieces into logic, buffer and flop inputs, and six ``core_clk``
branch nets into ``clkbuf_16`` and ``clkbuf_4`` inputs): their diodes
were wired to another piece of the net than the pin's. The other pins
(met3 and met4 into flop and buffer inputs) were a little over the limit
that their diodes raised, after the route had made their wires longer
than the count was taken for (``net19351``: ratio 4,964 against 2,956
before the round, 5,123 against 5,043 after it).

The second round (``ECO_ANTENNA_ROUND=2`` in ``flow/im2c/eco_antenna.tcl``,
``ECO_ANTENNA_ROUNDS=2`` in make) takes the first round's detailed routes,
checks them, and puts a ``buf_8`` with diodes beside every data pin
still over the rule, whatever its diode count. Clock pins, the output
lane's pins and pins with less than 0.3 ns of setup slack on the global
routes' estimate keep diodes instead, half as many again as their ratio
asks. The slack is read in a session of its own
(``ECO_ANTENNA_SLACKS=1``): read in the repairing session before its
edits, the estimate left parasitics that the later ``repair_design``
refused (``[ERROR EST-0104] inconsistent parasitics state``; two attempts
of this trial stopped so).

This trial took run 36's first antenna round (``5_4_eco_antenna_placed``,
commit ``ea80ca6``), routed it, and ran the second round, its route and
the final stage at ``3c3639d``'s scripts, at 8 threads::

    round 2: antenna nets 20 on the routes before it, 9 diodes on 9 pins, 0 pins over the
      diode limit, 0 clock pins left; 13 buffers with 13 diodes on pins over the limit
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    eco antenna round 2: 37 cells new, resized or moved; 38 nets to route again
    eco route: attempt 1
    router violations 0

Seven clock pins and two data pins with 0.204 and 0.296 ns of slack kept
diodes. Stage times: first round's route 334 s, slack session 38 s,
second round 61 s, its route 378 s, final 116 s.

``check_antennas`` on the final database (``5_4_eco_antennas_final.rpt``):
no net over the rule (run 36: 20). Our own OpenSTA session on the final
database (the final stage's extraction, ss, sign-off's ``func``
constraints, the kit's typical SRAM Liberty with a 10% late derate; not
sign-off)::

    CHECK slow setup wns -0.027 tns -0.027
    u_bin_proc.spectra_read_data[13]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   13.99   14.01   -0.03 (VIOLATED)
    u_bin_proc.update_index[5][4]$_DFF_P_/D    1.00    1.04   -0.04 (VIOLATED)

The same session on run 36's final database read -0.020 ns at the same
endpoint, and sign-off read 1.046 ns at the same pin in run 36: the
second round left both about where they were. Hold at ff was not read in this trial. The round went into the
flow at ``3c3639d``; run 41 is its clean run.
