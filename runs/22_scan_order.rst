==================================================================
Run 22: scan order by columns, lane leaves split, repair's routes
==================================================================

Of run 18's 1,794 antenna pin misses, 1,423 were scan data inputs
(``SCD``): 957 on met4, 242 on met3, 219 on met2. Most of the nets that
carried them were driven by a ``wire*`` or ``load_slew*`` buffer and ran
400 to 850 um to a single flop, for instance from
``u_bin_proc.gradient_word[2][24]`` at (1266, 517) to an engine stage 2
multiplier flop at (1265, 1368). The chain order, read back from run 18's
scan chain files on its final database, had these hop lengths:

.. list-table::
   :header-rows: 1

   * - Hop length
     - Run 18
     - This run (scan database)
   * - under 50 um
     - 1,854
     - 9,999
   * - 50 to 100 um
     - 1,183
     - 286
   * - 100 to 200 um
     - 1,671
     - 145
   * - 200 to 400 um
     - 2,272
     - 29
   * - over 400 um
     - 3,520
     - 41

The cause was a unit error in ``serpentine`` (``flow/lib/scan.tcl``): it
compared locations in database units with a column width in um, so each
column held one flop and the order went by x alone. The same procedure
orders the scan enable tree and the buffer trees of the resets built in
detailed placement, whose leaves therefore also spanned the die's
height. The fix (``4d4bbd1``) converts the width.

We ran this trial on a copy of run 18's build folder from its global
placement, whose inputs the fix does not change, at 8 threads for scan and
detailed placement and the trees, and 4 for global route, in a clone of
``4d4bbd1`` with the later scripts copied in as they were written: the
lane leaf split (``6d01081``) for the trees, and the global-route change
below (``258b807``) for global route.

Detailed placement::

    run 18:  slow setup wns -0.907   cells 85923   design area 2339752 um2   791 s
    run 22:  slow setup wns -0.901   cells 82573   design area 2269642 um2    86 s

The stage repaired 366 nets where run 18 repaired thousands, and took a
tenth of the time. The first global route came to 5,087,728 um of wire
against run 18's 9,201,991 um.

Lane leaves
-----------

The tree builder had left run 18's receive FIFO leaf
``clknet_leaf_5_rx_fclk`` at 30 flops over 418 um (half perimeter), the
clock-slew miss at tt. ``clock.tcl`` now splits a lane leaf whose flops
span more than 250 um into copies of its buffer on the same input net
(``6d01081``). On this placement it split five leaves::

    clock: clknet_leaf_8_tx_fclk split into 2 leaves
    clock: clknet_leaf_4_tx_fclk split into 2 leaves
    clock: clknet_leaf_3_tx_fclk split into 2 leaves
    clock: clknet_leaf_5_rx_fclk split into 3 leaves
    clock: clknet_leaf_3_rx_fclk split into 2 leaves

Repair's routes in the global-route stage
-----------------------------------------

With the stage script of runs 18 to 21, which opened an incremental route
(``global_route -start_incremental``) before ``repair_design`` and
``repair_timing``, the router stopped in setup repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (274, 115) usage=65535 limit=3000

A usage of 65535 is a count of 0 taken below zero. ``repair_timing`` on
global-route parasitics keeps an incremental route of its own, so the
script's was a second one over the same router. From ``258b807`` repair
runs outside it, legalization follows, and every net is routed again from
scratch as before. (The ECO round got a like change for its second repair
pass in ``848ea8a``; it stopped run 23 and was taken back in ``5b3343c``,
see run 23.) With it the stage ran through::

    nets with a pin outside their guides 0
    antenna nets 291 after jumpers, 136 after 694 diodes

against 2,462 and 1,185 after 6,448 diodes in run 18. Setup at global
route, with both corners loaded (the output lane's -2.93 ns is the
mixed-corner reading described in the run table's notes), had the
engine's stage 6 butterfly and the bin processor's first multiplier stage
as its worst core_clk endpoints, -0.96 ns against run 18's -1.17 ns.

Detailed route was started on this trial and stopped unfinished when run
23 had overtaken it; the ECO round and sign-off were not run on it. Runs 23
and 25 carry these changes and the synthesis change of run 24 through
``make signoff``.
