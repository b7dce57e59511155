=====================================================================
Run 55: the ECO round's second setup repair, SIGNOFF PASS
=====================================================================

Run 55 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at
``6d61cf7`` on a copy of run 54's build folder. Its stage scripts equal
``9a3b750``'s up to fill, so the stage stamps held every stage up to fill
and make rebuilt the ECO round, final and GDS, then ran sign-off,
``make measure`` and the gate-level checks. Stage times of the rebuilt
stages (s)::

    5_4_eco 203   5_4_eco_route 353   5_4_eco_antenna 65   5_4_eco_antenna_route 308
    5_4_eco_antenna2_slack 41   5_4_eco_antenna2 61   5_4_eco_antenna2_route 262
    5_4_eco_antenna3_slack 32   5_4_eco_antenna3 52   5_4_eco_antenna3_route 315
    6_final 116   6_gds 17

The second setup repair
-----------------------

The first repair sizes only, as before, and ended where run 54's did. The
second, with buffering and gate cloning allowed, started on the six
endpoints that it left under the 0.15 ns margin. Every buffering attempt
failed (RSZ-0075), and it sized 21 more gates instead::

    final |  0 | 627 | 0 | 0 | 0 | +0.1% | -0.017 | -8.4 | -0.0 | 6 | ...g_stage\[6\]...u_cmul.im_im_high\[21\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [WARNING RSZ-0075] makeBufferedNet failed for driver _089339_/Y
    final |  0 |  21 | 0 | 0 | 0 | +0.0% |  0.134 | -8.4 |  0.0 | 5 | ...g_stage\[2\]...u_cmul.im_re_high\[20\]$_DFF_P_/D

The antenna rounds left 242, 18 and 0 nets over the rule, so the third
round again had nothing to repair.

Sign-off
--------

::

    PASS  slack        48 of 48 items passed, 607 s
    PASS  power        5 of 5 items passed, 820 s
    PASS  drc          3 of 3 items passed, 2326 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 54
     - Run 55
   * - Setup WNS at ss, ``func``
     - -0.093 ns (stage 6 twiddle multiplier, 2 endpoints)
     - +0.032 ns (``u_bin_proc.u_source_product``)
   * - Output setup at ss
     - 
     - +0.075 ns (``out_data[15]``)
   * - Hold WNS, ff
     - +0.004 ns
     - +0.006 ns (engine stage 2 delay line)
   * - Power at tt (estimate)
     - 142.72 mW
     - 142.72 mW
   * - Clock slew at tt
     - 145.87 ps
     - 145.87 ps
   * - IR drop (estimate)
     - 0.44%
     - 0.44%
   * - core_clk insertion, skew at ss
     - 3.721, 0.548 ns
     - 3.719, 0.552 ns
   * - Mutants, control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Lines, branches covered
     - 99.56%, 99.50%
     - 99.56%, 99.50%

Coverage misses ``rtl/im2c_bin_proc.sv`` lines 452 to 454, the T2 frame
whose W operand is forced to zero: no bench run at the ports issues T2
between an adaptation reset and the next period start, since the locked
testbench's reset comes after T2. The control survivor is
``adapt_reset`` stuck at 0 where it drops the two older block flags in
mid-period; its effect never reaches an output, because T2 reads zeros
and the next period's T5 clears the weights. The sequencer's unit test
fails on it.

The project's checks in the same ``make signoff``::

    PASS core_clk insertion: 3.719 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.552 ns over 10126 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS output skew: data minus out_fclk -0.209 to -0.091 ns (mean -0.151, worst out_data[0]) at ss_100C_1v60
    PASS keep-out wires: 85996 routed nets traced, 575190 segments, 5354 patches and 607523 vias, 0 in the keep-out
    PASS 8 chains, 10600 flops, macro selects low in 0 shift cycles, limit 0
    FAIL macro selects low in 1285 shift cycles, limit 0
    check-scan-selects-selftest: netlist with a select that ignores scan_en rejected
    PASS 35 output bits known in 413 samples

In run 55's build, ``make handoff`` wrote 15 files (``commit 6d61cf7
(dirty)``, by ``runs/signoff.csv``) and ``make check-handoff`` passed 34
checks, with the timing model's core_clk insertion at 3.340, 1.891 and
1.255 ns at ss, tt and ff. ``make lane-timing`` wrote the lane timing
sheet with 0 misses.

``make signoff-release`` on the same build, with its own ``--out``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, rebuilt, levels, faults

It counts the mutants with the locked testbench alone: 28 of 30 and 17 of
20, with release 2.0's two gate-window survivors in the ``all`` draw.

Picture: ``img/routed_by_unit_run55.png`` (``make images`` on run 55's
final database, scaled to 1,000 pixels).

Not checked
-----------

No single run built ``6d61cf7`` from an empty folder. Runs 50 and 51
showed that an ECO round rebuilt from fill equals a clean run's at
release 2.0, which was not repeated here.
