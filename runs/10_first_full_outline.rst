========================================================================
Run 10: 5 ns mapping, 1.0 ns slew, timing-driven placement; global route
========================================================================

Working tree equal to commit ``cab691b`` but for comments, ``make final
THREADS=8`` (stopped by global route). Changes against run 08: mapping at
a 5 ns target, data slew limit 1.0 ns, timing-driven global placement,
the 45% outline from a cell area of 850,000 um², met4 straps at 54.28 um
per net.

Placement (22 minutes global, 15 detailed)::

    slow  setup wns   -1.189 tns    -29.139   hold wns    0.593 tns      0.000
    fast  setup wns   -0.326 tns     -6.855   hold wns    0.166 tns      0.000
    cells 84395  taps 49615  design area 2319718 um2

    u_fft.g_stage[4].u_stage.g_twiddle.u_twiddle.u_cmul.re_im_high[23]$_DFF_P_/D   10.30   10.62   -0.31 (VIOLATED)
    out_data[11] (output)                                                            0.10    1.29   -1.19 (VIOLATED)

core_clk misses by 0.31 ns at ss, within the 0.55 ns of the placement
target. The -1.19 ns is the output lane against ``out_fclk`` with ideal
clocks, where the forwarded clock has no latency; it is judged after the
tree. The floorplan check reads 43.9% utilization (cells 735,000 um², taps
62,078, macros 1,522,640, over 5,284,986 um² of core less keep-out).

Clock tree (tree builder, as in runs 04 and 05): core_clk latency 3.23 to
4.96 ns at ss with placement parasitics, 1.73 ns of skew. After repair,
core_clk setup WNS at ss was -0.10 ns.

Global route (18.6 minutes) ended with 149 overflow, against 6,993 in run
05::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            782384        363353           46.44%             0 /  0 /  0
    met2            809480        489731           60.50%             0 /  2 / 50
    met3            698647        307836           44.06%             1 /  1 / 41
    met4            471837        226903           48.09%             0 /  1 / 58
    Total          2762348       1387823           50.24%             1 /  4 / 149
    [ERROR GRT-0116] Global routing finished with congestion.

All 62 overflowing grid cells lie on the north macro row's top edge
(y 1,869.9 to 1,890.6 um), with capacity 0 and a usage of 1, on nets of
port 0 pins (``macro_dout0``, address and data). The north row is
mirrored, so its port 0 pins, 1.06 um deep, are on the top edge, which
stood 0.8 um above a multiple of the 6.9 um grid: the pins reached their
grid cell only across a row boundary 0.8 um inside the macro. The south
row's port 1 pins on its top edge, at the same offset, routed. Run 12
puts the north row's top edge 3.5 um above the grid, where each pin lies
in one grid cell whose upper boundary is outside the macro.
