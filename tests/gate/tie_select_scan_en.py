"""Writes a netlist in which one SRAM select no longer takes scan_en: the input of the select's gate
that scan_en reaches is tied to the level scan_en gives it outside shift. The select count of
check-scan must then find that macro selected in shift."""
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


def is_buffer(master):
    return any(kind in master for kind in ("__buf_", "__clkbuf_", "__dlygate", "__dlymetal"))


def is_inverter(master):
    return "__inv_" in master or "__clkinv_" in master


def source(net):
    """The port or non-buffer cell output behind a net, through buffers and inverters, with the
    number of inversions on the way."""
    inversions = 0
    while net in driven:
        master, pins = cells[driven[net]]
        if is_buffer(master):
            net = pins["A"]
        elif is_inverter(master):
            net = pins["A"]
            inversions += 1
        else:
            break
    return net, inversions


macro = case["macro"]
pin = case["pin"]
if macro not in cells:
    raise SystemExit(f"no cell {macro} in {arguments.netlist}")
select_net = cells[macro][1].get(pin)
if not select_net:
    raise SystemExit(f"{macro} has no net on {pin}")

# The gate that makes the select, behind any buffers.
net, _ = source(select_net)
if net not in driven:
    raise SystemExit(f"{macro}/{pin} comes from {net}, not from a gate")
gate = driven[net]
master, pins = cells[gate]
if "CLK" in pins or "CLK_N" in pins:
    raise SystemExit(f"{macro}/{pin} comes from the flop {gate} ({master}), not from a gate that scan_en reaches")
output_pins = {"Q", "X", "Y"}
tied = None
for input_pin, input_net in sorted(pins.items()):
    if input_pin in output_pins:
        continue
    origin, inversions = source(input_net)
    if origin == "scan_en":
        tied = (input_pin, "1'b1" if inversions % 2 else "1'b0")
        break
if tied is None:
    raise SystemExit(f"no input of {gate} ({master}) behind {macro}/{pin} comes from scan_en")
arguments.out.write_text(rewire(text, {(gate, tied[0]): tied[1]}))
print(f"{macro}/{pin}: {gate} ({master}) input {tied[0]} tied to {tied[1]}, its level outside shift")
