"""Reads the hand-off GDS with KLayout and checks the manifest against the files."""

import hashlib
import json
import os
import re
import sys

import klayout.db as kdb

DESIGN = "im2c"
SRAMS = {"sky130_sram_1kbyte_1rw1r_32x256_8": 5, "sky130_sram_2kbyte_1rw1r_32x512_8": 2}
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

failures = 0


def result(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    failures += not ok


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_gds(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        result("gds", False, f"{os.path.basename(path)} missing or empty")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        result("gds", False, f"unreadable: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    result("gds top cell", tops == [DESIGN], f"top cells {tops}")
    top = layout.cell(DESIGN)
    if top is None:
        return
    counts = {name: 0 for name in SRAMS}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in counts:
            counts[name] += instance.size()
    result("gds macros", counts == SRAMS,
           ", ".join(f"{count} of {name}" for name, count in counts.items()))
    box = top.dbbox()
    print(f"NOTE gds: top cell {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")


def check_manifest(folder):
    path = os.path.join(folder, "manifest.json")
    try:
        with open(path) as data:
            manifest = json.load(data)
    except (OSError, ValueError) as error:
        result("manifest", False, f"unreadable: {error}")
        return
    listed = {entry["file"]: entry for entry in manifest["files"]}
    present = {name for name in os.listdir(folder) if name != "manifest.json"}
    wrong = [name for name, entry in listed.items()
             if name not in present or sha256(os.path.join(folder, name)) != entry["sha256"]]
    result("manifest", not wrong and set(listed) == present,
           f"{len(listed)} files, commit {manifest['commit'][:7]}{' (dirty)' if manifest['dirty'] else ''}; "
           f"{len(wrong)} changed, {len(present - set(listed))} not listed {sorted(wrong)[:3]}")


# A model of a slower corner must have the longer clock insertion.
def check_corner_order(folder):
    insertion = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{DESIGN}_{corner}.lib")
        if not os.path.isfile(path):
            result("model corners", False, f"{os.path.basename(path)} missing")
            return
        with open(path) as data:
            text = data.read()
        match = re.search(r'pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)',
                          text, re.S)
        if not match:
            result("model corners", False, f"no core_clk insertion in {os.path.basename(path)}")
            return
        insertion[corner] = float(match.group(1))
    values = [insertion[corner] for corner in CORNERS]
    result("model corners", values[0] > values[1] > values[2],
           "core_clk insertion " + ", ".join(f"{corner} {value:.3f} ns" for corner, value in insertion.items()))


def main():
    folder = sys.argv[1]
    check_gds(os.path.join(folder, f"{DESIGN}.gds"))
    check_manifest(folder)
    check_corner_order(folder)
    if failures:
        print(f"check_handoff gds: {failures} items failed")
        sys.exit(1)
    print("check_handoff gds: all items passed")


if __name__ == "__main__":
    main()
