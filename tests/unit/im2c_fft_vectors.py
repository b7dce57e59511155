import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import im2c_model as im2c  # noqa: E402
from model import vectors  # noqa: E402

SEED = 31
FULL_SCALE = (-32768, 32767)


# FRAME SETS

def real_frames(random):
    frames = [frame[0] for _, inverse, frame in vectors.engine_frames() if not inverse]
    frames.append(random.randint(0, 32768, size=im2c.POINTS))
    frames.append(random.choice(FULL_SCALE, size=im2c.POINTS))
    frames.append(np.full(im2c.POINTS, -32768))
    return [np.array((frame, np.zeros(im2c.POINTS)), dtype=np.int64) for frame in frames]


def complex_frames(random, inverse):
    frames = [frame for _, frame_inverse, frame in vectors.engine_frames() if frame_inverse == inverse]
    frames.append(random.choice(FULL_SCALE, size=(2, im2c.POINTS)))
    frames.append(random.choice(FULL_SCALE, size=(2, im2c.POINTS)))
    frames.append(np.full((2, im2c.POINTS), -32768))
    frames.append(random.randint(-32768, 32768, size=(2, im2c.POINTS)))
    return [np.array(frame, dtype=np.int64) for frame in frames]


# HEX FILES

def words(frames):
    lines = []
    for frame in frames:
        for re, im in zip(frame[0], frame[1]):
            lines.append(f"{int(re) & 0xFFFF:04x}{int(im) & 0xFFFF:04x}\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    arguments = parser.parse_args()
    outdir = pathlib.Path(arguments.outdir)
    outdir.mkdir(parents=True, exist_ok=True)

    random = np.random.RandomState(SEED)
    sets = [
        (real_frames(random), False),
        (complex_frames(random, False), False),
        (complex_frames(random, True), True),
    ]

    inputs = []
    expected = []
    counts = []
    for frames, inverse in sets:
        outputs = [np.array(im2c.engine(frame[0], frame[1], inverse)) for frame in frames]
        inputs += words(frames)
        expected += words(outputs)
        counts.append(f"{len(frames):x}\n")

    (outdir / "engine_input.hex").write_text("".join(inputs))
    (outdir / "engine_expected.hex").write_text("".join(expected))
    (outdir / "frame_counts.hex").write_text("".join(counts))


if __name__ == "__main__":
    main()
