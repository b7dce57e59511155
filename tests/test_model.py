import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY))

from model import generate, vectors, waveform  # noqa: E402
from model import im2c_model as im2c  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"


def random_frames(seed, count, amplitude):
    random = np.random.RandomState(seed)
    return random.randint(-amplitude, amplitude + 1, size=(2, count, im2c.POINTS)).astype(np.int64)


# TRANSFORM ENGINE

def test_tables():
    assert im2c.TWIDDLE_COS[0] == 32767 and im2c.TWIDDLE_SIN[0] == 0
    assert im2c.TWIDDLE_COS[64] == 0 and im2c.TWIDDLE_SIN[64] == 32767
    assert im2c.TWIDDLE_COS[32] == 23170 and im2c.TWIDDLE_SIN[32] == 23170
    assert im2c.RECIP[0] == 32514 and im2c.RECIP[63] == 16448
    assert list(im2c.BITREV8[:4]) == [0, 128, 64, 192] and im2c.BITREV8[15] == 240


def test_engine_forward_matches_fft():
    re, im = random_frames(1, 40, 16000)
    out_re, out_im = im2c.engine(re, im)
    spectrum = im2c.natural_order(out_re + 1j * out_im)
    reference = np.fft.fft(re + 1j * im) / im2c.POINTS
    assert np.abs(spectrum - reference).max() < 4


def test_engine_inverse_matches_ifft():
    re, im = random_frames(2, 40, 16000)
    out_re, out_im = im2c.engine(re, im, inverse=True)
    signal = im2c.natural_order(out_re + 1j * out_im)
    reference = np.fft.ifft(re + 1j * im)
    assert np.abs(signal - reference).max() < 4


def test_engine_round_trip():
    re, im = random_frames(3, 10, 16000)
    spectrum_re, spectrum_im = im2c.engine(re, im)
    spectrum_re = im2c.natural_order(spectrum_re)
    spectrum_im = im2c.natural_order(spectrum_im)
    back_re, back_im = im2c.engine(spectrum_re, spectrum_im, inverse=True)
    back = im2c.natural_order(back_re + 1j * back_im)
    assert np.abs(back - (re + 1j * im) / im2c.POINTS).max() < 4


def test_engine_inverse_saturates_negation():
    re = np.zeros(im2c.POINTS, dtype=np.int64)
    im = np.full(im2c.POINTS, -32768, dtype=np.int64)
    out_re, out_im = im2c.engine(re, im, inverse=True)
    assert -32768 <= out_im[0] < -32700
    assert np.all(out_im[1:] == 0) and np.all(out_re == 0)


# BLOCK DATA PATH

def test_step_size_follows_reciprocal():
    power = np.array([0, 1, 5, 63, 64, 100, 4095, 40000, 65535])
    m, b = im2c.step_size(power, 0, 16384)
    q = np.maximum(power, 1)
    assert list(b) == [int(np.floor(np.log2(value))) for value in q]
    assert np.all(np.abs(m / 2.0**b - 16384 / q) <= 0.01 * 16384 / q)


def test_step_size_takes_zero_as_one():
    m, b = im2c.step_size(np.array([0]), 0, 16384)
    assert b[0] == 0 and m[0] == (16384 * im2c.RECIP[0]) >> 15


def test_error_saturates_to_12_bits():
    e_re, e_im = im2c.error(np.array([2047, -2048]), np.array([0, 5]), np.array([-10, 10]), np.array([0, 0]))
    assert list(e_re) == [2047, -2048] and list(e_im) == [0, 5]


def test_unpaired_samples_leave_as_received():
    case = generate.lte_case(96, blocks=3)
    rx_i, rx_q = case["rx"]
    out_i, out_q = case["out"]
    assert np.array_equal(out_i[: im2c.HALF + 96], rx_i[: im2c.HALF + 96])
    assert np.array_equal(out_q[: im2c.HALF + 96], rx_q[: im2c.HALF + 96])
    assert not case["states"][0].paired and case["states"][1].paired


# VECTORS

def test_committed_vectors_regenerate(tmp_path):
    generate.write_all(tmp_path)
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert written
    for name in written:
        assert (CASES / name).read_bytes() == (tmp_path / name).read_bytes(), name


def test_model_matches_committed_output():
    tx_i, tx_q = vectors.read_pairs(CASES / "lte" / "tx.hex", 12)
    for lag in generate.LAGS:
        rx_i, rx_q = vectors.read_pairs(CASES / "lte" / f"rx_lag{lag}.hex", 12)
        out_i, out_q = vectors.read_pairs(CASES / "lte" / f"out_lag{lag}.hex", 12)
        model_i, model_q, _ = im2c.run_blocks(tx_i, tx_q, rx_i, rx_q, lag)
        assert np.array_equal(model_i, out_i) and np.array_equal(model_q, out_q)


# SUPPRESSION

def committed_suppression(lag, block):
    rx_i, rx_q = vectors.read_pairs(CASES / "lte" / f"rx_lag{lag}.hex", 12)
    clean_i, clean_q = vectors.read_pairs(CASES / "lte" / f"clean_lag{lag}.hex", 12)
    out_i, out_q = vectors.read_pairs(CASES / "lte" / f"out_lag{lag}.hex", 12)
    return waveform.suppression_db(out_i, out_q, rx_i, rx_q, clean_i, clean_q, im2c.HALF * block + lag)


def test_suppression_on_block_24(capsys):
    figures = {lag: committed_suppression(lag, 24) for lag in generate.LAGS}
    with capsys.disabled():
        print(f"\nFIGURE suppression_db {figures[0]:.2f}")
    for lag, value in figures.items():
        assert value >= 20.0, f"lag {lag}: {value:.2f} dB"


def test_suppression_holds_to_block_64():
    for lag in generate.LAGS:
        suppression = np.array(generate.lte_case(lag, blocks=64)["suppression"])
        assert suppression[24:].min() >= 20.0, f"lag {lag}: {suppression[24:].min():.2f} dB"


def test_suppression_after_adaptation_reset():
    reset = 64
    suppression = generate.lte_case(0, blocks=reset + 25, adapt_reset=reset)["suppression"]
    assert suppression[reset - 1] >= 20.0 and suppression[reset] < 1.0
    assert suppression[reset + 24] >= 20.0, f"{suppression[reset + 24]:.2f} dB"


def test_suppression_holds_to_block_160():
    suppression = np.array(generate.lte_case(0, blocks=161)["suppression"])
    converged = int(np.argmax(suppression >= 20.0))
    assert 0 < converged <= 24
    assert suppression[converged:].min() >= 20.0, f"{suppression[converged:].min():.2f} dB"
