=====================================================
Run 05: operand registers, reset tree, lower density
=====================================================

Commit ``ec665ef`` with the declaration fix of ``5228c89``, ``make place
THREADS=8``. Changes against run 03: the bin product's operands and the
power square's input are registered beside their multipliers (``P_IN``
11, bin power written seven cycles after its output), ``core_rst_n`` has
a buffer tree by location (48 leaves, 3 trunks), placement density is
0.40 instead of 0.55, and the routing adjustments on met1 and met2 are
0.30 and 0.25.

::

    slow  setup wns   -2.366 tns   -294.472   hold wns    0.588 tns      0.000
    fast  setup wns   -0.292 tns     -6.297   hold wns    0.165 tns      0.000
    cells 64789  taps 38558  design area 2349698 um2

.. list-table::
   :header-rows: 1

   * - 
     - Run 03
     - Run 05
   * - setup WNS, ss
     - -3.252 ns
     - -2.366 ns
   * - setup TNS, ss
     - -863.2 ns
     - -294.5 ns
   * - worst recovery, core_clk resets
     - -2.1 ns (13.2 ns chain)
     - met
   * - placed cells (no taps)
     - 62,504
     - 64,789

The reset and select paths are gone from the top of the list. What is left
are the first stages of the multipliers themselves, with both operands in
registers beside them::

    u_bin_proc.u_power_square.re_im_low[24]   -2.34
    u_bin_proc.u_scale.re_high[26]            -2.29
    u_bin_proc.u_source_product.re_re_high[23] -2.20

The worst of them spends 1.8 ns fanning one operand bit out to the partial
products and 9.8 ns in the Booth rows and a 24-bit carry tree, against
10.3 ns available. The next run cuts the first stage of ``im2c_cmul`` and
``im2c_bin_scale`` into four 4-bit slices, which leaves each product two
Booth rows, and sums the slices in the second stage.

The output lane's -1.08 ns against ``out_fclk`` is judged after the clock
tree only, since with ideal clocks the forwarded clock has no latency.

The same database went on through the clock tree (``make grt``): after
the tree, setup WNS at ss was -3.31 ns (TNS -225 ns), with the two-corner
hold artefact at the output lane seen in run 04. Global route at density
0.40 with adjustments of 0.30 and 0.25 on met1 and met2 ended after its 50
extra iterations with overflow, ten times less than run 04's::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            598315        384316           64.23%             3 /  1 / 358
    met2            582823        433944           74.46%             0 /  6 / 3652
    met3            528124        292178           55.32%             3 /  1 / 768
    met4            334464        186147           55.66%             1 /  5 / 2215
    Total          2043726       1296585           63.44%             7 / 13 / 6993
    [ERROR GRT-0116] Global routing finished with congestion.

Detailed routing waits for a global route without overflow.
