import argparse
import hashlib
import os
import sys

LANES = {"tx": ("transmit", "tx_fclk"), "rx": ("receive", "rx_fclk")}
EDGES = ("rise", "fall")
OUTPUT_PORTS = [f"out_data[{bit}]" for bit in range(23, -1, -1)] + ["out_valid", "out_flag"]

TEXT_KEYS = ["corner", "database", "parasitics", "constraints", "sram.list"]
NUMBER_KEYS = ["limit.lane_insertion", "limit.lane_skew", "limit.output_skew",
               "out_fclk.early", "out_fclk.late", "out.launch_clock_min", "out.launch_clock_max",
               "sram.paths_checked", "sram.paths"]
for lane in LANES:
    NUMBER_KEYS.append(f"{lane}.skew")
    for edge in EDGES:
        for check in ("setup", "hold"):
            NUMBER_KEYS += [f"{lane}.{edge}.{check}_slack", f"{lane}.{edge}.{check}_given",
                            f"{lane}.{edge}.{check}_paths"]
            TEXT_KEYS += [f"{lane}.{edge}.{check}_port", f"{lane}.{edge}.{check}_flop"]
        NUMBER_KEYS += [f"{lane}.{edge}.flops", f"{lane}.{edge}.insertion_min", f"{lane}.{edge}.insertion_max"]
for port in OUTPUT_PORTS:
    for item in ("skew_early", "skew_late", "setup_slack", "hold_slack"):
        NUMBER_KEYS.append(f"out.{port}.{item}")


def fail(message):
    sys.exit(f"lane_timing.py: {message}")


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: not a 'name<TAB>value' line: {line.rstrip()!r}")
            name, value = fields
            if name in figures:
                fail(f"{path}:{number}: {name} given twice")
            if name not in TEXT_KEYS and name not in NUMBER_KEYS:
                fail(f"{path}:{number}: unknown figure {name}")
            if name in NUMBER_KEYS:
                try:
                    value = float(value)
                except ValueError:
                    fail(f"{path}:{number}: {name} is not a number: {value!r}")
            figures[name] = value
    missing = [name for name in TEXT_KEYS + NUMBER_KEYS if name not in figures]
    if missing:
        fail(f"{path}: {len(missing)} figures missing, first {missing[0]}")
    return figures


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ns(value):
    return f"{value:.2f}"


def signed(value):
    return f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run and commit the database comes from")
    parser.add_argument("--out", required=True)
    parser.add_argument("figures", nargs=2, help="figures of the slow and the fast corner")
    arguments = parser.parse_args()
    run = arguments.run.strip()
    if not run:
        fail("--run is empty")

    slow, fast = (read_figures(path) for path in arguments.figures)
    corners = [slow, fast]
    if slow["database"] != fast["database"] or slow["constraints"] != fast["constraints"]:
        fail("the two corners come from different databases or constraints")
    if slow["corner"] == fast["corner"]:
        fail(f"both figure files are of {slow['corner']}")
    database = slow["database"]
    if not os.path.exists(database):
        fail(f"{database} not found")

    # INPUT LANES

    window_rows = []
    clock_rows = []
    misses = []
    for lane, (lane_name, clock) in LANES.items():
        for edge in EDGES:
            for figures in corners:
                corner = figures["corner"]
                given_before = figures[f"{lane}.{edge}.setup_given"]
                given_after = figures[f"{lane}.{edge}.hold_given"]
                setup = figures[f"{lane}.{edge}.setup_slack"]
                hold = figures[f"{lane}.{edge}.hold_slack"]
                before = given_before - setup
                after = given_after - hold
                result = "met"
                short = []
                for check, slack, need, given in (("setup", setup, before, given_before),
                                                  ("hold", hold, after, given_after)):
                    if slack < 0:
                        side = "before" if check == "setup" else "after"
                        port = figures[f"{lane}.{edge}.{check}_port"]
                        short.append(f"{-slack:.2f} ns {side}")
                        misses.append(f"At {corner} the {lane_name} lane needs data valid {ns(need)} ns {side} "
                                      f"the {edge}ing edge of ``{clock}``, {-slack:.2f} ns more than the "
                                      f"{ns(given)} ns the front end gives (worst pin ``{port}``).")
                if short:
                    result = "**misses** by " + " and ".join(short)
                window_rows.append([lane_name, edge, corner, ns(before), ns(after), ns(before + after),
                                    f"{signed(setup)} / {signed(hold)}",
                                    f"``{figures[f'{lane}.{edge}.setup_port']}`` / ``{figures[f'{lane}.{edge}.hold_port']}``",
                                    result])
        for figures in corners:
            corner = figures["corner"]
            insertion = max(figures[f"{lane}.{edge}.insertion_max"] for edge in EDGES)
            skew = figures[f"{lane}.skew"]
            flops = sum(int(figures[f"{lane}.{edge}.flops"]) for edge in EDGES)
            result = "met"
            if insertion > figures["limit.lane_insertion"] or skew > figures["limit.lane_skew"]:
                result = "**misses**"
                misses.append(f"``{clock}`` reaches its capture flops {ns(insertion)} ns after its pin with "
                              f"{ns(skew)} ns skew at {corner}, against {figures['limit.lane_insertion']:.1f} "
                              f"and {figures['limit.lane_skew']:.1f} ns.")
            clock_rows.append([lane_name, corner] +
                              [f"{ns(figures[f'{lane}.{edge}.insertion_min'])} to "
                               f"{ns(figures[f'{lane}.{edge}.insertion_max'])}" for edge in EDGES] +
                              [ns(skew), str(flops), result])

    # OUTPUT LANE

    limit = slow["limit.output_skew"]
    output_rows = []
    for figures in corners:
        corner = figures["corner"]
        skews = {port: (figures[f"out.{port}.skew_early"], figures[f"out.{port}.skew_late"])
                 for port in OUTPUT_PORTS}
        low = min(min(pair) for pair in skews.values())
        high = max(max(pair) for pair in skews.values())
        worst = sorted(OUTPUT_PORTS, key=lambda port: -max(abs(value) for value in skews[port]))[:3]
        setup = min(figures[f"out.{port}.setup_slack"] for port in OUTPUT_PORTS)
        hold = min(figures[f"out.{port}.hold_slack"] for port in OUTPUT_PORTS)
        launch = f"{ns(figures['out.launch_clock_min'])} to {ns(figures['out.launch_clock_max'])}"
        inside = low >= -limit and high <= limit
        passed = setup >= 0 and hold >= 0
        if inside and passed:
            result = "met"
        elif inside:
            result = "skew met, **sign-off misses**"
        else:
            result = "**misses**"
        if not inside:
            misses.append(f"At {corner} the output data arrive {signed(low)} to {signed(high)} ns after "
                          f"``out_fclk``, outside +/-{limit:.1f} ns (worst "
                          f"{', '.join(f'``{port}``' for port in worst)}).")
        if not passed:
            late = [port for port in OUTPUT_PORTS if figures[f"out.{port}.setup_slack"] < 0]
            early = [port for port in OUTPUT_PORTS if figures[f"out.{port}.hold_slack"] < 0]
            misses.append(f"At {corner} sign-off's output check misses setup on {len(late)} and hold on "
                          f"{len(early)} of {len(OUTPUT_PORTS)} pins (worst slack {signed(setup)} and "
                          f"{signed(hold)} ns).")
        output_rows.append([corner, f"{ns(figures['out_fclk.early'])} / {ns(figures['out_fclk.late'])}", launch,
                            f"{signed(low)} to {signed(high)}", ", ".join(f"``{port}``" for port in worst),
                            f"{signed(setup)} / {signed(hold)}", result])

    bit_rows = []
    for port in OUTPUT_PORTS:
        row = [f"``{port}``"]
        for figures in corners:
            row += [signed(figures[f"out.{port}.skew_early"]), signed(figures[f"out.{port}.skew_late"])]
        bit_rows.append(row)

    # SRAM MODEL

    checked = sum(int(figures["sram.paths_checked"]) for figures in corners)
    through = sum(int(figures["sram.paths"]) for figures in corners)
    if through:
        sram_text = (f"{through} of the {checked} paths behind these figures pass through an SRAM, so their "
                     f"figures rest on its typical-only Liberty view with a 10% derate and are estimates: "
                     f"{'; '.join(figures['sram.list'] for figures in corners if figures['sram.paths'])}.")
    else:
        sram_text = (f"No figure here rests on the SRAMs' typical-only model. The generator walks every "
                     f"path behind them ({checked} at the two corners, clock and data) and found no SRAM "
                     f"on any.")

    # SHEET

    names = " and ".join(f"``{figures['corner']}``" for figures in corners)
    lines = [
        "==============================",
        "im2c lane timing as built",
        "==============================",
        "",
        f"Generated by ``make lane-timing`` (``scripts/lane_timing.tcl`` and ``scripts/lane_timing.py``) "
        f"from {run}, ``{os.path.basename(database)}`` (sha256 {digest(database)[:12]}).",
        "",
        "The block takes transmit and receive samples on two center-aligned DDR input lanes and returns "
        "cancelled samples on one edge-aligned SDR output lane. Each input lane's capture flops sit "
        "beside its pins on a one-buffer tree of its forwarded clock. The output lane's launch flops and "
        "``out_fclk`` are clocked from core_clk, and ``out_fclk`` passes through a delay cell matched to "
        "the launch path.",
        "",
        f"Every figure comes from the routed database at {names}, one corner per session, with the "
        f"sign-off constraints (``{slow['constraints']}``), sign-off's own extraction, propagated clocks "
        "and on-chip variation with the 5% derate. The slacks are therefore the ones sign-off reports.",
        "",
        "Input lanes",
        "===========",
        "",
        "The front end holds data valid 1.8 ns before and after each forwarded edge at the pins. ``I``, "
        "``valid`` and ``flag`` are captured at the rising edge, ``Q`` at the falling edge. Setup binds "
        "from the opposite edge (half the 16.276 ns period) and hold at the same edge. The design needs "
        "data valid 1.8 ns less the setup slack before the edge and 1.8 ns less the hold slack after it. "
        "The slacks include 0.5 ns setup and 0.05 ns hold uncertainty, so these needs do too. A negative "
        "need after the edge means the data may change that long before it. Each row gives the worst pin "
        "of its edge.",
        "",
        table(["Lane", "Edge", "Corner", "Before (ns)", "After (ns)", "Window (ns)",
               "Setup / hold slack (ns)", "Worst pin, setup / hold", "Against 1.8 ns"], window_rows),
        "",
        "The forwarded clock's insertion is the late arrival of each capture flop's active edge after the "
        "edge at the clock pin. The specification allows 2.0 ns of insertion and 0.5 ns of capture skew.",
        "",
        table(["Lane", "Corner", "Rising-edge flops (ns)", "Falling-edge flops (ns)", "Skew (ns)", "Flops",
               "Against targets"], clock_rows),
        "",
        "Output lane",
        "===========",
        "",
        f"The baseband expects every output bit within +/-{limit:.1f} ns of the rising edge of "
        "``out_fclk`` at the pins. Skew is a pin's data arrival less ``out_fclk``'s, early against early "
        "and late against late, so a positive skew is data after the clock. The ``out_fclk`` column is the "
        "clock's early and late arrival at its pin after the edge at the core_clk pin, and the launch "
        "clock column is the late arrival at the launch flops. "
        "Sign-off's output check adds 0.5 ns of setup uncertainty, so it passes data that arrive from "
        "0.55 ns before to 0.1 ns after ``out_fclk``.",
        "",
        table(["Corner", "out_fclk (ns)", "Launch clock (ns)", "Skew (ns)", "Worst bits",
               "Setup / hold slack (ns)", f"Against +/-{limit:.1f} ns"], output_rows),
        "",
        "Skew of every bit, early and late (ns):",
        "",
        table(["Pin"] + [f"{figures['corner']} {side}" for figures in corners for side in ("early", "late")],
              bit_rows),
        "",
        "What the other side must hold",
        "=============================",
        "",
        "These figures stand only while the other side matches the constraints:",
        "",
        "* The front ends drive every lane pin, the forwarded clock included, like a "
        "``sky130_fd_sc_hd__buf_4`` (``set_driving_cell``). A slower edge at the pin uses margin.",
        "* The 1.8 ns either side of each edge is at the block's pins. Board and package skew between a "
        "forwarded clock and its data, and any duty-cycle error of the forwarded clock, come out of the "
        "front end's side. The constraints place the falling edge at exactly half the period.",
        "* The baseband loads each output pin, ``out_fclk`` included, with at most 20 fF (``set_load``). "
        "``out_fclk`` and the data have drivers of different strength, so unequal loads move the skew. "
        "Board skew between ``out_fclk`` and the data adds to the output window on the baseband's side.",
        "",
        "SRAM model",
        "==========",
        "",
        sram_text,
        "",
        "Against the window",
        "==================",
        "",
    ]
    if misses:
        lines.append(f"In {run} these figures miss:")
        lines.append("")
        lines += [f"* {miss}" for miss in misses]
    else:
        lines.append(f"In {run} every lane meets its window and its clock targets at both corners.")
    lines.append("")

    temporary = arguments.out + ".new"
    with open(temporary, "w") as file:
        file.write("\n".join(lines))
    os.replace(temporary, arguments.out)
    print(f"lane_timing.py: {arguments.out} from {run}, {len(misses)} misses")


if __name__ == "__main__":
    main()
