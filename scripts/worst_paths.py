#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from two sign-off runs' timing tables."""

import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def worst(table, min_max):
    best = None
    for line in table.read_text().split("\n"):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == min_max:
            slack = float(fields[4])
            if best is None or slack < best[0]:
                best = (slack, fields[5])
    if best is None:
        raise SystemExit(f"FAIL no {min_max} slack in {table}")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="sign-off output folder of the start")
    parser.add_argument("after", type=Path, help="sign-off output folder of the change")
    args = parser.parse_args()
    print(f"{'mode':6} {'corner':13} {'check':6} {'before':>9} {'after':>9} {'change':>8}  endpoint before / after")
    for mode in MODES:
        for corner in CORNERS:
            for min_max, check in (("max", "setup"), ("min", "hold")):
                tables = [folder / "timing" / mode / corner / "sta.tsv" for folder in (args.before, args.after)]
                for table in tables:
                    if not table.is_file():
                        print(f"FAIL missing {table}")
                        return 1
                before, after = (worst(table, min_max) for table in tables)
                ends = before[1] if before[1] == after[1] else f"{before[1]} / {after[1]}"
                print(f"{mode:6} {corner:13} {check:6} {before[0]:+9.4f} {after[0]:+9.4f} {after[0] - before[0]:+8.4f}  {ends}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
