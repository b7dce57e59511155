import math
from dataclasses import dataclass

import numpy as np

POINTS = 256
HALF = 128


# SATURATION AND BIT ORDER

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat12(value):
    return saturate(value, 12)


def sat16(value):
    return saturate(value, 16)


def sat18(value):
    return saturate(value, 18)


def usat16(value):
    return np.clip(value, 0, 65535)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV8 = np.array([bitrev(t, 8) for t in range(POINTS)])


# TABLES

def round_half_up(value):
    return int(math.floor(value + 0.5))


def twiddle_table():
    cosine = [round_half_up(32767 * math.cos(2 * math.pi * m / POINTS)) for m in range(POINTS)]
    sine = [round_half_up(32767 * math.sin(2 * math.pi * m / POINTS)) for m in range(POINTS)]
    return np.array(cosine), np.array(sine)


def reciprocal_table():
    return np.array([round_half_up(2**15 / (1 + (f + 0.5) / 64)) for f in range(64)])


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()
RECIP = reciprocal_table()


def twiddle_exponents(stage):
    group = POINTS >> (stage - 2)
    quarter = group // 4
    exponents = np.zeros(POINTS, dtype=np.int64)
    for p in range(POINTS):
        offset = p % group
        q = offset // quarter
        r = offset % quarter
        exponents[p] = r * bitrev(q, 2) * (POINTS // group)
    return exponents


TWIDDLE_EXPONENTS = {stage: twiddle_exponents(stage) for stage in (2, 4, 6)}


# TRANSFORM ENGINE

def butterfly(re, im, stage):
    span = POINTS >> stage
    frames = re.shape[:-1]
    re = re.reshape(frames + (POINTS // (2 * span), 2, span))
    im = im.reshape(frames + (POINTS // (2 * span), 2, span))
    a_re, b_re = re[..., 0, :], re[..., 1, :]
    a_im, b_im = im[..., 0, :], im[..., 1, :]

    # On even stages the partner in the second half of each 4S group is taken times -j
    if stage % 2 == 0:
        rotate = np.zeros(POINTS // (2 * span), dtype=bool)
        rotate[1::2] = True
        b_re, b_im = np.where(rotate[:, None], b_im, b_re), np.where(rotate[:, None], -b_re, b_im)

    out_re = np.stack(((a_re + b_re) >> 1, (a_re - b_re) >> 1), axis=-2)
    out_im = np.stack(((a_im + b_im) >> 1, (a_im - b_im) >> 1), axis=-2)
    return out_re.reshape(frames + (POINTS,)), out_im.reshape(frames + (POINTS,))


def twiddle(re, im, stage):
    exponents = TWIDDLE_EXPONENTS[stage]
    c = TWIDDLE_COS[exponents]
    s = TWIDDLE_SIN[exponents]
    out_re = (re * c + im * s + (1 << 14)) >> 15
    out_im = (im * c - re * s + (1 << 14)) >> 15
    return sat16(out_re), sat16(out_im)


def engine_stages(re, im, inverse=False):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    if inverse:
        im = sat16(-im)
    stages = []
    for stage in range(1, 9):
        re, im = butterfly(re, im, stage)
        if stage in TWIDDLE_EXPONENTS:
            re, im = twiddle(re, im, stage)
        stages.append((re, im))
    if inverse:
        re, im = stages[-1]
        stages[-1] = (re, sat16(-im))
    return stages


def engine(re, im, inverse=False):
    """Output t carries bin bitrev8(t). Forward gives FFT/256, inverse gives IFFT."""
    return engine_stages(re, im, inverse)[-1]


def natural_order(values):
    return values[..., BITREV8]


# BLOCK DATA PATH

@dataclass(frozen=True)
class Constants:
    env_shift: int
    pw_shift: int
    wx_shift: int
    e_shift: int
    c_shift: int
    m_shift: int
    dc_shift: int
    mu0: int
    delta: int
    power_shift: int


DEFAULTS = Constants(
    env_shift=6,
    pw_shift=10,
    wx_shift=7,
    e_shift=4,
    c_shift=5,
    m_shift=0,
    dc_shift=9,
    mu0=12288,
    delta=16,
    power_shift=2,
)


def envelope(i, q, env_shift):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return np.minimum((i * i + q * q) >> env_shift, 32767)


def bin_power(x_re, x_im, pw_shift):
    return usat16((x_re * x_re + x_im * x_im) >> pw_shift)


def smooth_power(previous, pw, power_shift):
    if previous is None:
        return pw
    return previous + ((pw - previous) >> power_shift)


def replica_input(w_re, w_im, x_re, x_im, wx_shift):
    z_re = w_re * x_re - w_im * x_im
    z_im = w_re * x_im + w_im * x_re
    return sat16(z_re >> wx_shift), sat16(z_im >> wx_shift)


def error(d_re, d_im, y_re, y_im):
    return sat12(d_re - y_re), sat12(d_im - y_im)


def error_input(e_re, e_im, e_shift):
    zeros = np.zeros(HALF, dtype=np.int64)
    return np.concatenate((zeros, e_re << e_shift)), np.concatenate((zeros, e_im << e_shift))


def step_size(power, delta, mu0):
    q = np.maximum(power + delta, 1)
    b = np.zeros_like(q)
    for bit in range(1, 17):
        b += q >= (1 << bit)
    aligned = np.where(b >= 6, q >> np.maximum(b - 6, 0), q << np.maximum(6 - b, 0))
    fraction = aligned & 63
    m = (mu0 * RECIP[fraction]) >> 15
    return m, b


def gradient_input(x_re, x_im, e_re, e_im, m, b, c_shift, m_shift):
    c_re = x_re * e_re + x_im * e_im
    c_im = x_re * e_im - x_im * e_re
    cs_re = sat18(c_re >> c_shift)
    cs_im = sat18(c_im >> c_shift)
    shift = m_shift + b
    return sat16((cs_re * m) >> shift), sat16((cs_im * m) >> shift)


def constraint_input(phi_re, phi_im):
    zeros = np.zeros(HALF, dtype=np.int64)
    return np.concatenate((phi_re, zeros)), np.concatenate((phi_im, zeros))


def bin0_gradient(g_re, g_im, z_re, z_im, dc_shift):
    # Bin 0 takes T4 input point 0 around the constraint, which would leak every other bin into W(0)
    g_re = g_re.copy()
    g_im = g_im.copy()
    g_re[0] = z_re[0] >> dc_shift
    g_im[0] = z_im[0] >> dc_shift
    return g_re, g_im


def update(w_re, w_im, g_re, g_im):
    return sat16(w_re + g_re), sat16(w_im + g_im)


# BLOCK SEQUENCE

@dataclass
class BlockState:
    number: int
    paired: bool
    x_re: np.ndarray
    x_im: np.ndarray
    power: np.ndarray
    y_re: np.ndarray = None
    y_im: np.ndarray = None
    e_re: np.ndarray = None
    e_im: np.ndarray = None
    g_re: np.ndarray = None
    g_im: np.ndarray = None


def run_blocks(tx_i, tx_q, rx_i, rx_q, rx_lag, constants=DEFAULTS, adapt_reset=None):
    """Return the output stream and the state of every block.

    Receive sample 128 n + rx_lag + j pairs with envelope sample 128 n + j. Block 0 is the
    first block after rst_n, and the older half of its window reads zeros. An adaptation
    reset taking effect at block adapt_reset clears the weights and reloads the bin power.
    """
    env = envelope(tx_i, tx_q, constants.env_shift)
    env = np.concatenate((np.zeros(HALF, dtype=np.int64), env))
    rx_i = np.asarray(rx_i, dtype=np.int64)
    rx_q = np.asarray(rx_q, dtype=np.int64)
    out_i = rx_i.copy()
    out_q = rx_q.copy()

    weights_re = np.zeros(POINTS, dtype=np.int64)
    weights_im = np.zeros(POINTS, dtype=np.int64)
    power = None
    first_update = 0
    blocks = []
    zeros = np.zeros(POINTS, dtype=np.int64)

    for n in range(len(env) // HALF - 1):

        # T1 and bin power
        window = env[HALF * n: HALF * n + POINTS]
        x_re, x_im = engine(window, zeros)
        if n == adapt_reset:
            power = None
        power = smooth_power(power, bin_power(x_re, x_im, constants.pw_shift), constants.power_shift)
        # Block 0 is never paired, since the older half of its window holds no transmit samples
        base = HALF * n + rx_lag
        paired = n >= 1
        if paired and base + HALF > len(rx_i):
            raise ValueError(f"block {n} needs receive samples up to {base + HALF - 1}")
        block = BlockState(n, paired, x_re, x_im, power)
        blocks.append(block)

        # Update of block n-2, discarded if its error came before the reset
        if n == adapt_reset:
            weights_re = zeros.copy()
            weights_im = zeros.copy()
            first_update = n
        elif n - 2 >= first_update and blocks[n - 2].paired:
            weights_re, weights_im = update(weights_re, weights_im, blocks[n - 2].g_re, blocks[n - 2].g_im)

        if not paired:
            continue

        # T2 and error
        z_re, z_im = replica_input(weights_re, weights_im, x_re, x_im, constants.wx_shift)
        y_re, y_im = engine(natural_order(z_re), natural_order(z_im), inverse=True)
        block.y_re = natural_order(y_re)[HALF:]
        block.y_im = natural_order(y_im)[HALF:]
        block.e_re, block.e_im = error(rx_i[base: base + HALF], rx_q[base: base + HALF], block.y_re, block.y_im)
        out_i[base: base + HALF] = block.e_re
        out_q[base: base + HALF] = block.e_im

        # T3
        e_frame_re, e_frame_im = error_input(block.e_re, block.e_im, constants.e_shift)
        big_e_re, big_e_im = engine(e_frame_re, e_frame_im)

        # T4
        m, b = step_size(power, constants.delta, constants.mu0)
        z_re, z_im = gradient_input(x_re, x_im, big_e_re, big_e_im, m, b, constants.c_shift, constants.m_shift)
        phi_re, phi_im = engine(natural_order(z_re), natural_order(z_im), inverse=True)
        phi_re = natural_order(phi_re)[:HALF]
        phi_im = natural_order(phi_im)[:HALF]

        # T5 and bin 0
        phi_frame_re, phi_frame_im = constraint_input(phi_re, phi_im)
        g_re, g_im = engine(phi_frame_re, phi_frame_im)
        block.g_re, block.g_im = bin0_gradient(g_re, g_im, z_re, z_im, constants.dc_shift)

    return out_i, out_q, blocks
