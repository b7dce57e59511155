=====================================================================
Run 45: both levels, SIGNOFF PASS for im2c and im2c_eco1
=====================================================================

One build folder that started empty. Run 43 (``make final THREADS=8`` at
``cc43843``) built ``im2c`` to GDS. In the same clone, checked out at
``0b13481``, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` re-stamped
every stage of ``im2c`` and found its inputs unchanged (no stamp was
rewritten), so it rebuilt nothing of ``im2c``. It then ran:

* ``signoff-release``: sign-off of ``im2c``, ``make measure``,
  ``check-scan`` and ``check-xreset`` on its final netlist;
* ``signoff-eco1``: the patched synthesis, the timing read before the
  edit, the ECO's edit, route, antenna repair, final views and GDS, the
  timing read after it, the held-route check and the report, then sign-off
  of ``im2c_eco1``, ``make measure``, ``check-scan`` with no macro selected
  allowed, ``check-xreset``, the select count's self-test on the release's
  netlist, and the worst paths of both levels.

The make run ended without an error. Stage times (s)::

    eco1_synth 75   eco1_edit 49   eco1_route 260   eco1_antenna 45
    eco1_antenna_route 266   eco1_final 115   eco1_gds 13

``im2c``
--------

``signoff 1.6d``::

    PASS  slack        48 of 48 items passed, 599 s
    PASS  mutants      2 of 2 items passed, 773 s
    PASS  drc          3 of 3 items passed, 2164 s
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup WNS at ss +0.090 ns (``out_data[17]``), hold +0.056 ns (``shift``,
ff), power 171.3 mW and IR drop 0.48% (estimates), mutants 30 of 30 and
20 of 20 with the extra bench. These are run 43's database; how they
differ from run 42's is in run 43's record. ``make measure`` passed
(core_clk 3.929 and 0.671 ns at ss), and on the final netlist::

    PASS 8 chains, 10508 flops
    macro selects low in shift: 3247 cycles of 3372 (...)
    PASS 35 output bits known in 413 samples

``im2c_eco1``
-------------

The edit found the same structure as on run 42's database (run 44): the
same 14 gates, sizes and ``scan_en`` nets, seven of them beside their pin.
One net was over the antenna rule after the route and took 7 diodes::

    eco1: 95 nets on paths within 20 ps of the worst setup or hold slack held
    eco1: 425 of 473 scan enable nets with headroom
    eco1: 14 cells new or moved; 42 nets to route again
    eco1 antenna: 1 nets over the rule
    eco1 antenna: 7 diodes placed; 1 nets to route again
    eco1: 0 nets over the antenna rule
    held nets 95: 95 routes unchanged, 0 changed, 0 not found
    PASS held routes

Sign-off::

    PASS  frozen       6 of 6 items passed, 385 s
    PASS  electrical   19 of 19 items passed, 427 s
    PASS  slack        48 of 48 items passed, 432 s
    PASS  gatesim      24 of 24 items passed, 724 s
    SIGNOFF PASS im2c_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: ``cells_added`` 14, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 52; lines 99.6%, branches 99.5%,
mutants 30 of 30 and 20 of 20; power 171.3 mW, IR drop 0.48% (estimates).
``make measure`` gave the release's figures within 1 ps (core_clk 3.930 and
0.672 ns at ss), since the trees were not touched. On the final netlist::

    PASS 8 chains, 10508 flops, macro selects low in 0 shift cycles, limit 0
    PASS 35 output bits known in 413 samples
    FAIL macro selects low in 3247 shift cycles, limit 0
    check-scan-selects-selftest: release netlist rejected

Worst path of each mode and corner, ``im2c`` against ``im2c_eco1`` from
sign-off's timing tables (``scripts/worst_paths.py``, ns)::

    mode   corner        check     before     after   change
    func   ss_100C_1v60  setup    +0.0898   +0.0898  +0.0000  out_data[17]
    func   ss_100C_1v60  hold     +0.2367   +0.2367  +0.0000  out_flag
    func   tt_025C_1v80  setup    +0.1765   +0.1765  +0.0000  out_data[17]
    func   tt_025C_1v80  hold     +0.1578   +0.1578  +0.0000  u_align.port_address[3]/SCD
    func   ff_n40C_1v95  setup    +0.1677   +0.1677  +0.0000  out_data[17]
    func   ff_n40C_1v95  hold     +0.0668   +0.0668  +0.0000  u_align.port_address[3]/SCD
    shift  ss_100C_1v60  setup    +4.0451   +4.0457  +0.0006  u_rx_lane.capture_q[6]/SCD
    shift  ss_100C_1v60  hold     +0.2544   +0.2682  +0.0138  u_fft...line_re[23][4]/SCD
    shift  tt_025C_1v80  setup    +6.4222   +6.4226  +0.0003  u_rx_lane.capture_q[6]/SCD
    shift  tt_025C_1v80  hold     +0.1293   +0.1392  +0.0099  ...line_re[47][9] / line_re[23][4]
    shift  ff_n40C_1v95  setup    +7.5181   +7.5183  +0.0002  u_rx_lane.capture_q[6]/SCD
    shift  ff_n40C_1v95  hold     +0.0558   +0.0668  +0.0111  ...line_re[47][9] / u_align.port_address[3]

No worst path got worse. In ``shift`` the worst hold rose by 10 to 14 ps
and moved to other endpoints; why was not traced. No in-place sizing or
hold buffer was needed, so ``[frozen]`` lists no exception.

The 14 select paths, before and after, on the flow's extraction (``make
eco1-report``, ``build/im2c_eco1/reports/eco1_timing.rst``): setup in
``func`` at ss fell by 0.28 to 0.69 ns, from at least 7.66 ns to at least
7.19 ns; hold at ff rose by 0.08 to 0.15 ns, to at least 0.39 ns. The
``scan_en`` nets that took a gate kept at least 0.12 ns of slew slack and
0.19 pF of capacitance slack in ``shift`` at ss (the leaf
``scan_enable_leaf_net_031336``, 0.59 to 0.88 ns of slew with 508 um of new
wire, is the tightest).

Release run
-----------

``signoff run signoff/im2c_eco1.toml --release`` in run 45's clone at
``0b13481``, on its build, with its own ``--out`` (the clone's
``runs/signoff.csv`` is the one that ``--record`` wrote and that this
commit holds)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed, 2051 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS im2c_eco1: 31 passed; not applicable: rebuilt, levels, faults

After it, in the same build, ``make handoff`` wrote the views from the
ECO's database (``manifest: 15 files, commit 0b13481 (dirty)``, the local
change being ``runs/signoff.csv``), ``make check-handoff`` passed all 34
checks, and ``make lane-timing`` on the ECO's database wrote the lane
timing sheet with no miss.

Not run here: a rebuild on a second machine, and any thread count other
than 8. Shift power and IR drop are not analysed by sign-off.
