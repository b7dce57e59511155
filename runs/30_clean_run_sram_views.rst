=====================================================================
Run 30: make signoff with diodes on clock pins and tighter SRAM views
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
``7690b12`` with an empty ``HOME``: the flow of run 27 with three more
changes, each from a report of runs 27 to 29:

* the ECO antenna round gives clock pins diodes and takes a pin up to
  twenty (run 29);
* the ECO round's setup repair aims at a 0.15 ns margin (run 28: at
  0.05 ns it ended at +0.050 ns in its own view and sign-off read
  +0.008 ns);
* the flow's run-time SRAM view holds the data, chip-select and
  write-enable inputs to 0.5 ns and the read data outputs to 90% of their
  load limit (run 28: ``din0`` up to 1.15 ns, ``dout1[2]`` 27.9 fF
  against 27.6 fF on nets that run round the macros, which repair's
  Steiner estimate misses).

Every stage ran once, without a stop, to GDS; the sign-off and
``make measure`` ran in the same target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan
     - 57, 10
   * - global placement, scan, detailed placement
     - 1,352, 17, 75
   * - trees, shift hold
     - 475, 31
   * - global route, detailed route, fill
     - 1,286, 1,001, 20
   * - ECO round, its route, antenna round, its route
     - 208, 288, 28, 320
   * - final database, GDS
     - 94, 11

Flow figures::

    detailed place    83,595 cells
    global route      1,091 nets renamed apart from instances; 5,143,632 um first route,
                      5,173,854 um after repair; overflow 0; antenna nets 269 after jumpers,
                      126 after 587 diodes
    detailed route    router violations 0
    ECO round         setup repair from -0.488 ns to +0.055 ns in its own view (429 cells sized
                      up, 9 endpoints left inside the 0.15 ns margin); second repair 136 buffers
                      on 40 nets; 836 cells new, resized or moved; 1,911 nets routed again
    antenna round     274 nets on the ECO routes, 963 diodes on 270 pins, 31 pins over twenty,
                      0 clock pins left; router violations 0; 51 nets after its route

Sign-off (the run in ``make signoff``)::

    SIGNOFF FAIL im2c (not signed off): 25 passed; failed: slack, clocks, electrical;
    open: antenna; not applicable: frozen, rebuilt, levels, faults, record

It failed rather than stood open because ``signoff/pending`` at
``7690b12`` kept the antenna row only: the setup, slew and capacitance
rows had been taken out on the strength of run 28, where setup met. The
misses:

* setup at ss **-0.128 ns on 2 of 21,761 endpoints** (0.142 ns in all),
  hold +0.058 ns: the half-cycle read of ``u_tx_spectra`` into
  ``spectra_read_data[16]`` (-0.128 ns) and ``[13]`` (-0.013 ns), the
  same read as in run 27 (``[17]`` and ``[19]`` there); ``[16]`` runs
  through 14 ``wire`` buffers (run 27's ``[17]``: 12) that follow the global
  route along the macro's top edge and back. The ECO round closed the
  multiplier paths again, and no other endpoint misses;
* slew, 38 pins over 1 ns at ss (worst 1.092 ns): 31 are diode pins of
  the antenna round, and of the other seven the five buffer pins sit on
  nets with 1 to 15 diodes (the two flop inputs were not read). The round
  puts up to twenty diodes on a net after the last repair. The SRAM data inputs of
  runs 27 and 28 no longer miss, and **capacitance passes** at every
  corner for the first time;
* clock slew at tt, 1 pin: ``u_rx_lane.overflow_sticky/CLK`` at 304 ps
  against 150 ps. The receive tree left this flop on its level-1 branch
  net, which runs 800 um to six leaf buffers; runs 25 and 27 met clock
  slew;
* antennas, **51 nets** (run 27: 131, run 25: 308): 29 into SRAM pins
  (27 on met4), 21 on met3 and met4 into flop and buffer inputs, 1 on met1.

DRC (1,665 s), LVS, IR drop (0.46% on ``VDD``, 0.47% on ``VSS``, an
estimate), gatesim, equiv, rtl, crossings, mutants, power (171.0 mW, an
estimate) and the rest pass. ``runs/signoff.csv`` is this run's.

``signoff/pending`` then took rows for the four misses with run 30's
figures (``879a04c``; its setup row names ``[16]`` and ``[17]``, where
the second endpoint is ``[13]``, corrected after the release), and a
second ``signoff run --record`` on the same
build folder, from a clean clone of ``879a04c`` (which differs from
``7690b12`` only in ``signoff/pending``, run records, pictures and
``runs/signoff.csv``), gave the verdict below.

Second sign-off, at ``879a04c``::

    SIGNOFF OPEN im2c (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every figure is the first run's (DRC 1,821 s, LVS pass), and the
``runs/signoff.csv`` it wrote is the same file.

``make measure`` (in the ``make signoff`` target), every item passes::

    PASS utilization: 44.4% of 5284986 um2 (cells 760675, taps 62078, macros 1522640), target 45%
    PASS core_clk insertion: 3.943 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.684 ns over 10034 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS core_clk insertion: 1.450 ns at ff_n40C_1v95, limit 4.0 ns
    PASS core_clk skew: 0.212 ns over 10034 flops and SRAM clock pins at ff_n40C_1v95, limit 0.8 ns
    PASS tx_fclk insertion: 0.385 ns at ss, capture skew 0.014 ns; 0.157 ns at ff, 0.010 ns
    PASS rx_fclk insertion: 0.403 ns at ss, capture skew 0.021 ns; 0.163 ns at ff, 0.013 ns
    PASS output skew: data minus out_fclk -0.197 to -0.104 ns at ss, -0.130 to -0.112 ns at ff

(the lane lines are shortened here). Flops see core_clk 3.26 to 3.94 ns
after the pin at ss, clock gates 2.76 to 3.25 ns, SRAM clock pins 3.46 to
3.72 ns.

On the same build: ``make check-scan`` on the final netlist, 8 chains,
10,508 flops, no bit wrong; ``make check-xreset``, 35 output bits known in
413 samples; ``make lane-timing``, every lane met at ss and ff (0 misses);
``make handoff`` from a clean clone of ``879a04c`` (manifest: 15 files,
commit ``879a04c``) and ``make check-handoff``, 34 checks passed. Pictures:
``img/routed_by_unit_run30.png`` and ``img/congestion_run30.png`` (``make
images``).

What is left
------------

* The SRAM half-cycle read: the router's detour along the south macros'
  top edge, and repair that buffers the detour rather than the straight
  path. Rerouting these nets before repair, or keeping the read flops'
  nets out of the second ECO repair, are the next things to try.
* Slew on the diode nets: a repair of the diode nets' drivers after the
  antenna round, or fewer diodes where a buffer would do.
* The rx flop on the branch net: a leaf of its own in the tree stage.
* 51 antenna nets, which want buffers on long met4 wires.
