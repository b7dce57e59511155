import argparse
import pathlib
import random
import re
from fractions import Fraction

POINTS = 256
HALF = 128
PERIODS = 6
SEED = 0x1B2C

# Memory image order: u_tx_spectra (512 words), u_fft_reorder, u_weights, u_bin_power.
SPECTRA_BASE = 0
REORDER_BASE = 512
WEIGHTS_BASE = 768
POWER_BASE = 1024
MEMORY_WORDS = 1280

# Period settings: length, MU0, DELTA, POWER_SHIFT, clear, T5 block_ok.
# Period 0 is the first after reset. Period 3 clears with block_ok set, so the clear must win.
PERIOD_SETTINGS = [
    (1500, 0x4000, 0x0010, 2, 1, 0),
    (1496, 0xFFFF, 0x0000, 1, 0, 1),
    (1501, 0x0001, 0xFFFF, 7, 0, 1),
    (1499, 0x7FFF, 0x0100, 3, 1, 1),
    (1500, 0xFFFF, 0x0000, 4, 0, 0),
    (1497, 0x0000, 0x2345, 5, 0, 1),
]


# FIXED POINT

def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def usat16(value):
    return max(0, min(65535, value))


def bitrev8(value):
    return int(format(value, "08b")[::-1], 2)


def signed16(value):
    return value - 65536 if value >= 32768 else value


def pack(re_part, im_part):
    return ((re_part & 0xFFFF) << 16) | (im_part & 0xFFFF)


def unpack(word):
    return signed16(word >> 16), signed16(word & 0xFFFF)


def round_half_up(value):
    return int((value + Fraction(1, 2)) // 1)


RECIP = [round_half_up(Fraction(2**15) / (1 + Fraction(2 * f + 1, 128))) for f in range(64)]


def read_shifts(package):
    text = package.read_text()
    shifts = {}
    for name in ("PW_SHIFT", "WX_SHIFT", "C_SHIFT", "M_SHIFT", "DC_SHIFT"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise SystemExit(f"{package}: no integer value for {name}")
        shifts[name] = int(match.group(1))
    return shifts


# BLOCK DATA PATH STEPS

def step_size(power, delta, mu0):
    q = max(power + delta, 1)
    b = q.bit_length() - 1
    if b >= 6:
        fraction = (q >> (b - 6)) & 63
    else:
        fraction = (q << (6 - b)) & 63
    return (mu0 * RECIP[fraction]) >> 15, b


def new_power(previous, x_word, clear, power_shift, shifts):
    x_re, x_im = unpack(x_word)
    instant = usat16((x_re * x_re + x_im * x_im) >> shifts["PW_SHIFT"])
    if clear:
        return instant
    return previous + ((instant - previous) >> power_shift)


def replica_input(w_word, x_word, shifts):
    w_re, w_im = unpack(w_word)
    x_re, x_im = unpack(x_word)
    z_re = saturate((w_re * x_re - w_im * x_im) >> shifts["WX_SHIFT"], 16)
    z_im = saturate((w_re * x_im + w_im * x_re) >> shifts["WX_SHIFT"], 16)
    return pack(z_re, z_im)


def gradient_input(x_word, e_word, power, delta, mu0, shifts):
    x_re, x_im = unpack(x_word)
    e_re, e_im = unpack(e_word)
    c_re = x_re * e_re + x_im * e_im
    c_im = x_re * e_im - x_im * e_re
    cs_re = saturate(c_re >> shifts["C_SHIFT"], 18)
    cs_im = saturate(c_im >> shifts["C_SHIFT"], 18)
    m, b = step_size(power, delta, mu0)
    shift = shifts["M_SHIFT"] + b
    return pack(saturate((cs_re * m) >> shift, 16), saturate((cs_im * m) >> shift, 16))


def bin0_gradient(t4_word, shifts):
    z_re, z_im = unpack(t4_word)
    return pack(z_re >> shifts["DC_SHIFT"], z_im >> shifts["DC_SHIFT"])


def weight_update(w_word, g_word):
    w_re, w_im = unpack(w_word)
    g_re, g_im = unpack(g_word)
    return pack(saturate(w_re + g_re, 16), saturate(w_im + g_im, 16))


def power_half(word, half):
    return (word >> 16) & 0xFFFF if half else word & 0xFFFF


def with_power_half(word, half, value):
    if half:
        return (word & 0x0000FFFF) | (value << 16)
    return (word & 0xFFFF0000) | value


# STIMULUS

def component(generator):
    magnitude = generator.randint(0, 15)
    return generator.randint(-(1 << magnitude), (1 << magnitude) - 1)


def spectrum_word(generator, slot, t):
    # A large X and a small E in bin 0 keep most T4 inputs of bin 0, which bypass T5, below saturation
    if t == 0 and slot == 1:
        signs = (generator.choice((-1, 1)), generator.choice((-1, 1)))
        return pack(signs[0] * generator.randint(8192, 32767), signs[1] * generator.randint(8192, 32767))
    if t == 0 and slot == 3:
        return pack(generator.randint(-30, 30), generator.randint(-30, 30))

    # A few bins are pinned at the extremes in every frame so that the power reaches 0 and 65535.
    if t % 37 == 5:
        return pack(-32768, -32768)
    if t % 37 == 11:
        return pack(0, 0)
    choice = generator.random()
    if choice < 0.04:
        return pack(generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
    if choice < 0.5:
        return pack(component(generator), component(generator))
    return generator.getrandbits(32)


def initial_memories(generator):
    memory = [generator.getrandbits(32) for _ in range(MEMORY_WORDS)]
    extremes = [0x00000000, 0xFFFFFFFF, 0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x0000FFFF]
    for index in range(0, MEMORY_WORDS, 41):
        memory[index] = extremes[(index // 41) % len(extremes)]
    return memory


# PERIODS

# Memories are updated period by period in the order in which the slot table reads and writes them.
def run(shifts, generator):
    memory = initial_memories(generator)
    initial = list(memory)
    engine_output = []
    source_expected = []
    memory_expected = []
    previous_error_spectrum = None
    previous_t4 = None

    for n, (length, mu0, delta, power_shift, clear, block_ok) in enumerate(PERIOD_SETTINGS):
        parity = (n + 1) % 2
        frames = {slot: [spectrum_word(generator, slot, t) for t in range(POINTS)] for slot in (1, 2, 3, 4, 5)}
        for slot in (1, 2, 3, 4, 5):
            engine_output.extend(frames[slot])

        # E of the previous period, written early in this one
        if previous_error_spectrum is not None:
            for t in range(POINTS):
                memory[REORDER_BASE + t] = previous_error_spectrum[t]

        # T5 source reads phi before T1 overwrites the bank
        t5 = [memory[SPECTRA_BASE + parity * POINTS + i] if i < HALF else 0 for i in range(POINTS)]

        # T1 output and power update
        for t in range(POINTS):
            memory[SPECTRA_BASE + parity * POINTS + t] = frames[1][t]
            word = memory[POWER_BASE + t]
            previous = power_half(word, 1 - parity)
            power = new_power(previous, frames[1][t], clear, power_shift, shifts)
            memory[POWER_BASE + t] = with_power_half(word, parity, power)

        # T5 output and weight update, bin 0 from T4 point 0 of the previous period
        if block_ok and not clear and previous_t4 is None:
            raise SystemExit("the first period must clear, since no T4 has run before its weight update")
        for t in range(POINTS):
            if clear:
                memory[WEIGHTS_BASE + t] = 0
            elif block_ok:
                gradient = bin0_gradient(previous_t4[0], shifts) if t == 0 else frames[5][t]
                memory[WEIGHTS_BASE + t] = weight_update(memory[WEIGHTS_BASE + t], gradient)

        # T4 source
        t4 = []
        for i in range(POINTS):
            address = bitrev8(i)
            x_word = memory[SPECTRA_BASE + (1 - parity) * POINTS + address]
            e_word = memory[REORDER_BASE + address]
            power = power_half(memory[POWER_BASE + address], 1 - parity)
            t4.append(gradient_input(x_word, e_word, power, delta, mu0, shifts))

        # T4 output, phi over X
        for t in range(0, POINTS, 2):
            memory[SPECTRA_BASE + (1 - parity) * POINTS + bitrev8(t)] = frames[4][t]

        # T2 source
        t2 = []
        for i in range(POINTS):
            address = bitrev8(i)
            t2.append(replica_input(memory[WEIGHTS_BASE + address], memory[SPECTRA_BASE + parity * POINTS + address], shifts))

        source_expected.extend(t2 + t4 + t5)
        memory_expected.extend(memory)
        previous_error_spectrum = frames[3]
        previous_t4 = t4

    return initial, engine_output, source_expected, memory_expected


def recip_cases(generator):
    cases = []
    mu0_values = [0x0000, 0x0001, 0x4000, 0x7FFF, 0x8000, 0xFFFF]

    def add(q, mu0):
        power = generator.randint(max(0, q - 65535), min(q, 65535))
        delta = q - power
        step, exponent = step_size(power, delta, mu0)
        cases.append((power, delta, mu0, step, exponent))

    for q in range(0, 64):
        add(q, generator.choice(mu0_values))
    for b in range(6, 17):
        for f in range(64):
            low = generator.getrandbits(b - 6) if b > 6 else 0
            add(((64 + f) << (b - 6)) | low, generator.choice(mu0_values + [generator.getrandbits(16)]))
    for power, delta in ((0, 0), (65535, 65535), (65535, 0), (0, 65535), (1, 0), (0, 1)):
        for mu0 in mu0_values:
            step, exponent = step_size(power, delta, mu0)
            cases.append((power, delta, mu0, step, exponent))
    return cases


# FILES

def write_words(path, words):
    path.write_text("".join(f"{word:08x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description="Write the im2c_bin_proc unit test vectors.")
    root = pathlib.Path(__file__).resolve().parents[2]
    parser.add_argument("--package", type=pathlib.Path, default=root / "rtl" / "im2c_pkg.sv")
    parser.add_argument("--out", type=pathlib.Path, default=root / "tests" / "cases" / "bin_proc")
    arguments = parser.parse_args()

    shifts = read_shifts(arguments.package)
    generator = random.Random(SEED)
    initial, engine_output, source_expected, memory_expected = run(shifts, generator)
    cases = recip_cases(generator)

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    periods = []
    for n, (length, mu0, delta, power_shift, clear, block_ok) in enumerate(PERIOD_SETTINGS):
        periods.append(f"{length} {mu0} {delta} {power_shift} {(n + 1) % 2} {clear} {block_ok}\n")
    (out / "periods.txt").write_text("".join(periods))
    write_words(out / "memory_initial.hex", initial)
    write_words(out / "engine_output.hex", engine_output)
    write_words(out / "source_expected.hex", source_expected)
    write_words(out / "memory_expected.hex", memory_expected)
    (out / "recip.txt").write_text(
        "".join(f"{power:04x} {delta:04x} {mu0:04x} {step:04x} {exponent:02x}\n" for power, delta, mu0, step, exponent in cases)
    )


if __name__ == "__main__":
    main()
