# im2c: IM2 canceller for one LTE/NR receive chain

`im2c` removes transmitter-leakage IM2 from the receive baseband of an FDD
transceiver. It squares the transmit envelope, adapts a 128-tap complex
filter once per 128-sample block in the frequency domain (overlap-save
block LMS on one shared 256-point transform engine), and subtracts the
replica from every receive sample at a constant latency. It runs at
7.68 Msps from a 90 MHz core clock, with two forwarded-clock DDR input
lanes and one forwarded-clock output lane, and is built flat in sky130hd
with seven SRAM macros, full scan and clock gating.

![Routed im2c, run 15](runs/img/routed_run15.png)

The design is **not signed off**. Run 15 rebuilt every stage from a
clean checkout to GDS with `make signoff` and ran the full sign-off in
both modes at all corners: the verdict is SIGNOFF FAIL. Shift timing,
hold, the lanes' port skew, port buffers and routing now pass; the main
misses are setup at ss (-1.67 ns, -0.59 ns after an ECO round tried on
the same database), the output lane (-1.11 ns), slew and capacitance on
long flop-to-flop nets, 1,557 nets over the antenna rule and core_clk
insertion. Every miss stands in `signoff/pending` with its figure and
cause (see *Status*).

## Targets and results

Run 15 is `make signoff ECO=0 THREADS=8` in a fresh clone, finished at
commit `0d85cb5` (its record lists the commit of each stage); its
sign-off figures come from that `signoff run`, and `runs/signoff.csv`
from `signoff run --record` on the same database. Figures marked
*trial* come from later flow commits run on run 15's databases, not from
a routed `make signoff`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| IM2 suppression, block 24, RTL | at least 20 dB | 31.4 dB | bench `test=workload`, commit `a266421`; again in run 15's sign-off |
| IM2 suppression, block 24, model | at least 20 dB | 31.4 dB (lag 0), 31.8 dB (lag 96) | `tests/test_model.py`, commit `3cfd5e6` |
| Core cycles per cancelled sample | at most 11.72 | 11.719 | bench `test=workload`; run 15's sign-off |
| Capture-to-output latency | at most 3,200 cycles, constant | 2,941 (`D` + 4 or `D` + 5) | bench `test=workload`; run 15's sign-off |
| Function checks (`signoff --only lock,design,bench,mutants,coverage`) | pass, coverage 90% | pass; mutants 29 of 30 and 18 of 20; coverage 99.6% lines, 99.0% branches | run 15's sign-off |
| Setup WNS at ss, placed, `func`, core_clk | within 5% of 11.111 ns (-0.55 ns) | -0.41 ns, ideal clocks | run 15, `reports/3_3_place_dp.rpt` |
| Setup WNS at ss, routed, `func` (sign-off) | 0 | **-1.67 ns**, 255 endpoints; **-0.59 ns**, 143 endpoints after the ECO round (trial) | run 15; trial of `e79a46c` on run 15's fill database |
| Output setup, routed (sign-off) | 0 | **-1.11 ns** at ss, -0.48 at tt, -0.26 at ff | run 15; +0.09 ns at ss on the tree database with `8374e3d` (trial, placement parasitics) |
| Hold WNS at ff, routed, `func` (sign-off) | 0 | met | run 15 |
| Timing in `shift` (sign-off) | 0 | met, setup and hold at all corners | run 15 |
| Utilization, core less keep-out | 45% | 45.7% routed | run 15, `make measure` |
| Placed cells | about 38,000 (estimate) | **95,212** routed, 7,562 of them antenna diodes; 72,138 synthesized | run 15, sign-off figures |
| core_clk insertion, skew | 4.0 ns, 0.8 ns | **4.54 ns**, 0.55 ns at ss; 1.58, 0.17 ns at ff | run 15, `make measure` on sign-off parasitics |
| Lane insertion, capture skew | 2.0 ns, 0.5 ns | tx 0.42, 0.04 ns and rx 0.46, 0.05 ns at ss; 0.17/0.02 and 0.18/0.03 ns at ff | run 15, `make measure` |
| Output data-to-clock skew | within 0.6 ns | **0.66 to 1.10 ns** at ss, 0.14 to 0.31 ns at ff | run 15, `make measure` |
| Lane port skew (sign-off `clocks`) | 0.5 ns (func), 1.2 ns (shift) | met; capture flops listed under `[[timing.offset]]` | run 15 |
| Clock slew at tt (sign-off `clocks`) | 150 ps | **165 ps** on 56 pins (lane capture flops) | run 15 |
| Slew and capacitance (sign-off `electrical`) | Liberty and SDC limits | **2,429 pins** over 1 ns at ss, 55 over capacitance | run 15 |
| Global route overflow | 0 | 0 | run 15 |
| Router violations after detailed route | 0 | 0 | run 15 |
| Antenna rule (sign-off `antenna`) | 0 nets | **1,557** nets | run 15 |
| DRC deck, IR drop, gatesim, equiv, rtl, crossings | pass | pass (the SRAMs are black boxes to DRC) | run 15's sign-off |
| LVS | pass | pass, 11 of 11 (the SRAMs are black boxes); Magic crashed in the full run, passed alone | run 15, `signoff run --only lvs` on the same GDS |
| Power at 90 MHz on the workload | recorded | 209.2 mW (estimate: the SRAMs' power is Liberty's only) | run 15, `runs/signoff.csv` |
| Scan shift on the final netlist, four-state reset | pass | 8 chains, 10,508 flops; 35 output bits known | run 15, `make check-scan`, `make check-xreset` |
| Sign-off, both modes, all corners | SIGNOFF PASS | **SIGNOFF FAIL**, misses in `signoff/pending` | run 15 |

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate, and their power on what Liberty states, so those paths, the power
and the IR drop are estimates. Timing figures from sign-off are one corner
a session on its own extraction; the flow's own reports, with both corners
loaded, show the output lane about 3 ns worse than it is.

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
  testbench, and the top-level testbench passing all twelve runs;
* flow through placement on the designed floorplan with scan inserted,
  placed setup at ss within 5% of the period (run 13), and CI (`make ci`,
  about 9 minutes on a clean checkout, coverage included);
* a full rebuild from a clean checkout to GDS with `make signoff` (run
  15, 8 threads; its record lists the stage boundaries at which the run
  was taken up again on a later commit) and a full sign-off run on it.
  The checks lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
  drc, corners, parasitics, sdc, constrained, exceptions, goals and
  routing pass, lvs passes when run alone on the same GDS, as do shift timing, hold, the lanes' port skew and the
  port buffers; the main figures are in `runs/signoff.csv`, written by
  `signoff run --record`;
* the project's own measurements on the routed database at both corners
  (`make measure`), the scan shift through all eight chains and the
  four-state reset on the final netlist.

Open (each sign-off miss has its row in `signoff/pending`):

* setup at ss after routing, -1.67 ns over 255 endpoints in the twiddle
  multipliers' cones. The ECO stage stopped on a router segmentation
  fault in run 15, which was finished from fill (`ECO=0`). With the fix
  of `e79a46c` the round ran on run 15's database as a trial and
  sign-off read -0.59 ns on 143 endpoints. On a second trial database
  (the lane fixes below, routed) the round stopped in its detailed route
  on DRT-1231, a pin without access point on a net it had not touched,
  so the stage is not yet reliable and no `make signoff` has run with it;
* the output lane: setup misses by 1.11 ns at ss and the data lead
  out_fclk by up to 1.10 ns, because global placement kept repair
  buffers on the lane's nets and out_valid's flop also drives the scan
  output gate across the die. The flow now holds the lanes' nets during
  placement and buffers the launch flops' other loads; a trial to the
  tree met setup and hold on every lane at both corners, and the same
  trial routed with 0 violations, but it has no sign-off run;
* slew and capacitance: 2,429 pins over 1 ns at ss, on long flop-to-flop
  and scan hops that also carry antenna diodes; the cause is not traced;
* clock slew at tt: 165 ps on 56 pins, the lane capture flops on their
  single `clkbuf_8` (run 14: 557 ps on 759 pins);
* antennas: 1,557 nets over the rule, long met3 and met4 wires that need
  more than ten diodes (2,949 in run 14);
* core_clk insertion at ss, 4.54 ns against 4.0 ns; skew meets its target
  at both corners;
* the cell count, 95,212 routed (7,562 of them antenna diodes) against
  the plan's 38,000 and above the 76,000 that the locked limits name as
  twice the plan; the sign-off size check (synthesized cells against 1.5
  times that) passes;
* in run 15's full sign-off run Magic stopped with signal 11 while
  loading the layout, so `lvs` gave an error; run alone on the same GDS
  (`signoff run --only lvs`) it passed. The crash was not reproduced or
  traced.
