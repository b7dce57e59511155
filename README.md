# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

The design is signed off as one level, `im2c`, and the hand-off views are
built from its final database. Revision 2, in progress, deselects every
SRAM while `scan_en` is high in the RTL, as ECO 1 did in release 1.4's
layout, and adds clock gating. The figures below are release 1.4's.

![Release 1.4 as routed in run 45, flops coloured by unit](runs/img/routed_by_unit_run45_eco1.png)

*Release 1.4, run 45 (flow of `0b13481`). Each unit's flops, macros and
clock gates are in its colour: `u_fft` green, `u_bin_proc` yellow,
`u_envelope` cyan, `u_align` magenta, `u_constraint` red, `u_config` dark
green, the input lanes orange, reset, clock forwarding and output flops
blue. All other logic is grey. The empty south-east corner is the
keep-out.*

## Release

Release 1.4 carries ECO 1. It is the commit that adds the release run of
`im2c_eco1` to run 45's record, and its flow is that of commit `0b13481`.
Run 45 built it in one build folder that started empty: `make final
THREADS=8` at `cc43843` (run 43; the stage inputs of `im2c` are the same
at both commits), then `make signoff THREADS=8 SIGNOFF_ARGS=--record` at
`0b13481`, which found every `im2c` stage up to date, signed `im2c` off
with its own checks, built ECO 1 on that database and signed it off. Both
levels gave **SIGNOFF PASS**. `im2c_eco1` passed 30 checks, `[frozen]`
among them: 14 cells added, none moved, removed or resized, 52 nets
rerouted. `signoff run signoff/im2c_eco1.toml --release` on run 45's build (`0b13481`) gave **SIGNOFF PASS im2c_eco1: 31 passed** (`record` 19 of 19 items). CI (`make ci`) passed on `6ae1991` in 684 s with an empty HOME; the
commits after it change documents only. Release 1.4 (`5d41e3e`) and release
1.3 (`77ca54b`, run 42) are built from their own commits. Earlier releases and
what each run changed are in the [release notes](doc/releases.rst).

| Level | Design | Build | Verdict |
|---|---|---|---|
| `im2c` | release 1.3 as frozen | run 45 on run 43's build (`cc43843`, `0b13481`) | SIGNOFF PASS, 29 passed |
| `im2c_eco1` | ECO 1 on that database, handed over | run 45 (`0b13481`) | SIGNOFF PASS, 30 passed |

## Targets and results

Figures are from run 45 (flow of `0b13481`; `im2c` built by run 43 at
`cc43843`): sign-off of each level (`runs/signoff.csv`) and the project's
targets on each final database, unless a row names another run.

| Target | Specification | `im2c`, run 45 | `im2c_eco1`, run 45 | Source |
|---|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | 31.4 dB | sign-off `bench` |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96), commit `3cfd5e6` | same model | `tests/test_model.py` in CI |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | 11.719 | sign-off `bench` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | 2,941 | sign-off `bench` |
| Function checks | pass, coverage 90% | pass; lines 99.6%, branches 99.0%; mutants 30 of 30, control 20 of 20 | pass; lines 99.6%, branches 99.5%; mutants 30 of 30, control 20 of 20 | sign-off `bench`, `mutants`, `coverage` |
| Setup WNS at ss, `func` | 0 | **+0.090 ns** (`out_data[17]`) | **+0.090 ns** (`out_data[17]`, unchanged) | sign-off `slack` |
| Hold WNS, `func` and `shift` | 0 | +0.056 ns | +0.067 ns | sign-off `slack` |
| Output setup and hold; timing in `shift` | 0 | met at every corner | met at every corner | sign-off `slack` |
| Macro selects low in scan shift | 0 cycles | 3,247 of 3,372 cycles | **0** of 3,372 cycles | `make check-scan` |
| Utilization, core less keep-out | 45% | 44.5% routed | 44.5% routed | `make measure` |
| Placed cells | about 38,000 (estimate) | **72,688** synthesized (size check passes) | 71,559 synthesized; 14 gates added to the layout | sign-off `size`, `frozen` |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | 3.929, 0.671 ns at ss; 1.451, 0.210 ns at ff | 3.930, 0.672 ns at ss; 1.451, 0.210 ns at ff | `make measure` |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | at most 0.397, 0.018 ns at ss; 0.161, 0.011 ns at ff | at most 0.397, 0.018 ns at ss; 0.161, 0.011 ns at ff | `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.197 to -0.107 ns at ss, -0.130 to -0.112 ns at ff | -0.197 to -0.107 ns at ss, -0.130 to -0.112 ns at ff | `make measure` |
| Port register skew at ss, clock slew at tt | 0.5 ns (func), 1.2 ns (shift); 150 ps | 0.298 ns, 0.563 ns; 144.8 ps | 0.297 ns, 0.563 ns; 144.8 ps | sign-off `clocks` |
| Slew and capacitance | Liberty and SDC limits | met, both modes | met, both modes | sign-off `electrical` |
| Router violations, antenna nets | 0 | 0, 0 | 0, 0 | run logs; sign-off `antenna` |
| DRC, LVS, gatesim, equiv, rtl, crossings | pass | pass (SRAMs are black boxes to DRC and LVS) | pass | sign-off |
| IR drop | 3% per rail | 0.48%, 8.6 mV (estimate) | 0.48%, 8.6 mV (estimate) | sign-off `ir` |
| Power at 90 MHz on the workload | recorded | 171.3 mW (estimate) | 171.3 mW (estimate) | sign-off `power` |
| Scan shift, four-state reset, final netlist | pass | 8 chains, 10,508 flops, no bit wrong; 35 output bits known in 413 samples | 8 chains, 10,508 flops, no bit wrong; 35 output bits known in 413 samples | `make check-scan`, `make check-xreset` |
| Hand-off views, read back | every view | not built from `im2c` | 15 files, manifest at `0b13481`; 34 checks pass (after run 45, in its build) | `make handoff`, `make check-handoff` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | **SIGNOFF PASS**, 30 passed | `make signoff` |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those paths are estimates. So are the power and the IR drop,
which take for each SRAM its Liberty power plus the 4 mW of `macro_mw` in
the limits.

## How a rebuild repeats

A clean rebuild on this machine at a pinned thread count does not repeat
exactly. Runs 41 (`3c3639d`) and 42 (`58b73da`), whose inputs are equal up
to fill, gave equal databases up to fill. Run 43 (`cc43843`, the same
stage inputs as run 42) differs from global placement on: the placement
script orders each input lane's capture flop pair by object handle, which
follows memory layout, so 17 of 24 pairs traded places and every later
stage differs (`scripts/compare_builds.py`, run 43's record). Synthesis,
the clock tree's leaves and delay buffers and the router's violation
count repeated; the first global route grew by 0.03%, the detailed route
by 0.10%, and the ECO round changed 162 cells against 564. The sign-off
figures moved more: setup WNS at ss +0.004 ns in run 42 and +0.090 ns on
run 43's build (run 45, `0b13481`), hold +0.053 and +0.056 ns, power 170.9 and 171.3
mW. No rebuild on a second machine was run here.

## Exit criteria

| Criterion | State | Shown by |
|---|---|---|
| 1. Sign-off passes in both modes at both corners | met for both levels, SIGNOFF PASS | sign-off of run 45 (`0b13481`) |
| 2. Model and RTL reach 20 dB of IM2 suppression within 24 blocks | met, 31.4 dB at block 24 | `tests/test_model.py` (`3cfd5e6`); sign-off `bench` of run 45 (`0b13481`) |
| 3. Lane capture skew, forwarded-clock insertion and output data-to-clock skew meet their targets at both corners on the routed database | met on both levels | `make measure` in run 45 (`0b13481`) |
| 4. Routed database, GDS, constraints and lane timing sheet handed over, with 1 to 3 holding on one clean build | met | `make handoff`, `make check-handoff` and `make lane-timing` on release 1.4's database of run 45 (`0b13481`) |

## Tools

The flow needs the machine's installed tools: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, the sky130A PDK with `sky130_sram_macros` in `$PDK_ROOT`, and the
OpenROAD flow scripts' sky130hd platform in `$FLOW_HOME`. Sign-off needs
the installed `signoff` command, and only its SIGNOFF PASS counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit tests, sign-off's function checks and early checks, the flow through scan stitching |
| `make test-function` | model tests, unit testbenches and the sign-off function checks |
| `make synth`, `floorplan`, `place_global`, `scan`, `place`, `cts`, `grt`, `drt`, `fill`, `eco`, `final` | the flow stage by stage into `build/im2c/` (`final ECO=0` skips the ECO round) |
| `make eco ECO_ANTENNA=0`, `ECO_ANTENNA_BUFFERS=0`, `ECO_ANTENNA_ROUNDS=1` | the ECO round without its antenna rounds, without antenna buffers, or with one antenna round |
| `make signoff` | from a clean checkout: every stage to GDS, the sign-off run, `make measure`, the scan shift with no macro selected, the select count's self-test and the four-state reset on the final netlist (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff-release` | `signoff run signoff/im2c.toml --release` on the build |
| `make gate-duty`, `make gate-budget-selftest` | each clock gate's duty on the workload; the duty budget's self-test |
| `make check-floorplan`, `make early` | the floorplan and scan check, and `signoff run --early`, on the placed database |
| `make measure` | clock, skew and utilization measurements on the routed database (`MEASURE_DB=`) |
| `make report-lanes`, `make lane-timing RUN_NAME=...` | lane paths at each corner; the lane timing sheet |
| `make pin-table`, `make macro-detours` | pins by edge and layer; global-route detours at the SRAM pins |
| `make check-scan`, `make check-xreset` | scan shift through every chain, and the four-state reset |
| `make images`, `make handoff`, `make check-handoff` | layout pictures; the hand-off views (from `build/im2c` and `build/signoff/im2c/parasitics`) and their read-back |

`build/` is the flow's output folder, and `THREADS` sets OpenROAD's thread
count (default 4). The RTL is in `rtl/`, the testbench in `tb/`, the model
in `model/`, other tests in `tests/`, constraints in `constraints/`, the
flow in `flow/`, our own checks in `scripts/`, the sign-off configuration
in `signoff/` and run records in `runs/`. The [specification](doc/plan.rst)
and the [integration notes](doc/integration.rst) are in `doc/`.

## Closed and open

Closed in release 1.4: both levels pass sign-off in run 45 (`0b13481`) and
`signoff/pending` is empty, since nothing fails; the project's own checks
pass on both final netlists. What remains is weak, not failing:

* Setup margin at ss is +0.090 ns on `out_data[17]` in run 45 (`0b13481`,
  run 43's build of `cc43843`), and was +0.004 ns on the FFT stage 2
  twiddle multiplier in run 42 (`58b73da`): two signed-off builds of the
  same flow, so a rebuild's margin is not known in advance.
* Release 1.4's placement script orders the lane capture flop pairs by
  object handle (`port_flops` in `flow/lib/place.tcl`), so a rebuild does
  not repeat. Revision 2 orders them by name (`sort_by_name` in
  `flow/lib/flow.tcl`).
* The south SRAM row's read pins detour in global routing: 32 of
  `u_tx_spectra`'s 43 read-port nets run over 100 um beyond their half
  perimeter (`make macro-detours` on run 42, `58b73da`). The read meets
  timing.
* 72,688 synthesized cells (run 42, `58b73da`; run 45, `0b13481`) against
  the plan's 38,000.
* In capture cycles (`scan_en` low, `test_mode` high) the SRAMs are still
  accessed as in `func`; that is left to the pattern generator.
* The bench's `scan_shift` run does not read the output lane from the rise of
  `test_mode` to `rst_n`, since the chains shift there at gate level; only
  the SRAM-select check covers that window.
