=================================================
Run 04: first clock tree and global route trial
=================================================

Scratch copies of run 03's ``3_3_place_dp.odb``, with the clock plan of
``flow/im2c/clock.tcl`` and the global route of
``flow/im2c/global_route.tcl``. Clock figures use placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Target
   * - core_clk insertion
     - 4.09 ns
     - 1.69 ns
     - 4.0 ns
   * - core_clk skew, flops and SRAM pins
     - 0.94 ns
     - 0.36 ns
     - 0.8 ns
   * - tx_fclk insertion, capture skew
     - 0.47, 0.05 ns
     - 0.20, 0.03 ns
     - 2.0, 0.5 ns
   * - rx_fclk insertion, capture skew
     - 0.49, 0.06 ns
     - 0.20, 0.03 ns
     - 2.0, 0.5 ns
   * - output data minus ``out_fclk`` at the pins
     - -0.22 to +0.17 ns
     - -0.14 to -0.03 ns
     - +/-0.6 ns

After the tree, setup WNS at ss was -3.70 ns (TNS -614 ns), close to the
placement's -3.25 ns, so the miss is in the logic, not the tree. The fast
corner showed -2.61 ns of hold at ``out_data[6]`` with both corners loaded
in one session; with ff alone the same path had +0.37 ns, as the closing
notes warn for forwarded clocks.

Global route did not converge::

    total overflow 67,976 (met2 42,506, 72% used), adjustments met1 0.45, met2 0.35
    total overflow 26,164 with 0.2 on met1 and met2

The overflow lies in the logic band between the macro rows, x 400 to
1,800 um and y 600 to 1,200 um, where the placer had packed the cells at
its target density of 0.55 while the band as a whole is under 30% full,
and at the mouths of ``u_rx_align``, ``u_weights`` and ``u_bin_power``.
The next run places at density 0.40 with adjustments of 0.30 and 0.25 on
met1 and met2.
