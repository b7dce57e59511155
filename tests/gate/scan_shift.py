import argparse
import re
import sys
from pathlib import Path

from gatesim import TESTS, fail, kit_models, simulate
from netlist import read_cells

SRAM_MACROS = 7

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--chains", type=Path, required=True, help="folder of scan_chain_<k>.txt")
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--max-select-low-cycles", type=int, metavar="K",
                    help="fail if SRAM macro selects are low in more than K shift cycles")
arguments = parser.parse_args()

arguments.work.mkdir(parents=True, exist_ok=True)
if not arguments.netlist.is_file():
    fail(f"no netlist {arguments.netlist}")

# CHAINS

width = re.search(r"input \[(\d+):0\] scan_in;", arguments.netlist.read_text())
if not width:
    fail("the netlist has no scan_in bus")
chain_count = int(width.group(1)) + 1

cells = read_cells(arguments.netlist.read_text())
chains = []
for chain in range(chain_count):
    order_file = arguments.chains / f"scan_chain_{chain}.txt"
    if not order_file.is_file():
        fail(f"no chain order file {order_file}")
    names = [line.strip().replace("\\", "") for line in order_file.read_text().splitlines() if line.strip()]
    if not names:
        fail(f"{order_file} is empty")
    for name in names:
        if name not in cells or not cells[name][0].startswith("sky130_fd_sc_hd__sdf"):
            fail(f"chain {chain}: {name} is not a scan flop of the netlist")
    chains.append(names)

# MACRO SELECTS

macros = sorted(name for name, (master, pins) in cells.items() if master.startswith("sky130_sram_"))
if len(macros) != SRAM_MACROS:
    fail(f"{len(macros)} SRAM macros in the netlist, expected {SRAM_MACROS}: {', '.join(macros) or 'none'}")
selects = []
for name in macros:
    pins = cells[name][1]
    if not name.endswith("u_sram"):
        fail(f"SRAM macro {name} is not named u_sram")
    for port in ("0", "1"):
        if not pins.get(f"csb{port}") or not pins.get(f"clk{port}"):
            fail(f"SRAM macro {name} has no net on csb{port} or clk{port}")
        selects.append((name, port))

# INCLUDE

lines = [f"localparam integer CHAINS = {chain_count};",
         f"localparam integer LONGEST = {max(len(names) for names in chains)};",
         "",
         "function integer chain_length(input integer chain);",
         "  case (chain)"]
lines += [f"    {chain}: chain_length = {len(names)};" for chain, names in enumerate(chains)]
lines += ["    default: chain_length = 0;",
          "  endcase",
          "endfunction",
          "",
          "task check_load;",
          "  begin"]
for chain, names in enumerate(chains):
    for position, name in enumerate(names):
        lines.append(f'    expect_flop({chain}, {position}, dut.\\{name} .Q, "{name}");')
lines += ["  end", "endtask"]
(arguments.work / "scan_chains.vh").write_text("\n".join(lines) + "\n")

lines = [f"localparam integer SELECTS = {len(selects)};",
         "",
         "wire [SELECTS-1:0] select_pin;",
         "wire [SELECTS-1:0] select_clock;"]
for index, (name, port) in enumerate(selects):
    lines.append(f"assign select_pin[{index}] = dut.\\{name} .csb{port};")
    lines.append(f"assign select_clock[{index}] = dut.\\{name} .clk{port};")
lines += ["",
          "function string select_name(input integer index);",
          "  case (index)"]
lines += [f'    {index}: select_name = "{name}/csb{port}";' for index, (name, port) in enumerate(selects)]
lines += ['    default: select_name = "";',
          "  endcase",
          "endfunction"]
(arguments.work / "macro_selects.vh").write_text("\n".join(lines) + "\n")

# SIMULATION

sources = [TESTS / "scan_shift_tb.sv", arguments.netlist] + kit_models(arguments.work)
output = simulate(arguments.work, "scan_shift_tb", sources, arguments.timeout)

# RESULT

summaries = [line for line in output if re.match(r"chain \d+: \d+ flops", line)]
for line in output:
    if line.startswith("chain "):
        print(line)
if len(summaries) != chain_count:
    fail(f"{len(summaries)} chain summaries for {chain_count} chains")
results = [line for line in output if line.startswith("SCAN ")]
if len(results) != 1:
    fail("no result line")

# A select is sampled at each rising edge of its own clock pin, at most one a shift cycle. Each port's
# clock passes a gate enabled by the port's select flop, which shifts scan data, so a port may see
# fewer edges than cycles; a count of 0 means nothing unless some macro clock edge came in shift.
pattern = re.compile(r"select (\S+): low in (\d+) of (\d+) cycles, unknown in (\d+), (\d+) clock edges")
sampled = {}
for line in output:
    match = pattern.fullmatch(line)
    if match:
        sampled[match.group(1)] = [int(value) for value in match.group(2, 3, 4, 5)]
select_names = [f"{name}/csb{port}" for name, port in selects]
if sorted(sampled) != sorted(select_names):
    fail(f"{len(sampled)} select counts for {len(select_names)} macro selects")
for name in select_names:
    low, cycles, unknown, edges = sampled[name]
    if edges > cycles:
        fail(f"{name} sampled on {edges} clock edges in {cycles} shift cycles")
macro_edges = sum(sampled[name][3] for name in select_names)
if macro_edges == 0:
    fail("no macro clock pin rose in shift, so the select counts read nothing")
totals = [line for line in output if line.startswith("SELECTS LOW ")]
if len(totals) != 1:
    fail("no macro select total")
low_cycles, shift_cycles, unknown_cycles = (int(value) for value in re.findall(r"\d+", totals[0]))

print(f"macro clock edges in shift: {macro_edges} over {len(select_names)} ports "
      f"({', '.join(f'{name} {sampled[name][3]}' for name in select_names)})")
print(f"macro selects low in shift: {low_cycles} cycles of {shift_cycles} "
      f"({', '.join(f'{name} {sampled[name][0]}' for name in select_names)})")
unknown = [f"{name} {sampled[name][2]}" for name in select_names if sampled[name][2]]
print(f"macro selects unknown in shift, counted as low: {unknown_cycles} cycles ({', '.join(unknown) or 'none'})")

# VERDICT

failures = []
if not results[0].startswith("SCAN PASS"):
    failures.append(results[0][len("SCAN FAIL "):])
limit = arguments.max_select_low_cycles
if limit is not None and low_cycles > limit:
    failures.append(f"macro selects low in {low_cycles} shift cycles, limit {limit}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
verdict = f"PASS {results[0][len('SCAN PASS '):]}, {sum(len(names) for names in chains)} flops"
if limit is not None:
    verdict += f", macro selects low in {low_cycles} shift cycles, limit {limit}"
print(verdict)
