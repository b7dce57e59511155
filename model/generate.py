import argparse
import pathlib

import numpy as np

from model import im2c_model as im2c
from model import vectors
from model import waveform

SEED = 7
BLOCKS = 40
STREAM_BLOCKS = 192
LAGS = (0, 96)
CASES = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"


# LTE CASE

def lte_case(rx_lag, blocks=BLOCKS, seed=SEED, constants=im2c.DEFAULTS, adapt_reset=None):
    # Levels are set over the whole stream, so a shorter case is an exact prefix of a longer one
    tx_i, tx_q = waveform.transmit_samples(np.random.RandomState(seed), im2c.HALF * STREAM_BLOCKS)
    noise_random = np.random.RandomState(seed + 1 + rx_lag)
    rx_i, rx_q, clean_i, clean_q = waveform.receive_samples(noise_random, tx_i, tx_q, rx_lag, im2c.HALF * STREAM_BLOCKS + rx_lag)

    tx_i, tx_q = tx_i[: im2c.HALF * blocks], tx_q[: im2c.HALF * blocks]
    rx_end = im2c.HALF * blocks + rx_lag
    rx_i, rx_q, clean_i, clean_q = rx_i[:rx_end], rx_q[:rx_end], clean_i[:rx_end], clean_q[:rx_end]
    out_i, out_q, states = im2c.run_blocks(tx_i, tx_q, rx_i, rx_q, rx_lag, constants, adapt_reset)

    suppression = []
    for state in states:
        base = im2c.HALF * state.number + rx_lag
        suppression.append(waveform.suppression_db(out_i, out_q, rx_i, rx_q, clean_i, clean_q, base))

    return {
        "tx": (tx_i, tx_q),
        "rx": (rx_i, rx_q),
        "clean": (clean_i, clean_q),
        "out": (out_i, out_q),
        "states": states,
        "suppression": suppression,
    }


def register_lines(constants):
    shifts = (constants.env_shift << 4) | constants.power_shift
    return [
        f"MU0 {constants.mu0:04x}\n",
        f"DELTA {constants.delta:04x}\n",
        f"SHIFTS {shifts:04x}\n",
        f"ENV_SHIFT {constants.env_shift:x}\n",
        f"POWER_SHIFT {constants.power_shift:x}\n",
    ]


def write_lte(outdir):
    outdir = pathlib.Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    (outdir / "registers.txt").write_text("".join(register_lines(im2c.DEFAULTS)))

    for rx_lag in LAGS:
        case = lte_case(rx_lag)
        suffix = f"lag{rx_lag}"
        if rx_lag == LAGS[0]:
            vectors.write_pairs(outdir / "tx.hex", *case["tx"], 12)
        vectors.write_pairs(outdir / f"rx_{suffix}.hex", *case["rx"], 12)
        vectors.write_pairs(outdir / f"clean_{suffix}.hex", *case["clean"], 12)
        vectors.write_pairs(outdir / f"out_{suffix}.hex", *case["out"], 12)

        lines = []
        for state, value in zip(case["states"], case["suppression"]):
            base = im2c.HALF * state.number + rx_lag
            lines.append(f"{state.number} {base} {int(state.paired)} {value:.2f}\n")
        (outdir / f"blocks_{suffix}.txt").write_text("".join(lines))


def write_all(casedir=CASES):
    casedir = pathlib.Path(casedir)
    vectors.write_engine(casedir / "engine")
    write_lte(casedir / "lte")


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.generate")
    parser.add_argument("casedir", nargs="?", default=CASES)
    arguments = parser.parse_args()
    write_all(arguments.casedir)


if __name__ == "__main__":
    main()
