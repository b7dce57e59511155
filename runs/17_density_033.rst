=========================================
Run 17: placement density 0.33, to the first global route
=========================================

Run 15 left 2,429 pins over the 1 ns slew limit at ss, 55 over their
capacitance and 1,557 nets over the antenna rule, with a setup miss at ss
of -1.67 ns. We read a dozen of the worst nets on run 15's routed
database. They are short flop-to-flop and scan hops driven by
``sdfxtp_1``, routed far longer than their pins are apart:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins apart (HPWL)
     - Routed
     - Sign-off slew at ss
   * - ``u_fft.g_stage[2].u_stage.line_im[32][4]``
     - 132 um
     - 1,853 um (0.36 pF)
     - 5.30 ns
   * - ``u_fft.g_stage[3].u_stage.line_im[17][14]``
     - 235 um
     - 1,369 um
     - 4.73 ns
   * - ``u_bin_proc.product_im[32]``
     - 631 um
     - 2,481 um
     - 3.36 ns

The global route already made these detours: the guides of
``line_im[17][14]``, whose pins stand one above the other at x = 1,721 um,
span x = 1,166 to 1,731 um. Over the whole database the routed wire was
8.26 m against 6.38 m of pin spread, and 2,527 nets were routed more than
200 um longer than their spread, nearly all of them in the band between
the two macro rows. A global route of run 15's tree database in a probe
session (same settings as the stage, no repair) showed the same before any
repair, so the detours come from the first route, not from the
incremental routes after it. The congestion map of that route
(``img/congestion_run15.png``) shows why: the placement filled the band
between the macro rows at 80 to 100% of the routing resources and left the
die's west, north-east and south-east edges empty. The layout picture by
unit (``img/placed_by_unit_run15.png``, flops coloured by unit) shows the
same cloud.

The placer's target density was 0.40, with 26% of the placeable area
taken by cells. We placed run 15's floorplan again at 0.33, with the flow
of commit ``cd83e27`` run stage by stage at 6 threads, and judged it at the
first global route (``pin_access``, ``global_route`` with the stage's
layer adjustments and options, no repair).

.. list-table::
   :header-rows: 1

   * - 
     - Run 15 (0.40)
     - Run 17 (0.33)
   * - placement HPWL
     - 2.66 m
     - 2.91 m
   * - timing-driven repair area in placement
     - +16.2%
     - +18.3%
   * - core_clk setup WNS at ss, placed (ideal clocks)
     - -0.41 ns
     - -0.34 ns
   * - core_clk setup WNS at ss after the tree, worst endpoint
     - -1.10 ns (a gate's scan enable)
     - -0.77 ns (``re_re_high[23]`` D)
   * - global route wire length
     - 9.73 m
     - 9.20 m
   * - nets routed more than 200 / 500 / 1,000 um over their spread
     - 3,081 / 1,459 / 74
     - 1,548 / 220 / 17
   * - pins over the slew limit before repair (flow's estimate)
     - 3,094
     - 853
   * - pins over capacitance before repair
     - 389
     - 81
   * - usage met2 / met3 / met4
     - 52% / 33% / 46%
     - 58% / 15% / 52%
   * - global route time
     - 6 min 34 s
     - 4 min 17 s

Run 15's lane figures after placement (output lane -2.19 ns, receive lane
-0.63 ns) are left out of the table: run 17 also carries the lane fixes of
``8374e3d``, which run 15 did not have (run 17: output -0.91 ns, receive
+0.33 ns at ss, ideal clocks).

The spread placement costs 10% of HPWL and gains at every figure that the
misses of run 15 came from. The congestion map of the new route
(``img/congestion_run17.png``) shows the cells reaching the east edge and
the band's load lower, though its middle is still full. The density is 0.33
in the flow from commit ``3bbe8d1``, and run 18 is the first routed run with
it.

Not checked here: detailed routing, antennas and sign-off figures at 0.33;
the trial stopped at the first global route.
