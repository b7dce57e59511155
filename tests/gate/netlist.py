import re

CELL = re.compile(r"^(\s*)(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_cells(text):
    cells = {}
    for match in CELL.finditer(text):
        name = match.group(3).lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        cells[name] = (match.group(2), pins)
    return cells


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                driven[pins[pin]] = name
    return driven


# Rewrites the pins named in changes, a dict of (cell name, pin) to the new net.
def rewire(text, changes):
    pending = dict(changes)

    def edit(match):
        name = match.group(3).lstrip("\\")
        body = match.group(4)
        for (cell, pin), net in changes.items():
            if cell != name:
                continue
            # An escaped name ends at the first blank, so the blank must stay before the bracket.
            if net.startswith("\\"):
                net += " "
            body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", body)
            if count == 1:
                del pending[(cell, pin)]
        if body == match.group(4):
            return match.group(0)
        return f"{match.group(1)}{match.group(2)} {match.group(3)} ({body});"

    text = CELL.sub(edit, text)
    if pending:
        raise ValueError(f"pins not found: {sorted(pending)}")
    return text
