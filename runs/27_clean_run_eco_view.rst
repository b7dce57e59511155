=====================================================================
Run 27: make signoff with the ECO round's view repaired
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
``e2ae52c``, with an empty ``HOME``: nets renamed apart from instances at
global route (run 28), the scan inputs free in the flow constraints, the
ECO antenna round on and a 0.05 ns setup margin in the ECO round. Every
stage ran once, without a stop, to GDS, and the full sign-off and the
project's measurements ran in the same target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan
     - 58, 10
   * - global placement, scan, detailed placement
     - 1,472, 21, 84
   * - trees, shift hold
     - 236, 38
   * - global route, detailed route, fill
     - 1,613, 866, 18
   * - ECO round, its route, antenna round, its route
     - 129, 242, 28, 329
   * - final database, GDS
     - 91, 11

Trial 12 (run 28) ran beside it at 6 threads from global route on.

Flow figures::

    detailed place    port buffers: 9 more (17 in run 25: the scan inputs now take buffer_ports');
                      no slew or capacitance miss left on the placement's estimate
    global route      1,306 nets renamed apart from instances; 5,127,900 um first route,
                      5,162,041 um after repair; overflow 0; antenna nets 296 after jumpers,
                      136 after 604 diodes
    detailed route    router violations 0
    ECO round         setup repair -> -0.002 ns in its own view (85 cells sized up, 3 endpoints);
                      258 cells new, resized or moved; 643 nets routed again
    antenna round     296 nets on the ECO routes, 252 diodes on 186 pins, 75 pins over ten,
                      57 clock pins left; router violations 0

Sign-off::

    SIGNOFF OPEN im2c (not signed off): 26 passed; open: antenna, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

DRC (1,672 s), LVS, IR drop, gatesim, equiv, rtl, crossings, mutants,
clocks, power (171.8 mW, an estimate) and the rest pass. Open:

* setup at ss **-0.070 ns on 2 of 21,761 endpoints** (0.082 ns in all).
  No multiplier path is among the misses any more (run 25:
  -0.195 ns on 12), hold +0.050 ns. Both misses are the half-cycle read of
  ``u_tx_spectra`` (the SRAM is clocked on the falling edge), into
  ``spectra_read_data[17]`` (-0.070 ns) and ``[19]`` (-0.013 ns). For
  ``[17]`` the flop sits 140 um above the read pin, but
  the net runs through twelve ``wire`` buffers that go from x = 415 um west
  to 45 um and back along the macro's top edge, six from the global-route
  stage's repair and six from the ECO round's second repair. That is about
  4 ns of the 5.6 ns half cycle. The global router takes these met4 pins'
  nets along the macro edge before it turns into the logic; why it does
  so is not yet traced.
* slew, 18 pins at ss, all SRAM data inputs (worst ``u_fft_reorder``
  ``din0[13]`` at 1.112 ns); capacitance, 1 pin at ss and tt
  (``u_rx_align`` ``dout0[21]``, 29.2 fF against 27.6 fF). The
  ``scan_in[7]`` miss is gone.
* antennas, 131 nets (run 25: 308).

The stale reason texts of ``signoff/pending`` at ``e2ae52c`` (run 25's
figures) stood beside these misses; the rows still matched open items, so
the verdict is OPEN. This run's ``runs/signoff.csv`` was written in its
clone and is not the one committed (see run 30).

``make measure``: every item passes; core_clk insertion 3.808 ns and skew
0.604 ns at ss (flops 3.204 to 3.808 ns, clock gates 2.650 to 2.996 ns,
SRAM clock pins 3.359 to 3.670 ns), 1.409 ns and 0.199 ns at ff;
utilization 44.4%.

No pictures were drawn for this run; run 30's stand for the flow since.
``make check-scan``, ``make check-xreset``, ``make lane-timing`` and
``make handoff`` were not run on this build.
