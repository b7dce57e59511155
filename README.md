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

The design is **not signed off**. It is placed on its 45% outline at
90 MHz with its clock trees built and global route free of overflow, but
no detailed route, GDS or full sign-off run exists yet: in the last full
pass (run 12) antenna repair on the global routes inserted some 40,000
diodes and stopped the stage (see *Status*).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | bench `test=workload`, commit `a266421` |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6` |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | bench `test=workload`, commit `a266421` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | bench `test=workload`, commit `a266421` |
| Function checks (`signoff --only lock,design,bench,mutants,coverage`) | pass, coverage 90% | pass; mutants 29 of 30 and 18 of 20; coverage 99.6% lines, 99.0% branches | `make test-function`, commit `a266421`; coverage commit `37afb8a` |
| Setup WNS at ss, placed, `func`, core_clk | within 5% of 11.111 ns (-0.55 ns) | -0.31 ns (run 10), **-0.67 ns** (run 12), ideal clocks | runs 10 and 12, commits `cab691b`, `2a96b47` |
| Setup WNS at ss after the clock tree, core_clk | 0 | -0.17 ns, placement parasitics | run 12 |
| Hold WNS at ff, placed | 0 | +0.166 ns, ideal clocks | run 12 |
| Utilization, core less keep-out | 45% | 43.9% placed | run 10 (floorplan check) |
| Placed cells | about 38,000 (estimate) | **84,325** (72,041 synthesized) | run 12; *Sizing* in the specification |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | **4.68 ns**, 0.51 ns at ss; 1.93, 0.23 ns at ff (placement parasitics) | run 12 |
| Global route overflow | 0 | 0 before antenna repair | run 12 |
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
| `make cts`, `make grt`, `make drt`, `make fill`, `make eco`, `make final` | clock trees, global and detailed route, fill, an ECO round on the routed database, final database and GDS |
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
  and CI (`make ci`, about 9 minutes on a clean checkout, coverage
  included);
* the sign-off logic checks size, structure, crossings, equiv and gatesim
  pass on run 10's tree database, with the crossing schemes listed in
  `signoff/im2c.toml`.

Open:

* detailed route, GDS and the full sign-off run in both modes. Run 12
  reached global route without overflow; antenna repair on the global
  routes then filled the design with diodes (GRT-0232). The flow now
  repairs antennas after detailed routing only; that flow has not run yet;
* placed setup at ss, -0.67 ns in run 12 against -0.55 ns (-0.31 ns in
  run 10 with the same settings), the bin processor's and twiddle
  multipliers' first stages;
* core_clk insertion at ss, 4.68 ns against 4.0 ns; skew meets its target
  at both corners (placement parasitics). The tree is about seven cells
  deep and its farthest flops some 3 mm from the north pin (run 11);
* the cell count, about 84,000 placed against the plan's 38,000 and above
  the 76,000 that the locked limits name as twice the plan; the sign-off
  size check (synthesized cells against 1.5 times that) passes;
* the sign-off rtl check failed on run 12's netlist generation (delay-line
  flops renamed by synthesis); commit `73a3b80` fixes the names and the
  check passed on its floorplan database, but no full run has used it;
* the ECO stage (`make eco`) is written and has not run;
* the project's own lane, clock and skew measurements on a routed database,
  and the scan and reset simulations on a final netlist;
* RTL freeze and the outline fixed on the routed cell area.
