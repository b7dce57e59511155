import argparse
import re
from pathlib import Path

from gatesim import TESTS, fail, kit_models, simulate
from netlist import read_cells

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--chains", type=Path, required=True, help="folder of scan_chain_<k>.txt")
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--timeout", type=int, default=1800)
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
if not results[0].startswith("SCAN PASS"):
    fail(results[0][len("SCAN FAIL "):])
print(f"PASS {results[0][len('SCAN PASS '):]}, {sum(len(names) for names in chains)} flops")
