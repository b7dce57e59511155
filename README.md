# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![Placed im2c, run 05](runs/img/placed.png)

The design is **not signed off**. It is placed on its floorplan at
90 MHz, but placed setup timing at the slow corner still misses by
2.37 ns, and the clock trees, routing and a full sign-off run are still
open (see *Status*).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | bench `test=workload`, commit `a266421` |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6` |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | bench `test=workload`, commit `a266421` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | bench `test=workload`, commit `a266421` |
| Function checks (`signoff --only lock,design,bench,mutants`) | pass | pass; mutants 29 of 30 and 18 of 20 | `make test-function`, commit `a266421` |
| Setup WNS at ss, placed, `func` | within 5% of 11.111 ns (-0.55 ns) | **-2.37 ns** (TNS -294 ns), ideal clocks | run 05, commit `5228c89` |
| Hold WNS at ff, placed | 0 | +0.165 ns, ideal clocks | run 05 |
| Utilization, core less keep-out | 45% | 47.7% after scan stitching, **52.7%** after repair | CI flow and run 05 |
| Placed cells | about 38,000 (estimate) | **64,789** | run 05 |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | **4.09 ns, 0.94 ns** at ss (placement parasitics, first trial) | run 04 |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | 0.49 ns, 0.06 ns at ss (first trial) | run 04 |
| Output data-to-clock skew | within 0.6 ns | -0.22 to +0.17 ns at ss (first trial) | run 04 |
| Sign-off, both modes, both corners | SIGNOFF PASS | not run | |
| Static IR drop | 3% per rail | not run | |

Figures marked as first trials use placement parasitics and have not been
repeated on a routed database. Timing through the SRAMs rests on their
typical-only Liberty with a 10% derate, so those paths are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `im2c_pkg.sv` holds the schedule and fixed-point constants |
| `tb/` | self-checking top-level testbench (eleven runs) |
| `model/` | fixed-point reference model and the LTE uplink waveform generator |
| `tests/` | model tests, unit testbenches (`tests/unit/`), gate-level scan and reset simulations (`tests/gate/`), test inputs (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow for Yosys and OpenROAD: `flow/lib/` procedures, `flow/im2c/` stage scripts |
| `scripts/` | the project's own checks: floorplan and scan settings, core clock, lane clocks, output skew |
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
| `make cts`, `make grt`, `make drt`, `make fill`, `make final` | clock trees, global and detailed route, fill, final database and GDS |
| `make check-scan`, `make check-xreset` | scan shift through every chain, and the four-state reset simulation, on a netlist of the flow |
| `make measure`, `make signoff` | the project's clock and skew measurements; the full sign-off run followed by them |

`build/` is the flow's output folder. Set `THREADS` to pin the thread
count of OpenROAD (default 4).

## Status

Closed:

* specification, interface and review table (`doc/`);
* reference model reaching 31.4 dB at block 24, with vectors;
* RTL of all six units at full size (`LOG2N` = 8), each with a unit
  testbench, and the top-level testbench passing all eleven runs;
* flow through placement on the designed floorplan with scan inserted,
  and CI (`make ci`, about 9 minutes on a clean checkout).

Open:

* placed setup timing at ss: the first stages of the complex multipliers
  miss by up to 2.37 ns, about half of it in operand wires across widely
  spread multipliers (run 06);
* the cell count, about 65,000 placed against the plan's estimate of
  38,000 (*Sizing* in the specification);
* clock trees (first trial 0.09 ns over the core_clk insertion limit and
  0.14 ns over its skew at ss), global route without overflow, detailed
  route, GDS and the full sign-off run in both modes;
* the project's own lane, clock and skew measurements on a routed database
  (the scripts exist and fail on their bad inputs), the scan shift and
  four-state reset simulations on the final netlist (they pass on the
  placed and synthesized netlists);
* RTL freeze and the fixed outline.
