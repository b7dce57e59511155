import dataclasses
import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))

from model import generate, vectors, waveform  # noqa: E402
from model import im2c_model as im2c  # noqa: E402

# The testbench writes the adaptation reset late in the period of block 16, so it takes effect at block 17
ADAPT_RESET_BLOCK = 17

# The testbench sends a realignment marker in an idle gap after block 9, while the updates of blocks 8 and 9 are pending
MARKER_READINGS = {"marker_drop9": {9}, "marker_drop8_9": {8, 9}}

# FULL SCALE CASE
SPARSE_BLOCKS = 6
GROWTH_BLOCKS = 44
LOUD_BLOCKS = 4
PULSE_POSITION = 90
PATH_DELAY = 30
WEAK_AMPLITUDE = 600
LOUD_AMPLITUDE = 2047
FULL_SCALE_CONSTANTS = dataclasses.replace(im2c.DEFAULTS, mu0=0xFFFF, delta=0)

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


def full_scale_case():
    blocks = SPARSE_BLOCKS + GROWTH_BLOCKS + LOUD_BLOCKS
    samples = im2c.HALF * blocks
    tx_i = np.zeros(samples, dtype=np.int64)
    tx_q = np.zeros(samples, dtype=np.int64)

    # One weak pulse in every other block first, so that each window holds a single pulse and the
    # first error spectra drive the T4 input to full scale. Then one pulse a block, alternating
    # between two neighboring samples so that no bin of X stays empty, and then full amplitude.
    for block in range(blocks):
        start = im2c.HALF * block
        if block < SPARSE_BLOCKS:
            if block % 2 == 0:
                tx_i[start + PULSE_POSITION] = WEAK_AMPLITUDE
        elif block < SPARSE_BLOCKS + GROWTH_BLOCKS:
            tx_i[start + PULSE_POSITION + block % 2] = WEAK_AMPLITUDE
        else:
            tx_i[start + PULSE_POSITION] = LOUD_AMPLITUDE

    # Single-tap IM2 path that puts a weak pulse at full scale on Q, so the receiver clips the loud ones
    square = tx_i.astype(float) ** 2 + tx_q.astype(float) ** 2
    im2 = np.zeros(samples)
    im2[PATH_DELAY:] = square[:-PATH_DELAY] * (waveform.FULL_SCALE - 1) / WEAK_AMPLITUDE**2
    rx_i = np.zeros(samples, dtype=np.int64)
    rx_q = np.clip(np.round(im2), -waveform.FULL_SCALE, waveform.FULL_SCALE - 1).astype(np.int64)

    out_i, out_q, states = im2c.run_blocks(tx_i, tx_q, rx_i, rx_q, 0, FULL_SCALE_CONSTANTS)
    return {"tx": (tx_i, tx_q), "rx": (rx_i, rx_q), "out": (out_i, out_q), "states": states}


def replica_peaks(states):
    peaks = []
    for state in states:
        if state.paired:
            peaks.append(int(max(np.abs(state.y_re).max(), np.abs(state.y_im).max())))
        else:
            peaks.append(0)
    return peaks


def write_case(name, case):
    vectors.write_pairs(HERE / f"out_{name}.hex", *case["out"], 12)
    lines = [f"{state.number} {int(state.paired)} {value:.2f}\n" for state, value in zip(case["states"], case["suppression"])]
    (HERE / f"blocks_{name}.txt").write_text("".join(lines))


def main():
    write_case("adapt_reset", generate.lte_case(0, adapt_reset=ADAPT_RESET_BLOCK))
    for name, dropped in MARKER_READINGS.items():
        write_case(name, case_without_updates(dropped))

    case = full_scale_case()
    vectors.write_pairs(HERE / "tx_full_scale.hex", *case["tx"], 12)
    vectors.write_pairs(HERE / "rx_full_scale.hex", *case["rx"], 12)
    vectors.write_pairs(HERE / "out_full_scale.hex", *case["out"], 12)
    lines = [f"{state.number} {int(state.paired)} {peak}\n" for state, peak in zip(case["states"], replica_peaks(case["states"]))]
    (HERE / "blocks_full_scale.txt").write_text("".join(lines))
    registers = f"MU0 {FULL_SCALE_CONSTANTS.mu0:04x}\nDELTA {FULL_SCALE_CONSTANTS.delta:04x}\n"
    (HERE / "registers_full_scale.txt").write_text(registers)


if __name__ == "__main__":
    main()
