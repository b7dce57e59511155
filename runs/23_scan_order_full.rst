======================================================================
Run 23: make signoff with the scan order, mapping groups and lane leaves
======================================================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in a fresh clone of
``848ea8a``, which carries run 22's scan order, lane leaf split and
global-route change, run 24's mapping groups and the repair of the
``test_mode`` net in detailed placement (``97ae5f2``). Two earlier starts
of this run, at ``6d01081`` and ``258b807``, were stopped in global
placement to take in the later changes; they reached no result.

Stage times (s)::

    1_synth 55   2_floorplan 9   3_1_place_gp 1420   3_2_scan 16   3_3_place_dp 71
    4_cts 392    4_cts_shift_hold 37   5_1_grt 1397   5_2_drt 785   5_3_fill 17
    5_4_eco 202 exit 1

The ECO round stopped::

    eco: 208 cells new, resized or moved; 464 nets to route again
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco.tcl, 172 GRT-0232

In ``848ea8a`` the round's second repair pass ran between two incremental
routes; the last one, which opened on the routes that the first had
finished, found congestion where the detailed routes had none. On copies
of this run's fill database we ran the round's placement part (``eco.tcl``,
2 threads) twice: with ``-allow_congestion`` on the last route, and with
the structure of run 21 (one incremental route around both passes). Both
ran through; the second changed 207 cells and 463 nets and needs no
congestion waiver, so ``5b3343c`` restores it.

The run was then taken up again in the same clone at ``5b3343c``, at 4
threads, from the ECO round on: the inputs of every earlier stage are the
same at both commits. It is therefore not a clean uninterrupted run; run 25
is.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 23
   * - synthesized cells
     - 72,138
     - 72,688
   * - cells after detailed placement (flow report)
     - 85,923
     - 83,284
   * - antenna nets after global-route diodes
     - 1,185 (6,448 diodes)
     - 157 (637 diodes)
   * - router violations after detailed route and ECO route
     - 0, 0
     - 0, 0
   * - ECO round: cells changed, nets routed again
     - 1,105, 3,625 (run 21's round)
     - 207, 463
   * - sign-off setup at ss, ``func``
     - -0.323 ns, 74 endpoints
     - -0.195 ns, 12 of 21,755 endpoints, 0.81 ns in all
   * - sign-off hold
     - +0.061 ns
     - +0.028 ns
   * - slew over the limit at ss, tt
     - 426, 162 pins
     - 19, 1 pins
   * - capacitance over the limit at ss, tt
     - 36, 19 pins
     - 2, 1 pins
   * - clock slew at tt
     - 179 ps on 60 pins
     - met
   * - antenna nets (sign-off)
     - 1,569
     - 308
   * - core_clk insertion, skew at ss (``make measure``)
     - 4.54, 0.58 ns
     - 3.994, 0.568 ns (met)
   * - utilization, core less keep-out
     - 46.0%
     - 44.4%
   * - wire length (sign-off)
     - 
     - 3.80 m
   * - power (estimate)
     - 207.2 mW
     - 172.8 mW

Sign-off: **SIGNOFF FAIL**, 24 checks passed, DRC (1,517 s) and LVS
included. ``clocks`` failed only because ``signoff/pending`` still held the
clock-slew row of run 18, which no longer fails; ``antenna``, ``slack`` and
``electrical`` are open. Lane insertion, capture skew and output skew meet
their targets at both corners (output skew -0.203 to -0.111 ns at ss).

The worst setup path is now the engine's stage 6 twiddle multiplier's
first stage, from ``butterfly_re[5]`` to ``u_cmul.re_im_high[18]``, about
9.7 ns of data path at ss; no product sum remains among the misses. The
slew misses are the receive lane's first scan flop,
``u_rx_lane.capture_q[6]/SCD``, driven by the ``scan_in[7]`` port buffer
(2.24 ns, 393 fF), and SRAM data and address pins behind long nets. The
capacitance misses are the ``u_tx_spectra`` SRAM's read data pins. The
antenna misses are 308 nets with 353 misses by pin and layer: 151 on met3, 126 on met1,
51 on met4 and 25 on met2; by input, flops (mostly ``sdfxtp_1``), buffer
inputs (``buf_2``, and ``clkbuf_4`` and ``clkbuf_16`` of the trees), SRAM
inputs (49) and clock gates (18).
