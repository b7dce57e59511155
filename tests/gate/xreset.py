import argparse
from pathlib import Path

from gatesim import TESTS, fail, kit_models, simulate

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

arguments.work.mkdir(parents=True, exist_ok=True)
if not arguments.netlist.is_file():
    fail(f"no netlist {arguments.netlist}")

sources = [TESTS / "xreset_tb.sv", arguments.netlist] + kit_models(arguments.work)
output = simulate(arguments.work, "xreset_tb", sources, arguments.timeout)

for line in output:
    if line.startswith("unknown "):
        print(line)
results = [line for line in output if line.startswith("XRESET ")]
if len(results) != 1:
    fail("no result line")
if not results[0].startswith("XRESET PASS"):
    fail(results[0][len("XRESET FAIL "):])
print(f"PASS {results[0][len('XRESET PASS '):]}")
