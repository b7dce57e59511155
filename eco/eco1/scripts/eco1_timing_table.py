#!/usr/bin/env python3
"""Before-and-after tables of ECO 1's timing reads (flow/im2c_eco1/timing.tcl), as reStructuredText."""

import argparse
import sys
from pathlib import Path

RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CORNER_NAMES = {"slow": "ss", "fast": "ff"}


def read_paths(path):
    lines = path.read_text().split("\n")
    worst = float(lines[0].split()[-1])
    ends = []
    for line in lines[1:]:
        if line.strip():
            check, slack, pin = line.split(maxsplit=2)
            ends.append((float(slack), pin))
    return worst, sorted(ends)


def read_selects(path):
    selects = {}
    for line in path.read_text().split("\n"):
        if line.strip():
            pin, check, slack, start = line.split()
            if slack == "unconstrained":
                raise SystemExit(f"FAIL {pin} is unconstrained in {path}")
            selects[pin] = float(slack)
    return selects


def read_scan_enable(path):
    nets = {}
    for line in path.read_text().split("\n"):
        if line.strip():
            name, loads, slew, slew_slack, cap, cap_slack = line.split()
            nets[name] = (int(loads), slew, slew_slack, cap, cap_slack)
    return nets


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir", type=Path)
    parser.add_argument("--edits", type=Path, required=True, help="the ECO's edit report")
    args = parser.parse_args()

    for stage in ("before", "after"):
        for mode, corner in RUNS:
            for kind in ("paths", "selects"):
                path = args.timing_dir / f"{stage}_{mode}_{corner}.{kind}"
                if not path.is_file():
                    print(f"FAIL missing {path}")
                    return 1

    rows = []
    for mode, corner in RUNS:
        check = "setup" if corner == "slow" else "hold"
        before_worst, before_ends = read_paths(args.timing_dir / f"before_{mode}_{corner}.paths")
        after_worst, after_ends = read_paths(args.timing_dir / f"after_{mode}_{corner}.paths")
        rows.append([mode, f"{check} {CORNER_NAMES[corner]}", f"{before_worst:+.4f}", before_ends[0][1],
                     f"{after_worst:+.4f}", after_ends[0][1], f"{after_worst - before_worst:+.4f}"])
    print("Worst slack in each mode and corner (ns)\n")
    print(table(["mode", "check", "release", "endpoint", "ECO 1", "endpoint", "change"], rows))

    rows = []
    for mode, corner in RUNS:
        check = "setup" if corner == "slow" else "hold"
        before = read_selects(args.timing_dir / f"before_{mode}_{corner}.selects")
        after = read_selects(args.timing_dir / f"after_{mode}_{corner}.selects")
        if set(before) != set(after) or len(before) != 14:
            print(f"FAIL select pins differ or are not 14 in {mode} {corner}")
            return 1
        for pin in sorted(before):
            rows.append([pin, mode, f"{check} {CORNER_NAMES[corner]}", f"{before[pin]:+.3f}", f"{after[pin]:+.3f}",
                         f"{after[pin] - before[pin]:+.3f}"])
    print("\nSlack on the 14 select paths (ns)\n")
    print(table(["select pin", "mode", "check", "release", "ECO 1", "change"], rows))

    before = read_scan_enable(args.timing_dir / "before_shift_slow.scan_enable")
    after = read_scan_enable(args.timing_dir / "after_shift_slow.scan_enable")
    rows = []
    for line in args.edits.read_text().split("\n")[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        select, net, distance = fields[0], fields[-4], fields[-1]
        if net not in before or net not in after:
            print(f"FAIL scan enable net {net} missing from a headroom table")
            return 1
        loads, slew, slew_slack, cap, cap_slack = before[net]
        after_loads, after_slew, after_slew_slack, after_cap, after_cap_slack = after[net]
        rows.append([select, net, distance, f"{loads} / {after_loads}", f"{slew} / {after_slew}",
                     f"{slew_slack} / {after_slew_slack}", f"{cap} / {after_cap}", f"{cap_slack} / {after_cap_slack}"])
    print("\nScan enable nets that took a gate, shift at ss, release / ECO 1\n")
    print(table(["select", "scan enable net", "wire (um)", "loads", "slew (ns)", "slew slack", "cap (pF)",
                 "cap slack"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
