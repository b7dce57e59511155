====
Runs
====

One row per run that decided something, newest last. What each release
carries, and which runs it rests on, is in the release notes
(`im2c: release notes <../doc/releases.rst>`_). ``signoff.csv``
holds the main figures of the last passing sign-off run of each level (run 55 for ``im2c``;
run 45 for the retired ``im2c_eco1``), written by
``signoff run ... --record`` inside ``make signoff``. Timing is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in ``func``, from the flow's
own reports with placement parasitics and ideal clocks unless the stage
says otherwise. Cells are placed standard cells without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells, utilization
   * - `01 <01_first_synthesis.rst>`_
     - ``7a535df``
     - synthesis
     - -2.1 (unsized)
     - 
     - 
     - 
     - 
     - 51,685 synthesized
   * - `02 <02_repair_stall.rst>`_
     - ``7a535df``
     - repair stalled
     - 
     - 
     - 
     - 
     - 
     - 
   * - `03 <03_first_placement.rst>`_
     - ``b0ee8f5``
     - detailed placement
     - -3.252
     - -863.2
     - +0.165
     - 
     - 
     - 62,504
   * - `04 <04_first_tree_and_route.rst>`_
     - ``b0ee8f5``
     - clock tree, global route trial
     - -3.70 (tree)
     - -614
     - +0.04 (ff alone)
     - 67,976
     - 
     - 
   * - `05 <05_operand_registers.rst>`_
     - ``5228c89``
     - detailed placement; tree and global route
     - -2.366 (placed), -3.31 (tree)
     - -294.5
     - +0.165
     - 6,993 (global route)
     - 
     - 64,789, 52.7%
   * - `06 <06_four_slices.rst>`_
     - ``d27dde0``
     - detailed placement
     - -5.466
     - -409.7
     - +0.165
     - 
     - 
     - 77,402
   * - `07 <07_density.rst>`_
     - ``92ae23b``
     - detailed placement
     - -2.650
     - -212.4
     - +0.165
     - 
     - 
     - 63,477
   * - `08 <08_delay_mapping.rst>`_
     - ``37afb8a`` + mapping
     - detailed placement
     - -1.302
     - -132.9
     - +0.165
     - 
     - 
     - 76,052
   * - `09 <09_timing_driven.rst>`_
     - ``37afb8a`` + changes
     - detailed placement
     - -1.343 (core_clk -0.90)
     - -64.4
     - +0.116
     - 
     - 
     - 91,120
   * - `10 <10_first_full_outline.rst>`_
     - ``cab691b``
     - detailed placement; tree; global route
     - -1.189 (core_clk -0.31) placed; core_clk -0.10 after the tree
     - -29.1
     - +0.166
     - 149 (global route)
     - 
     - 84,395, 43.9%
   * - `11 <11_clock_tree_by_location.rst>`_
     - ``2a96b47`` (trials)
     - clock tree trials
     - 
     - 
     - 
     - 
     - 
     - 
   * - `12 <12_full_pass_antennas.rst>`_
     - ``2a96b47``
     - tree; global route without overflow; antenna repair failed (GRT-0232)
     - core_clk -0.67 placed, -0.17 after the tree
     - -31.9
     - +0.166
     - 0 (before antenna repair)
     - 
     - 84,325
   * - `13 <13_routed_clock_on_met1.rst>`_
     - ``45b559a``
     - detailed route (2 violations), then antenna repair (38,747 diodes); stopped in the second detailed route
     - core_clk -0.49 placed, -0.14 after the tree, -3.05 at global route
     - -33.7 placed
     - +0.166 placed
     - 0
     - 2 before antenna repair
     - 82,688 placed, 44.1% after the tree
   * - `14 <14_first_gds.rst>`_
     - ``23bc247``
     - GDS and a full sign-off run (SIGNOFF FAIL), without ECO
     - -1.10 routed (sign-off, ``func`` at ss); -1.27 at global route
     - -80.6 (sign-off, 261 endpoints)
     - -0.004 (sign-off, ``func`` at ff)
     - 0
     - 2 router violations; 2,949 antenna nets
     - 85,282 routed, 44.6%
   * - `15 <15_clean_rebuild.rst>`_
     - ``0d85cb5``
     - ``make signoff`` from a clean checkout to GDS and a full sign-off run (SIGNOFF FAIL), without ECO (the ECO stage stopped on a router fault)
     - -1.67 routed (sign-off, ``func`` at ss); -1.45 at global route; -0.59 after an ECO trial
     - -78.7 (sign-off, 255 endpoints)
     - met (sign-off, ``func`` and ``shift``)
     - 0
     - 0 router violations; 1,557 antenna nets
     - 95,212 routed (7,562 diodes), 45.7%
   * - `16 <16_eco_sessions.rst>`_
     - ``cd83e27`` (trial on run 15's floorplan with ``8374e3d``)
     - ECO round in sessions of its own on a routed database; detailed route clean after a DRT-1231 retry; antenna round cut off
     - -2.373 before the round, -0.358 after its setup repair (flow, routed extraction)
     - 
     - 
     - 
     - 0 router violations after the ECO route
     - 1,094 cells changed
   * - `17 <17_density_033.rst>`_
     - ``cd83e27`` + density 0.33 (``3bbe8d1``)
     - first global route
     - core_clk -0.34 placed, -0.77 after the tree
     - 
     - 
     - 0
     - 
     - detours over 500 um: 220 nets (run 15: 1,459)
   * - `18 <18_clean_run_eco.rst>`_
     - ``5581abb``, from global route ``4b58a35``
     - ``make signoff`` from a clean checkout with the ECO round, to GDS and a full sign-off run (SIGNOFF FAIL); stopped once in global route (GRT-0116)
     - -0.32 routed (sign-off, ``func`` at ss, 74 endpoints); output lane met
     - -8.3 (sign-off)
     - +0.061 (sign-off, ``func`` and ``shift`` at ff)
     - 0
     - 0 router violations; 1,569 antenna nets; DRC and LVS pass
     - 96,104 after global route (6,448 diodes), 46.0%
   * - `19 <19_trunk_repeaters.rst>`_
     - ``5581abb`` + repeaters (trial, not committed)
     - clock tree stage alone on run 18's placement
     - latest core_clk leaf 5.00 to 5.37 ns at ss with repeaters, 4.45 ns with gates driving their flops, against 4.59 ns
     - 
     - 
     - 
     - 
     - 2 to 13 repeaters; 1,499 to 2,655 balance buffers (872 without)
   * - `20 <20_eco_antenna_round.rst>`_
     - ``4b58a35`` with ``ECO_ANTENNA=1`` (trial)
     - ECO antenna round on run 18's fill database, to the final database; sign-off's antenna, slack, electrical and clocks checks
     - -0.42 routed (sign-off, ``func`` at ss, 86 endpoints)
     - -8.9 (sign-off)
     - +0.058 (sign-off)
     - 
     - 0 router violations after one DRT-1231 retry; 953 antenna nets
     - 1,903 more diodes
   * - `21 <21_eco_second_repair.rst>`_
     - ``8bcc0d0`` + second ``repair_design`` in the ECO round (trial, committed in ``0d93a13``)
     - ECO round on run 18's fill database, to the final database; sign-off's timing, electrical and antenna checks
     - -0.33 routed (sign-off, ``func`` at ss, 81 endpoints)
     - -8.9 (sign-off)
     - +0.056 (sign-off)
     - 
     - 0 router violations; 1,592 antenna nets; slew 233 and capacitance 4 pins at ss
     - 166 more buffers
   * - `22 <22_scan_order.rst>`_
     - ``4d4bbd1``, ``6d01081``, ``258b807`` (trial on run 18's global placement)
     - global route
     - -0.96 at global route, both corners loaded
     - 
     - 
     - 0
     - 136 antenna nets after 694 diodes
     - 82,573 after detailed placement; 3,520 chain hops over 400 um fell to 41
   * - `23 <23_scan_order_full.rst>`_
     - ``848ea8a``, taken up again at ``5b3343c`` from the ECO round
     - GDS and full sign-off (stopped once in the ECO round on GRT-0232)
     - -0.195 routed (sign-off, 12 endpoints)
     - -0.81 (sign-off)
     - +0.028 (sign-off)
     - 0
     - 0 router violations; 308 antenna nets; DRC and LVS pass
     - 44.4%; core_clk insertion 3.994 ns at ss
   * - `24 <24_mapping_groups.rst>`_
     - ``fce02a5``
     - synthesis alone (OpenSTA without wires)
     - product sums 5.0 ns, against 6.3 to 6.7 ns
     - 
     - 
     - 
     - 
     - 72,695 synthesized, 0.9% more cell area
   * - `26 <26_eco_antenna_after_scan_order.rst>`_
     - ``5b3343c`` with ``ECO_ANTENNA=1`` (trial on run 23's fill database)
     - final database; sign-off's antenna, slack, electrical and clocks checks
     - -0.191 routed (sign-off, 12 endpoints)
     - -0.83 (sign-off)
     - +0.026 (sign-off)
     - 
     - 0 router violations; 145 antenna nets
     - 254 more diodes
   * - `25 <25_clean_run.rst>`_
     - ``5b3343c``
     - GDS and full sign-off, one commit, no stop
     - -0.195 routed (sign-off, 12 endpoints)
     - -0.81 (sign-off)
     - +0.028 (sign-off)
     - 0
     - 0 router violations; 308 antenna nets; DRC and LVS pass
     - 83,284 after detailed placement; 44.4%; core_clk insertion 3.994 ns at ss
   * - `27 <27_clean_run_eco_view.rst>`_
     - ``e2ae52c``
     - GDS and full sign-off, one commit, no stop
     - -0.070 routed (sign-off, 2 endpoints, SRAM read)
     - -0.08 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0 router violations; 131 antenna nets; DRC and LVS pass
     - 83,269 after detailed placement; 44.4%; core_clk insertion 3.808 ns at ss
   * - `28 <28_eco_view.rst>`_
     - ``e2ae52c`` (trial from run 25's tree database)
     - final database; sign-off's antenna, parasitics, slack, electrical and clocks checks
     - +0.008 routed (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0 router violations; 142 antenna nets
     - 
   * - `29 <29_eco_antenna_diodes.rst>`_
     - ``7690b12``'s antenna round (trial on run 28's ECO routes)
     - final database; own OpenSTA, one corner a session
     - -0.01 routed (own STA)
     - 
     - +0.06 (own STA)
     - 
     - 0 router violations; 64 antenna nets (router's check)
     - 976 diodes
   * - `30 <30_clean_run_sram_views.rst>`_
     - ``7690b12``
     - GDS and full sign-off, one commit, no stop
     - -0.128 routed (sign-off, 2 endpoints, SRAM read)
     - -0.14 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0 router violations; 51 antenna nets; DRC and LVS pass
     - 83,595 after detailed placement; 44.4%; core_clk insertion 3.943 ns at ss
   * - `31 <31_sram_edge_detour.rst>`_
     - ``c4c0dab`` (stopped after global route)
     - global route; detour analysis and a first-route experiment
     - -0.96 (global route, flow report)
     - 
     - 
     - 0
     - u_tx_spectra port 1: 32 nets over 100 um of detour (14,254 um); 0 with the row 1.1 um lower
     - 
   * - `32 <32_tree_leaves_diode_slew.rst>`_
     - ``c38b601``'s tree and ECO scripts on run 31's placement (trial)
     - final database; own OpenSTA, one corner a session
     - -0.18 routed (own STA, SRAM read)
     - -0.29 (own STA)
     - +0.06 (own STA)
     - 0
     - 0 router violations; 48 antenna nets (router's check); 0 slew pins
     - 3 branch-net sinks on leaves of their own
   * - `33 <33_south_row_offset.rst>`_
     - ``2f28d24`` (stopped in detailed route)
     - global route
     - -1.34 (global route, flow report)
     - 
     - 
     - 0
     - u_tx_spectra port 1: 0 nets over 100 um
     - core_clk latest leaf 4.68 ns at ss (run 31: 4.32), 1,229 delay buffers
   * - `34 <34_eco_antenna_buffers.rst>`_
     - ``e53f438``'s antenna round on run 32's ECO routes (trial)
     - final database; own OpenSTA, one corner a session
     - -0.19 routed (own STA, SRAM read)
     - -0.29 (own STA)
     - +0.07 (own STA)
     - 
     - 0 router violations; 19 antenna nets (router's check)
     - 30 antenna buffers
   * - `35 <35_south_row_moved_at_route.rst>`_
     - ``e53f438`` (stopped in global route)
     - global route, GRT-0183 in repair
     - 
     - 
     - 
     - 
     - 
     - run 31's placement and tree
   * - `36 <36_clean_run.rst>`_
     - ``ea80ca6``
     - GDS and full sign-off, one commit, no stop
     - -0.019 routed (sign-off, 1 endpoint, SRAM read)
     - -0.02 (sign-off)
     - +0.05 (own STA)
     - 0
     - 0 router violations; 20 antenna nets; LVS pass
     - latest leaf 4.32 ns at ss (tree stage)
   * - `37 <37_grid_origin.rst>`_
     - run 36's tree database (experiment)
     - first global route
     - 
     - 
     - 
     - 0
     - 
     - ``-grid_origin`` moves nothing in this build
   * - `38 <38_grt0183_trace.rst>`_
     - run 36's tree database, south row moved (trace)
     - global route, GRT-0183 in repair
     - 
     - 
     - 
     - 
     - 
     - the failing net's pins beside ``u_bin_power``
   * - `39 <39_eco_antenna_round2.rst>`_
     - ``3c3639d``'s second antenna round on run 36's ECO routes (trial)
     - final database; own OpenSTA
     - -0.027 routed (own STA, SRAM read)
     - -0.03 (own STA)
     - 
     - 
     - 0 router violations; 0 antenna nets (router's check)
     - 13 buffers, 9 diodes
   * - `40 <40_eco_second_pass.rst>`_
     - ``58b73da``'s ECO round on run 36's fill database (trial c of three)
     - final database; own OpenSTA, one corner a session
     - +0.005 routed (own STA, FFT twiddle multiplier)
     - 0 (own STA)
     - +0.05 (own STA)
     - 
     - 0 router violations; 0 antenna nets (router's check)
     - SRAM read +2.22 ns
   * - `41 <41_clean_run.rst>`_
     - ``3c3639d``
     - GDS and full sign-off, one commit, no stop
     - -0.028 routed (sign-off, 1 endpoint, SRAM read)
     - -0.03 (sign-off)
     - +0.05 (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; LVS pass
     - SIGNOFF OPEN, 27 passed
   * - `42 <42_clean_run.rst>`_
     - ``58b73da``
     - GDS and full sign-off, one commit, no stop
     - +0.004 routed (sign-off, FFT twiddle multiplier)
     - 0 (sign-off)
     - +0.05 (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; LVS pass
     - SIGNOFF PASS, 29 passed
   * - `44 <44_eco1_trial.rst>`_
     - ECO 1 scripts of ``e009857`` to ``d07d0e5`` on run 42's final database (trial)
     - ``im2c_eco1`` GDS and full sign-off
     - +0.004 routed (sign-off, FFT twiddle multiplier, 0.1 ps below run 42)
     - 0 (sign-off)
     - +0.05 (sign-off)
     - 
     - 0 router violations; 0 antenna nets after one buffer; LVS and DRC pass
     - SIGNOFF FAIL, 28 passed (frozen, gatesim, record); 15 cells added, 50 nets rerouted
   * - `43 <43_rebuild_repeat.rst>`_
     - ``cc43843`` (flow inputs of ``58b73da``)
     - GDS (``make final``); compared stage by stage with runs 41 and 42
     - +0.090 routed (sign-off in run 45, ``out_data[17]``)
     - 0 (sign-off in run 45)
     - +0.056 (sign-off in run 45)
     - 0
     - 0 router violations; first difference from run 42 at global placement
     - 88,228 cells; first global route +0.03%
   * - `45 <45_release_both_levels.rst>`_
     - ``0b13481`` on run 43's build
     - both levels to GDS and full sign-off, ECO 1 built
     - +0.090 routed, both levels (sign-off, ``out_data[17]``)
     - 0 (sign-off)
     - +0.056 ``im2c``, +0.067 ``im2c_eco1`` (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; LVS and DRC pass on both levels
     - SIGNOFF PASS ``im2c`` (29) and ``im2c_eco1`` (30); 14 cells added, 52 nets rerouted; 0 shift cycles with a macro selected
   * - `46 <46_release_14_rebuilt.rst>`_
     - ``7954142`` (release 1.4)
     - GDS and full sign-off, the power baseline of revision 2
     - -0.068 routed (sign-off, FFT twiddle multiplier, 1 endpoint)
     - -0.068 (sign-off)
     - +0.057 (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; LVS and DRC pass
     - SIGNOFF FAIL, 28 passed (lock, by design; slack); 171.32 mW, as run 45
   * - `47 <47_revision2_first_trial.rst>`_
     - ``f8516e2`` (revision 2)
     - clock tree and global route trial against run 46, stopped in detailed route
     - -0.89 global route (flow's report; run 46: -0.79)
     - -442 (flow's report; run 46: -415)
     - see record
     - 0
     - 
     - ``core_clk`` skew 0.97 ns at ss at the tree (limit 0.8): SRAM port gates unbalanced, fixed in ``1970797``
   * - `48 <48_revision2_signoff.rst>`_
     - ``1970797`` (revision 2)
     - GDS and full sign-off, one ``make signoff`` from a clean clone
     - +0.101 routed (sign-off, ``out_data[17]``)
     - 0 (sign-off)
     - +0.042 (sign-off)
     - 0
     - 0 router violations; 1 antenna net; LVS and DRC pass
     - SIGNOFF FAIL, 28 passed (antenna); 138.82 mW; measure, scan shift with 0 select-low cycles, self-test and four-state reset pass
   * - `49 <49_rebuild_repeat.rst>`_
     - ``1970797`` (revision 2, run 48's commit)
     - global route, compared stage by stage with run 48
     - -3.014 (flow's report, equal to run 48)
     - 
     - 
     - 0
     - 
     - equal to run 48 through global route (byte for byte through the tree)
   * - `50 <50_eco_antenna_round3.rst>`_
     - ``e8ead60`` on a copy of run 48's build
     - ECO round again from fill with a third antenna round, GDS, part of sign-off
     - +0.101 (sign-off)
     - 0 (sign-off)
     - +0.042 (sign-off)
     - 
     - 0 antenna nets (flow and sign-off)
     - antenna, slack, electrical, corners, parasitics pass; the rest not run
   * - `51 <51_release_20.rst>`_
     - ``dce9797`` (release 2.0)
     - GDS and full sign-off, one ``make signoff`` from a clean clone; release run, hand-off, lane timing sheet
     - +0.101 (sign-off, ``out_data[17]``)
     - 0 (sign-off)
     - +0.042 (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; LVS and DRC pass
     - SIGNOFF PASS, 29 passed; 138.82 mW; equal to run 48 through fill; measure, scan shift with 0 select-low cycles, self-test and four-state reset pass
   * - `52 <52_rebuild_four_threads.rst>`_
     - ``3705f4c`` (release 2.0's flow)
     - global route at four threads, compared stage by stage with run 51
     - -3.014 (flow's report, equal to run 51)
     - 
     - 
     - 0
     - 
     - equal to run 51 (eight threads) through global route
   * - `53 <53_window_reset_mends_tree.rst>`_
     - ``ad7e1da`` (window and adaptation reset mends)
     - stopped in detailed routing; tree stage trial with a root per top buffer
     - -3.083 (tree stage, flow's report)
     - 
     - 
     - 
     - 
     - 72,006 synthesized; core_clk insertion at the tree stage 4.582 ns, 4.214 ns with a root per top buffer
   * - `54 <54_clean_run_setup_short.rst>`_
     - ``9a3b750`` (root per top buffer)
     - GDS and full sign-off, one ``make signoff`` from a clean clone
     - -0.093 (sign-off, stage 6 twiddle multiplier)
     - -0.095 (sign-off, 2 endpoints)
     - +0.004 (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; LVS and DRC pass
     - SIGNOFF FAIL, 28 passed (slack); 142.72 mW; core_clk insertion 3.721 ns at ss; measure passes
   * - `55 <55_eco_second_setup_repair.rst>`_
     - ``6d61cf7`` (revision 3)
     - ECO round from run 54's fill to GDS, full sign-off
     - +0.032 (sign-off, ``u_bin_proc.u_source_product``)
     - 0 (sign-off)
     - +0.006 (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; LVS and DRC pass
     - SIGNOFF PASS, 29 passed; 142.72 mW; core_clk insertion 3.719 ns at ss
