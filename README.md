# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![im2c as routed in run 42, flops coloured by unit](runs/img/routed_by_unit_run42.png)

*Run 42 (`58b73da`). A unit's flops, macros and clock gates are in its
colour: `u_fft` green, `u_bin_proc` yellow, `u_envelope` cyan, `u_align`
magenta, `u_constraint` red, `u_config` dark green, the input lanes orange,
reset, clock forwarding and output flops blue. The logic between them is
grey. The empty south-east corner is the keep-out.*

## Release

Release 1.3 is commit `77ca54b`, with the RTL, constraints and flow of
`58b73da`. Run 42 built it from a clean checkout with `make signoff`
without a stop, and its sign-off gave **SIGNOFF PASS** for `im2c` (29
checks passed), as did `signoff run --release` on that build (30 passed).
CI passed on `77ca54b`. Earlier releases and what each run changed are in
the [release notes](doc/releases.rst).

| Level | Design | Build | Verdict |
|---|---|---|---|
| `im2c` | release 1.3 as frozen | run 42 (`58b73da`) | SIGNOFF PASS, 29 passed |

## Targets and results

Figures are from run 42 (`58b73da`): its sign-off (`runs/signoff.csv`)
and the project's targets on its build. A further level's results take a
column of their own.

| Target | Specification | `im2c`, run 42 (`58b73da`) | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | sign-off `bench` |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96), commit `3cfd5e6` | `tests/test_model.py` in CI |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | sign-off `bench` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | sign-off `bench` |
| Function checks | pass, coverage 90% | pass; lines 99.6%, branches 99.0%; mutants 29 of 30, control 18 of 20 | sign-off `bench`, `mutants`, `coverage` |
| Setup WNS at ss, `func` | 0 | **+0.004 ns** (FFT stage 2 twiddle multiplier) | sign-off `slack` |
| Hold WNS, `func` and `shift` | 0 | +0.053 ns | sign-off `slack` |
| Output setup and hold; timing in `shift` | 0 | met at every corner | sign-off `slack` |
| Utilization, core less keep-out | 45% | 44.4% routed | `make measure` |
| Placed cells | about 38,000 (estimate) | **72,688** synthesized (size check passes) | sign-off `size` |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | 3.907, 0.654 ns at ss; 1.449, 0.209 ns at ff | `make measure` |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | at most 0.394, 0.017 ns at ss; 0.160, 0.011 ns at ff | `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.201 to -0.111 ns at ss, -0.131 to -0.114 ns at ff | `make measure` |
| Port register skew at ss, clock slew at tt | 0.5 ns (func), 1.2 ns (shift); 150 ps | 0.298 ns, 0.616 ns; 144.2 ps | sign-off `clocks` |
| Slew and capacitance | Liberty and SDC limits | met, both modes | sign-off `electrical` |
| Route overflow, router violations, antenna nets | 0 | 0, 0, 0 | run 42 logs; sign-off `antenna` |
| DRC, LVS, gatesim, equiv, rtl, crossings | pass | pass (SRAMs are black boxes to DRC and LVS) | sign-off |
| IR drop | 3% per rail | 0.47%, 8.5 mV (estimate) | sign-off `ir` |
| Power at 90 MHz on the workload | recorded | 170.9 mW (estimate) | sign-off `power` |
| Scan shift, four-state reset, final netlist | pass | 8 chains, 10,508 flops, no bit wrong; 35 output bits known in 413 samples | `make check-scan`, `make check-xreset` |
| Hand-off views, read back | every view | 15 files, manifest at `58b73da`; 34 checks pass | `make handoff`, `make check-handoff` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | `make signoff` |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those paths are estimates. So are the power and the IR drop,
which take for each SRAM its Liberty power plus the 4 mW of `macro_mw` in
`signoff/im2c.limits.toml`.

## Exit criteria

| Criterion | State | Shown by |
|---|---|---|
| 1. Sign-off passes in both modes at both corners | met, SIGNOFF PASS | sign-off of run 42 (`58b73da`) |
| 2. Model and RTL reach 20 dB of IM2 suppression within 24 blocks | met, 31.4 dB at block 24 | `tests/test_model.py` (`3cfd5e6`); sign-off `bench` of run 42 (`58b73da`) |
| 3. Lane capture skew, forwarded-clock insertion and output data-to-clock skew meet their targets at both corners on the routed database | met | `make measure` on run 42 (`58b73da`) |
| 4. Routed database, GDS, constraints and lane timing sheet handed over, with 1 to 3 holding on one clean build | met | `make handoff`, `make check-handoff` and `make lane-timing` on run 42 (`58b73da`) |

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
| `make ci` | the test command: model and unit tests, sign-off's function and early checks, the flow through scan stitching |
| `make test-function` | model tests, unit testbenches and the sign-off function checks |
| `make synth`, `floorplan`, `place_global`, `scan`, `place`, `cts`, `grt`, `drt`, `fill`, `eco`, `final` | the flow stage by stage into `build/im2c/` (`final ECO=0` skips the ECO round) |
| `make eco ECO_ANTENNA=0`, `ECO_ANTENNA_BUFFERS=0`, `ECO_ANTENNA_ROUNDS=1` | the ECO round without its antenna rounds, without antenna buffers, or with one antenna round |
| `make signoff` | every stage to GDS, the full sign-off run, then `make measure` (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make check-floorplan`, `make early` | the floorplan and scan check, and `signoff run --early`, on the placed database |
| `make measure` | clock, skew and utilization measurements on the routed database (`MEASURE_DB=`) |
| `make report-lanes`, `make lane-timing RUN_NAME=...` | lane paths at each corner; the lane timing sheet |
| `make pin-table`, `make macro-detours` | pins by edge and layer; global-route detours at the SRAM pins |
| `make check-scan`, `make check-xreset` | scan shift through every chain, and the four-state reset |
| `make images`, `make handoff`, `make check-handoff` | layout pictures; the hand-off views and their read-back |

`build/` is the flow's output folder, and `THREADS` sets OpenROAD's thread
count (default 4). The RTL is in `rtl/`, the testbench in `tb/`, the model
in `model/`, other tests in `tests/`, constraints in `constraints/`, the
flow in `flow/`, our own checks in `scripts/`, the sign-off configuration
in `signoff/` and run records in `runs/`. The [specification](doc/plan.rst)
and the [integration notes](doc/integration.rst) are in `doc/`.

## Open

* Setup margin at ss is +0.004 ns on the twiddle multiplier of FFT stage 2
  (run 42, `58b73da`).
* The south SRAM row's read pins detour in global routing: 32 of
  `u_tx_spectra`'s 43 read-port nets run over 100 um beyond their half
  perimeter (`make macro-detours` on run 42, `58b73da`). The read meets
  timing.
* 72,688 synthesized cells (run 42, `58b73da`) against the plan's 38,000.
* The SRAMs are read and written at random in scan shift, since their
  selects are not held off. ECO 1 (specification, *ECO 1: SRAMs deselected
  in scan shift*) holds them off as the level `im2c_eco1`.
* The hand-off manifest's notes still say the design is not signed off,
  and the floorplan check's scan-chain item fails on run 42's placed
  database (a port buffer stands between `test_mode` and the `scan_out`
  gates).
