# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![im2c as routed in run 36, cells coloured by unit](runs/img/routed_by_unit_run36.png)

The design is **not signed off**. Run 36 built every stage from a clean
checkout of commit `ea80ca6` to GDS with `make signoff`, on one commit and
without a stop, ECO round and its antenna round included, and the full
sign-off ran on its build in both modes at all corners: SIGNOFF FAIL, 26
checks passed; a second sign-off run on the same build at `8004e64`,
whose `signoff/pending` has rows for every miss, gave SIGNOFF OPEN with the
same figures. Setup at ss misses by 0.019 ns on 1 of 21,761 endpoints (the
half-cycle SRAM read; -0.128 ns in run 30, `7690b12`), one flop input misses the slew
limit (1.046 ns) and one SRAM read pin its capacitance limit (28.25 fF
against 27.56 fF) at ss, and 20 nets break the antenna rule (51 in run 30, `7690b12`).
Clock slew now passes. The run's own verdict was FAIL, not OPEN, because
`signoff/pending` at `ea80ca6` had no row for the two electrical pins.
DRC, LVS, IR drop, hold, shift timing, the lanes and every project
measurement meet their targets (run 36, `ea80ca6`). Release 1.2 (commit `879a04c`, built
by run 30) is the last release.

## Targets and results

All figures come from run 36 (`runs/36_clean_run.rst`): `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone of commit `ea80ca6`, the
sign-off run inside it, which wrote `runs/signoff.csv`, and the project's
measurements after it. Where a row names run 30 (`7690b12`), the figure is
the older one, kept for comparison.

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | sign-off of run 36 (`ea80ca6`); `bench`, workload run |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6`; the test runs in CI |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | sign-off of run 36 (`ea80ca6`); `bench` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | sign-off of run 36 (`ea80ca6`); `bench` |
| Function checks (`signoff --only lock,design,bench,mutants,coverage`) | pass, coverage 90% | pass; sign-off lists three surviving mutants (an inverted clock-gate clock, a write enable never reset, a stuck issue term), not examined again for this run | sign-off of run 36 (`ea80ca6`) |
| Setup WNS at ss, routed, `func` (sign-off) | 0 | **-0.019 ns**, 1 endpoint (`u_tx_spectra` `dout1[13]` into `spectra_read_data[13]`); run 30 (`7690b12`): -0.128 ns on 2 | sign-off of run 36 (`ea80ca6`) |
| Output setup and hold, routed (sign-off) | 0 | met | sign-off of run 36 (`ea80ca6`) |
| Hold WNS, routed, `func` and `shift` (sign-off) | 0 | met, +0.053 ns | sign-off of run 36 (`ea80ca6`) |
| Timing in `shift` (sign-off) | 0 | met, setup and hold at all corners | sign-off of run 36 (`ea80ca6`) |
| Utilization, core less keep-out | 45% | 44.4% routed | run 36 (`ea80ca6`), `make measure` |
| Placed cells | about 38,000 (estimate) | **72,688** synthesized | sign-off of run 36 (`ea80ca6`) |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | 3.936 ns, 0.681 ns at ss; 1.452, 0.212 ns at ff | run 36 (`ea80ca6`), `make measure` on sign-off parasitics |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | tx 0.382, 0.014 ns and rx 0.394, 0.017 ns at ss; tx 0.155, 0.010 ns and rx 0.160, 0.011 ns at ff | run 36 (`ea80ca6`), `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.201 to -0.111 ns at ss, -0.131 to -0.114 ns at ff | run 36 (`ea80ca6`), `make measure` |
| Lane port skew and clock slew at tt (sign-off `clocks`) | 0.5 ns (func), 1.2 ns (shift); 150 ps | met (run 30, `7690b12`: one receive-domain flop at 304 ps) | sign-off of run 36 (`ea80ca6`) |
| Slew and capacitance (sign-off `electrical`) | Liberty and SDC limits | **1 slew pin** (`u_bin_proc.update_index[5][4]/D`, 1.046 ns at ss) and **1 capacitance pin** (`u_tx_spectra` `dout1[1]`, 28.25 fF against 27.56 fF at ss), in both modes; run 30 (`7690b12`): 38 slew pins, capacitance met | sign-off of run 36 (`ea80ca6`) |
| Global route overflow | 0 | 0 | run 36 (`ea80ca6`) |
| Router violations after detailed route and ECO route | 0 | 0 | run 36 (`ea80ca6`) |
| Antenna rule (sign-off `antenna`) | 0 nets | **20** nets, none into an SRAM pin (run 30, `7690b12`: 51) | sign-off of run 36 (`ea80ca6`) |
| DRC deck, LVS, IR drop, gatesim, equiv, rtl, crossings | pass | pass (the SRAMs are black boxes to DRC and LVS); IR drop 0.47% (8.5 mV, estimate) | sign-off of run 36 (`ea80ca6`) |
| Power at 90 MHz on the workload | recorded | 171.2 mW (estimate, see below) | run 36 (`ea80ca6`), `runs/signoff.csv` |
| Scan shift on the final netlist, four-state reset | pass | 8 chains, 10,508 flops, no bit wrong; 35 output bits known in 413 samples | run 36 (`ea80ca6`), `make check-scan`, `make check-xreset` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF OPEN** (not signed off): 26 checks pass; `slack`, `electrical` and `antenna` open, misses in `signoff/pending`. The run's own sign-off at `ea80ca6` gave SIGNOFF FAIL on the same figures, since its `signoff/pending` had no row for the electrical pins | second `signoff run --record` on run 36's build at `8004e64` |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, so those paths are estimates; the setup miss of run 36 is one of
them. The power and the IR drop are estimates too: sign-off takes for each
SRAM its Liberty power and the 4 mW of `macro_mw` in the specification's
limits (`signoff/im2c.limits.toml`). Timing figures from sign-off are one
corner a session on its own extraction. The flow's own reports, with both
corners loaded, show the output lane about 3 ns worse than it is.

## Exit criteria

| Criterion | State | Shown by |
|---|---|---|
| 1. Sign-off passes in both modes at both corners | not met: setup at ss (1 endpoint), one slew and one capacitance pin, antennas | sign-off of run 36 (`ea80ca6`), `signoff/pending` |
| 2. Model and RTL reach 20 dB of IM2 suppression within 24 blocks | met, 31.4 dB at block 24 | `tests/test_model.py` (commit `3cfd5e6`); sign-off of run 36 (`ea80ca6`) (`bench`) |
| 3. Lane capture skew, forwarded-clock insertion and output data-to-clock skew meet their targets at both corners on the routed database | met | run 36 (`ea80ca6`), `make measure` |
| 4. Routed database, GDS, constraints and lane timing sheet handed over, with 1 to 3 holding on one clean build | views built and read back from run 30 (`7690b12`) (`make handoff`, `make check-handoff`, manifest at `879a04c`), `doc/lane_timing.rst` from run 30 (`7690b12`); 1 does not hold | run 30 (`7690b12`) |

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
  twenty a pin (antenna nets 308, 131, 51 in runs 25, 27 and 30);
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
The open items under *Status* are run 36's. No `signoff run --release`
was run on it.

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
* CI (`make ci`) on a clean checkout with an empty `HOME`: passed on a clean clone of `8004e64` in 11.6 minutes (696 s); the later commits change documents only;
* `make signoff` from a clean checkout to GDS on one commit without a stop,
  ECO and antenna rounds included (run 36, `ea80ca6`), and the full
  sign-off in it: 26 checks pass, LVS, DRC, clocks, hold at every corner,
  shift timing and the lanes' port skew among them;
* the project's own measurements on the routed database at both corners
  (`make measure`), core_clk insertion included (3.936 ns at ss), the scan
  shift through all eight chains and the four-state reset on the final
  netlist, all on run 36 (`ea80ca6`);
* the hand-off views (`make handoff`), read back by `make
  check-handoff`, and the lane timing sheet (`doc/lane_timing.rst`), from
  run 30 (`7690b12`; hand-off manifest at `879a04c`); not built again from
  run 36.

Open (each sign-off miss has its row in `signoff/pending`; figures from
the sign-off of run 36, `ea80ca6`):

* setup at ss, -0.019 ns on 1 endpoint: the half-cycle read of
  `u_tx_spectra` (the SRAM is clocked on the falling edge) into
  `spectra_read_data[13]`. Traced in run 31: the global router takes every
  vertical edge out of the grid cells that a macro touches, the upward
  edges of the row that holds the south macros' top 0.8 um among them, so
  the read nets leave the top-edge pins only past the macro's ends, and
  repair buffers the detour (32 of 43 port 1 nets over 100 um, `make
  macro-detours`, run 31 at `c4c0dab` and run 36 at `ea80ca6`). With the row 1.1 um lower the first
  global route was straight, but moved from the floorplan on it gave a
  placement whose core_clk tree came 0.36 ns later (run 33, `2f28d24`), and moved at
  global route the router stopped on GRT-0183 in repair (run 35, `e53f438`); neither
  is in the flow;
* one slew pin (a flop input, 1.046 ns) and one capacitance pin (an SRAM
  read pin on a detoured net, 28.25 fF against 27.56 fF) at ss; the 38
  slew pins of run 30 (`7690b12`) on diode nets are gone, since the ECO antenna round
  now repairs the diode nets' drivers;
* antennas, 20 nets (51 in run 30, `7690b12`), none into an SRAM pin since the
  antenna round puts a buffer at pins that need more than twenty diodes;
  met1 pieces into logic inputs and met3 and met4 wires a little over
  their diode-raised limits remain;
* the cell count, 72,688 synthesized (run 36, `ea80ca6`) against the
  plan's 38,000; the sign-off size check (synthesized cells against 1.5
  times the limit) passes;
* the integration notes (`doc/integration.rst`) give run 30's clock, IR
  drop, output-lane and open-item figures; their keep-out figures are
  still run 18's (`4b58a35`), not measured again.
