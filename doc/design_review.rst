=============
Design review
=============

The plan was reviewed twice before design work, each time by readers who
had only the requirements and the plan and worked concrete cases through
it, its ECO 1 section once more before that ECO was built (findings E1 to
E3), and its revision 2 before the revision was built (findings P1 to P4).
Revision 2 writes ECO 1's function into the RTL and retires the layout ECO,
so E1 to E3 hold for release 1.4 only. The table keeps each finding that
held, the fix we made, and the test or run that covers it. The
specification (*IM2 canceller: specification*) carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Streaming E from T3 of one period into T4 at a fixed cycle of the next broke when the period was 1,499 or 1,501 cycles: T4 met T1's last point, or took an empty slot and shifted every bin.
     - serious
     - Every slot is anchored to its own period start and every link between transforms goes through a memory, so period jitter moves no transform against another.
     - bench run ``test=drift`` (lane clocks tens of ppm off, 1,499- and 1,501-cycle periods, suppression still 20 dB); the engine's frame tags and the input select take one source a cycle by construction
   * - R2
     - The accepted engine latency range did not fit the schedule: T3 read ``e`` before the subtraction wrote it, and two read bursts of ``u_rx_align`` overlapped.
     - serious
     - The schedule is derived from the built latency ``LAMBDA`` with each start tied to one constraint, valid for ``LAMBDA`` from 257 to 298. The cancelled bit of each ``u_rx_align`` word marks that its error was written.
     - assertion in ``im2c_constraint`` that every T3 read of a paired block finds the cancelled bit set; engine unit test checks output ``t`` at exactly ``L_E + t``; bench ``test=workload`` compares every sample with the model
   * - R3
     - ``u_rx_align`` had too little port bandwidth during the subtraction, so releases fell late or samples were lost.
     - serious
     - Errors are written at most every other cycle (odd outputs only), releases use port 0 between them with a read lead of at most 135 cycles, and receive writes wait in a two-entry skid while their stamp is kept.
     - wrapper assertions (one access per port per cycle); bench ``test=workload`` and ``test=lag96`` check every sample's latency
   * - R4
     - A false path on the DDR lanes would have removed exactly the binding checks (setup from the opposite edge, hold at the same edge).
     - serious
     - No false path on the lanes; input delays against the pin edge on both edges.
     - ``make report-lanes`` on run 14's tree database (placement parasitics, one corner a session): setup from the opposite edge at 8.138 ns and hold at the same edge, slack 0.727/1.524 ns (transmit) and 0.161/2.118 ns (receive) at ss, 1.201/1.628 and 0.920/1.891 ns at ff (excerpt in the run 14 record)
   * - R5
     - Through a plain buffer the forwarded clock led its data by about 0.6 ns, past the output window.
     - serious
     - ``out_fclk`` passes through a delay matched to the launch path, aiming at data 0.2 ns ahead of the clock.
     - output setup and hold at ss and ff from the placed and routed design; the project's output skew script. Run 14 routed: skew -0.19 to +0.20 ns at ss and -0.14 to -0.01 ns at ff (``make measure``); sign-off output setup misses by 0.22 ns at ss (a placement repair buffer ahead of the port buffer), hold passes at both corners. Run 15 routed: output setup -1.11 ns at ss and skew 0.66 to 1.10 ns, from buffers that global placement kept on the lane's nets; with the lanes' nets held during placement (``8374e3d``) a trial to the tree gave output setup and hold of +0.094 and +0.224 ns at ss and +0.168 and +0.368 ns at ff (placement parasitics). Run 18 routed, sign-off: output setup +0.044 ns at ss and +0.155 ns at ff, hold +0.232 and +0.374 ns; skew -0.20 to -0.06 ns at ss and -0.13 to -0.10 ns at ff (``make measure``)
   * - R6
     - The lane and output constraints applied in scan shift too, failing the port check and the output multicycle.
     - serious
     - Lane delays, the output window and its multicycles apply in ``func`` only; ``shift`` gives every other port -max 10 and -min 0 against the scan clock.
     - ``signoff run --early`` in both modes in CI
   * - R7
     - A clock gate on the engine's input alone would freeze frames still in the pipeline.
     - minor
     - Each stage's gate follows valid bits that travel with its data.
     - engine unit test with gaps of every length between frames
   * - R8
     - A transmit lane reset held by a register bit could never be cleared, since the clearing packet rides that lane.
     - minor
     - The soft reset bits clear themselves.
     - bench ``test=reset_tx`` (packet in the first slot after the reset) and ``test=reset_edges`` (a read in every slot after the reset)
   * - R9
     - The throughput goal has 107 ppm of headroom, so off-nominal lane clocks fail it with a correct design.
     - minor
     - The workload runs the lanes at exactly 61.44 MHz; the drift run prints no throughput figure.
     - bench ``test=workload`` and ``test=drift``
   * - R10
     - Write ports and most read-address pins face the outer channels, so every write routes around its macro.
     - minor
     - The 50 um outer channels and 60 um gaps stay; judged at the first global route.
     - first global route (run 04): 67,976 overflow, mostly in the logic band and at the mouths of the south macros; run 10 on the 45% outline: 149 overflow, all along the north row's outer edge, whose port 0 pins sat 0.8 um above the routing grid; run 12 with that edge at 3.5 um: no overflow (congestion map in the run records); runs 13 and 14 (routed): no overflow, 39.5% usage; run 15 (routed, 7,562 antenna diodes placed after the global route): no overflow; run 18 (density 0.33): no overflow in the first route, the incremental route after repair stopped on GRT-0116 and a full route again had none (congestion map in the run 18 record)
   * - R11
     - A single 10 ns scan data delay for both bounds fails the port check.
     - minor
     - ``-max 10 -min 0``.
     - ``signoff run --early``
   * - R12
     - The locked cell ceiling allows a netlist three times the planned size.
     - minor
     - None: synthesis settings alone move the count by up to 1.8 times. The placed count is held near the plan by the sizing parameter and our own count.
     - cell count at each synthesis (``runs/``)
   * - R13
     - Insertion delay to the SRAMs' outer clock pins was estimated at 3.3 to 4.5 ns against the 4.0 ns limit.
     - minor
     - Measured at the first clock tree trial, with trunks into the outer channels if needed.
     - clock tree trials with placement parasitics: 4.09 ns insertion and 0.94 ns skew at ss (run 04), 4.96 ns and 1.73 ns with the tree builder on the 45% outline (run 10), 4.68 ns and 0.51 ns with the tree built by location (run 12; 1.93 ns and 0.23 ns at ff). On run 14's routed database the SRAM clock pins are 3.91 to 4.24 ns after the pin at ss (flops up to 4.56 ns), 1.40 to 1.53 ns at ff: the SRAMs meet 4.0 ns at ss, the tree as a whole does not. Run 15 (routed, ``make measure``): SRAM clock pins 4.02 to 4.32 ns at ss, flops up to 4.54 ns; neither meets 4.0 ns at ss. Run 18 (routed): SRAM clock pins 4.04 to 4.37 ns at ss, flops up to 4.54 ns; trunk repeaters and gates without leaf buffers tried on its tree (run 19)
   * - R14
     - The first outline estimate gives 45.4% rather than 45%.
     - minor
     - None now: the outline is fixed at RTL freeze from the measured cell area.
     - outline derivation at RTL freeze
   * - S1
     - The engine emits bins bit-reversed. A reorder buffer read 128 cycles behind its writes reads bin 3 before it is written; the correct lag (226 cycles) pushed ``L`` to about 518, past the slot order and the latency limit.
     - serious
     - No reorder inside the engine. Spectra, weights and power are stored by output index and read by address, the time-domain halves of T2 and T4 are written by address, and only T3 to T4 goes through ``u_fft_reorder``, read in natural order in the next period. The 225-cycle lead enters the slot table explicitly.
     - slot table derivation in the specification; engine unit test; bench ``test=workload`` against the model
   * - S2
     - Pairing of receive samples with transmit blocks had no reference point, so a lane reset shifted it by a sample for good, or by up to 127 samples, while traffic and latency checks still passed.
     - serious
     - Pairing is taken from a snapshot of the receive count at each block's first sample, at the first clean period after a lane reset, lag write or realignment marker, and then stays fixed; the one-sample uncertainty is specified.
     - bench ``test=reset_tx``, ``test=reset_rx`` and ``test=lane_edges`` (marker)
   * - S3
     - At small lags the first samples of a block fell due for release before their errors could be read back, so they left uncancelled.
     - serious
     - ``D`` is derived from the slowest error (sample 3 of a block at offset 0) plus the release read lead of at most 135 cycles, so every release read follows its error write.
     - bench ``test=workload`` at offset 0 compares every sample with the model
   * - E1
     - ECO 1 routes the new select nets, the old select nets (which now end at the gate) and a ``scan_en`` net again, with every starting cell locked and +0.004 ns of setup slack at ss in the release. A 20 um parallel run at minimum spacing beside a near-critical net adds 1 to 2 fF, some 4 ps at ss, and a rerouted request-flop output also carries a scan input whose hold was repaired close to zero. The plan allowed nothing to repair such a loss.
     - serious
     - Before the edit, the nets of every path within 20 ps of the worst setup slack at ss and of the worst hold slack at ff are listed and their routes kept, and the new nets are routed off their tracks. In-place sizing or a hold buffer is allowed on a path that still fails, each listed under the ``[frozen]`` exceptions with its reason.
     - the records of runs 44 and 45: the before-and-after table of the worst paths in each mode and corner and of the 14 select paths (release 1.4). The layout ECO was retired with revision 2, whose select logic is synthesized, placed and routed with the rest
   * - E2
     - Input B of each OR2 was to come from the nearest ``scan_en`` net. ``csb0`` of a north-row macro lies in the 50 um outer channel, across a 397.5 um macro from every ``scan_en`` net, so a gate beside that pin needs 400 to 480 um of new ``scan_en`` wire (60 to 95 fF) on a leaf that repair had filled to its limit. With only the 14 gates allowed, that load fails sign-off's electrical check in ``shift``.
     - serious
     - Each gate stands among the unit's logic on the select's path, where ``scan_en`` runs, and drives the select's route to the pin, sized for it. Where that route is over 300 um, which an OR2 cannot drive within the SRAM pins' 0.5 ns slew limit (run 44), the gate stands beside the pin instead and ``scan_en`` comes from a net with 0.4 ns of slew slack and 0.1 pF of capacitance slack. Every net is chosen by its headroom, read before the edit, and takes one gate at most.
     - sign-off ``electrical`` in both modes on release 1.4's ECO level (run 45); the headroom table in the records of runs 44 and 45. The layout ECO was retired with revision 2, and release 2.0's ``electrical`` passes in both modes (run 51)
   * - E3
     - ``make signoff`` left the ECO level out, so a clean ``make signoff`` could pass on a database whose macros are still accessed in shift.
     - minor
     - In release 1.4 ``make signoff`` built and signed off ``im2c`` and then the ECO level, and the hand-off views came from the ECO's final database. Revision 2 has the deselect in the RTL and one level, ``im2c``: ``make signoff`` counts the shift cycles with a select low on the final netlist (limit 0) and checks that the count fails with one select gate's ``scan_en`` input tied low, and the hand-off views come from the build's final database.
     - run 45, ``make signoff`` over both levels, and the release run of the ECO level in its record (release 1.4); run 51, ``make signoff`` of release 2.0: 0 of 3,384 shift cycles with a select low, and 1,021 in the self-test's netlist
   * - P1
     - Gating the output lane's launch flops would put the data 0.30 to 0.37 ns behind ``out_fclk`` at ss, against a window that ends 0.1 ns after it.
     - serious
     - The launch flops and the ``out_fclk`` delay cell stay on their one ungated leaf. A gate may stop the stage before them.
     - output data-to-clock skew at both corners at the first placement and clock tree trial (run 47) and in ``make measure`` of release 2.0 (run 51: -0.215 to -0.118 ns at ss, -0.138 to -0.116 ns at ff)
   * - P2
     - Downsizing leaf drivers to ``clkbuf_2`` against the 1.0 ns slew limit alone adds 0.22 to 0.45 ns at ss to the latest leaves, which at release 1.4's 3.93 ns passes the 4.0 ns insertion limit, and 0.10 to 0.15 ns of net setup loss.
     - serious
     - Only leaves at least 0.3 ns inside the insertion limit that clock no path within 0.3 ns of the worst slack may be downsized, with clock slew near 0.2 ns, and the power goal does not rest on it. Revision 2 downsizes no leaf driver.
     - run 47's comparison of the latest leaf and of every path group's worst slack with release 1.4; no leaf driver is downsized in release 2.0 (run 51: insertion 3.964 ns at ss, clock slew 147.3 ps)
   * - P3
     - A macro port's gate in series at the end of its pin's branch adds 0.32 to 0.39 ns at ss.
     - minor
     - Release 1.4's arrival at each of the 14 macro clock pins is listed, and any pin later than 3.6 ns is fed from an earlier branch. In revision 2 each macro port's gate stands in place of the pin's leaf buffer and drives the pin itself, so the pin is no deeper in the tree.
     - the pin arrival table of run 46 (release 1.4 rebuilt) and of run 47 (first trial); ``make measure`` of release 2.0 lists every pin (run 51: 3.548 to 3.823 ns at ss, at the same depth; ``u_weights`` ``clk0`` arrives 0.22 ns later than in release 1.4, within the skew limit)
   * - P4
     - The baseline rests on a rebuild of release 1.4 that does not repeat.
     - minor
     - Run 45's figures are the reference. A rebuild's totals are compared with them and the difference is recorded.
     - the power budget table in *IM2 canceller: specification*, *Power budget* (run 46); release 2.0's parts against it (run 51)
