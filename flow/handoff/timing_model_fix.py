"""Repairs the forwarded clock and supply pins of a model from write_timing_model."""

import argparse
import re
import sys


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"timing_model_fix: group at line {start + 1} is not closed")


def find_line(lines, text, start=0, end=None):
    for index in range(start, len(lines) if end is None else end):
        if lines[index].strip() == text:
            return index
    return -1


def tables(lines, start, end):
    """The tables of a timing group by name (cell_rise, rise_transition, ...)."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*(\w+)\(\w+\) \{", lines[index])
        if match:
            close = group_end(lines, index)
            found[match.group(1)] = lines[index:close + 1]
            index = close
        index += 1
    return found


def fix_forwarded_clock(lines, port, source):
    # write_timing_model relates the forwarded clock to itself, and OpenSTA drops such arcs (STA-1212).
    # The clock passes from its source port as a positive unate arc: rise from the rising_edge group,
    # fall from the falling_edge group.
    start = find_line(lines, f'pin("{port}") {{')
    if start < 0:
        sys.exit(f"timing_model_fix: no pin {port}")
    end = group_end(lines, start)
    groups = {}
    index = start + 1
    while index < end:
        if lines[index].strip() == "timing() {":
            close = group_end(lines, index)
            body = "".join(lines[index:close + 1])
            related = re.search(r'related_pin : "([^"]+)"', body).group(1)
            kind = re.search(r"timing_type : (\w+);", body).group(1)
            if related != port:
                sys.exit(f"timing_model_fix: {port} has an arc from {related}; nothing to repair")
            groups[kind] = tables(lines, index, close)
            index = close
        index += 1
    if set(groups) != {"rising_edge", "falling_edge"}:
        sys.exit(f"timing_model_fix: {port} has arcs {sorted(groups)}, expected rising_edge and falling_edge")
    indent = " " * 6
    arc = [f"{indent}timing() {{\n", f'{indent}  related_pin : "{source}";\n',
           f"{indent}  timing_sense : positive_unate;\n", f"{indent}  timing_type : combinational;\n"]
    for kind, names in (("rising_edge", ("cell_rise", "rise_transition")),
                        ("falling_edge", ("cell_fall", "fall_transition"))):
        for name in names:
            arc.extend(groups[kind][name])
    arc.append(f"{indent}}}\n")
    first = find_line(lines, "timing() {", start, end)
    return lines[:first] + arc + lines[end:]


def fix_supplies(lines, power, ground):
    # Supplies come out as signal inputs. They become pg_pins on the library's voltage map.
    voltage = None
    for line in lines:
        match = re.match(r"\s*nom_voltage\s*:\s*([-\d.]+)", line)
        if match:
            voltage = match.group(1)
    if voltage is None:
        sys.exit("timing_model_fix: no nom_voltage")
    for name, kind, level in ((power, "primary_power", voltage), (ground, "primary_ground", "0.0")):
        start = find_line(lines, f'pin("{name}") {{')
        if start < 0:
            sys.exit(f"timing_model_fix: no pin {name}")
        end = group_end(lines, start)
        lines = lines[:start] + [f'    pg_pin("{name}") {{\n', f'      voltage_name : "{name}";\n',
                                 f"      pg_type : {kind};\n", "    }\n"] + lines[end + 1:]
        nominal = find_line(lines, f"nom_voltage                    : {voltage};")
        if nominal < 0:
            nominal = next(i for i, line in enumerate(lines) if "nom_voltage" in line)
        lines.insert(nominal + 1, f"  voltage_map ({name}, {level});\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--forwarded", required=True, help="output port of the forwarded clock")
    parser.add_argument("--source", required=True, help="input port the forwarded clock comes from")
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    arguments = parser.parse_args()
    with open(arguments.model) as model:
        lines = model.readlines()
    lines = fix_forwarded_clock(lines, arguments.forwarded, arguments.source)
    lines = fix_supplies(lines, arguments.power, arguments.ground)
    with open(arguments.model, "w") as model:
        model.writelines(lines)


if __name__ == "__main__":
    main()
