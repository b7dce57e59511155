# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![im2c as routed in run 25, cells coloured by unit](runs/img/routed_by_unit_run25.png)

The design is **not signed off**. Run 25 built every stage from a clean
checkout of commit `5b3343c` to GDS with `make signoff`, on one commit and
without a stop, ECO round included, and the full sign-off ran on its build
in both modes at all corners (at commit `1a66869`, see below).
Setup at ss misses by 0.195 ns on 12 of 21,755 endpoints, 19 pins miss the
slew limit and 2 the capacitance limit at ss, and 308 nets break the
antenna rule. Every miss stands in `signoff/pending` with its figure and
cause. Clock slew, core_clk insertion and skew, the lanes, the output lane,
hold, shift timing, LVS, DRC and IR drop meet their targets. Release 1.1 is
built from run 25 (see *Release 1.1*).

## Targets and results

All figures come from run 25 (`runs/25_clean_run.rst`): `make signoff
THREADS=10` in a fresh clone of commit `5b3343c`. The sign-off run that
the target started was killed for memory by the kernel while other runs
shared the machine; the sign-off figures are from a second `signoff run
--record` on the same build folder at commit `1a66869`, which differs from
`5b3343c` only in `signoff/pending` and the run records, and
`runs/signoff.csv` is from that run. Where a row names run 18, the figure
is the older one, kept for comparison.

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | sign-off of run 25 (`5b3343c`, sign-off at `1a66869`; `bench`, workload run) |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6`; the test runs in CI |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | sign-off of run 25 (`5b3343c`, sign-off at `1a66869`; `bench`) |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | sign-off of run 25 (`5b3343c`, sign-off at `1a66869`; `bench`) |
| Function checks (`signoff --only lock,design,bench,mutants,coverage`) | pass, coverage 90% | pass; sign-off lists three surviving mutants (an inverted clock-gate clock, a write enable never reset, a stuck issue term), not examined again for this run | sign-off of run 25 (`5b3343c`, sign-off at `1a66869`) |
| Setup WNS at ss, placed, `func`, core_clk | within 5% of 11.111 ns (-0.55 ns) | -0.90 ns with both corners loaded (the flow's report), ideal clocks | run 25 (`5b3343c`), `reports/3_3_place_dp.rpt` |
| Setup WNS at ss, routed, `func` (sign-off) | 0 | **-0.195 ns**, 12 endpoints, -0.81 ns in all (run 18, `4b58a35`: -0.32 ns, 74 endpoints) | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Output setup and hold, routed (sign-off) | 0 | met | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Hold WNS, routed, `func` and `shift` (sign-off) | 0 | met, +0.028 ns | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Timing in `shift` (sign-off) | 0 | met, setup and hold at all corners | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Utilization, core less keep-out | 45% | 44.4% routed (run 18, `4b58a35`: 46.0%) | run 25 (`5b3343c`), `make measure` |
| Placed cells | about 38,000 (estimate) | **72,695** synthesized, 83,284 after detailed placement | run 25 (`5b3343c`), flow reports |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | 3.994 ns, 0.568 ns at ss; 1.478, 0.194 ns at ff (run 18, `4b58a35`: 4.54 ns at ss) | run 25 (`5b3343c`), `make measure` on sign-off parasitics |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | tx 0.389, 0.016 ns and rx 0.399, 0.026 ns at ss; tx 0.158, 0.011 ns and rx 0.164, 0.017 ns at ff | run 25 (`5b3343c`), `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.203 to -0.111 ns at ss, -0.132 to -0.114 ns at ff | run 25 (`5b3343c`), `make measure` |
| Lane port skew (sign-off `clocks`) | 0.5 ns (func), 1.2 ns (shift) | met; capture flops listed under `[[timing.offset]]` | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Clock slew at tt (sign-off `clocks`) | 150 ps | met (run 18, `4b58a35`: 179 ps on 60 pins) | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Slew and capacitance (sign-off `electrical`) | Liberty and SDC limits | **19 pins** over 1 ns at ss and 1 at tt; **2** over capacitance at ss (run 18, `4b58a35`: 426 and 36) | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Global route overflow | 0 | 0 | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Router violations after detailed route and ECO route | 0 | 0 | run 25 (`5b3343c`, sign-off at `1a66869`) |
| Antenna rule (sign-off `antenna`) | 0 nets | **308** nets (run 18, `4b58a35`: 1,569) | run 25 (`5b3343c`, sign-off at `1a66869`) |
| DRC deck, LVS, IR drop, gatesim, equiv, rtl, crossings | pass | pass (the SRAMs are black boxes to DRC and LVS); IR drop 0.47% on VDD and 0.48% on VSS (estimate) | sign-off of run 25 (`5b3343c`, sign-off at `1a66869`) |
| Power at 90 MHz on the workload | recorded | 172.8 mW (estimate, see below) | run 25 (`5b3343c`), `runs/signoff.csv` |
| Scan shift on the final netlist, four-state reset | pass | 8 chains, 10,508 flops, no bit wrong; 35 output bits known in 413 samples | run 25 (`5b3343c`), `make check-scan`, `make check-xreset` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF OPEN** (not signed off): 25 checks pass, `antenna`, `slack` and `electrical` open, misses in `signoff/pending` | run 25 (`5b3343c`, sign-off at `1a66869`) |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those paths are estimates. The power and the IR drop are
estimates too: sign-off takes for each SRAM its Liberty power and the 4 mW
of `macro_mw` in the specification's limits (`signoff/im2c.limits.toml`).
Timing figures from sign-off are one corner a session on its own
extraction. The flow's own reports, with both corners loaded, show the
output lane about 3 ns worse than it is.

## Exit criteria

| Criterion | State | Shown by |
|---|---|---|
| 1. Sign-off passes in both modes at both corners | not met: setup at ss, slew, capacitance, antennas | sign-off of run 25 (`5b3343c`, sign-off at `1a66869`), `signoff/pending` |
| 2. Model and RTL reach 20 dB of IM2 suppression within 24 blocks | met, 31.4 dB at block 24 | `tests/test_model.py` (commit `3cfd5e6`); sign-off of run 25 (`5b3343c`, sign-off at `1a66869`; `bench`) |
| 3. Lane capture skew, forwarded-clock insertion and output data-to-clock skew meet their targets at both corners on the routed database | met | run 25 (`5b3343c`), `make measure` |
| 4. Routed database, GDS, constraints and lane timing sheet handed over, with 1 to 3 holding on one clean build | views built and read back from run 25 (`5b3343c`, manifest at `82bffc0`) (`make handoff`, `make check-handoff`), `doc/lane_timing.rst` from run 25 (`5b3343c`); 1 does not hold | run 25 (`5b3343c`, sign-off at `1a66869`) |

## Release 1.1

Release 1.1 is commit `82bffc0`, the first to carry this section. Its
RTL, constraints, flow scripts and settings are those of commit `5b3343c`
(the commits between change only `signoff/pending`, documents and run
records), and run 25 built it from a clean checkout without a stop.
Against release 1.0 (commit `db2520c`, run 18) it carries run 22's scan
order (chains, scan enable and reset trees by 40 um columns, where the
order had gone by x alone), run 24's mapping of the multipliers' sums,
multipliers and the rest in three groups, the lane leaf split, the repair
of the `test_mode` net, and global-route repair outside a second
incremental route.

From run 25's build, `make handoff` wrote every view and `make
check-handoff` read each back with 34 checks and no failure: the database
and DEF, the LEF abstract with its pins, supplies and obstructions, a
Liberty model for each corner, the netlists, sign-off's SPEF for each
corner, the `func` and `shift` SDC, and the GDS with its top cell and the
seven SRAMs. The manifest was written again from a clean checkout of the
release commit and names it, since the first one, written in a checkout
that also held the sign-off run's logs and output, marked its commit
dirty; `make check-handoff` passed again on it.

`signoff run signoff/im2c.toml --release` on run 25's build, at commit
`1a66869`, gave **SIGNOFF FAIL**: 25 checks passed, DRC and LVS among them;
`antenna`, `slack` and `electrical` failed, since under the release bars an
open item fails, and `record` failed because `runs/signoff.csv` then still
held run 18's figures (cell area, power and wire length have since fallen
by 10%, 17% and 51%). Release 1.1 is therefore not signed off. Its misses
are the open items under *Status*, each with its figure in
`signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `im2c_pkg.sv` holds the schedule and fixed-point constants |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | fixed-point reference model and the LTE uplink waveform generator |
| `tests/` | model tests, unit testbenches (`tests/unit/`), gate-level scan and reset simulations (`tests/gate/`), test inputs (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow for Yosys and OpenROAD: `flow/lib/` procedures, `flow/im2c/` stage scripts |
| `scripts/` | the project's own checks: floorplan and scan settings, core clock, lane clocks, output skew |
| `signoff/` | sign-off configuration; `im2c.limits.toml` is the specification's locked part |
| `doc/` | specification, interface, design review, integration notes, lane timing sheet (generated by `make lane-timing`) |
| `runs/` | run table and run records |

## Tools

The flow needs the machine's installed tools: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, the sky130A PDK with `sky130_sram_macros` in `$PDK_ROOT`, and the
OpenROAD flow scripts' sky130hd platform in `$FLOW_HOME` (read at run time
for the technology LEF, tap and track settings). The project's sign-off is
the installed `signoff` command; only its SIGNOFF PASS counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit testbenches, `signoff run --only lock,design,bench`, the flow through scan stitching on the global placement, the floorplan check and `signoff run --early` in both modes |
| `make test-function` | model tests, unit testbenches and the sign-off function checks |
| `make synth`, `make floorplan`, `make place_global`, `make scan`, `make place` | the flow stage by stage, each stage saving its own database under `build/im2c/` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make drt`, `make fill`, `make eco`, `make final` | clock trees, global and detailed route, fill, an ECO round on the routed database, final database and GDS |
| `make final ECO=0` | final database and GDS from fill, without the ECO round |
| `make report-lanes` | the lanes' setup and hold paths at each corner, one corner a session |
| `make lane-timing RUN_NAME=...` | `doc/lane_timing.rst` from the routed database at ss and ff, on sign-off's constraints and extraction; `RUN_NAME` names the run and commit |
| `make pin-table` | the pins by edge and layer, as in `doc/integration.rst` |
| `make check-scan`, `make check-xreset` | scan shift through every chain, and the four-state reset simulation, on a netlist of the flow |
| `make measure`, `make signoff` | the project's clock and skew measurements; every stage to GDS, the full sign-off run and then the measurements (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make images` | layout pictures of the floorplan, the placement and the final database (cells coloured by unit), and the congestion map of a rerun of the first global route |
| `make handoff`, `make check-handoff` | the hand-off views for chip integration from the final database and sign-off's extraction, and their read-back |
| `make eco ECO_ANTENNA=0` | the ECO round without the antenna round on its own routes, which is on by default since run 27 |

`build/` is the flow's output folder. Set `THREADS` to pin the thread
count of OpenROAD (default 4).

## Status

The RTL is frozen at commit `d99672b`, and the outline is fixed with it
(*RTL freeze and outline* in the specification).

Closed:

* specification, interface and review table (`doc/`);
* reference model reaching 31.4 dB at block 24, with vectors;
* RTL of all six units at full size (`LOG2N` = 8), each with a unit
  testbench, and the top-level testbench passing all twelve runs;
* CI (`make ci`, 7.7 minutes on a clean checkout of `08a092d` with an empty
  `HOME`, coverage included);
* `make signoff` from a clean checkout to GDS on one commit without a stop,
  ECO round included (run 25, `5b3343c`), and the full sign-off on its
  build (at `1a66869`): 25 checks pass, LVS and DRC among them, as do clock slew, the output lane,
  hold at every corner, shift timing and the lanes' port skew;
* the project's own measurements on the routed database at both corners
  (`make measure`), core_clk insertion included (3.994 ns at ss), the scan
  shift through all eight chains and the four-state reset on the final
  netlist, all on run 25 (`5b3343c`);
* the hand-off views (`make handoff`), read back by `make
  check-handoff`, and the lane timing sheet (`doc/lane_timing.rst`), from
  run 25 (`5b3343c`; hand-off manifest at `82bffc0`).

Open (each sign-off miss has its row in `signoff/pending`; figures from
the sign-off of run 25, `5b3343c`, run at `1a66869`):

* setup at ss, -0.195 ns on 12 endpoints in the first stage of the engine's
  stage 6 twiddle multiplier and the bin processor's source product (a 16
  by 8 Booth partial product, about 9.7 ns of data path);
* slew, 19 pins at ss (the receive lane's first scan flop behind the
  `scan_in[7]` port buffer, 2.24 ns, and SRAM inputs behind long nets),
  and capacitance, 2 pins (an SRAM's read data pins, 32 fF against 28 fF);
* antennas, 308 nets over the rule. The ECO antenna round
  (`ECO_ANTENNA=1`) left 145 on run 23's database at no cost in setup
  (run 26, `5b3343c`) and is the next change for `make signoff`;
* the cell count, 72,695 synthesized (run 25, `5b3343c`) against the
  plan's 38,000; the
  sign-off size check (synthesized cells against 1.5 times the limit)
  passes;
* the integration notes (`doc/integration.rst`) give run 25's clock,
  output-lane and open-item figures, but their IR drop and keep-out
  figures are still run 18's (`4b58a35`), not measured again.
