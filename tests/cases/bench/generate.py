import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))

from model import generate, vectors  # noqa: E402
from model import im2c_model as im2c  # noqa: E402

# The testbench writes the adaptation reset late in the period of block 16, so it takes effect at block 17
ADAPT_RESET_BLOCK = 17

# The testbench sends a realignment marker in an idle gap after block 9, while the updates of blocks 8 and 9 are pending
MARKER_READINGS = {"marker_drop9": {9}, "marker_drop8_9": {8, 9}}

HERE = pathlib.Path(__file__).resolve().parent


def case_without_updates(dropped):
    # run_blocks applies the update of every paired block from block 1 on, once each and in block order
    update = im2c.update
    calls = {"block": 0}

    def selective_update(w_re, w_im, g_re, g_im):
        calls["block"] += 1
        if calls["block"] in dropped:
            return w_re, w_im
        return update(w_re, w_im, g_re, g_im)

    im2c.update = selective_update
    try:
        return generate.lte_case(0)
    finally:
        im2c.update = update


def write_case(name, case):
    vectors.write_pairs(HERE / f"out_{name}.hex", *case["out"], 12)
    lines = [f"{state.number} {int(state.paired)} {value:.2f}\n" for state, value in zip(case["states"], case["suppression"])]
    (HERE / f"blocks_{name}.txt").write_text("".join(lines))


def main():
    write_case("adapt_reset", generate.lte_case(0, adapt_reset=ADAPT_RESET_BLOCK))
    for name, dropped in MARKER_READINGS.items():
        write_case(name, case_without_updates(dropped))


if __name__ == "__main__":
    main()
