import argparse
import pathlib

import numpy as np

from model import im2c_model as im2c

ENGINE_SEED = 20


# HEX TEXT

def hex_word(value, bits):
    digits = (bits + 3) // 4
    return format(int(value) & ((1 << bits) - 1), f"0{digits}x")


def write_pairs(path, re, im, bits):
    lines = [f"{hex_word(a, bits)} {hex_word(b, bits)}\n" for a, b in zip(re, im)]
    pathlib.Path(path).write_text("".join(lines))


def read_pairs(path, bits):
    values = []
    for line in pathlib.Path(path).read_text().split("\n"):
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: bad line {line!r}")
        values.append([int(field, 16) for field in fields])
    values = np.array(values, dtype=np.int64)
    if values.size == 0 or values.max() >= 1 << bits:
        raise ValueError(f"{path}: empty or wider than {bits} bits")
    values = np.where(values >= 1 << (bits - 1), values - (1 << bits), values)
    return values[:, 0], values[:, 1]


# ENGINE FRAMES

def engine_frames():
    random = np.random.RandomState(ENGINE_SEED)
    points = np.arange(im2c.POINTS)
    frames = []

    impulse = np.zeros((2, im2c.POINTS), dtype=np.int64)
    impulse[0, 0] = 32767
    frames.append(("impulse", False, impulse))

    dc = np.zeros((2, im2c.POINTS), dtype=np.int64)
    dc[0, :] = 12000
    dc[1, :] = -20000
    frames.append(("dc", False, dc))

    uniform = random.randint(-32768, 32768, size=(2, im2c.POINTS)).astype(np.int64)
    frames.append(("random_forward", False, uniform))

    uniform = random.randint(-32768, 32768, size=(2, im2c.POINTS)).astype(np.int64)
    frames.append(("random_inverse", True, uniform))

    # Components at either extreme drive some twiddle products into saturation
    extreme = random.choice([-32768, 32767], size=(2, im2c.POINTS)).astype(np.int64)
    frames.append(("full_scale_forward", False, extreme))

    extreme = random.choice([-32768, 32767], size=(2, im2c.POINTS)).astype(np.int64)
    frames.append(("full_scale_inverse", True, extreme))

    tone = 20000 * np.exp(2j * np.pi * 5 * points / im2c.POINTS)
    tone += 8000 * np.exp(-2j * np.pi * 37 * points / im2c.POINTS)
    tone = np.array([np.round(tone.real), np.round(tone.imag)], dtype=np.int64)
    frames.append(("tone_forward", False, tone))

    spectrum = random.randint(-64, 65, size=(2, im2c.POINTS)).astype(np.int64)
    spectrum[:, [0, 3, 100, 255]] = [[3000, -12000, 700, 25000], [-5000, 9000, -32768, 0]]
    frames.append(("spectrum_inverse", True, spectrum))

    return frames


def write_engine(outdir):
    outdir = pathlib.Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    frames = engine_frames()

    inputs = np.concatenate([frame for _, _, frame in frames], axis=1)
    outputs = np.concatenate([np.array(im2c.engine(frame[0], frame[1], inverse)) for _, inverse, frame in frames], axis=1)
    write_pairs(outdir / "engine_input.hex", inputs[0], inputs[1], 16)
    write_pairs(outdir / "engine_expected.hex", outputs[0], outputs[1], 16)

    listing = [f"{index} {name} {'inverse' if inverse else 'forward'}\n" for index, (name, inverse, _) in enumerate(frames)]
    (outdir / "engine_frames.txt").write_text("".join(listing))


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("kind", choices=["engine"])
    parser.add_argument("outdir")
    arguments = parser.parse_args()
    if arguments.kind == "engine":
        write_engine(arguments.outdir)


if __name__ == "__main__":
    main()
