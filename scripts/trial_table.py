"""Before-and-after table of two trial reports (make trial-report), as reStructuredText.

Each report is the text that make trial-report printed for one build. Rows are each path group's
worst slack, each SRAM's read path, the core clock's latest sink, insertion and skew, each SRAM
clock pin's arrival and the output lane's skew, at each corner. A row found in one report only is
an error, since the two builds must be read alike.
"""
import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    raise SystemExit("usage: trial_table.py BEFORE AFTER BEFORE_NAME AFTER_NAME")


def read(path):
    rows = {}
    corner = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(group|read)\s+(setup|hold)\s+(\S+)\s+(.+?)\s+(-?[0-9.]+) ns", line)
        if match:
            kind, check, corner, name, value = match.groups()
            label = "worst path" if kind == "group" else "read path"
            rows[(corner, f"{check} {label} {name}")] = float(value)
            continue
        match = re.match(r"\s+sram pin (\S+)\s+(-?[0-9.]+) ns", line)
        if match:
            rows[(corner, f"clock arrival {match.group(1)}")] = float(match.group(2))
            continue
        match = re.match(r"\s+(flop|gate|sram)\s+\d+ sinks\s+latency (-?[0-9.]+) to (-?[0-9.]+) ns", line)
        if match:
            rows[(corner, f"latest {match.group(1)} clock pin")] = float(match.group(3))
            continue
        match = re.match(r"(PASS|FAIL) core_clk (insertion|skew): (-?[0-9.]+) ns .*?at ([^,\s]+),", line)
        if match:
            corner = match.group(4)
            rows[(corner, f"core_clk {match.group(2)}")] = float(match.group(3))
            continue
        match = re.match(r"(PASS|FAIL) output skew: data minus \S+ (-?[0-9.]+) to (-?[0-9.]+) ns .* at (\S+),", line)
        if match:
            corner = match.group(4)
            rows[(corner, "output skew, lowest")] = float(match.group(2))
            rows[(corner, "output skew, highest")] = float(match.group(3))
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


before = read(sys.argv[1])
after = read(sys.argv[2])
missing = sorted(set(before) ^ set(after))
if missing:
    raise SystemExit(f"rows in one report only: {missing[:5]}")
# The SRAM pin rows follow the latency rows of their corner, which carry the corner name later.
width = max(len(name) for _, name in before) + 2
print(f"{'=' * 13} {'=' * width} ======== ======== ========")
print(f"{'Corner':<13} {'Figure (ns)':<{width}} {sys.argv[3]:>8} {sys.argv[4]:>8} {'Change':>8}")
print(f"{'=' * 13} {'=' * width} ======== ======== ========")
for corner, name in sorted(before):
    change = after[(corner, name)] - before[(corner, name)]
    print(f"{corner:<13} {name:<{width}} {before[(corner, name)]:8.3f} {after[(corner, name)]:8.3f} {change:+8.3f}")
print(f"{'=' * 13} {'=' * width} ======== ======== ========")
