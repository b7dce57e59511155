import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY))

from model import im2c_model as im2c  # noqa: E402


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
