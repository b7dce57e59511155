# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![im2c as routed in run 18, cells coloured by unit](runs/img/routed_by_unit_run18.png)

The design is **not signed off**. Run 18 built every stage from a clean
checkout to GDS with `make signoff`, ECO round included, and ran the full
sign-off in both modes at all corners. Setup at ss misses by 0.32 ns on
74 of 21,767 endpoints, and slew, capacitance, clock slew at tt, antennas
and core_clk insertion miss as well. Every miss stands in
`signoff/pending` with its figure and cause. The output lane, hold, shift
timing, LVS, DRC, IR drop and the lane clocks meet their targets.
Release 1.0 is built from run 18 (see *Release 1.0*).

## Targets and results

All figures come from run 18 (`runs/18_clean_run_eco.rst`): `make
signoff THREADS=10` in a fresh clone, whose stages from global route on
ran at commit `4b58a35` and whose earlier stages have the same inputs at
both commits. Sign-off figures are from its `signoff run`, and
`runs/signoff.csv` from the same run's `--record`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | sign-off of run 18 (`4b58a35`) (`bench`, workload run) |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6`; the test runs in CI |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | sign-off of run 18 (`4b58a35`) (`bench`) |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | sign-off of run 18 (`4b58a35`) (`bench`) |
| Function checks (`signoff --only lock,design,bench,mutants,coverage`) | pass, coverage 90% | pass; mutants 29 of 30 and 18 of 20 at the pins, the three survivors caught by unit tests | sign-off of run 18 (`4b58a35`); `make test-units` |
| Setup WNS at ss, placed, `func`, core_clk | within 5% of 11.111 ns (-0.55 ns) | -0.34 ns, ideal clocks | run 18 (`4b58a35`), `reports/3_3_place_dp.rpt` |
| Setup WNS at ss, routed, `func` (sign-off) | 0 | **-0.32 ns**, 74 endpoints, -8.3 ns in all | run 18 (`4b58a35`) |
| Output setup and hold, routed (sign-off) | 0 | met: setup +0.044 ns at ss, +0.155 ns at ff; hold +0.232 and +0.374 ns | run 18 (`4b58a35`) |
| Hold WNS at ff, routed, `func` and `shift` (sign-off) | 0 | met, +0.061 ns | run 18 (`4b58a35`) |
| Timing in `shift` (sign-off) | 0 | met, setup and hold at all corners | run 18 (`4b58a35`) |
| Utilization, core less keep-out | 45% | 46.0% routed | run 18 (`4b58a35`), `make measure` |
| Placed cells | about 38,000 (estimate) | **96,168** instances in the final netlist (7 SRAMs, 6,448 antenna diodes); 72,138 synthesized | run 18 (`4b58a35`), `make check-handoff`, sign-off figures |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | **4.54 ns**, 0.58 ns at ss; 1.58, 0.17 ns at ff | run 18 (`4b58a35`), `make measure` on sign-off parasitics |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | tx 0.40, 0.02 ns and rx 0.40, 0.02 ns at ss; 0.16, 0.01 ns both at ff | run 18 (`4b58a35`), `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.20 to -0.06 ns at ss, -0.13 to -0.10 ns at ff | run 18 (`4b58a35`), `make measure` |
| Lane port skew (sign-off `clocks`) | 0.5 ns (func), 1.2 ns (shift) | met; capture flops listed under `[[timing.offset]]` | run 18 (`4b58a35`) |
| Clock slew at tt (sign-off `clocks`) | 150 ps | **179 ps** on 60 pins (receive lane FIFO flops) | run 18 (`4b58a35`) |
| Slew and capacitance (sign-off `electrical`) | Liberty and SDC limits | **426 pins** over 1 ns at ss, 36 over capacitance | run 18 (`4b58a35`) |
| Global route overflow | 0 | 0 | run 18 (`4b58a35`) |
| Router violations after detailed route and ECO route | 0 | 0 | run 18 (`4b58a35`) |
| Antenna rule (sign-off `antenna`) | 0 nets | **1,569** nets | run 18 (`4b58a35`) |
| DRC deck, LVS, IR drop, gatesim, equiv, rtl, crossings | pass | pass (the SRAMs are black boxes to DRC and LVS) | sign-off of run 18 (`4b58a35`) |
| Power at 90 MHz on the workload | recorded | 207.2 mW (estimate, see below) | run 18 (`4b58a35`), `runs/signoff.csv` |
| Scan shift on the final netlist, four-state reset | pass | 8 chains, 10,508 flops, no bit wrong; 35 output bits known | run 18 (`4b58a35`), `make check-scan`, `make check-xreset` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF FAIL**, misses in `signoff/pending` | run 18 (`4b58a35`) |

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
| 1. Sign-off passes in both modes at both corners | not met: setup at ss, slew, capacitance, clock slew at tt, antennas | sign-off of run 18 (`4b58a35`), `signoff/pending` |
| 2. Model and RTL reach 20 dB of IM2 suppression within 24 blocks | met, 31.4 dB at block 24 | `tests/test_model.py` (commit `3cfd5e6`); sign-off of run 18 (`4b58a35`, `bench`) |
| 3. Lane capture skew, forwarded-clock insertion and output data-to-clock skew meet their targets at both corners on the routed database | met | run 18 (`4b58a35`), `make measure` |
| 4. Routed database, GDS, constraints and lane timing sheet handed over, with 1 to 3 holding on one clean build | views built and read back from run 18 (`make handoff`, `make check-handoff`), `doc/lane_timing.rst` from run 18; criterion 1 does not hold | run 18 (`4b58a35`) |

## Release 1.0

Release 1.0 is commit `db2520c`, the first to carry this section. Its
RTL, constraints, flow scripts and settings are those of commit `4b58a35`
(the commits between change only documents, run records and
`signoff/pending`), and run 18 built it. Commit `0d93a13`, after the
release, adds a second slew and capacitance pass to the ECO round (run
21), which no `make signoff` has yet run.

From run 18's build, `make handoff` wrote every view
and `make check-handoff` read each back without a failure: the database
and DEF, the LEF abstract with its pins, supplies and obstructions, a
Liberty model for each corner, the netlists, sign-off's SPEF for each
corner, the `func` and `shift` SDC, and the GDS with its top cell and the
seven SRAMs. The views were built again at commit `c7e00e2`, whose
hand-off scripts differ only in wording, and read back again without a
failure; the manifest names that commit.

`signoff run signoff/im2c.toml --release` on run 18's build gave
**SIGNOFF FAIL**: 25 checks passed, and `antenna`, `slack`, `clocks` and
`electrical` failed, since under the release bars an open item fails.
Release 1.0 is therefore not signed off. Its misses are the open items
under *Status*, each with its best figure in `signoff/pending`.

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
| `make eco ECO_ANTENNA=1` | the ECO round with an antenna round on its own routes (run 20); off in `make signoff` |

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
* CI (`make ci`, about 9 minutes on a clean checkout, coverage included);
* `make signoff` from a clean checkout to GDS with the ECO round (run 18),
  and the full sign-off run on it: 24 checks pass, LVS and DRC in the
  full run among them, as do setup and hold of the output lane, hold at
  every corner, shift timing and the lanes' port skew;
* the project's own measurements on the routed database at both corners
  (`make measure`) except core_clk insertion, the scan shift through all
  eight chains and the four-state reset on the final netlist;
* the hand-off views (`make handoff`), read back by `make
  check-handoff`, the lane timing sheet (`doc/lane_timing.rst`) and the
  integration notes (`doc/integration.rst`), all from run 18.

Open (each sign-off miss has its row in `signoff/pending`):

* setup at ss, -0.32 ns on 74 endpoints in the twiddle multipliers'
  product adders. Launch and capture hang under different top branches
  of the core_clk tree, so the 5% derate acts on about 3.5 ns of clock
  path that they do not share;
* slew and capacitance, 426 and 36 pins at ss, mostly on `clkbuf_1`
  buffers that the ECO round put on long nets whose parasitics it did
  not have. A second pass on global-route estimates (`0d93a13`) left 233
  and 4 pins on run 18's database (run 21), with setup 0.01 ns worse;
* clock slew at tt, 179 ps on 60 pins of a receive lane FIFO leaf;
* antennas, 1,569 nets over the rule. An antenna round on the ECO's
  routes (`ECO_ANTENNA=1`) was tried on run 18's database (run 20, flow of
  `4b58a35`: 953 nets, setup -0.42 ns, 527 slew pins) and is
  not part of `make signoff`;
* core_clk insertion at ss, 4.54 ns against 4.0 ns after three attempts
  (runs 11, 14 and 19); skew meets its target at both corners;
* the cell count, 96,168 instances in the final netlist (6,448 of them
  antenna diodes) against the plan's 38,000; the sign-off size check
  (synthesized cells against 1.5 times the limit) passes;
* run 18 was stopped once, in global route, and taken up again on the
  commit that fixed it (`4b58a35`); no `make signoff` has yet run from
  start to end on one commit without a stop.
