import numpy as np

FFT_SIZE = 512
SUBCARRIERS = 300
CYCLIC_PREFIX = (40, 36, 36, 36, 36, 36, 36)
FULL_SCALE = 2048

TX_RMS_DBFS = -12.0
IM2_RMS = 110.0
IM2_TO_NOISE_DB = 30.0

# Receive chain response seen by the squared envelope, by delay in samples after the paired envelope sample
IM2_TAPS = {0: 0.90 + 0.30j, 1: -0.50 + 0.25j, 2: 0.30 - 0.35j, 3: 0.12 + 0.10j, 9: -0.15 + 0.10j, 40: 0.08 - 0.06j}


# LTE UPLINK

def qam_symbols(random, count, order):
    if order == 4:
        levels = np.array([-1, 1])
    else:
        levels = np.array([-3, -1, 1, 3])
    i = levels[random.randint(0, len(levels), count)]
    q = levels[random.randint(0, len(levels), count)]
    symbols = i + 1j * q
    return symbols / np.sqrt(np.mean(np.abs(levels) ** 2) * 2)


def sc_fdma_symbol(random, order, prefix):
    data = qam_symbols(random, SUBCARRIERS, order)
    precoded = np.fft.fft(data) / np.sqrt(SUBCARRIERS)

    grid = np.zeros(FFT_SIZE, dtype=complex)
    subcarrier = np.arange(SUBCARRIERS) - SUBCARRIERS // 2
    grid[subcarrier % FFT_SIZE] = precoded
    body = np.fft.ifft(grid) * FFT_SIZE / np.sqrt(SUBCARRIERS)

    # Uplink subcarriers sit half a spacing off the grid
    symbol = np.concatenate((body[-prefix:], body))
    time = np.arange(-prefix, FFT_SIZE)
    return symbol * np.exp(1j * np.pi * time / FFT_SIZE)


def lte_uplink(random, samples):
    pieces = []
    length = 0
    while length < samples:
        order = (4, 16)[random.randint(0, 2)]
        for prefix in CYCLIC_PREFIX:
            symbol = sc_fdma_symbol(random, order, prefix)
            pieces.append(symbol)
            length += len(symbol)
    return np.concatenate(pieces)[:samples]


def quantize(signal, limit=FULL_SCALE):
    i = np.clip(np.round(signal.real), -limit, limit - 1).astype(np.int64)
    q = np.clip(np.round(signal.imag), -limit, limit - 1).astype(np.int64)
    return i, q


def transmit_samples(random, samples):
    signal = lte_uplink(random, samples)
    rms = FULL_SCALE * 10 ** (TX_RMS_DBFS / 20)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    return quantize(signal)


# IM2 PATH

def im2_component(tx_i, tx_q, rx_lag, rx_samples):
    square = tx_i.astype(float) ** 2 + tx_q.astype(float) ** 2
    taps = np.zeros(max(IM2_TAPS) + 1, dtype=complex)
    for delay, gain in IM2_TAPS.items():
        taps[delay] = gain
    im2 = np.convolve(square, taps)[: len(square)]
    im2 *= IM2_RMS / np.sqrt(np.mean(np.abs(im2) ** 2))
    delayed = np.zeros(rx_samples, dtype=complex)
    count = min(len(im2), rx_samples - rx_lag)
    delayed[rx_lag: rx_lag + count] = im2[:count]
    return delayed


def receive_samples(random, tx_i, tx_q, rx_lag, rx_samples):
    im2_i, im2_q = quantize(im2_component(tx_i, tx_q, rx_lag, rx_samples))
    noise_rms = IM2_RMS * 10 ** (-IM2_TO_NOISE_DB / 20)
    noise = (random.standard_normal(rx_samples) + 1j * random.standard_normal(rx_samples)) * noise_rms / np.sqrt(2)
    clean_i, clean_q = quantize(noise)
    rx_i = clean_i + im2_i
    rx_q = clean_q + im2_q
    if np.abs(np.concatenate((rx_i, rx_q))).max() >= FULL_SCALE:
        raise ValueError("receive samples clip")
    return rx_i, rx_q, clean_i, clean_q


# SUPPRESSION

def suppression_db(out_i, out_q, rx_i, rx_q, clean_i, clean_q, base):
    block = slice(base, base + 128)
    im2 = (rx_i[block] - clean_i[block]) + 1j * (rx_q[block] - clean_q[block])
    residual = (out_i[block] - clean_i[block]) + 1j * (out_q[block] - clean_q[block])
    return 10 * np.log10(np.sum(np.abs(im2) ** 2) / max(np.sum(np.abs(residual) ** 2), 1e-12))
