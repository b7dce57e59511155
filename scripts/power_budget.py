"""Splits sign-off's instance power table (power/instances.tsv) by unit, by clock gate and by macro.

Flops are counted to the unit their name starts with (top-level names to "top"), each clock gate,
its clones, leaf buffers and balance buffers to the gate's group, and free leaves, branches and the
root to the core tree. Combinational cells carry no unit in their names and are given as one line.
With --report, the class sums are held against the sign-off run's own figures.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("instances", type=Path)
parser.add_argument("--report", type=Path, help="the sign-off run's report.json")
parser.add_argument("--gates", action="store_true", help="also list each clock gate's group")
arguments = parser.parse_args()

FLOP = re.compile(r"__(s?df|s?edf|dl[xr])")
GATE = re.compile(r"__s?dlclkp")
GATE_NAME = re.compile(r"^(.*?\.u_\w*gate)\.u_gate")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")

classes = collections.Counter()
units = collections.defaultdict(collections.Counter)
gate_groups = collections.defaultdict(collections.Counter)
macros = {}
rows = 0
with arguments.instances.open() as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power-budget: unexpected header {header}")
    for line in table:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        power = float(total) * 1e3
        rows += 1
        if cell.startswith("sky130_sram_"):
            classes["macro"] += power
            macros[name] = power
            continue
        gate = GATE_NAME.match(name)
        if GATE.search(cell) or gate:
            owner = gate.group(1) if gate else name
            classes["clock"] += power
            unit = owner.split(".")[0]
            units[unit]["gated clock"] += power
            gate_groups[owner]["clock"] += power
            if GATE.search(cell):
                gate_groups[owner]["gates"] += 1
            continue
        if re.match(r"(core_clk_|clknet_|tx_fclk_|rx_fclk_|out_fclk)", name) or "_capture_buffer" in name:
            classes["clock"] += power
            part = "core tree, free leaves" if re.match(r"core_clk_leaf_", name) else "trees above the leaves and lane trees"
            units[part]["clock"] += power
            continue
        if FLOP.search(cell):
            classes["sequential"] += power
            unit = name.split(".")[0] if name.startswith("u_") and "." in name else "top"
            units[unit]["flops"] += power
            units[unit]["flop count"] += 1
            continue
        if PHYSICAL.search(cell):
            classes["physical"] += power
            continue
        classes["combinational"] += power

total = sum(classes.values())
print(f"{rows} instances, {total:.1f} mW without the macros' assumed power")
print()
print("=================================== ======= ========== ============")
print("Part                                Flops   Flops (mW) Clock (mW)")
print("=================================== ======= ========== ============")
order = sorted(units, key=lambda unit: -(units[unit]["flops"] + units[unit]["gated clock"] + units[unit]["clock"]))
for unit in order:
    counts = units[unit]
    flops = f"{int(counts['flop count']):7d}" if counts["flop count"] else "       "
    flop_power = f"{counts['flops']:10.2f}" if counts["flop count"] else "          "
    clock = counts["gated clock"] + counts["clock"]
    print(f"{unit:<35} {flops} {flop_power} {clock:12.2f}")
print("=================================== ======= ========== ============")
print()
print("=========================================== ==========")
print("Macro                                       Power (mW)")
print("=========================================== ==========")
for name in sorted(macros):
    print(f"{name:<43} {macros[name]:10.2f}")
print("=========================================== ==========")
print()
for name in ("clock", "sequential", "combinational", "macro", "physical"):
    print(f"{name:<14} {classes[name]:8.2f} mW")
if arguments.gates:
    print()
    for owner in sorted(gate_groups):
        print(f"gate {owner:<55} {int(gate_groups[owner]['gates']):4d} cells {gate_groups[owner]['clock']:7.3f} mW")

if arguments.report:
    figures = json.loads(arguments.report.read_text()).get("figures", {})
    print()
    for name in ("clock", "sequential", "combinational", "macro"):
        key = f"{name}_power_mw"
        if key not in figures:
            sys.exit(f"power-budget: {key} is not in {arguments.report}")
        print(f"{name:<14} sign-off {figures[key]:8.2f} mW, split here {classes[name]:8.2f} mW")
    print(f"{'total':<14} sign-off {figures['power_mw']:8.2f} mW")
