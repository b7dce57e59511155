# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![Placed im2c](runs/img/placed.png)

The design is **not signed off**. It is placed on its floorplan, and the
routed stages, the clock trees and a full sign-off run are still open
(see *Status*).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | bench `test=workload`, commit `6a9e7fa` |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6` |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | bench `test=workload`, commit `6a9e7fa` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | bench `test=workload`, commit `6a9e7fa` |
| Function checks (`signoff --only lock,design,bench`) | pass | pass | commit `1a4d852` |
| Setup WNS at ss, placed, `func` | within 5% of 11.111 ns (-0.55 ns) | see `runs/` | |
| Utilization | 45% | see `runs/` | |
| Sign-off, both modes, both corners | SIGNOFF PASS | not run | |
| core_clk skew and insertion | 0.8 ns, 4.0 ns | not built (no clock tree) | |
| Lane capture skew and insertion | 0.5 ns, 2.0 ns | not built | |
| Output data-to-clock skew | within 0.6 ns | not built | |
| Static IR drop | 3% per rail | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `im2c_pkg.sv` holds the schedule and fixed-point constants |
| `tb/` | self-checking top-level testbench (ten runs) |
| `model/` | fixed-point reference model and the LTE uplink waveform generator |
| `tests/` | model tests, unit testbenches (`tests/unit/`), generated test inputs (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow for Yosys and OpenROAD: `flow/lib/` procedures, `flow/im2c/` stage scripts |
| `scripts/` | the project's own floorplan and scan check |
| `signoff/` | sign-off configuration; `im2c.limits.toml` is the specification's locked part |
| `doc/` | specification, interface, design review |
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

`build/` is the flow's output folder. Set `THREADS` to pin the thread
count of OpenROAD (default 4).

## Status

Closed:

* specification, interface and review table (`doc/`);
* reference model reaching 31.4 dB at block 24, with vectors;
* RTL of all six units at full size (`LOG2N` = 8), each with a unit
  testbench, and the top-level testbench passing all ten runs;
* flow through placement on the designed floorplan with scan inserted.

Open:

* clock trees, routing, GDS and the full sign-off run in both modes;
* the project's own lane, clock, skew and utilization measurements on the
  routed database;
* RTL freeze and the fixed outline.
