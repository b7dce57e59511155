# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

Release 2.0 is revision 2 of the block. It recovers power and folds
release 1.4's ECO 1 into the RTL. Every SRAM port is clocked through its
own gate in its access cycles, most register groups outside the transform
engine sit behind gates of their own, and both SRAM wrappers deselect
their ports while `scan_en` is high. It is signed off as one level, `im2c`.

![Release 2.0 as routed in run 51, flops coloured by unit](runs/img/routed_by_unit_run51.png)

*Release 2.0, run 51 (`dce9797`). Each unit's flops, macros and clock gates
are in its colour: `u_fft` green, `u_bin_proc` yellow, `u_envelope` cyan,
`u_align` magenta, `u_constraint` red, `u_config` dark green, the input
lanes orange, reset, clock forwarding and output flops blue. All other
logic is grey. The empty south-east corner is the keep-out.*

## State

Release 2.0 is signed off. Run 51, one `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean clone of `dce9797`, built the block
from an empty folder to GDS and gave **SIGNOFF PASS im2c: 29 passed**, the
power goal included (138.82 mW against at most 150, estimate), with
`tb/pending` empty. In the same run `make measure`, the scan shift of the
final netlist with no SRAM selected in any shift cycle, its self-test and
the four-state reset passed. `signoff run signoff/im2c.toml --release` on
that build gave **SIGNOFF PASS im2c: 30 passed**, `record` included. `make handoff` and `make
check-handoff` wrote and read back the views of its final database (15
files, 34 checks), and `make lane-timing` wrote the
[lane timing sheet](doc/lane_timing.rst) from it. The commits after
`dce9797` add records, documents and the keep-out wire check
(`5743b45`), and change no stage of the flow. Release 2.0 is commit
`3d163a1`, which records run 51. CI (`make ci`) passed on `3d163a1` in
742 s and on `a61cc3e` in 713 s, each with an empty HOME; later commits
change the README only.

Release 1.4 (run 45, `0b13481`) is built from its own commit (`5d41e3e`),
not from this one.

| Level | Design | Build | Verdict |
|---|---|---|---|
| `im2c` | release 2.0 | run 51 (`dce9797`) | SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed |
| `im2c` | release 1.4 as frozen, `im2c_eco1` on its database | run 45 (`0b13481`) | SIGNOFF PASS, 29 and 30 passed |
| `im2c` | revision 2 before the third antenna round | run 48 (`1970797`) | SIGNOFF FAIL, 28 passed (antenna) |

## Targets and results

Release 1.4's figures are from run 45 (flow of `0b13481`, `im2c` built by
run 43 at `cc43843`, ECO 1 as level `im2c_eco1`). Release 2.0's are from
run 51 (`dce9797`, one `make signoff THREADS=8` from a clean clone), unless
a row names another run.

| Target | Specification | Release 1.4, run 45 (`0b13481`) | Release 2.0, run 51 (`dce9797`) | Source |
|---|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | 31.4 dB | sign-off `bench` |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96), `3cfd5e6` | same model and figures (`3cfd5e6`; CI on `a61cc3e`) | `tests/test_model.py` in CI |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | 11.719 | sign-off `bench` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | 2,941 | sign-off `bench` |
| Function checks | pass, coverage 90% | pass; lines 99.6%, branches 99.0%; mutants 30 of 30, control 20 of 20 | pass; lines 99.82%, branches 99.75%; mutants 30 of 30, control 19 of 20; locked bench alone in the release run 28 of 30, 17 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Power at tt on the workload | at most 150 mW | 171.3 mW (estimate) | **138.82 mW** (estimate) | sign-off `power`, `goals` |
| Setup WNS at ss, `func` | 0 | +0.090 ns (`out_data[17]`) | +0.101 ns (`out_data[17]`) | sign-off `slack` |
| Hold WNS, `func` and `shift` | 0 | +0.056 ns | +0.042 ns | sign-off `slack` |
| Output setup and hold; timing in `shift` | 0 | met at every corner | met at every corner | sign-off `slack` |
| SRAM selects low in scan shift | 0 cycles | 0 of 3,372 (`im2c_eco1`) | **0** of 3,384; a select tied past `scan_en` fails with 1,021 | `make check-scan`, `check-scan-selects-selftest` |
| Routed wires in the keep-out | none | none (a DEF count of run 45's) | none of 571,910 segments and 604,600 vias (`5743b45` on run 51's database) | `make check-keepout-wires` |
| Utilization, core less keep-out | 45% | 44.5% routed | 44.4% routed | `make measure` |
| Placed cells | about 38,000 (estimate) | 72,688 synthesized | 71,966 synthesized, 69,436 without buffers and ties; 86,766 placed | sign-off `size`, `placement` |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | 3.929, 0.671 ns at ss; 1.451, 0.210 ns at ff | 3.964, 0.583 ns at ss; 1.457, 0.208 ns at ff | `make measure` |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | at most 0.397, 0.018 ns at ss; 0.161, 0.011 ns at ff | at most 0.397, 0.019 ns at ss; 0.161, 0.012 ns at ff | `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.197 to -0.107 ns at ss, -0.130 to -0.112 ns at ff | -0.215 to -0.118 ns at ss, -0.138 to -0.116 ns at ff | `make measure` |
| Port register skew at ss, clock slew at tt | 0.5 ns (func), 1.2 ns (shift); 150 ps | 0.298, 0.563 ns; 144.8 ps | 0.113, 0.368 ns; 147.3 ps | sign-off `clocks` |
| Slew and capacitance | Liberty and SDC limits | met, both modes | met, both modes | sign-off `electrical` |
| Router violations, antenna nets | 0 | 0, 0 | 0, 0 | sign-off `routing`, `antenna` |
| DRC, LVS, gatesim, equiv, rtl, crossings | pass | pass (SRAMs are black boxes to DRC and LVS) | pass | sign-off |
| IR drop | 3% per rail | 0.48% (estimate) | 0.42% (estimate) | sign-off `ir` |
| Scan shift, four-state reset, final netlist | pass | 8 chains, 10,508 flops; 35 output bits known | 8 chains, 10,543 flops; 35 output bits known | `make check-scan`, `make check-xreset` |
| Die area | locked outline | 2,904.9 x 1,947.5 um | same | sign-off `placement` |
| Two clean builds equal through global route | equal, or the stage that differs | differ from global placement (runs 42 and 43, `58b73da` and `cc43843`) | equal through global route (runs 48 and 49, `1970797`); runs 48 and 51 equal through fill, runs 50 and 51 through GDS | `scripts/compare_builds.py` |
| Hand-off views, read back | every view | 15 files, 34 checks (run 45, `0b13481`, ECO database) | 15 files, 34 checks (run 51, `dce9797`) | `make handoff`, `make check-handoff` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS**, 29 passed | `make signoff` |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those paths are estimates. So are the power and the IR drop,
which take for each SRAM its Liberty power plus the 4 mW of `macro_mw` in
the limits.

## Power

Sign-off's power at tt on the bench's workload, by component (estimates,
since the SRAMs have a typical model only and carry the specification's
4 mW each, 28 mW in all):

| Component | Release 1.4, run 45 (`0b13481`) | Release 1.4 rebuilt, run 46 (`7954142`) | Release 2.0, run 51 (`dce9797`) |
|---|---|---|---|
| Clock network | 32.9 mW | 32.96 mW | 31.22 mW |
| Sequential | 44.9 mW | 44.90 mW | 36.94 mW |
| Combinational | 38.1 mW | 38.06 mW | 34.06 mW |
| Macros (28 mW assumed) | 55.4 mW | 55.40 mW | 36.59 mW |
| Total | 171.3 mW | 171.32 mW | **138.82 mW** |

The SRAM clock pins fell from 27.4 mW (run 45, `0b13481`) to 8.6 mW (run
51, `dce9797`), because each port's clock now runs only in its access
cycles, and the gated register groups and
their leaves gave most of the rest (`scripts/power_budget.py` on runs 46,
`7954142`, and 51, `dce9797`). The budget per part and each gate's duty are in the
[specification](doc/plan.rst), *Power budget*. Run 48 (`1970797`), the same
flow before the third antenna round, gave the same total.

## How a rebuild repeats

Clean builds of revision 2 at eight threads on this machine repeat. Runs
48 and 49 (`1970797`) match byte for byte up to the clock tree and hold
the same content at the first global route. Runs 48 (`1970797`) and 51
(`dce9797`), whose flows differ only in the ECO round, match up to fill,
detailed route and fill byte for byte, and runs 50 (`e8ead60`, run 48's
build from fill) and 51 match through GDS, the ECO round and the final
database byte for byte (`scripts/compare_builds.py`, the records of runs
49 and 51). Run 52 (`3705f4c`), at four threads, equals run 51 through
global route, so the thread count did not change the layout that far. Run
51's sign-off figures equal run 48's to within 0.1 ps of slack and 0.01 mW
of power. Release 1.4's rebuilds parted
at global placement, because its placement ordered the lane capture flop
pairs by object handle (run 43, `cc43843`), and their setup margin at ss
spread from -0.068 ns (run 46, `7954142`) to +0.090 ns (run 45,
`0b13481`). Revision 2 orders every such list by name. No rebuild on
another machine was run, and none at another thread count beyond global
route.

## Exit criteria

| Criterion | State for release 2.0 | Shown by |
|---|---|---|
| 1. Sign-off passes in both modes at both corners | met | sign-off of run 51 (`dce9797`) and its release run |
| 2. Model and RTL reach 20 dB of IM2 suppression within 24 blocks | met, 31.4 dB at block 24 | `tests/test_model.py` (`3cfd5e6`); sign-off `bench` of run 51 (`dce9797`) |
| 3. Lane capture skew, forwarded-clock insertion and output data-to-clock skew meet their targets at both corners on the routed database | met | `make measure` in run 51 (`dce9797`) |
| 4. Routed database, GDS, constraints and lane timing sheet handed over, with 1 to 3 holding on one clean build | met | `make handoff`, `make check-handoff`, `make lane-timing` on run 51's build (`dce9797`) |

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
| `make eco ECO_ANTENNA=0`, `ECO_ANTENNA_BUFFERS=0`, `ECO_ANTENNA_ROUNDS=2` or `1` | the ECO round without its antenna rounds, without antenna buffers, or with two or one of its three antenna rounds |
| `make signoff` | from a clean checkout: every stage to GDS, the sign-off run, `make measure`, the scan shift with no macro selected, the select count's self-test and the four-state reset on the final netlist (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff-release` | `signoff run signoff/im2c.toml --release` on the build |
| `make gate-duty`, `make gate-budget-selftest` | each clock gate's duty on the workload; the duty budget's self-test |
| `make trial-report TRIAL_DB=...` | a placement or tree trial: each path group's worst slack, the SRAM read paths, clock insertion, skew and SRAM pin arrivals, output skew |
| `make check-floorplan`, `make early` | the floorplan and scan check, and `signoff run --early`, on the placed database |
| `make measure` | clock, skew, utilization and keep-out wire measurements on the routed database (`MEASURE_DB=`) |
| `make check-keepout-wires-selftest` | the keep-out wire check on the routed database with one met2 segment added across the keep-out, which must fail |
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

Closed in release 2.0:

* The power goal: 138.82 mW against at most 150 mW (run 51, `dce9797`,
  estimate), held by sign-off's `goals`.
* ECO 1 in the RTL: no SRAM is selected in any shift cycle of the final
  netlist, and the check rejects a netlist with one select's `scan_en`
  input tied low (run 51, `dce9797`). The level `im2c_eco1` is retired.
* Run 48's antenna net (`1970797`): the ECO round's third antenna round
  (`e8ead60`) repairs it (run 51, `dce9797`, one diode).
* A rebuild repeats: through global route (runs 48 and 49, `1970797`),
  through fill (runs 48 and 51, `1970797` and `dce9797`) and through GDS
  (runs 50 and 51, `e8ead60` and `dce9797`), at eight threads, and through
  global route at four threads (runs 51 and 52, `dce9797` and `3705f4c`).
* Mutants of the new gating: 30 of 30 and 19 of 20 with the duty budget
  bound to the gate cell (run 51, `dce9797`).
* The first trial's skew fault (run 47, `f8516e2`: 0.97 ns at ss): fixed by
  balancing the SRAM port gates (`1970797`; run 51, `dce9797`, 0.583 ns).
* Routed wires in the keep-out are now traced by a make target
  (`5743b45`), in place of a count of our own; none on run 51's database
  (`dce9797`).

Open, with what stands against each:

* The latest flop leaf of `core_clk` is 3.964 ns at ss against 4.0 ns (run
  51, `dce9797`), behind the bin processor's source gate, and clock slew
  at tt is 147.3 ps against 150 ps.
* Setup at ss leaves +0.101 ns at the output lane (run 51, `dce9797`).
  Release 1.4's rebuilds spread by 0.16 ns (+0.004 ns in run 42,
  `58b73da`; +0.090 ns in run 45, `0b13481`; -0.068 ns in run 46,
  `7954142`). Revision 2's repeat on this machine, but none was tried on
  another machine, or past global route at another thread count.
* The read pins of `u_tx_spectra` (south row, port 1) detour in global
  routing: 32 of 43 nets over 100 um, worst 708 um (run 51, `dce9797`,
  `make macro-detours`); the read meets timing.
* 71,966 synthesized cells (run 51, `dce9797`) against the plan's 38,000.
* In capture cycles (`scan_en` low, `test_mode` high) the SRAMs are still
  accessed as in `func`; that is left to the pattern generator.
* The bench's `scan_shift` run does not read the output lane from the rise
  of `test_mode` to `rst_n`, since the chains shift there at gate level;
  only the SRAM-select check covers that window.
* Two mutants of the new gate windows (the weight window's count and the
  source gate's issue term) are caught only by the project's extra bench,
  not by the locked testbench, so the release run, which counts the
  locked bench alone, gave 28 of 30 (at least 85%) and 17 of 20 in its
  control draw (run 51's release run, `dce9797`).
* Leaf drivers were not downsized (review finding P2), and the lanes'
  FIFO storage is not gated; neither is needed for the power goal.
* The tree's balance step added 692 delay buffers (run 51, `dce9797`;
  275 for release 1.4 in run 43, `cc43843`), most behind the new gates,
  and gates over spread register groups clone into many small leaves.
  Neither was optimized.
* `runs/signoff.csv` holds run 51's `im2c` rows (`dce9797`) and still
  release 1.4's `im2c_eco1` rows (run 45, `0b13481`), as sign-off left
  them; the level is retired.
