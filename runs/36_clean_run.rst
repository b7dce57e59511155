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
