=====================================================================
Run 51: release 2.0, SIGNOFF PASS for revision 2
=====================================================================

Run 51 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone of ``dce9797``: revision 2 with the ECO round's third antenna round
(``e8ead60``), one make invocation from an empty build folder to GDS,
sign-off, ``make measure``, the scan shift of the final netlist with its
select count, the select count's self-test and the four-state reset. It
ran alone on the machine and took 2 h 17 min: 1 h 29 min of flow to GDS,
34 min of sign-off and 14 min of the project's own checks. Stage times
(s)::

    1_synth 54   2_floorplan 10   3_1_place_gp 1217   3_2_scan 17   3_3_place_dp 49
    4_cts 157   4_cts_shift_hold 32   5_1_grt 1289   5_2_drt 889   5_3_fill 20
    5_4_eco 176   5_4_eco_route 253   5_4_eco_antenna 53   5_4_eco_antenna_route 254
    5_4_eco_antenna2_slack 33   5_4_eco_antenna2 47   5_4_eco_antenna2_route 213
    5_4_eco_antenna3_slack 36   5_4_eco_antenna3 50   5_4_eco_antenna3_route 354
    6_final 103   6_gds 15

The make run ended without an error. Sign-off (``signoff 1.6d``)::

    PASS  slack        48 of 48 items passed, 392 s
    PASS  power        5 of 5 items passed, 572 s
    PASS  antenna      1 of 1 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 948 s
    PASS  drc          3 of 3 items passed, 2037 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``goals`` holds the power goal: ``power_mw 138.82 (at most 150)``.
``tb/pending`` is empty, so nothing is signed off under a pending row.

The third antenna round
-----------------------

Run 48's one antenna net (``net26960``) came out of the second round's
route again, as the repeat below predicts, and the third round repaired it
with one diode on the placement estimate's slack::

    eco antenna round 1: 843 cells new, resized or moved; 392 nets to route again
    eco antenna round 2: 18 cells new, resized or moved; 18 nets to route again
    eco antenna: _076872_/A1 keeps diodes (net26960, setup slack 0.122 ns)
    antenna diodes 1 on 1 pins, 0 pins over 30, 0 clock pins left
    eco antenna round 3: 1 cells new, resized or moved; 1 nets to route again
    [INFO ANT-0002] Found 0 net violations.

The nets over the rule after each round's route were 223, 10 and 1, and
none after the third.

Results
-------

Run 48 is the same flow up to the ECO round's third antenna round, so
its column differs from run 51's only where that round touched the
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 45)
     - Run 48 (``1970797``)
     - Run 51 (``dce9797``)
   * - Sign-off
     - SIGNOFF PASS (29 and 30 passed)
     - SIGNOFF FAIL, 28 passed (antenna)
     - **SIGNOFF PASS, 29 passed**
   * - Power at tt on the workload (estimate)
     - 171.3 mW
     - 138.82 mW
     - 138.82 mW (goal at most 150)
   * - Clock, sequential, combinational, macro
     - 32.9, 44.9, 38.1, 55.4 mW
     - 31.22, 36.94, 34.07, 36.59 mW
     - 31.22, 36.94, 34.06, 36.59 mW
   * - Setup WNS at ss, ``func``
     - +0.090 ns (``out_data[17]``)
     - +0.101 ns (``out_data[17]``)
     - +0.101 ns (``out_data[17]``)
   * - Hold WNS, ``func`` and ``shift``
     - +0.056 ns
     - +0.042 ns
     - +0.042 ns (``line_re[5][11]`` of FFT stage 2, scan input, ff)
   * - Clock slew at tt, port register skew
     - 144.8 ps; 0.298 ns (func), 0.563 ns (shift)
     - 147.3 ps; 0.113, 0.368 ns
     - 147.3 ps; 0.113, 0.368 ns
   * - IR drop, ``VSS`` and ``VDD`` (estimate)
     - 0.48%
     - 0.42%
     - 0.421%, 0.410%
   * - ``core_clk`` insertion and skew at ss
     - 3.929 ns, 0.671 ns
     - 3.964 ns, 0.583 ns
     - 3.964 ns, 0.583 ns
   * - ``core_clk`` insertion and skew at ff
     - 1.451 ns, 0.210 ns
     - 1.457 ns, 0.208 ns
     - 1.457 ns, 0.208 ns
   * - Lane insertion, capture skew at ss
     - at most 0.397 ns, 0.018 ns
     - at most 0.397 ns, 0.019 ns
     - at most 0.397 ns, 0.019 ns
   * - Output data-to-clock skew
     - -0.197 to -0.107 ns at ss, -0.130 to -0.112 ns at ff
     - -0.215 to -0.118 ns at ss, -0.138 to -0.116 ns at ff
     - the same as run 48
   * - Utilization of the core less the keep-out
     - 44.5%
     - 44.4%
     - 44.4%
   * - Synthesized cells, logic cells, placed cells
     - 72,688
     - 71,966; 69,436; 86,765
     - 71,966; 69,436; 86,766
   * - Mutants, control mutants
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.0%
     - 99.82%, 99.75%
     - 99.82%, 99.75%
   * - Router violations, antenna nets
     - 0, 0
     - 0, 1
     - 0, 0

The worst path of each mode and corner (``scripts/worst_paths.py`` on the
two sign-off folders) is the same endpoint with the same slack within
0.1 ps in runs 48 and 51. The mutants' survivor in the control draw is
release 1.4's (the receive lane reset edge in the sequencer's disturbance
input, ``rtl/im2c.sv``). Sign-off notes 90% and 85% for this draw by the design's own
bench alone, which is what binds at a release (the release run's own
draw is below). Coverage misses the two
lines of ``STATUS.readback_lost`` in ``im2c_config``, which cannot be set
(*IM2 canceller: integration notes*, *Findings on the RTL*).

The project's checks on the final database and netlist::

    PASS utilization: 44.4% of 5284986 um2 (cells 761911, taps 62078, macros 1522640), target 45%
    PASS core_clk insertion: 3.964 ns at ss_100C_1v60, limit 4.0 ns
    PASS core_clk skew: 0.583 ns over 10069 flops and SRAM clock pins at ss_100C_1v60, limit 0.8 ns
    PASS output skew: data minus out_fclk -0.215 to -0.118 ns (mean -0.168, worst out_data[3]) at ss_100C_1v60, limit +/-0.6 ns
    PASS 8 chains, 10543 flops, macro selects low in 0 shift cycles, limit 0
    FAIL macro selects low in 1021 shift cycles, limit 0
    check-scan-selects-selftest: netlist with a select that ignores scan_en rejected
    PASS 35 output bits known in 413 samples

The ``FAIL`` line is the self-test's netlist (``u_weights``' ``csb1``
gate with its ``scan_en`` input tied), which must fail.

How the rebuild repeats
-----------------------

``scripts/compare_builds.py`` on runs 48 and 51 (``--upto 5_3_fill``,
both at eight threads on this machine, run 48 beside other work and run
51 alone) finds every stage up to fill equal, detailed route and fill
byte for byte::

    1_synth        inputs equal (stamp equal, views stamp equal)              identical
    4_cts          inputs equal (stamp equal, 3_3_place_dp output equal)      identical
    5_1_grt        inputs equal (stamp equal, 4_cts output equal)             same content
    5_2_drt        inputs equal (stamp equal, 5_1_grt output equal)           identical
    5_3_fill       inputs equal (stamp equal, 5_2_drt output equal)           identical
    first stage whose output differs: none

The ECO round's inputs differ between runs 48 and 51 (``e8ead60``). Run
50 ran the ECO round of ``e8ead60`` on a copy of run 48's build from fill,
and the same script on runs 50 and 51 finds every stage equal through
GDS, the ECO round and the final database byte for byte and the GDS with
the same content::

    5_3_fill       inputs equal (stamp equal, 5_2_drt output equal)           identical
    5_4_eco        inputs equal (stamp equal, 5_3_fill output equal)          identical
    6_final        inputs equal (stamp equal, 5_4_eco output equal)           identical
    6_gds          inputs equal (stamp equal, 6_final output equal)           same content
    first stage whose output differs: none

So the whole flow repeats at eight threads on this machine. Run 52 then
rebuilt the flow at four threads through global route and found it equal
to run 51. No rebuild on another machine was run.

Checks added after the run
--------------------------

At ``5743b45``, on run 51's databases in a build folder of its own:

* ``make check-keepout-wires``, which decodes every routed wire::

      PASS keep-out wires: 85808 routed nets traced, 571910 segments, 5171 patches and 604600 vias, 0 in the keep-out

  and its self-test, which adds one met2 segment across the keep-out::

      FAIL keep-out wires: 85808 routed nets traced, 571911 segments, 5171 patches and 604600 vias, 1 in the keep-out _000000_
      check-keepout-wires-selftest: damaged database rejected

* the floorplan check on ``3_3_place_dp.odb``: every item passes (keep-out,
  pin sides, macro rows and legality, supplies, 8 chains holding all
  10,543 scan flops);
* ``make pin-table``: the same pins, edges, layers and spans as release
  1.4;
* ``make macro-detours`` on ``5_1_grt.odb``: the south row's
  ``u_tx_spectra`` port 1 pins still detour (32 of 43 nets over 100 um,
  14,155 um in all, worst 708 um at ``dout1[16]``), as in run 31. The read
  meets timing.

Release run
-----------

``make signoff-release`` (``signoff run signoff/im2c.toml --release`` with
its own ``--out``) in run 51's clone at ``dce9797``, on its build, after
the make run above. The clone's ``runs/signoff.csv`` is the one that
``--record`` wrote, and the commit that records this run holds it::

    PASS  slack        48 of 48 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 977 s
    PASS  drc          3 of 3 items passed, 2183 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS im2c: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release sign-off counts the mutants with the design's own bench
alone, the locked testbench without the extra bench: 28 of 30 (93.3%, at
least 85) and 17 of 20 in the control draw (85%, at least 70). The two
survivors of the ``all`` draw are the ones that the extra bench's duty
budget catches (the weight window's count in ``im2c_bin_proc`` and the
source gate's issue term). The control survivors are release 1.4's
receive lane reset edge, the first engine stage's write enable left
without reset, and the T2 issue term of the weights' read enable stuck at
1. Coverage is 99.82% of lines and 99.75% of branches, as in the run
above.

Hand-off
--------

In run 51's clone and build, after the sign-off: ``make handoff`` wrote
the views from the final database and sign-off's extraction
(``manifest: 15 files, commit dce9797 (dirty)``, the local change being
the ``runs/signoff.csv`` that ``--record`` wrote), and ``make
check-handoff`` passed all 34 checks::

    PASS abstract obstructions: 8 areas (7 macros and the keep-out) on met1 to met4; 0 open
    PASS supply netlist: 86773 instances, supplies: VDD 173539 pins, VSS 173539 pins
    PASS gds macros: 5 of sky130_sram_1kbyte_1rw1r_32x256_8, 2 of sky130_sram_2kbyte_1rw1r_32x512_8
    PASS model corners: core_clk insertion ss_100C_1v60 3.702 ns, tt_025C_1v80 2.079 ns, ff_n40C_1v95 1.362 ns

``make lane-timing RUN_NAME='run 51 (release 2.0, commit dce9797)'``
wrote the lane timing sheet from the final database at ss and ff (157
lane paths at each, none through an SRAM, no miss)::

    lane_timing.py: doc/lane_timing.rst from run 51 (release 2.0, commit dce9797), 0 misses

Its windows and skews differ from release 1.4's sheet (run 45) by at most
0.02 ns on the input lanes. The output lane's ``out_fclk`` arrives 0.21 ns
later at ss (4.27 against 4.06 ns), with its launch clock, so the data
lead 0.12 to 0.22 ns against 0.11 to 0.20 ns.

Picture: ``img/routed_by_unit_run51.png`` (``make images`` on run 51's
final database, scaled to 1,000 pixels).
