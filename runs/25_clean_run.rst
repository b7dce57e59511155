=====================================================
Run 25: make signoff from a clean checkout, one commit
=====================================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in a fresh clone of
``5b3343c``, the flow of runs 22 to 24 with the ECO round of run 21.
Every flow stage ran once, without a stop, to GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan
     - 52, 9
   * - global placement, scan, detailed placement
     - 1,218, 15, 66
   * - trees, shift hold
     - 315, 28
   * - global route, detailed route, fill
     - 1,392, 697, 17
   * - ECO round, its route
     - 114, 270
   * - final database, GDS
     - 89, 12

71.6 minutes in all, against 115.6 for the same stages of run 18.

Flow figures::

    synthesis         72,695 cells, 538,867 um2 of cell area
    detailed place    slow setup wns -0.901 ns, 83,284 cells
    global route      5,130,357 um first route, 5,166,209 um after repair; overflow 0
                      antenna nets 308 after jumpers, 157 after 637 diodes
                      nets with a pin outside their guides 0
    detailed route    router violations 0
    ECO round         207 cells new, resized or moved; 463 nets routed again; router violations 0

The sign-off run that ``make signoff`` started in the clone was killed by
the kernel for memory after 546 s, with ``clocks`` and the checks before it
done, because we had started two more sign-off runs on the same build
beside it (one of them also killed). Its checks up to then gave the same
figures as run 23, and ``clocks`` failed only on the stale clock-slew row
of ``signoff/pending``. ``make measure`` ran after it in the same target
and passed every item. The verdict of record is therefore a second
``signoff run signoff/im2c.toml --record`` on this build folder, from a
clone of ``1a66869``, whose only difference from ``5b3343c`` that
sign-off reads is the updated ``signoff/pending``; ``runs/signoff.csv``
comes from it.

Sign-off (second run)
---------------------

::

    SIGNOFF OPEN im2c (not signed off): 25 passed; open: antenna, slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

DRC (1,684 s), LVS, IR drop (worst 0.47% on ``VDD``, 0.48% on ``VSS``), gatesim, equiv,
rtl, crossings, mutants, power (172.8 mW, an estimate) and ``clocks`` pass.
Open, with their rows in ``signoff/pending``: setup at ss -0.195 ns on 12
of 21,755 endpoints (0.81 ns in all), hold +0.028 ns met; slew 19 pins at
ss and 1 at tt, capacitance 2 at ss and 1 at tt; 308 antenna nets.

``signoff run --release`` on the same build at ``1a66869`` gave SIGNOFF
FAIL with 25 checks passed: the three open items fail under the release
bars, and ``record`` failed against run 18's ``runs/signoff.csv`` (cell
area, power and wire length down by 10%, 17% and 51%).

``make measure`` (in the ``make signoff`` target)::

    PASS utilization: 44.4% of 5284986 um2 (cells 762675, taps 62078, macros 1522640), target 45%
    PASS core_clk insertion: 3.994 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.568 ns over 10034 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS core_clk insertion: 1.478 ns at ff_n40C_1v95, limit 4.0 ns
    PASS core_clk skew: 0.194 ns over 10034 flops and SRAM clock pins at ff_n40C_1v95, limit 0.8 ns
    PASS tx_fclk insertion: 0.389 ns at ss_100C_1v60, limit 2.0 ns
    PASS tx_fclk capture skew: 0.016 ns over 26 capture flops at ss_100C_1v60, limit 0.5 ns
    PASS rx_fclk insertion: 0.399 ns at ss_100C_1v60, limit 2.0 ns
    PASS rx_fclk capture skew: 0.026 ns over 26 capture flops at ss_100C_1v60, limit 0.5 ns
    PASS tx_fclk insertion: 0.158 ns at ff_n40C_1v95, limit 2.0 ns
    PASS rx_fclk insertion: 0.164 ns at ff_n40C_1v95, limit 2.0 ns
    PASS output skew: data minus out_fclk -0.203 to -0.111 ns at ss_100C_1v60, limit +/-0.6 ns
    PASS output skew: data minus out_fclk -0.132 to -0.114 ns at ff_n40C_1v95, limit +/-0.6 ns

core_clk insertion meets 4.0 ns with 6 ps to spare: flops 3.43 to 3.99 ns,
clock gates 2.70 to 3.22 ns, SRAM clock pins 3.59 to 3.83 ns at ss.

Pictures: ``img/routed_by_unit_run25.png`` (final database, cells
coloured by unit) and ``img/congestion_run25.png`` (the first global route,
rerun by ``make images``). ``make check-scan`` on the final netlist: 8
chains, 10,508 flops, no bit wrong; ``make check-xreset``: 35 output bits
known in 413 samples. ``make lane-timing`` wrote ``doc/lane_timing.rst``
from this build with every lane met at both corners (157 paths a corner).
``make handoff`` and ``make check-handoff`` passed on this build (34
checks); the manifest names commit ``82bffc0``, written from a clean
checkout of it.

What is left
------------

The misses are those of run 23, figure for figure (the flow is the same up
to the ECO round, which ran at 4 threads there and 10 here): setup at ss
-0.195 ns on 12 endpoints in the first stage of two multipliers, 19 slew
and 2 capacitance pins at ss, and 308 antenna nets. Run 26 showed the ECO
antenna round halving the antenna nets at no setup cost on this flow; it is
the next change for ``make signoff``, with a buffer on the ``scan_in[7]``
net to the receive lane and a register stage or routed-database sizing for
the multipliers' first stage.
