=====================================================================
Run 47: first placement and clock tree trial of revision 2
=====================================================================

Run 47 is ``make signoff THREADS=8`` from a clean clone of ``f8516e2``,
the first commit with revision 2's RTL (SRAM port clock gates, gated read
data registers, 20 register gates, ECO 1's deselect in the wrappers) and
the flow that orders objects by name. It was judged at the clock tree
(``4_cts``) and at global route (``5_1_grt``) against run 46, a clean
rebuild of release 1.4 (``7954142``) at the same thread count, and
stopped during detailed route, because the trial showed a skew fault.
Both builds were read alike by ``make trial-report``: one corner a
session, the flow's SDC, placement parasitics. Power of the placed netlist
was not read.

What the trial shows
--------------------

* SRAM read paths gained 0.3 to 2.2 ns of setup at ss, since the read
  data registers now sit behind their own gates and leaf buffers, later
  than the macro pins. Hold on them stays above 5.4 ns at ff.
* No SRAM clock pin arrives later than in release 1.4 (P3). Each port's
  gate stands where the pin's leaf buffer stood and drives the pin
  itself, so the pins came 0.01 to 0.54 ns earlier at ss.
* The output lane's data-to-clock skew is unchanged at both corners
  (-0.20 to -0.11 ns at ss), since its launch flops stay on their ungated
  leaf (P1).
* The latest flop (``u_bin_proc.product_a_re``, behind the source gate)
  comes 0.11 ns later at ss than release 1.4's latest at the tree, and
  0.14 ns at global route. Release 1.4 ended at 3.93 ns with extracted
  parasitics, so this is the figure to watch against the 4.0 ns limit.
* ``core_clk`` skew at ss rose from 0.53 to 0.97 ns at the tree (1.15 ns
  at global route), over the 0.8 ns limit. The earliest sinks are now SRAM
  pins (3.38 ns), which no step balanced: the leaf balance adjusted only
  leaf buffers, and a port gate has none.
* The worst ``core_clk`` setup path in the flow's SDC, where ``scan_en``
  is free, is ``scan_en`` to a gate clone's test enable (-0.94 ns against
  -0.39 ns at global route). Sign-off holds ``scan_en`` at 0 in ``func``
  and times it against the 40 ns scan clock in ``shift``. On data pins
  the flow's own stage report gives -0.89 ns (an engine twiddle
  multiplier) against release 1.4's -0.79 ns at global route.
* The tree has 641 gate clones (415 in release 1.4) and 672 balance
  buffers (275), most of them behind the new gates.
* Global route ends with no overflow in either build. Its wire is
  5,078,475 um against 5,180,382 um, on 85,726 nets against 86,751.

Pictures: ``img/placed_run47.png`` (detailed placement) and
``img/congestion_run47.png`` (global route over the placement), scaled to
1,000 pixels from ``make build/im2c/3_3_place_dp.png
build/im2c/5_1_grt_congestion.png`` in run 47's build.

Fix
---

The leaf balance now treats each SRAM port's gate as the leaf driver of
its pin and puts delay buffers ahead of its clock input when it leads the
latest leaf by more than 0.45 ns (``1970797``). The clock stage alone, run
again on run 47's placement, gave this (excerpt):

::

    ============= ==================================================== ======== ======== ========
    Corner        Figure (ns)                                            run 47  1970797   Change
    ============= ==================================================== ======== ======== ========
    ff_n40C_1v95  clock arrival u_align.u_rx_align.u_sram/clk1            1.481    1.726   +0.245
    ff_n40C_1v95  clock arrival u_fft.u_fft_delay.u_sram/clk0             1.490    1.658   +0.168
    ff_n40C_1v95  clock arrival u_fft.u_fft_delay.u_sram/clk1             1.458    1.624   +0.166
    ff_n40C_1v95  core_clk skew                                           0.360    0.219   -0.141
    ff_n40C_1v95  latest flop clock pin                                   1.819    1.819   +0.000
    ff_n40C_1v95  latest sram clock pin                                   1.670    1.726   +0.056
    ss_100C_1v60  clock arrival u_align.u_rx_align.u_sram/clk1            3.460    4.144   +0.684
    ss_100C_1v60  clock arrival u_fft.u_fft_delay.u_sram/clk0             3.628    4.092   +0.464
    ss_100C_1v60  clock arrival u_fft.u_fft_delay.u_sram/clk1             3.542    4.001   +0.459
    ss_100C_1v60  core_clk skew                                           0.972    0.538   -0.434
    ss_100C_1v60  latest flop clock pin                                   4.432    4.432   +0.000
    ss_100C_1v60  latest sram clock pin                                   4.092    4.205   +0.113

Run 48 builds revision 2 with this tree from a clean clone.

Trial table
-----------

At ``4_cts`` (run 46 against run 47)::

    ============= ==================================================== ======== ======== ========
    Corner        Figure (ns)                                            run 46   run 47   Change
    ============= ==================================================== ======== ======== ========
    ff_n40C_1v95  clock arrival u_align.u_rx_align.u_sram/clk0            1.622    1.603   -0.019
    ff_n40C_1v95  clock arrival u_align.u_rx_align.u_sram/clk1            1.726    1.481   -0.245
    ff_n40C_1v95  clock arrival u_bin_proc.u_bin_power.u_sram/clk0        1.700    1.616   -0.084
    ff_n40C_1v95  clock arrival u_bin_proc.u_bin_power.u_sram/clk1        1.744    1.623   -0.121
    ff_n40C_1v95  clock arrival u_bin_proc.u_fft_reorder.u_sram/clk0      1.625    1.460   -0.165
    ff_n40C_1v95  clock arrival u_bin_proc.u_fft_reorder.u_sram/clk1      1.617    1.603   -0.014
    ff_n40C_1v95  clock arrival u_bin_proc.u_tx_spectra.u_sram/clk0       1.703    1.670   -0.033
    ff_n40C_1v95  clock arrival u_bin_proc.u_tx_spectra.u_sram/clk1       1.611    1.583   -0.028
    ff_n40C_1v95  clock arrival u_bin_proc.u_weights.u_sram/clk0          1.633    1.613   -0.020
    ff_n40C_1v95  clock arrival u_bin_proc.u_weights.u_sram/clk1          1.696    1.616   -0.080
    ff_n40C_1v95  clock arrival u_envelope.u_env_window.u_sram/clk0       1.630    1.515   -0.115
    ff_n40C_1v95  clock arrival u_envelope.u_env_window.u_sram/clk1       1.591    1.507   -0.084
    ff_n40C_1v95  clock arrival u_fft.u_fft_delay.u_sram/clk0             1.663    1.490   -0.173
    ff_n40C_1v95  clock arrival u_fft.u_fft_delay.u_sram/clk1             1.618    1.458   -0.160
    ff_n40C_1v95  core_clk insertion                                      1.816    1.819   +0.003
    ff_n40C_1v95  core_clk skew                                           0.241    0.360   +0.119
    ff_n40C_1v95  hold read path u_align.u_rx_align.u_sram                5.910    5.630   -0.280
    ff_n40C_1v95  hold read path u_bin_proc.u_bin_power.u_sram            5.910    5.710   -0.200
    ff_n40C_1v95  hold read path u_bin_proc.u_fft_reorder.u_sram          6.230    5.850   -0.380
    ff_n40C_1v95  hold read path u_bin_proc.u_tx_spectra.u_sram           5.880    5.650   -0.230
    ff_n40C_1v95  hold read path u_bin_proc.u_weights.u_sram              5.870    5.630   -0.240
    ff_n40C_1v95  hold read path u_envelope.u_env_window.u_sram           5.970    5.740   -0.230
    ff_n40C_1v95  hold read path u_fft.u_fft_delay.u_sram                 5.830    5.580   -0.250
    ff_n40C_1v95  hold worst path asynchronous                            0.210    0.120   -0.090
    ff_n40C_1v95  hold worst path core_clk                                0.100    0.100   +0.000
    ff_n40C_1v95  hold worst path out_fclk                                0.380    0.370   -0.010
    ff_n40C_1v95  hold worst path rx_fclk                                 0.100    0.100   +0.000
    ff_n40C_1v95  hold worst path tx_fclk                                 0.130    0.110   -0.020
    ff_n40C_1v95  latest flop clock pin                                   1.816    1.819   +0.003
    ff_n40C_1v95  latest gate clock pin                                   1.561    1.547   -0.014
    ff_n40C_1v95  latest sram clock pin                                   1.744    1.670   -0.074
    ff_n40C_1v95  output skew, highest                                   -0.114   -0.115   -0.001
    ff_n40C_1v95  output skew, lowest                                    -0.129   -0.133   -0.004
    ss_100C_1v60  clock arrival u_align.u_rx_align.u_sram/clk0            3.882    3.821   -0.061
    ss_100C_1v60  clock arrival u_align.u_rx_align.u_sram/clk1            3.995    3.460   -0.535
    ss_100C_1v60  clock arrival u_bin_proc.u_bin_power.u_sram/clk0        3.985    3.866   -0.119
    ss_100C_1v60  clock arrival u_bin_proc.u_bin_power.u_sram/clk1        4.104    3.889   -0.215
    ss_100C_1v60  clock arrival u_bin_proc.u_fft_reorder.u_sram/clk0      3.882    3.544   -0.338
    ss_100C_1v60  clock arrival u_bin_proc.u_fft_reorder.u_sram/clk1      3.877    3.823   -0.054
    ss_100C_1v60  clock arrival u_bin_proc.u_tx_spectra.u_sram/clk0       4.116    4.092   -0.024
    ss_100C_1v60  clock arrival u_bin_proc.u_tx_spectra.u_sram/clk1       3.893    3.882   -0.011
    ss_100C_1v60  clock arrival u_bin_proc.u_weights.u_sram/clk0          3.936    3.946   +0.010
    ss_100C_1v60  clock arrival u_bin_proc.u_weights.u_sram/clk1          3.976    3.867   -0.109
    ss_100C_1v60  clock arrival u_envelope.u_env_window.u_sram/clk0       3.929    3.682   -0.247
    ss_100C_1v60  clock arrival u_envelope.u_env_window.u_sram/clk1       3.843    3.676   -0.167
    ss_100C_1v60  clock arrival u_fft.u_fft_delay.u_sram/clk0             4.047    3.628   -0.419
    ss_100C_1v60  clock arrival u_fft.u_fft_delay.u_sram/clk1             3.874    3.542   -0.332
    ss_100C_1v60  core_clk insertion                                      4.318    4.432   +0.114
    ss_100C_1v60  core_clk skew                                           0.531    0.972   +0.441
    ss_100C_1v60  latest flop clock pin                                   4.318    4.432   +0.114
    ss_100C_1v60  latest gate clock pin                                   3.577    3.627   +0.050
    ss_100C_1v60  latest sram clock pin                                   4.116    4.092   -0.024
    ss_100C_1v60  output skew, highest                                   -0.111   -0.111   +0.000
    ss_100C_1v60  output skew, lowest                                    -0.192   -0.201   -0.009
    ss_100C_1v60  setup read path u_align.u_rx_align.u_sram               2.490    3.110   +0.620
    ss_100C_1v60  setup read path u_bin_proc.u_bin_power.u_sram           3.570    4.800   +1.230
    ss_100C_1v60  setup read path u_bin_proc.u_fft_reorder.u_sram         1.700    3.690   +1.990
    ss_100C_1v60  setup read path u_bin_proc.u_tx_spectra.u_sram          3.810    4.700   +0.890
    ss_100C_1v60  setup read path u_bin_proc.u_weights.u_sram             3.690    4.410   +0.720
    ss_100C_1v60  setup read path u_envelope.u_env_window.u_sram          3.570    4.660   +1.090
    ss_100C_1v60  setup read path u_fft.u_fft_delay.u_sram                3.740    5.130   +1.390
    ss_100C_1v60  setup worst path asynchronous                           1.080    0.430   -0.650
    ss_100C_1v60  setup worst path core_clk                              -0.800   -1.980   -1.180
    ss_100C_1v60  setup worst path out_fclk                               0.090    0.090   +0.000
    ss_100C_1v60  setup worst path path delay                            -1.320   -1.870   -0.550
    ss_100C_1v60  setup worst path rx_fclk                                0.700    0.700   +0.000
    ss_100C_1v60  setup worst path tx_fclk                                0.690    0.690   +0.000
    ============= ==================================================== ======== ======== ========

At ``5_1_grt``, without the pin arrivals::

    ============= ==================================================== ======== ======== ========
    Corner        Figure (ns)                                            run 46   run 47   Change
    ============= ==================================================== ======== ======== ========
    ff_n40C_1v95  core_clk insertion                                      1.714    1.772   +0.058
    ff_n40C_1v95  core_clk skew                                           0.221    0.434   +0.213
    ff_n40C_1v95  hold read path u_align.u_rx_align.u_sram                5.720    5.440   -0.280
    ff_n40C_1v95  hold read path u_bin_proc.u_bin_power.u_sram            5.730    5.530   -0.200
    ff_n40C_1v95  hold read path u_bin_proc.u_fft_reorder.u_sram          6.190    5.640   -0.550
    ff_n40C_1v95  hold read path u_bin_proc.u_tx_spectra.u_sram           6.050    5.810   -0.240
    ff_n40C_1v95  hold read path u_bin_proc.u_weights.u_sram              5.630    5.420   -0.210
    ff_n40C_1v95  hold read path u_envelope.u_env_window.u_sram           5.830    5.600   -0.230
    ff_n40C_1v95  hold read path u_fft.u_fft_delay.u_sram                 5.680    5.440   -0.240
    ff_n40C_1v95  hold worst path asynchronous                            0.310    0.120   -0.190
    ff_n40C_1v95  hold worst path core_clk                                0.040    0.070   +0.030
    ff_n40C_1v95  hold worst path out_fclk                                0.370    0.370   +0.000
    ff_n40C_1v95  hold worst path rx_fclk                                 0.100    0.100   +0.000
    ff_n40C_1v95  hold worst path tx_fclk                                 0.130    0.110   -0.020
    ff_n40C_1v95  latest flop clock pin                                   1.714    1.772   +0.058
    ff_n40C_1v95  latest gate clock pin                                   1.466    1.511   +0.045
    ff_n40C_1v95  latest sram clock pin                                   1.664    1.636   -0.028
    ff_n40C_1v95  output skew, highest                                   -0.119   -0.121   -0.002
    ff_n40C_1v95  output skew, lowest                                    -0.134   -0.139   -0.005
    ss_100C_1v60  core_clk insertion                                      4.389    4.533   +0.144
    ss_100C_1v60  core_clk skew                                           0.658    1.150   +0.492
    ss_100C_1v60  latest flop clock pin                                   4.389    4.533   +0.144
    ss_100C_1v60  latest gate clock pin                                   3.681    3.728   +0.047
    ss_100C_1v60  latest sram clock pin                                   4.219    4.193   -0.026
    ss_100C_1v60  output skew, highest                                   -0.123   -0.126   -0.003
    ss_100C_1v60  output skew, lowest                                    -0.203   -0.214   -0.011
    ss_100C_1v60  setup read path u_align.u_rx_align.u_sram               2.470    3.210   +0.740
    ss_100C_1v60  setup read path u_bin_proc.u_bin_power.u_sram           2.470    3.900   +1.430
    ss_100C_1v60  setup read path u_bin_proc.u_fft_reorder.u_sram         1.720    3.940   +2.220
    ss_100C_1v60  setup read path u_bin_proc.u_tx_spectra.u_sram          2.340    3.150   +0.810
    ss_100C_1v60  setup read path u_bin_proc.u_weights.u_sram             3.330    3.650   +0.320
    ss_100C_1v60  setup read path u_envelope.u_env_window.u_sram          3.680    4.770   +1.090
    ss_100C_1v60  setup read path u_fft.u_fft_delay.u_sram                3.860    5.230   +1.370
    ss_100C_1v60  setup worst path asynchronous                           1.080    0.430   -0.650
    ss_100C_1v60  setup worst path core_clk                              -0.390   -0.940   -0.550
    ss_100C_1v60  setup worst path out_fclk                               0.100    0.110   +0.010
    ss_100C_1v60  setup worst path path delay                            -1.090   -1.600   -0.510
    ss_100C_1v60  setup worst path rx_fclk                                0.700    0.700   +0.000
    ss_100C_1v60  setup worst path tx_fclk                                0.690    0.690   +0.000
    ============= ==================================================== ======== ======== ========

Stage reports (the flow's two-corner session, whose ``out_fclk`` and
hold figures mix corners in both runs)::

    run 46  4_cts    slow  setup wns   -2.919 tns   -512.452   hold wns   -0.126
    run 47  4_cts    slow  setup wns   -3.043 tns   -802.187   hold wns   -0.150
    run 46  5_1_grt  slow  setup wns   -2.801 tns   -415.431   hold wns   -0.127
    run 47  5_1_grt  slow  setup wns   -3.014 tns   -442.181   hold wns   -0.156
