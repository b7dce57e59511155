# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![Routed im2c, run 14](runs/img/routed_run14.png)

The design is **not signed off**. Run 14 took the frozen RTL through
clock trees, routing and GDS on the fixed outline and through a full
`signoff run` in both modes at all corners: the verdict is SIGNOFF FAIL,
and every miss stands in `signoff/pending` with its figure and cause.
The main ones are setup at ss (-1.10 ns), an unbuffered scan enable, the
lane clocks' port skew and 2,949 nets over the antenna rule (see
*Status*).

## Targets and results

Run 14 is the flow of commit `23bc247` (`make final ECO=0`, no ECO round)
on run 13's placement; its sign-off figures come from
`signoff run signoff/im2c.toml -D build=build/r14`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | bench `test=workload`, commit `a266421` |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6` |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | bench `test=workload`, commit `a266421` |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | bench `test=workload`, commit `a266421` |
| Function checks (`signoff --only lock,design,bench,mutants,coverage`) | pass, coverage 90% | pass; mutants 29 of 30 and 18 of 20; coverage 99.6% lines, 99.0% branches | `make test-function`, commit `a266421`; all five pass again in run 14's sign-off run |
| Setup WNS at ss, placed, `func`, core_clk | within 5% of 11.111 ns (-0.55 ns) | -0.49 ns, ideal clocks | run 13, commit `45b559a` |
| Setup WNS at ss, routed, `func` (sign-off) | 0 | **-1.10 ns**, 261 endpoints | run 14, sign-off `slack` |
| Output setup at ss, routed (sign-off) | 0 | **-0.22 ns**, 10 of 26 ports | run 14, sign-off `slack` |
| Hold WNS at ff, routed, `func` (sign-off) | 0 | **-0.004 ns**, 1 endpoint | run 14, sign-off `slack` |
| Timing in `shift` (sign-off) | 0 | **-21.6 ns** setup, **-1.42 ns** hold at ss | run 14, sign-off `slack` |
| Utilization, core less keep-out | 45% | 44.1% after the tree (run 13), 44.6% routed (run 14) | `make check-utilization` |
| Placed cells | about 38,000 (estimate) | **82,688** placed (run 13), 85,282 routed (run 14), 72,138 synthesized | *Sizing* in the specification |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | **4.56 ns**, 0.66 ns at ss; 1.62, 0.23 ns at ff | run 14, `make measure` on sign-off parasitics |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | tx 0.45, 0.05 ns and rx 0.47, 0.05 ns at ss; 0.18/0.03 and 0.19/0.03 ns at ff | run 14, `make measure` |
| Output data-to-clock skew | within 0.6 ns | -0.19 to +0.20 ns at ss, -0.14 to -0.01 ns at ff | run 14, `make measure` |
| Lane port skew (sign-off `clocks`) | 0.5 ns | **1.65 ns** (rx_fclk), **1.20 ns** (tx_fclk) at ss | run 14 |
| Global route overflow | 0 | 0 | runs 13 and 14 |
| Router violations after detailed route | 0 | **2** (1 in sign-off `routing`, at the keep-out edge) | run 14 |
| Antenna rule (sign-off `antenna`) | 0 nets | **2,949** nets | run 14 |
| DRC deck, LVS, IR drop, gatesim, equiv, rtl, crossings | pass | pass (the SRAMs are black boxes to DRC and LVS) | run 14 sign-off run |
| Power at 90 MHz on the workload | recorded | 196.6 mW (estimate: the SRAMs' power is Liberty's only) | run 14, `runs/signoff.csv` |
| Scan shift on the final netlist, four-state reset | pass | 8 chains, 10,508 flops; 35 output bits known | run 14, `make check-scan`, `make check-xreset` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF FAIL**, misses in `signoff/pending` | run 14 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, and their power on what Liberty states, so those paths, the power
and the IR drop are estimates. Timing figures from sign-off are one corner
a session on its own extraction; the flow's own reports, with both corners
loaded, show the output lane about 3 ns worse than it is.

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
| `make final ECO=0` | final database and GDS from fill, without the ECO round |
| `make report-lanes` | the lanes' setup and hold paths at each corner, one corner a session |
| `make check-scan`, `make check-xreset` | scan shift through every chain, and the four-state reset simulation, on a netlist of the flow |
| `make measure`, `make signoff` | the project's clock and skew measurements; the full sign-off run followed by them |

`build/` is the flow's output folder. Set `THREADS` to pin the thread
count of OpenROAD (default 4).

## Status

The RTL is frozen at commit `d99672b`, and the outline is fixed with it
(*RTL freeze and outline* in the specification).

Closed:

* specification, interface and review table (`doc/`);
* reference model reaching 31.4 dB at block 24, with vectors;
* RTL of all six units at full size (`LOG2N` = 8), each with a unit
  testbench, and the top-level testbench passing all eleven runs;
* flow through placement on the designed floorplan with scan inserted,
  placed setup at ss within 5% of the period (run 13), and CI (`make ci`,
  about 9 minutes on a clean checkout, coverage included);
* a first full pass to GDS (run 14) and a full sign-off run on it. The
  sign-off checks lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
  drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals
  pass; its main figures are in `runs/signoff.csv`, written by
  `signoff run --record`;
* the project's own measurements on the routed database at both corners
  (`make measure`), the scan shift through all eight chains and the
  four-state reset on the final netlist.

Open (each sign-off miss has its row in `signoff/pending`):

* setup at ss after routing, -1.10 ns over 261 endpoints in the
  multipliers' cones; run 14 was made without an ECO round (`ECO=0`),
  and the ECO stage (`make eco`) stops on RSZ-0074 in setup repair on
  that database, cause not yet found (run 14 record);
* the output lane: setup at ss misses by 0.22 ns, since placement put a
  repair buffer ahead of the port buffer; skew meets its target;
* the scan enable reaches the clock gate clones, made after the tree,
  unbuffered: 5.6 pF and a 38.9 ns slew, which fails shift setup and the
  slew and capacitance limits; scan_en and the 16 scan data ports also
  have no port buffer; shift hold misses by 1.42 ns between the
  lane domains and the core synchronizers;
* the lane clocks' port skew: the capture flops' own buffer at the pin
  clocks them 1.2 to 1.6 ns ahead of each lane domain's mean arrival;
  clock slew at tt is 557 ps on 759 pins against 150 ps;
* antennas: 2,949 nets over the rule. Diodes inserted after detailed
  routing undid the route in runs 13 and 14; they have to go in before it;
* one router violation at the keep-out edge, where the rows end at the
  keep-out's routing blockage;
* core_clk insertion at ss, 4.56 ns against 4.0 ns; skew meets its target
  at both corners;
* the cell count, 82,688 placed against the plan's 38,000 and above the
  76,000 that the locked limits name as twice the plan; the sign-off size
  check (synthesized cells against 1.5 times that) passes;
* `make signoff` has not yet run in one piece from a clean checkout: run
  14 reused run 13's placement, and its stages ran with 4 and 14 threads.
