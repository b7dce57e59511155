#!/usr/bin/env python3
"""Compares the routes of the listed nets between two DEF files."""

import argparse
import re
import sys


def read_routes(path, names):
    routes = {}
    in_nets = False
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
                lines = []
            if current is not None:
                lines.append(" ".join(line.split()))
                if line.rstrip().endswith(";"):
                    routes[current] = "\n".join(lines)
                    current = None
    if not in_nets:
        raise SystemExit(f"FAIL no NETS section in {path}")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("nets")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        print(f"FAIL no nets listed in {args.nets}")
        return 1
    # DEF escapes the bus brackets and dots of flat names with a backslash where the database does not.
    def_names = {re.sub(r"([\[\]])", r"\\\1", name): name for name in names}
    start = read_routes(args.start, set(def_names) | names)
    final = read_routes(args.final, set(def_names) | names)

    missing = []
    changed = []
    for def_name, name in sorted(def_names.items()):
        key = def_name if def_name in start else name
        if key not in start or key not in final:
            missing.append(name)
        elif start[key] != final[key]:
            changed.append(name)
    print(f"held nets {len(names)}: {len(names) - len(missing) - len(changed)} routes unchanged, "
          f"{len(changed)} changed, {len(missing)} not found")
    for name in changed:
        print(f"changed {name}")
    for name in missing:
        print(f"not found {name}")
    if changed or missing:
        print("FAIL held routes")
        return 1
    print("PASS held routes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
