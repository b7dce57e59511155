#!/usr/bin/env python3
"""Compares two build folders stage by stage: inputs by their stamps, outputs by their content."""

import argparse
import collections
import concurrent.futures
import glob
import hashlib
import os
import pickle
import re
import shutil
import subprocess
import sys

# STAGES

# Each stage's outputs in the order the stage writes them. A file that neither build holds is left
# out (the ECO round's steps follow its settings); one that only one build holds fails.
STAGES = [
    ("1_synth", ["1_synth.v"]),
    ("2_floorplan", ["2_floorplan.odb"]),
    ("3_1_place_gp", ["3_1_place_gp.odb"]),
    ("3_2_scan", ["3_2_scan.odb", "scan_chain_*.txt"]),
    ("3_3_place_dp", ["3_3_place_dp.odb"]),
    ("4_cts", ["4_cts.odb"]),
    ("5_1_grt", ["5_1_grt.odb"]),
    ("5_2_drt", ["5_2_drt.odb"]),
    ("5_3_fill", ["5_3_fill.odb"]),
    ("5_4_eco", ["5_4_eco_placed.odb", "5_4_eco_routed.odb", "5_4_eco_antenna_placed.odb", "5_4_eco_antenna2_routed.odb", "5_4_eco_antenna3_placed.odb",
                 "5_4_eco_antenna_routed.odb", "5_4_eco_antenna2_placed.odb", "5_4_eco.odb"]),
    ("6_final", ["6_final.odb", "6_final.def", "6_final.v"]),
    ("6_gds", ["6_final.gds"]),
]
STAGE_NAMES = [name for name, _ in STAGES]
PHYSICAL_MASTERS = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
MACRO_MASTERS = re.compile(r"^sky130_sram_")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


hashes = {}


def sha256(path):
    stat = os.stat(path)
    key = (os.path.abspath(path), stat.st_size, stat.st_mtime_ns)
    if key not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                digest.update(block)
        hashes[key] = digest.hexdigest()
    return hashes[key]


def um(value, units):
    return f"{value / units:,.0f}"


def signed(value):
    return f"{value:+,}" if isinstance(value, int) else f"{value:+.3f}"


# STAGE TIMES

# A stage counts as finished in a build when every step of it that either build lists in its stage
# times ended with exit 0, so a database that is still being written is never read.
def finished_steps(build):
    path = os.path.join(build, "stage_times.txt")
    if not os.path.isfile(path):
        return None
    steps = {}
    with open(path) as times:
        for line in times:
            match = re.match(r"^(\S+) \d+ s exit (\d+)$", line.strip())
            if match:
                steps[match.group(1)] = int(match.group(2))
    return steps


def stage_steps(stage, steps):
    return {step for step in steps if step == stage or step.startswith(stage + "_")}


# DEF

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_KEYWORDS = ROUTE_KEYWORDS | {"USE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "PROPERTY",
                                 "NONDEFAULTRULE", "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "ESTCAP",
                                 "SHIELDNET", "VPIN", "SUBNET", "XTALK", "POLYGON", "RECT", "VIA"}
SEGMENT_WORDS = {"MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "+", "RECT", "VIRTUAL"}


def digest(items):
    return hashlib.sha1("\n".join(items).encode()).hexdigest()


def net_pieces(tokens):
    """Splits a net statement into its connections and its wiring pieces, each piece labelled."""
    pieces = []
    label = "attribute"
    current = []
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in NET_KEYWORDS:
            if current:
                pieces.append((label, current))
            keyword = tokens[index + 1]
            label = keyword if keyword in ROUTE_KEYWORDS else "attribute"
            current = [] if keyword in ROUTE_KEYWORDS else [keyword]
            index += 2
            continue
        if token == "NEW":
            if current:
                pieces.append((label, current))
            current = []
        else:
            current.append(token)
        index += 1
    if current:
        pieces.append((label, current))
    return sorted(connections), pieces


def segment_length(tokens):
    """Centre-line length (DEF units) and via count of one wiring piece."""
    length = 0
    vias = 0
    previous = None
    last_word = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if last_word != "RECT" and len(values) >= 2:
                x = previous[0] if values[0] == "*" and previous else int(values[0])
                y = previous[1] if values[1] == "*" and previous else int(values[1])
                if previous is not None and last_word != "VIRTUAL":
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            last_word = None
            index = end + 1
            continue
        if token in SEGMENT_WORDS:
            last_word = token
        elif previous is not None and not re.match(r"^-?\d+$", token):
            vias += 1
        index += 1
    return length, vias


def read_def(path):
    summary = {"units": 1000, "components": {}, "nets": {}, "special": {}, "pins": {},
               "sections": {}}
    statements = collections.defaultdict(list)
    section = None
    tokens = []
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and not tokens and len(words) >= 2 and words[-1] == ";" and \
                    (words[1].isdigit() or words[0] == "PROPERTYDEFINITIONS") and \
                    words[0] not in ("UNITS", "VERSION"):
                section = words[0]
                continue
            if section is None and words == ["END", "DESIGN"]:
                ended = True
                break
            if section is None and words[0] == "PROPERTYDEFINITIONS":
                section = words[0]
                continue
            if section is not None and words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            for word in words:
                if word != ";":
                    tokens.append(word)
                    continue
                statement = tokens
                tokens = []
                if section is None:
                    if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        summary["units"] = int(statement[3])
                    statements["header"].append(" ".join(statement))
                elif section == "COMPONENTS":
                    add_component(summary, statement)
                elif section == "NETS":
                    add_net(summary, statement)
                elif section == "SPECIALNETS":
                    connections, pieces = net_pieces(statement)
                    summary["special"][statement[1]] = digest(
                        connections + sorted(label + " " + " ".join(piece) for label, piece in pieces))
                elif section == "PINS":
                    summary["pins"][statement[1]] = digest([" ".join(statement)])
                else:
                    statements[section].append(" ".join(statement))
    if not ended or tokens:
        raise ValueError(f"{os.path.basename(path)} has no END DESIGN after its last statement")
    for name, lines in statements.items():
        summary["sections"][name] = (len(lines), digest(sorted(lines)))
    return summary


def add_component(summary, statement):
    name, master = statement[1], statement[2]
    place = ("UNPLACED", 0, 0, "")
    rest = []
    index = 3
    while index < len(statement):
        if statement[index] == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
            place = (statement[index + 1], int(statement[index + 3]), int(statement[index + 4]),
                     statement[index + 6])
            index += 7
            continue
        rest.append(statement[index])
        index += 1
    summary["components"][name] = (master,) + place + (" ".join(rest),)


def add_net(summary, statement):
    connections, pieces = net_pieces(statement)
    length = 0
    vias = 0
    wiring = []
    attributes = []
    for label, piece in pieces:
        if label in ROUTE_KEYWORDS:
            piece_length, piece_vias = segment_length(piece)
            length += piece_length
            vias += piece_vias
            wiring.append(label + " " + " ".join(piece))
        else:
            attributes.append(" ".join(piece))
    summary["nets"][statement[1]] = (digest(connections), digest(sorted(wiring)), length, vias,
                                     digest(sorted(attributes)))


def read_extra(path, summary):
    guides = collections.defaultdict(list)
    access = collections.defaultdict(list)
    held = set()
    with open(path) as handle:
        for line in handle:
            kind, rest = line.rstrip("\n").split(" ", 1)
            if kind == "guide":
                net, box = rest.split(" ", 1)
                guides[net].append(box)
            elif kind == "access":
                pin, point = rest.split(" ", 1)
                access[pin].append(point)
            elif kind == "held":
                held.add(rest)
    summary["guides"] = {net: (len(boxes), digest(sorted(boxes))) for net, boxes in guides.items()}
    summary["access"] = {pin: digest(sorted(points)) for pin, points in access.items()}
    summary["held"] = held


# DATABASE DUMPS

def dump_database(path, work, threads):
    """Returns the content summary of a database, from its dump in the scratch folder."""
    key = sha256(path)
    folder = os.path.join(work, "dumps", key[:24])
    cached = os.path.join(folder, "summary.pickle")
    if os.path.isfile(cached):
        with open(cached, "rb") as handle:
            return pickle.load(handle)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "dump_stage.tcl")
    log_path = os.path.join(folder, "dump.log")
    with open(log_path, "w") as log:
        status = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
            env=dict(os.environ, DUMP_DB=os.path.abspath(path), DUMP_DIR=folder),
            stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(os.path.join(folder, "complete")):
        with open(log_path, errors="replace") as log:
            lines = [line.strip() for line in log if line.strip()]
        errors = [line for line in lines if re.search(r"ERROR|Error|Signal \d+", line)]
        reason = " | ".join(errors[:2] or lines[-2:]) or "no output"
        raise RuntimeError(f"openroad exit {status}, no complete dump ({reason})")
    summary = read_def(os.path.join(folder, "design.def"))
    read_extra(os.path.join(folder, "extra.txt"), summary)
    summary["sha256"] = key
    with open(cached, "wb") as handle:
        pickle.dump(summary, handle)
    for name in ("design.def", "extra.txt"):
        os.remove(os.path.join(folder, name))
    return summary


def summarize_def(path):
    summary = read_def(path)
    summary.update(guides={}, access={}, held=set())
    return summary


# CONTENT DIFFERENCES

def logic_cells(components):
    return sum(1 for master, *_ in components.values()
               if not PHYSICAL_MASTERS.search(master) and not MACRO_MASTERS.match(master))


def compare_content(a, b):
    """Returns the differences of two summaries as short phrases, none when equal in content."""
    notes = []
    units = a["units"]

    # Instances
    comps_a, comps_b = a["components"], b["components"]
    added = comps_b.keys() - comps_a.keys()
    removed = comps_a.keys() - comps_b.keys()
    common = comps_a.keys() & comps_b.keys()
    resized = sum(1 for name in common if comps_a[name][0] != comps_b[name][0])
    moved = [name for name in common if comps_a[name][1:5] != comps_b[name][1:5]]
    other = sum(1 for name in common if comps_a[name][5] != comps_b[name][5])
    if added or removed or resized or moved or other:
        shift = sum(abs(comps_a[n][2] - comps_b[n][2]) + abs(comps_a[n][3] - comps_b[n][3])
                    for n in moved)
        places_a = collections.Counter(value[:5] for value in comps_a.values())
        places_b = collections.Counter(value[:5] for value in comps_b.values())
        unmatched = sum((places_a - places_b).values())
        notes.append(
            f"instances {len(comps_a):,} / {len(comps_b):,}, cells without taps, fill and decap "
            f"{logic_cells(comps_a):,} / {logic_cells(comps_b):,}; {len(added):,} added, "
            f"{len(removed):,} removed, {resized:,} resized, {len(moved):,} moved "
            f"({um(shift, units)} um in all), {other:,} with other attributes; "
            f"{unmatched:,} placements of A (cell, location) under no name in B")

    # Nets and routes
    nets_a, nets_b = a["nets"], b["nets"]
    length_a = sum(value[2] for value in nets_a.values())
    length_b = sum(value[2] for value in nets_b.values())
    vias_a = sum(value[3] for value in nets_a.values())
    vias_b = sum(value[3] for value in nets_b.values())
    common = nets_a.keys() & nets_b.keys()
    rewired = sum(1 for name in common if nets_a[name][0] != nets_b[name][0])
    rerouted = sum(1 for name in common if nets_a[name][1] != nets_b[name][1])
    attributes = sum(1 for name in common if nets_a[name][4] != nets_b[name][4])
    net_added = len(nets_b.keys() - nets_a.keys())
    net_removed = len(nets_a.keys() - nets_b.keys())
    if net_added or net_removed or rewired or rerouted or attributes:
        notes.append(
            f"nets {len(nets_a):,} / {len(nets_b):,}; {net_added:,} added, {net_removed:,} removed, "
            f"{rewired:,} connected otherwise, {rerouted:,} routed otherwise, {attributes:,} with "
            f"other attributes; routed wire {um(length_a, units)} / {um(length_b, units)} um "
            f"({signed(round((length_b - length_a) / units))} um), vias {vias_a:,} / {vias_b:,}")

    # Guides and access points
    guides_a, guides_b = a["guides"], b["guides"]
    if guides_a != guides_b:
        changed = sum(1 for net in guides_a.keys() | guides_b.keys()
                      if guides_a.get(net) != guides_b.get(net))
        count_a = sum(value[0] for value in guides_a.values())
        count_b = sum(value[0] for value in guides_b.values())
        notes.append(f"guides {count_a:,} / {count_b:,}, {changed:,} nets with other guides")
    if a["access"] != b["access"]:
        changed = sum(1 for pin in a["access"].keys() | b["access"].keys()
                      if a["access"].get(pin) != b["access"].get(pin))
        notes.append(f"{changed:,} pins with other access points")
    if a["held"] != b["held"]:
        notes.append(f"held objects {len(a['held']):,} / {len(b['held']):,}, "
                     f"{len(a['held'] ^ b['held']):,} differ")

    # Supply, pins and the rest of the DEF
    special = sum(1 for net in a["special"].keys() | b["special"].keys()
                  if a["special"].get(net) != b["special"].get(net))
    if special:
        notes.append(f"{special} supply nets with other shapes")
    pins = sum(1 for pin in a["pins"].keys() | b["pins"].keys()
               if a["pins"].get(pin) != b["pins"].get(pin))
    if pins:
        notes.append(f"{pins} ports placed otherwise")
    sections = sorted(name for name in a["sections"].keys() | b["sections"].keys()
                      if a["sections"].get(name) != b["sections"].get(name))
    if sections:
        notes.append("other " + ", ".join(sections))
    return notes


# GDS

# Library and structure dates are zeroed before the hash: they hold the time the stream was written.
def gds_digest(path):
    content = hashlib.sha256()
    records = 0
    structures = 0
    with open(path, "rb") as data:
        while True:
            head = data.read(4)
            if len(head) < 4:
                if head:
                    raise ValueError("stream ends inside a record header")
                break
            size = int.from_bytes(head[:2], "big")
            if size < 4:
                raise ValueError(f"record {records} of size {size}")
            body = data.read(size - 4)
            if len(body) != size - 4:
                raise ValueError(f"stream ends inside record {records}")
            if head[2] in (0x01, 0x05):
                body = bytes(len(body))
                structures += head[2] == 0x05
            content.update(head + body)
            records += 1
            if head[2] == 0x04:
                break
    if records == 0:
        raise ValueError("no records")
    return content.hexdigest(), records, structures


# TEXT

def text_difference(path_a, path_b):
    with open(path_a, "rb") as handle:
        lines_a = collections.Counter(handle.read().splitlines())
    with open(path_b, "rb") as handle:
        lines_b = collections.Counter(handle.read().splitlines())
    only_a = sum((lines_a - lines_b).values())
    only_b = sum((lines_b - lines_a).values())
    if not only_a and not only_b:
        return "the same lines in another order"
    return f"{only_a:,} lines only in A, {only_b:,} only in B"


# ONE FILE

def compare_file(name, path_a, path_b, work, threads, pool):
    """Returns (state, detail): state is identical, same content or differs."""
    same_bytes = os.path.getsize(path_a) == os.path.getsize(path_b) and sha256(path_a) == sha256(path_b)
    if name.endswith(".odb"):
        # Equal bytes need one session; the dump still proves that the database can be read.
        if same_bytes:
            dump_database(path_a, work, threads)
            return "identical", "bytes equal, database read"
        futures = [pool.submit(dump_database, path, work, threads) for path in (path_a, path_b)]
        summaries = [future.result() for future in futures]
        notes = compare_content(*summaries)
        if not notes:
            return "same content", "bytes differ, content equal (DEF, guides, access points, held)"
        return "differs", "; ".join(notes)
    if name.endswith(".def"):
        summaries = [summarize_def(path) for path in (path_a, path_b)]
        notes = compare_content(*summaries)
        if same_bytes:
            return "identical", "bytes equal"
        if not notes:
            return "same content", "bytes differ, content equal"
        return "differs", "; ".join(notes)
    if name.endswith(".gds"):
        (contenta, records_a, cells_a), (contentb, records_b, cells_b) = \
            gds_digest(path_a), gds_digest(path_b)
        if same_bytes:
            return "identical", "bytes equal"
        if contenta == contentb:
            return "same content", "bytes differ only in dates"
        return "differs", f"records {records_a:,} / {records_b:,}, structures {cells_a} / {cells_b}"
    if same_bytes:
        return "identical", "bytes equal"
    return "differs", text_difference(path_a, path_b)


def stage_files(patterns, build_a, build_b):
    names = []
    for pattern in patterns:
        found = set()
        for build in (build_a, build_b):
            found |= {os.path.basename(path) for path in glob.glob(os.path.join(build, pattern))}
        names += sorted(found)
    return names


# LOG FIGURES

FINAL_ROUTE_LOGS = ["5_4_eco_antenna2_route", "5_4_eco_antenna_route", "5_4_eco_route"]
SETUP = r"^slow\s+setup wns\s+(\S+)"
HOLD = r"^fast\s+setup .* hold wns\s+(\S+)"
CELLS = r"^cells (\d+)\s+taps"
FIGURES = [
    ("synthesized cells", ["1_synth"], r"^\s+(\d+)\s+\S+\s+cells$", -1),
    ("global placement setup WNS, ns", ["3_1_place_gp"], SETUP, 0),
    ("detail placement setup WNS, ns", ["3_3_place_dp"], SETUP, 0),
    ("detail placement cells", ["3_3_place_dp"], CELLS, 0),
    ("latest core_clk leaf at ss, ns", ["4_cts"], r"clock: latest leaf ([\d.]+) ns", 0),
    ("tree delay buffers", ["4_cts"], r"clock: latest leaf .* (\d+) delay buffers", 0),
    ("tree setup WNS, ns", ["4_cts"], SETUP, 0),
    ("tree cells after shift hold", ["4_cts_shift_hold"], CELLS, -1),
    ("first global route, um", ["5_1_grt"], r"GRT-0018\] Total wirelength: (\d+) um", 0),
    ("global route after repair, um", ["5_1_grt"], r"GRT-0018\] Total wirelength: (\d+) um", 1),
    ("global route antenna diodes", ["5_1_grt"], r"^antenna diodes (\d+) on", 0),
    ("global route setup WNS, ns", ["5_1_grt"], SETUP, 0),
    ("global route hold WNS, ns", ["5_1_grt"], HOLD, 0),
    ("global route cells", ["5_1_grt"], CELLS, 0),
    ("detailed route wire, um", ["5_2_drt"], r"^Total wire length = (\d+) um", -1),
    ("detailed route vias", ["5_2_drt"], r"^Total number of vias = (\d+)", -1),
    ("detailed route violations", ["5_2_drt"], r"^router violations (\d+)", -1),
    ("detailed route setup WNS, ns", ["5_2_drt"], SETUP, 0),
    ("ECO second repair pass, nets", ["5_4_eco"], r"^eco: second repair pass on (\d+) nets", 0),
    ("ECO cells new, resized or moved", ["5_4_eco"], r"^eco: (\d+) cells new", 0),
    ("ECO nets routed again", ["5_4_eco"], r"^eco: \d+ cells .*; (\d+) nets to route", 0),
    ("antenna round 1 diodes", ["5_4_eco_antenna"], r"^antenna diodes (\d+) on", 0),
    ("antenna round 1 buffers", ["5_4_eco_antenna"], r"^antenna buffers (\d+)", 0),
    ("antenna round 1 nets routed again", ["5_4_eco_antenna"], r"round 1: \d+ cells .*; (\d+) nets", 0),
    ("antenna round 2 diodes", ["5_4_eco_antenna2"], r"^antenna diodes (\d+) on", 0),
    ("antenna round 2 buffers", ["5_4_eco_antenna2"], r"^antenna buffers (\d+)", 0),
    ("antenna round 2 nets routed again", ["5_4_eco_antenna2"], r"round 2: \d+ cells .*; (\d+) nets", 0),
    ("ECO final route wire, um", FINAL_ROUTE_LOGS, r"^Total wire length = (\d+) um", -1),
    ("ECO final route vias", FINAL_ROUTE_LOGS, r"^Total number of vias = (\d+)", -1),
    ("ECO final route violations", FINAL_ROUTE_LOGS, r"^router violations (\d+)", -1),
    ("final setup WNS at slow, ns", ["6_final"], SETUP, 0),
    ("final setup TNS at slow, ns", ["6_final"], r"^slow\s+setup wns\s+\S+\s+tns\s+(\S+)", 0),
    ("final hold WNS at fast, ns", ["6_final"], HOLD, 0),
    ("final cells (fill included)", ["6_final"], CELLS, 0),
    ("final design area, um2", ["6_final"], r"design area (\d+) um2", 0),
]


# A log counts only once its step has finished, since a running stage has printed part of its figures.
def log_figure(build, steps, logs, pattern, occurrence):
    for log in logs:
        path = os.path.join(build, "logs", log + ".log")
        if not os.path.isfile(path):
            continue
        if steps.get(log) != 0:
            return None
        with open(path, errors="replace") as handle:
            values = [match.group(1) for match in map(re.compile(pattern).search, handle) if match]
        if values and -len(values) <= occurrence < len(values):
            return values[occurrence]
        return None
    return None


def print_figures(builds, steps):
    print("\nFIGURES FROM THE LOGS (A, B, B minus A)")
    for label, logs, pattern, occurrence in FIGURES:
        value_a, value_b = (log_figure(build, found, logs, pattern, occurrence)
                            for build, found in zip(builds, steps))
        if value_a is None or value_b is None:
            change = "not in both"
        elif value_a == value_b:
            change = "equal"
        elif "." in value_a + value_b:
            change = signed(float(value_b) - float(value_a))
        else:
            change = signed(int(value_b) - int(value_a))
        print(f"  {label:<36} {value_a or '-':>12} {value_b or '-':>12}  {change}")


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=(
        "Exit status 1 when a stage is missing or unfinished in either build, or a file cannot be "
        "read (FAIL lines); 0 otherwise, with or without differences."))
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--work", required=True, help="scratch folder for the database dumps")
    parser.add_argument("--upto", choices=STAGE_NAMES, default=STAGE_NAMES[-1],
                        help="last stage to compare")
    parser.add_argument("--threads", type=int, default=2, help="threads of each openroad session")
    parser.add_argument("--sessions", type=int, default=2, help="openroad sessions at once")
    parser.add_argument("--no-figures", action="store_true")
    args = parser.parse_args()

    builds = [os.path.abspath(args.build_a), os.path.abspath(args.build_b)]
    for build in builds:
        if os.path.commonpath([build, os.path.abspath(args.work)]) == build:
            parser.error("the scratch folder must not lie inside a build")
    os.makedirs(args.work, exist_ok=True)
    print(f"A {builds[0]}\nB {builds[1]}")
    steps = []
    for build in builds:
        if not os.path.isdir(build):
            fail(f"{build}: no build folder")
            return 1
        found = finished_steps(build)
        if found is None:
            fail(f"{build}: no stage_times.txt")
        steps.append(found or {})

    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.sessions)
    upstream_same = True
    upstream_failed = False
    upstream_stage = "views"
    first_difference = None
    first_repeat_difference = None
    table = []
    stamp_views = [os.path.join(build, "stamps", "views") for build in builds]
    for stage, patterns in STAGES[:STAGE_NAMES.index(args.upto) + 1]:
        print(f"\nSTAGE {stage}", flush=True)

        # Inputs
        stamps = [os.path.join(build, "stamps", stage) for build in builds]
        if stage == "1_synth":
            stamps = list(zip(stamp_views, stamps))
        else:
            stamps = [(stamp,) for stamp in stamps]
        texts = []
        for side, paths in zip("AB", stamps):
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                fail(f"{stage}: no stamp {os.path.basename(missing[0])} in {side}")
                texts.append(None)
            else:
                texts.append("".join(open(path).read() for path in paths))
        stamp_equal = texts[0] is not None and texts[0] == texts[1]
        inputs_equal = stamp_equal and upstream_same
        if upstream_failed:
            inputs = f"inputs not known ({upstream_stage} failed)"
        elif inputs_equal:
            inputs = "inputs equal (stamp equal, " + \
                ("views stamp equal)" if stage == "1_synth" else f"{upstream_stage} output equal)")
        elif not stamp_equal:
            inputs = "inputs differ (stamp)"
        else:
            inputs = f"inputs differ ({upstream_stage} output, stamp equal)"
        print(f"  {inputs}")

        # Finished in both
        wanted = stage_steps(stage, steps[0]) | stage_steps(stage, steps[1])
        unfinished = False
        for side, found in zip("AB", steps):
            missing = sorted(step for step in wanted | {stage} if found.get(step) != 0)
            if missing:
                fail(f"{stage}: not finished in {side} (no step {', '.join(missing)} with exit 0)")
                unfinished = True
        if unfinished:
            table.append((stage, inputs, "FAIL, missing or unfinished"))
            upstream_same = False
            upstream_failed = True
            upstream_stage = stage
            continue

        # Outputs
        states = []
        for name in stage_files(patterns, *builds):
            paths = [os.path.join(build, name) for build in builds]
            missing = [side for side, path in zip("AB", paths) if not os.path.isfile(path)]
            if missing:
                fail(f"{stage}: {name} missing in {' and '.join(missing)}")
                states.append("FAIL")
                continue
            try:
                state, detail = compare_file(name, *paths, args.work, args.threads, pool)
            except (RuntimeError, ValueError, OSError, IndexError) as error:
                fail(f"{stage}: {name} cannot be read: {error}")
                states.append("FAIL")
                continue
            states.append(state)
            print(f"  {name:<28} {state}: {detail}", flush=True)
        if not states:
            fail(f"{stage}: no output file in either build")
            states.append("FAIL")

        if "FAIL" in states:
            result = "FAIL"
        elif "differs" in states:
            result = "differs"
        elif "same content" in states:
            result = "same content"
        else:
            result = "identical"
        print(f"  output {result}")
        table.append((stage, inputs, result))
        if result == "differs":
            first_difference = first_difference or stage
            if inputs_equal:
                first_repeat_difference = first_repeat_difference or stage
        upstream_same = result in ("identical", "same content")
        upstream_failed = result == "FAIL"
        upstream_stage = stage
    pool.shutdown()

    print("\nSUMMARY")
    for stage, inputs, result in table:
        print(f"  {stage:<14} {inputs:<58} {result}")
    print(f"first stage whose output differs: {first_difference or 'none'}")
    print(f"first stage with equal inputs and a different output: {first_repeat_difference or 'none'}")

    if not args.no_figures:
        print_figures(builds, steps)

    if failures:
        print(f"\nFAIL {len(failures)} items: stages or files missing, unfinished or unreadable")
        return 1
    print("\nPASS every stage present, finished and read in both builds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
