import argparse
from pathlib import Path

from netlist import drivers, read_cells, rewire

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--case", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

case = dict(line.split() for line in arguments.case.read_text().splitlines() if line.strip())
text = arguments.netlist.read_text()
cells = read_cells(text)
driven = drivers(cells)

# The flop behind the port, through any output buffers
net = case["port"]
while True:
    if net not in driven:
        raise SystemExit(f"nothing drives {net}")
    name = driven[net]
    master, pins = cells[name]
    if "CLK" in pins or "CLK_N" in pins:
        break
    if "__buf" not in master and "__clkbuf" not in master and "__dlygate" not in master:
        raise SystemExit(f"{name} ({master}) between {case['port']} and its flop is no buffer")
    net = pins["A"]

reset_pins = [pin for pin in ("RESET_B", "SET_B") if pin in pins]
if not reset_pins:
    raise SystemExit(f"{name} ({master}) has no asynchronous reset")
arguments.out.write_text(rewire(text, {(name, pin): "1'b1" for pin in reset_pins}))
print(f"{case['port']}: {name} ({master}) {', '.join(reset_pins)} tied high")
