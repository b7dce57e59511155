# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![im2c as routed in run 42, cells coloured by unit](runs/img/routed_by_unit_run42.png)

The design is **signed off**: run 42 built every stage from a clean
checkout of commit `58b73da` to GDS with `make signoff THREADS=8
SIGNOFF_ARGS=--record`, on one commit and without a stop, ECO round and
both antenna rounds included, and the full sign-off in it gave **SIGNOFF
PASS** for `im2c` (29 checks passed; not applicable: frozen, rebuilt,
levels, faults, record) with an empty `signoff/pending`. Every project
measurement after it passes at ss and ff (`make measure`). The worst setup
slack at ss is +0.004 ns, on the FFT engine's twiddle multiplier, and the
worst hold slack +0.053 ns. Timing through the SRAMs, power and IR drop
rest on the SRAMs' typical-only views and are estimates (see below).

## Targets and results

All figures come from run 42 (`runs/42_clean_run.rst`): `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone of commit `58b73da`, the
sign-off run inside it, which wrote `runs/signoff.csv`, and the project's
measurements after it. Where a row names run 36 (`ea80ca6`), the figure is
the older one, kept for comparison.

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | sign-off of run 42 (`58b73da`); `bench`, workload run |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6`; the test runs in CI |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | sign-off of run 42 (`58b73da`); `bench` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | sign-off of run 42 (`58b73da`); `bench` |
| Function checks (`signoff --only lock,design,bench,mutants,coverage`) | pass, coverage 90% | pass: lines 99.6%, branches 99.0%; mutants 29 of 30 caught (all), 18 of 20 (control); sign-off lists three surviving mutants (an inverted clock-gate clock, a write enable never reset, a stuck issue term), not examined again for this run | sign-off of run 42 (`58b73da`) |
| Setup WNS at ss, routed, `func` (sign-off) | 0 | **met, +0.004 ns** (`u_fft.g_stage[2]` twiddle multiplier, `re_re_high[23]`); the SRAM read that missed in run 36 (`ea80ca6`, -0.019 ns) now has about 2.2 ns | sign-off of run 42 (`58b73da`) |
| Output setup and hold, routed (sign-off) | 0 | met | sign-off of run 42 (`58b73da`) |
| Hold WNS, routed, `func` and `shift` (sign-off) | 0 | met, +0.053 ns | sign-off of run 42 (`58b73da`) |
| Timing in `shift` (sign-off) | 0 | met, setup and hold at all corners | sign-off of run 42 (`58b73da`) |
| Utilization, core less keep-out | 45% | 44.4% routed | run 42 (`58b73da`), `make measure` |
| Placed cells | about 38,000 (estimate) | **72,688** synthesized; 70,102 without buffers and ties, against the sign-off size bar of 114,000 | sign-off of run 42 (`58b73da`) |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | 3.907 ns, 0.654 ns at ss; 1.449, 0.209 ns at ff | run 42 (`58b73da`), `make measure` on sign-off parasitics |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | tx 0.382, 0.014 ns and rx 0.394, 0.017 ns at ss; tx 0.155, 0.010 ns and rx 0.160, 0.011 ns at ff | run 42 (`58b73da`), `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.201 to -0.111 ns at ss, -0.131 to -0.114 ns at ff | run 42 (`58b73da`), `make measure` |
| Lane port skew and clock slew at tt (sign-off `clocks`) | 0.5 ns (func), 1.2 ns (shift); 150 ps | met | sign-off of run 42 (`58b73da`) |
| Slew and capacitance (sign-off `electrical`) | Liberty and SDC limits | met, both modes (run 36, `ea80ca6`: 1 slew and 1 capacitance pin) | sign-off of run 42 (`58b73da`) |
| Global route overflow | 0 | 0 | run 42 (`58b73da`) |
| Router violations after detailed route and ECO routes | 0 | 0 | run 42 (`58b73da`) |
| Antenna rule (sign-off `antenna`) | 0 nets | met, 0 nets (run 36, `ea80ca6`: 20) | sign-off of run 42 (`58b73da`) |
| DRC deck, LVS, IR drop, gatesim, equiv, rtl, crossings | pass | pass (the SRAMs are black boxes to DRC and LVS); IR drop 0.47% (8.5 mV, estimate) | sign-off of run 42 (`58b73da`) |
| Power at 90 MHz on the workload | recorded | 170.9 mW (estimate, see below) | run 42 (`58b73da`), `runs/signoff.csv` |
| Scan shift on the final netlist, four-state reset | pass | 8 chains, 10,508 flops, no bit wrong; 35 output bits known in 413 samples | run 42 (`58b73da`), `make check-scan`, `make check-xreset` |
| Hand-off views, read back | every view | 15 files, manifest at `58b73da`; `make check-handoff`: 34 checks pass | run 42 (`58b73da`), `make handoff`, `make check-handoff` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, `signoff/pending` empty | run 42 (`58b73da`), `make signoff` |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those paths are estimates. The power and the IR drop are
estimates too: sign-off takes for each SRAM its Liberty power and the
4 mW of `macro_mw` in the specification's limits
(`signoff/im2c.limits.toml`). Timing figures from sign-off are one
corner a session on its own extraction. The flow's own reports, with both
corners loaded, show the output lane about 3 ns worse than it is.

## Exit criteria

| Criterion | State | Shown by |
|---|---|---|
| 1. Sign-off passes in both modes at both corners | met, SIGNOFF PASS | sign-off of run 42 (`58b73da`) |
| 2. Model and RTL reach 20 dB of IM2 suppression within 24 blocks | met, 31.4 dB at block 24 | `tests/test_model.py` (commit `3cfd5e6`); sign-off of run 42 (`58b73da`) (`bench`) |
| 3. Lane capture skew, forwarded-clock insertion and output data-to-clock skew meet their targets at both corners on the routed database | met | run 42 (`58b73da`), `make measure` |
| 4. Routed database, GDS, constraints and lane timing sheet handed over, with 1 to 3 holding on one clean build | met: views built and read back from run 42 (`make handoff`, `make check-handoff`, manifest at `58b73da`), `doc/lane_timing.rst` from run 42 | run 42 (`58b73da`) |

## Release 1.3

Release 1.3 is commit `77ca54b`. Its RTL, constraints, flow scripts and
settings are those of commit `58b73da` (the commit between changes only
documents, run records, pictures, `runs/signoff.csv` and the lane timing
sheet), and run 42 built it from a clean checkout without a stop: SIGNOFF
PASS. `signoff run signoff/im2c.toml --release` on run 42's build, in the
run's clone at `58b73da` with its own `--out`, gave **SIGNOFF PASS im2c:
30 passed** (not applicable: frozen, rebuilt, levels, faults; `record` 19
of 19 items passed). Against release 1.2 (commit `879a04c`, run 30) it
carries:

* the tree stage's own leaves for lane flops left on branch nets (clock
  slew at tt met since run 36, `ea80ca6`);
* the ECO antenna round's slew repair of the diode nets, buffers at pins
  that need more than twenty diodes, and a second antenna round on the
  first round's routes (antenna nets 51 in run 30, `7690b12`; 20 in run
  36, `ea80ca6`; 0 in runs 41, `3c3639d`, and 42, `58b73da`);
* the ECO round's second repair pass held to the nets that its first pass
  made or split (run 40, a trial of `58b73da`'s ECO round on run 36's
  fill database): the half-cycle SRAM read that missed from run 25
  (`82bffc0`) to run 41 (`3c3639d`) has about 2.2 ns of slack in run 42
  (`58b73da`; our own OpenSTA session on trial run 40's identical final
  database, +2.216 ns; not among sign-off's worst paths).

From run 42's build, `make handoff` in the run's clone at `58b73da` wrote
every view (15 files; the manifest names `58b73da`) and `make
check-handoff` read each back with 34 checks and no failure. The lane
timing sheet (`doc/lane_timing.rst`) is run 42's. The integration notes
still give run 30's clock, IR-drop, power and output-lane figures (see
*Status*).

## Release 1.2

Release 1.2 is commit `879a04c`. Its RTL, constraints, flow scripts and
settings are those of commit `7690b12` (the commit between changes only
`signoff/pending`, run records, pictures and `runs/signoff.csv`), and run
30 built it from a clean checkout without a stop. Against release 1.1
(commit `82bffc0`, run 25) it carries:

* nets renamed apart from instances before the first extraction, so that
  the ECO round times on an annotated clock tree (run 28: the round had
  seen core_clk arrive at 2.8 ns where sign-off saw 4.0 ns, and met setup
  in its own view where sign-off missed by 0.195 ns);
* the scan inputs free in the flow constraints, so that repair buffers
  them (the `scan_in[7]` net had 2.24 ns of slew);
* the ECO antenna round on by default, with diodes on clock pins and up to
  twenty a pin (antenna nets 308, 131, 51 in runs 25, 27 and 30: `82bffc0`,
  `e2ae52c`, `7690b12`);
* a 0.15 ns setup margin in the ECO round;
* the flow's SRAM view holding data, select and write-enable inputs to
  0.5 ns and read outputs to 90% of their load limit (capacitance met,
  SRAM data-input slew met).

From run 30's build, `make handoff` in a clean clone of `879a04c` wrote
every view (15 files, the manifest names `879a04c`) and `make
check-handoff` read each back with 34 checks and no failure: the database
and DEF, the LEF abstract with its pins, supplies and obstructions, a
Liberty model for each corner, the netlists, sign-off's SPEF for each
corner, the `func` and `shift` SDC, and the GDS with its top cell and the
seven SRAMs. Release 1.2 is not signed off; its misses (run 30, `7690b12`)
were setup -0.128 ns on 2 endpoints, 38 slew pins, one clock pin's slew
and 51 antenna nets, each with its row in `signoff/pending` at `879a04c`.
No `signoff run --release` was run on it.

Release 1.1 (commit `82bffc0`, run 25) had setup -0.195 ns on 12
endpoints, 19 slew and 2 capacitance pins and 308 antenna nets
(`runs/25_clean_run.rst`).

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
| `make eco ECO_ANTENNA_BUFFERS=0` | the antenna round without buffers at pins that need more than twenty diodes (on by default since `e53f438`; run 36 is the first clean run with it) |
| `make eco ECO_ANTENNA_ROUNDS=1` | one antenna round only; the second, on by default since `3c3639d`, repairs the pins that the first round's route left over the rule (run 39) |
| `make macro-detours` | global-route detours at the SRAM pins by macro and port, from the global-route database (a report) |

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
* CI (`make ci`) on a clean checkout with an empty `HOME`: passed on a clean clone of `77ca54b` in 9.7 minutes (581 s, exit 0); the later commits change documents only;
* `make signoff` from a clean checkout to GDS on one commit without a stop,
  ECO round and both antenna rounds included (run 42, `58b73da`), and the
  full sign-off in it: SIGNOFF PASS, 29 checks passed;
* the project's own measurements on the routed database at both corners
  (`make measure`), core_clk insertion included (3.907 ns at ss), the scan
  shift through all eight chains and the four-state reset on the final
  netlist, all on run 42 (`58b73da`);
* the hand-off views (`make handoff`, manifest at `58b73da`), read back by
  `make check-handoff` (34 checks), and the lane timing sheet
  (`doc/lane_timing.rst`, no miss), from run 42.

What the last runs changed (records 37 to 42):

* a second antenna round in the ECO stage repairs the pins that the first
  round's route left over the rule: a buffer at data pins, half as many
  diodes again at clock, output-lane and tight-setup pins (`3c3639d`; trial
  run 39 on run 36's ECO routes, then sign-off of clean run 41 at
  `3c3639d`: antenna nets 20 to 0);
* the ECO round's second repair pass, on the global routes' estimate,
  takes only the nets that its first pass made or split and holds every
  net whose extraction it judged (`58b73da`; trial run 40). Before, it had
  buffered `u_tx_spectra`'s read nets along their detoured global routes,
  which gave run 36's setup miss (-0.019 ns, `ea80ca6`) and its
  capacitance pin (28.25 fF); in run 42 (`58b73da`) the read has about
  2.2 ns of slack and no pin misses its slew or capacitance limit.

Open:

* the south SRAM row's top-edge read pins still detour in global routing
  (run 31, `c4c0dab`; `make macro-detours`); the repair of the global-route stage
  buffers them, and the read meets timing with that. Moving the row
  relative to the router's grid was tried three ways and is not in the
  flow: from the floorplan (run 33, `2f28d24`: core_clk's latest leaf 0.36
  ns later), at global route (run 35, `e53f438`, and trace run 38 on run
  36's tree database: GRT-0183 in repair on a net beside `u_bin_power`),
  and by the router's grid origin (experiment run 37 on run 36's tree
  database: no effect in this build);
* setup margin at ss is small: +0.004 ns on the twiddle multiplier of FFT
  stage 2 (run 42, `58b73da`; +0.029 ns in run 36, `ea80ca6`); the ECO
  round's sizing-only setup repair ends at +0.040 ns in its own view (run
  42's ECO log) and the later routes take the rest;
* the cell count, 72,688 synthesized (run 42, `58b73da`) against the
  plan's 38,000; the sign-off size check passes;
* the integration notes (`doc/integration.rst`) give run 30's clock, IR
  drop, output-lane and open-item figures; their keep-out figures are
  still run 18's (`4b58a35`), not measured again.
