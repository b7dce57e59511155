# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

Revision 3 is the current design. T1 reads each window point ahead of
any new sample that can overwrite it, also across a transmit lane reset,
and an adaptation reset is taken at frame starts, so the block under way
either finishes its T2 on the old weights and drops its update, or reads
zero weights and keeps it (*Memory ports by slot* and *Slot table* in the
[specification](doc/plan.rst), *Resets* in the
[interface](doc/interface.rst)). Each top buffer of the core_clk tree has
a root of its own at the pin, and the ECO round runs a second setup repair
on what sizing leaves short. It is signed off as one level, `im2c`.

![Revision 3 as routed in run 55, flops coloured by unit](runs/img/routed_by_unit_run55.png)

*Revision 3, run 55 (`6d61cf7`). Each unit's flops, macros and clock gates
are in its colour: `u_fft` green, `u_bin_proc` yellow, `u_envelope` cyan,
`u_align` magenta, `u_constraint` red, `u_config` dark green, the input
lanes orange, reset, clock forwarding and output flops blue. All other
logic is grey. The empty south-east corner is the keep-out.*

## State

Revision 3 is signed off. Run 54, one `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean clone of `9a3b750`, built it from an
empty folder to GDS and failed sign-off on setup alone (-0.093 ns on two
engine endpoints, 28 passed). The ECO round then gained its second setup
repair (`6d61cf7`), and run 55, `make signoff THREADS=8
SIGNOFF_ARGS=--record` at `6d61cf7` on a copy of run 54's build, rebuilt
the ECO round from fill to GDS and gave **SIGNOFF PASS im2c: 29 passed**,
the power goal included (142.72 mW against at most 150, estimate), with
`tb/pending` empty. In the same run `make measure`, the scan shift of the
final netlist with no SRAM selected in any shift cycle, its self-test and
the four-state reset passed. `signoff run signoff/im2c.toml --release` on that build (`make signoff-release`, its own `--out`) gave **SIGNOFF PASS im2c: 30 passed**, `record` included. `make handoff` and `make check-handoff` wrote and read back the views of its final database (15 files, 34 checks; the checkout dirty only by `runs/signoff.csv`), and `make lane-timing` wrote the [lane timing sheet](doc/lane_timing.rst) from it, with 0 misses.

Revision 3 is not a release, because no single run built its commit from
an empty folder: run 54 built every stage up to fill at `9a3b750`, whose
stage scripts equal `6d61cf7`'s up to fill, and run 55 the rest. The last
release is release 2.0 (commit `3d163a1`, run 51); release 1.4 (run 45,
`0b13481`) is built from its own commit (`5d41e3e`). Release 1.4's ECO 1
scripts, patches and sign-off files are kept in `eco/eco1/`, outside the
build and CI, and run at `0b13481` (`eco/README.rst`). The ECO round's
third antenna round, which release 2.0 needed, found nothing to repair in
runs 54 and 55 and stays in the flow.

| Level | Design | Build | Verdict |
|---|---|---|---|
| `im2c` | revision 3 | run 55 (`6d61cf7`, ECO round from fill on run 54's build) | SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed |
| `im2c` | revision 3 before the second setup repair | run 54 (`9a3b750`, from an empty folder) | SIGNOFF FAIL, 28 passed (setup -0.093 ns) |
| `im2c` | release 2.0 | run 51 (`dce9797`) | SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed |

## Targets and results

Release 2.0's figures are from run 51 (`dce9797`, one `make signoff
THREADS=8` from a clean clone). Revision 3's are from run 55 (`6d61cf7`,
the ECO round from fill on run 54's build, then sign-off, `make measure`
and the gate-level checks), unless a row names another run.

| Target | Specification | Release 2.0, run 51 (`dce9797`) | Revision 3, run 55 (`6d61cf7`) | Source |
|---|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | 31.4 dB | sign-off `bench` |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96), `3cfd5e6` | same model and figures (`3cfd5e6`; CI on `6d61cf7`) | `tests/test_model.py` in CI |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | 11.719 | sign-off `bench` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | 2,941 | sign-off `bench` |
| Function checks | pass, coverage 90% | pass; lines 99.82%, branches 99.75%; mutants 30 of 30, control 19 of 20; locked bench alone in the release run 28 of 30, 17 of 20 | pass; lines 99.56%, branches 99.50%; mutants 30 of 30, control 19 of 20; locked bench alone in the release run 28 of 30, 17 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Window and adaptation reset faults | none at the ports | four at the ports (the unit tests of `ad7e1da` fail on its RTL) | each mended, with a unit test that fails on release 2.0's RTL (`ad7e1da`) | `make test-units` |
| Power at tt on the workload | at most 150 mW | 138.82 mW (estimate) | **142.72 mW** (estimate) | sign-off `power`, `goals` |
| Setup WNS at ss, `func` | 0 | +0.101 ns (`out_data[17]`) | +0.032 ns (`u_bin_proc.u_source_product`); output lane +0.075 ns | sign-off `slack` |
| Hold WNS, `func` and `shift` | 0 | +0.042 ns | +0.006 ns (engine stage 2 delay line, ff) | sign-off `slack` |
| Output setup and hold; timing in `shift` | 0 | met at every corner | met at every corner | sign-off `slack` |
| SRAM selects low in scan shift | 0 cycles | **0** of 3,384; a select tied past `scan_en` fails with 1,021 | **0** of 3,404; a select tied past `scan_en` fails with 1,285 | `make check-scan`, `check-scan-selects-selftest` |
| Routed wires in the keep-out | none | none of 571,910 segments and 604,600 vias (`5743b45` on run 51's database) | none of 575,190 segments and 607,523 vias | `make check-keepout-wires` |
| Utilization, core less keep-out | 45% | 44.4% routed | 44.4% routed | `make measure` |
| Placed cells | about 38,000 (estimate) | 71,966 synthesized, 69,436 without buffers and ties; 86,766 placed | 71,999 synthesized, 69,435 without buffers and ties; 87,040 placed | sign-off `size`, `placement` |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | 3.964, 0.583 ns at ss; 1.457, 0.208 ns at ff | **3.719**, 0.552 ns at ss; 1.397, 0.203 ns at ff | `make measure` |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | at most 0.397, 0.019 ns at ss; 0.161, 0.012 ns at ff | at most 0.398, 0.017 ns at ss; 0.162, 0.010 ns at ff | `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.215 to -0.118 ns at ss, -0.138 to -0.116 ns at ff | -0.209 to -0.091 ns at ss, -0.134 to -0.108 ns at ff | `make measure` |
| Port register skew at ss, clock slew at tt | 0.5 ns (func), 1.2 ns (shift); 150 ps | 0.113, 0.368 ns; 147.3 ps | 0.162, 0.416 ns; 145.9 ps | sign-off `clocks` |
| Slew and capacitance | Liberty and SDC limits | met, both modes | met, both modes | sign-off `electrical` |
| Router violations, antenna nets | 0 | 0, 0 | 0, 0 | sign-off `routing`, `antenna` |
| DRC, LVS, gatesim, equiv, rtl, crossings | pass | pass | pass (SRAMs are black boxes to DRC and LVS) | sign-off |
| IR drop | 3% per rail | 0.42% (estimate) | 0.44% (estimate) | sign-off `ir` |
| Scan shift, four-state reset, final netlist | pass | 8 chains, 10,543 flops; 35 output bits known | 8 chains, 10,600 flops; 35 output bits known | `make check-scan`, `make check-xreset` |
| Die area | locked outline | 2,904.9 x 1,947.5 um | same | sign-off `placement` |
| Two clean builds equal | equal, or the stage that differs | runs 48 and 51 equal through fill, runs 50 and 51 through GDS; run 52 (four threads) equal through global route | runs 53 and 54 equal through detailed placement (their tree scripts differ); run 55 is run 54's build from fill | `scripts/compare_builds.py` |
| Hand-off views, read back | every view | 15 files, 34 checks (run 51, `dce9797`) | 15 files, 34 checks (run 55, `6d61cf7`) | `make handoff`, `make check-handoff` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | **SIGNOFF PASS**, 29 passed | `make signoff` |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those paths are estimates. So are the power and the IR drop,
which take for each SRAM its Liberty power plus the 4 mW of `macro_mw` in
the limits.

## Power

Sign-off's power at tt on the bench's workload, by component (estimates,
since the SRAMs have a typical model only and carry the specification's
4 mW each, 28 mW in all):

| Component | Release 2.0, run 51 (`dce9797`) | Revision 3, run 54 (`9a3b750`) | Revision 3, run 55 (`6d61cf7`) |
|---|---|---|---|
| Clock network | 31.22 mW | 36.00 mW | 35.99 mW |
| Sequential | 36.94 mW | 37.12 mW | 37.12 mW |
| Combinational | 34.06 mW | 33.01 mW | 33.02 mW |
| Macros (28 mW assumed) | 36.59 mW | 36.60 mW | 36.60 mW |
| Total | 138.82 mW | 142.72 mW | **142.72 mW** |

The clock network rose by 4.8 mW from release 2.0, because revision 3's
tree, with a root per top buffer, balances its leaves with 1,591 delay
buffers against release 2.0's 692 (run 54, `9a3b750`; run 51, `dce9797`). The budget per part
and each gate's duty are in the [specification](doc/plan.rst), *Power
budget* (release 2.0's figures).

## How a rebuild repeats

Clean builds at eight threads on this machine repeat. Release 2.0's runs
48 and 51 (`1970797`, `dce9797`) match up to fill byte for byte, and runs
50 and 51 through GDS; run 52 (`3705f4c`) at four threads equals run 51
through global route (`scripts/compare_builds.py`, the records of runs 49,
51 and 52). Revision 3's runs 53 (`ad7e1da`) and 54 (`9a3b750`) match byte
for byte through detailed placement; their tree scripts differ, so the
tree and later stages do. The four-thread tree trial on run 53's
placement gave the same latest leaf and delay buffer count as run 54's
tree at eight threads. Run 55 reran the ECO round from run 54's fill
database. No rebuild on another machine was run, and no clean run of
`6d61cf7` from an empty folder.

## Exit criteria

| Criterion | State for revision 3 | Shown by |
|---|---|---|
| 1. Sign-off passes in both modes at both corners | met | sign-off of run 55 (`6d61cf7`) and its release run |
| 2. Model and RTL reach 20 dB of IM2 suppression within 24 blocks | met, 31.4 dB at block 24 | `tests/test_model.py` (`3cfd5e6`); sign-off `bench` of run 55 (`6d61cf7`) |
| 3. Lane capture skew, forwarded-clock insertion and output data-to-clock skew meet their targets at both corners on the routed database | met | `make measure` in run 55 (`6d61cf7`) |
| 4. Routed database, GDS, constraints and lane timing sheet handed over, with 1 to 3 holding on one clean build | views written and read back from run 55's build; not one clean build (runs 54 and 55) | `make handoff`, `make check-handoff`, `make lane-timing` on run 55's build (`6d61cf7`) |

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
in `signoff/` and run records in `runs/`. `eco/` keeps release 1.4's
retired ECO 1, which runs at its own commit and nowhere else. The [specification](doc/plan.rst)
and the [integration notes](doc/integration.rst) are in `doc/`.


## Closed and open

Closed in revision 3:

* T1 reads window point 0 six cycles after the window's last write, four
  cycles ahead of the earliest write of the next block's first sample
  (`ad7e1da`; unit test "seven-slot gap at a block edge", 6 errors on
  release 2.0's RTL).
* A transmit lane reset under a running T1 keeps the half that T1 reads
  first, and leaves the first window's zeroing to the next block
  (`ad7e1da`; unit tests "transmit lane reset after a period start" and
  "under the first T1 after a clear", 748 and 907 errors on release 2.0).
* An adaptation reset keeps the running block's update until its T2
  starts, and that T2 reads zero weights; a reset in the cycle of a frame
  start counts as before it (`ad7e1da`; `im2c_fft_sequencer` unit test, 39
  frame errors on release 2.0; `im2c_bin_proc` and `im2c_fft` unit tests).
* core_clk insertion: 3.719 ns at ss against 4.0 ns (run 55, `6d61cf7`),
  0.28 ns of margin against release 2.0's 36 ps, from a root per top
  buffer (`9a3b750`, run 53's record).
* Setup: the ECO round's second repair took run 54's -0.093 ns to +0.032
  ns (run 55, `6d61cf7`).
* The interface states the lanes' slots after `rst_n` and after a lane
  reset, a stopped `core_clk`, lane pauses, `STATUS.paired`, what a
  disturbance discards, the adaptation reset's timing, `adapt_enable` and
  a packet's entry into the core domain (`2d94c72`).

Open, with what stands against each:

* Revision 3 is not a release: no single run built `6d61cf7` from an
  empty folder (runs 54 and 55).
* Hold at ff leaves +0.006 ns on an engine stage 2 delay line, and setup
  at ss +0.032 ns in the bin processor's source product (run 55,
  `6d61cf7`). Clock slew at tt is 145.9 ps against 150 ps.
* Power rose to 142.72 mW (run 55, `6d61cf7`, estimate), 7.3 mW under the
  goal, with 1,591 balance delay buffers in the tree (run 54, `9a3b750`;
  release 2.0: 692, run 51, `dce9797`). Neither
  count was optimized.
* The T2 zero-weight branch of the bin processor
  (`rtl/im2c_bin_proc.sv`, the W operand forced to zero) is reached by no
  bench run at the ports: the locked testbench's adaptation reset comes
  after T2, so line coverage fell to 99.56% (run 55, `6d61cf7`). The unit tests
  cover it.
* A control mutant that keeps the two older block flags through a
  mid-period adaptation reset survives the benches (run 55's draw, `6d61cf7`,
  19 of 20): the next period's T5 clears the weights and T2 reads zeros, so the
  update it leaves in flight never reaches an output. The sequencer's unit
  test catches it.
* Receive-lane resets during a running T2 were not traced for the same
  cause as the transmit clear (a clear under a running reader).
* The read pins of `u_tx_spectra` (south row, port 1) detour in global
  routing: 32 of 43 nets over 100 um, worst 721 um (`make macro-detours`
  on run 55's global-route database, run 54's build); the read meets
  timing.
* 71,999 synthesized cells (run 55, `6d61cf7`) against the plan's 38,000.
* In capture cycles (`scan_en` low, `test_mode` high) the SRAMs are still
  accessed as in `func`; that is left to the pattern generator.
* The bench's `scan_shift` run does not read the output lane from the rise
  of `test_mode` to `rst_n`, since the chains shift there at gate level;
  only the SRAM-select check covers that window.
* Two mutants of the gate windows are caught only by the project's extra
  bench, not by the locked testbench, so a release run counts fewer
  (release 2.0's release run on run 51, `dce9797`: 28 of 30, 17 of 20).
  Run 55's release run (`6d61cf7`) gave the same counts.
* Leaf drivers were not downsized (review finding P2), and the lanes'
  FIFO storage is not gated.
* `runs/signoff.csv` holds run 55's `im2c` rows and release 1.4's
  `im2c_eco1` rows (run 45, `0b13481`), as sign-off left them.

CI (`make ci`) passed with an empty HOME on `6d61cf7` in 782 s, with run
55's release run beside it on the machine, and on `e14f4db` in 806 s; the
later commits change the README only.
