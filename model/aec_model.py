# Rawson-AEC reference model

import math

import numpy as np

BLOCK = 64
POINTS = 128
BINS = 64
PARTITIONS = 32
CHANNELS = 4
TERMS = 3
LATENCY = 66

ADDR_CTRL = 0x004
ADDR_MU = 0x00C
ADDR_DELTA = 0x010
ADDR_COEF_DELTA = 0x014
ADDR_COEF = 0x020

CTRL_ADAPT_EN = 0x01
CTRL_CLEAR = 0x10
CTRL_FREEZE = 0x100

RESET_MU = 0x0804
RESET_DELTA = 0x10000
RESET_COEF_DELTA = 0x100000


# Integer operations

def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def sat16(value):
    return sat(value, 16)


def sat18(value):
    return sat(value, 18)


def sat20(value):
    return sat(value, 20)


def sat32(value):
    return sat(value, 32)


def rsh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rev(index):
    return int(format(index, "07b")[::-1], 2)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


REV = np.array([rev(i) for i in range(POINTS)], dtype=np.int64)


# Twiddle table

def twiddle_table():
    table = np.zeros((BINS, 2), dtype=np.int64)
    for m in range(BINS):
        angle = 2.0 * math.pi * m / POINTS
        table[m, 0] = math.floor(65536.0 * math.cos(angle) + 0.5)
        table[m, 1] = -math.floor(65536.0 * math.sin(angle) + 0.5)
    return table


TWIDDLES = twiddle_table()


def butterfly_schedule():
    stages = []
    for stage in range(1, 8):
        half = 1 << (stage - 1)
        top = []
        twiddle = []
        for group in range(0, POINTS, 2 * half):
            for j in range(half):
                top.append(group + j)
                twiddle.append(j * 64 // half)
        top = np.array(top, dtype=np.int64)
        stages.append((top, top + half, TWIDDLES[twiddle, 0], TWIDDLES[twiddle, 1]))
    return stages


STAGES = butterfly_schedule()


# Transform engine banks

def new_bank():
    return np.zeros(POINTS, dtype=np.int64), np.zeros(POINTS, dtype=np.int64)


def time_load(bank_re, bank_im, index, value):
    re = np.array(bank_re, dtype=np.int64)
    im = np.array(bank_im, dtype=np.int64)
    address = REV[np.asarray(index, dtype=np.int64)]
    re[address] = value
    im[address] = 0
    return re, im


def fft_engine(bank_re, bank_im, inverse=False, scaled=True):
    re = np.array(bank_re, dtype=np.int64)
    im = np.array(bank_im, dtype=np.int64)
    shift = 1 if scaled else 0
    for top, bottom, w_re, w_im in STAGES:
        if inverse:
            w_im = -w_im
        a_re = re[..., top]
        a_im = im[..., top]
        b_re = re[..., bottom]
        b_im = im[..., bottom]
        t_re = rsh(b_re * w_re - b_im * w_im, 16)
        t_im = rsh(b_re * w_im + b_im * w_re, 16)
        re[..., top] = sat20(rsh(a_re + t_re, shift))
        im[..., top] = sat20(rsh(a_im + t_im, shift))
        re[..., bottom] = sat20(rsh(a_re - t_re, shift))
        im[..., bottom] = sat20(rsh(a_im - t_im, shift))
    return re, im


def _word_parts(word, shape):
    if word is None:
        return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)
    word_re = np.broadcast_to(np.asarray(word[0], dtype=np.int64), shape)
    word_im = np.broadcast_to(np.asarray(word[1], dtype=np.int64), shape)
    return word_re, word_im


def spectrum_write(bank_re, bank_im, k, a=None, b=None, add=False):
    re = np.array(bank_re, dtype=np.int64)
    im = np.array(bank_im, dtype=np.int64)
    k = np.atleast_1d(np.asarray(k, dtype=np.int64))
    assert len(np.unique(k)) == len(k), "bin words of one write must differ"
    a_re, a_im = _word_parts(a, k.shape)
    b_re, b_im = _word_parts(b, k.shape)

    # Form the two Hermitian words
    dc = k == 0
    index = np.concatenate([np.where(dc, 0, k), np.where(dc, 64, POINTS - k)])
    value_re = np.concatenate([np.where(dc, a_re, a_re - b_im), np.where(dc, a_im, a_re + b_im)])
    value_im = np.concatenate([np.where(dc, b_re, a_im + b_re), np.where(dc, b_im, b_re - a_im)])

    # Write or add at the bit-reversed addresses
    address = REV[index]
    if add:
        value_re = value_re + re[address]
        value_im = value_im + im[address]
    re[address] = sat20(value_re)
    im[address] = sat20(value_im)
    return re, im


def spectrum_read(bank_re, bank_im, k):
    k = np.asarray(k, dtype=np.int64)
    word_re = np.where(k == 0, bank_re[0], bank_re[k])
    word_im = np.where(k == 0, bank_re[64], bank_im[k])
    return word_re, word_im


def forward_real(samples, scaled=True):
    re, im = new_bank()
    re, im = time_load(re, im, np.arange(POINTS), samples)
    re, im = fft_engine(re, im, inverse=False, scaled=scaled)
    return spectrum_read(re, im, np.arange(BINS))


def inverse_pair(a=None, b=None):
    re, im = new_bank()
    re, im = spectrum_write(re, im, np.arange(BINS), a, b)
    return fft_engine(re, im, inverse=True, scaled=True)


# Basis and delay lines

def basis(x):
    x1 = np.asarray(x, dtype=np.int64)
    x2 = sat16(rsh(x1 * x1, 15))
    x3 = sat16(rsh(x2 * x1, 15))
    return x1, x2, x3


def delay_spectrum(window):
    re, im = forward_real(np.asarray(window, dtype=np.int64) * 16)
    return sat16(rsh(re, 4)), sat16(rsh(im, 4))


# Lane datapath

def combined_input(x1, x2, x3, a2, a3):
    z_re = sat18(x1[0] + rsh(a2 * x2[0] + a3 * x3[0], 13))
    z_im = sat18(x1[1] + rsh(a2 * x2[1] + a3 * x3[1], 13))
    return z_re, z_im


def binword_product(a_re, a_im, b_re, b_im):
    product_re = a_re * b_re - a_im * b_im
    product_im = a_re * b_im + a_im * b_re
    product_re[..., 0] = a_re[..., 0] * b_re[..., 0]
    product_im[..., 0] = a_im[..., 0] * b_im[..., 0]
    return product_re, product_im


def lane_accumulate(w_re, w_im, z_re, z_im):
    product_re, product_im = binword_product(np.asarray(w_re), np.asarray(w_im),
                                             np.asarray(z_re), np.asarray(z_im))
    return product_re.sum(axis=-2), product_im.sum(axis=-2)


def lane_filter(w_re, w_im, z_re, z_im):
    acc_re, acc_im = lane_accumulate(w_re, w_im, z_re, z_im)
    return sat20(rsh(acc_re, 21)), sat20(rsh(acc_im, 21))


def lane_energy(z_re, z_im):
    z_re = np.asarray(z_re)
    z_im = np.asarray(z_im)
    power = (z_re * z_re + z_im * z_im).sum(axis=-2)
    energy_re = power.copy()
    energy_im = power.copy()
    energy_re[..., 0] = (z_re[..., 0] * z_re[..., 0]).sum(axis=-1)
    energy_im[..., 0] = (z_im[..., 0] * z_im[..., 0]).sum(axis=-1)
    return energy_re, energy_im


def normalization(energy, delta):
    energy = np.asarray(energy, dtype=np.int64)
    return (1 << 48) // np.maximum(energy + int(delta), 1 << 16)


def weight_gain(e_re, e_im, r_re, r_im):
    return sat32(rsh(np.asarray(e_re) * r_re, 22)), sat32(rsh(np.asarray(e_im) * r_im, 22))


def weight_step(w_re, w_im, g_re, g_im, z_re, z_im, mu_w):
    g_re = np.asarray(g_re)
    g_im = np.asarray(g_im)
    z_re = np.asarray(z_re)
    z_im = np.asarray(z_im)

    # Multiply by the conjugate input
    step_re = g_re * z_re + g_im * z_im
    step_im = g_im * z_re - g_re * z_im
    step_re[..., 0] = g_re[..., 0] * z_re[..., 0]
    step_im[..., 0] = g_im[..., 0] * z_im[..., 0]

    shift = 2 + mu_w
    return sat32(w_re + rsh(step_re, shift)), sat32(w_im + rsh(step_im, shift))


def weight_update(w_re, w_im, z_re, z_im, e_re, e_im, mu_w, delta):
    energy_re, energy_im = lane_energy(z_re, z_im)
    r_re = normalization(energy_re, delta)
    r_im = normalization(energy_im, delta)
    g_re, g_im = weight_gain(e_re, e_im, r_re, r_im)
    return weight_step(w_re, w_im, g_re, g_im, z_re, z_im, mu_w)


def constrain(w_re, w_im):
    # Transform the weights of one partition to time
    a = (sat20(rsh(np.asarray(w_re), 12)), sat20(rsh(np.asarray(w_im), 12)))
    re, _ = inverse_pair(a, None)

    # Reload the first half and return to frequency
    window = np.zeros(POINTS, dtype=np.int64)
    window[:BLOCK] = re[:BLOCK]
    bin_re, bin_im = forward_real(window, scaled=False)
    return sat32(bin_re * 4096), sat32(bin_im * 4096)


# Estimates, errors and coefficients

def estimates(y_a, y_b):
    re, im = inverse_pair(y_a, y_b)
    return sat16(re[BLOCK:]), sat16(im[BLOCK:])


def error_spectrum(errors):
    window = np.zeros(POINTS, dtype=np.int64)
    window[BLOCK:] = np.asarray(errors, dtype=np.int64) * 16
    return forward_real(window)


def filtered_terms(w_re, w_im, x2, x3):
    s2 = lane_filter(w_re, w_im, x2[0], x2[1])
    s3 = lane_filter(w_re, w_im, x3[0], x3[1])
    return estimates(s2, s3)


def coefficient_correlation(errors, s2, s3):
    e = [int(v) for v in errors]
    s2 = [int(v) for v in s2]
    s3 = [int(v) for v in s3]
    g2 = sum(ev * sv for ev, sv in zip(e, s2))
    p2 = sum(sv * sv for sv in s2)
    g3 = sum(ev * sv for ev, sv in zip(e, s3))
    p3 = sum(sv * sv for sv in s3)
    return g2, p2, g3, p3


def coefficient_step(a, g, p, coef_delta, mu_coef):
    q = min((abs(g) << 13) // (p + coef_delta + 1), 32767)
    sign = (g > 0) - (g < 0)
    return sat16(a + sign * (q >> mu_coef))


# Whole datapath

class AecModel:
    # freeze=True models the ECO revision, where CTRL bit 8 is FREEZE
    def __init__(self, freeze=False):
        self.ctrl_bits = CTRL_ADAPT_EN | (CTRL_FREEZE if freeze else 0)
        self.ctrl = 0
        self.mu = RESET_MU
        self.delta = RESET_DELTA
        self.coef_delta = RESET_COEF_DELTA
        self.clear()

    def clear(self):
        self.line_re = np.zeros((TERMS, PARTITIONS, BINS), dtype=np.int64)
        self.line_im = np.zeros((TERMS, PARTITIONS, BINS), dtype=np.int64)
        self.w_re = np.zeros((CHANNELS, PARTITIONS, BINS), dtype=np.int64)
        self.w_im = np.zeros((CHANNELS, PARTITIONS, BINS), dtype=np.int64)
        self.a2 = [0] * CHANNELS
        self.a3 = [0] * CHANNELS

    @property
    def mu_w(self):
        return self.mu & 0xF

    @property
    def mu_coef(self):
        return (self.mu >> 8) & 0xF

    def write_register(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & self.ctrl_bits
            if data & CTRL_CLEAR:
                self.clear()
        elif address == ADDR_MU:
            self.mu = data & 0x0F0F
        elif address == ADDR_DELTA:
            self.delta = data
        elif address == ADDR_COEF_DELTA:
            self.coef_delta = data
        elif ADDR_COEF <= address < ADDR_COEF + 8 * CHANNELS:
            channel = (address - ADDR_COEF) >> 3
            if address & 4:
                self.a3[channel] = signed16(data)
            else:
                self.a2[channel] = signed16(data)

    def read_register(self, address):
        address &= 0xFFC
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_MU:
            return self.mu
        if address == ADDR_DELTA:
            return self.delta
        if address == ADDR_COEF_DELTA:
            return self.coef_delta
        if ADDR_COEF <= address < ADDR_COEF + 8 * CHANNELS:
            channel = (address - ADDR_COEF) >> 3
            value = self.a3[channel] if address & 4 else self.a2[channel]
            return value & 0xFFFFFFFF
        return 0

    def coefficient_word(self):
        word = 0
        for channel in reversed(range(CHANNELS)):
            word = (word << 16) | (self.a3[channel] & 0xFFFF)
            word = (word << 16) | (self.a2[channel] & 0xFFFF)
        return word

    # step_writes maps a channel to the CTRL words that land during phase B
    # before the write cycle of that channel's coefficient step. A word that
    # lands in that cycle or later belongs to the next channel, or to the
    # events after the block.
    def process_block(self, block, reference_window, mic, step_writes=None):
        adapt = bool(self.ctrl & CTRL_ADAPT_EN)

        # Transform the three terms into slot b mod 32
        slot = block % PARTITIONS
        for term, samples in enumerate(basis(reference_window)):
            self.line_re[term, slot], self.line_im[term, slot] = delay_spectrum(samples)

        # Select the slot of every partition
        slots = (block - np.arange(PARTITIONS)) % PARTITIONS
        x_re = self.line_re[:, slots, :]
        x_im = self.line_im[:, slots, :]
        terms = [(x_re[t], x_im[t]) for t in range(TERMS)]

        # Filter every channel
        inputs = []
        outputs = []
        for channel in range(CHANNELS):
            z = combined_input(*terms, self.a2[channel], self.a3[channel])
            inputs.append(z)
            outputs.append(lane_filter(self.w_re[channel], self.w_im[channel], *z))

        # Inverse transforms of bank 0 and bank 1
        y = [None] * CHANNELS
        y[0], y[1] = estimates(outputs[0], outputs[1])
        y[2], y[3] = estimates(outputs[2], outputs[3])
        e = [sat16(np.asarray(mic[c], dtype=np.int64) - y[c]) for c in range(CHANNELS)]

        # Adapt each channel in turn, with ADAPT_EN as it stood at the start of the block
        for channel in range(CHANNELS):
            for data in (step_writes or {}).get(channel, ()):
                self.write_register(ADDR_CTRL, data)
            if adapt:
                self.adapt_channel(block, channel, e[channel], inputs[channel], terms)
        return y, e

    def adapt_channel(self, block, channel, errors, z, terms):
        w_re = self.w_re[channel]
        w_im = self.w_im[channel]

        # Correlate the error with the filtered terms
        s2, s3 = filtered_terms(w_re, w_im, terms[1], terms[2])
        g2, p2, g3, p3 = coefficient_correlation(errors, s2, s3)

        # Update and constrain the weights
        e_re, e_im = error_spectrum(errors)
        w_re, w_im = weight_update(w_re, w_im, z[0], z[1], e_re, e_im, self.mu_w, self.delta)
        part = block % PARTITIONS
        w_re[part], w_im[part] = constrain(w_re[part], w_im[part])
        self.w_re[channel] = w_re
        self.w_im[channel] = w_im

        # Step the coefficients unless FREEZE holds them
        if self.ctrl & CTRL_FREEZE:
            return
        self.a2[channel] = coefficient_step(self.a2[channel], g2, p2, self.coef_delta, self.mu_coef)
        self.a3[channel] = coefficient_step(self.a3[channel], g3, p3, self.coef_delta, self.mu_coef)


def run(reference, mic, registers=(), events=(), progress=None, freeze=False, step_events=()):
    reference = np.asarray(reference, dtype=np.int64)
    mic = np.asarray(mic, dtype=np.int64)
    samples = len(reference)
    blocks = samples // BLOCK
    model = AecModel(freeze)
    for address, data in registers:
        model.write_register(address, data)

    # Run every complete block
    estimate = np.zeros((samples, CHANNELS), dtype=np.int64)
    cancel = np.zeros((samples, CHANNELS), dtype=np.int64)
    history = np.concatenate([np.zeros(BLOCK, dtype=np.int64), reference])
    coefficients = []
    for block in range(blocks):
        start = block * BLOCK
        window = history[start:start + POINTS]
        step_writes = {}
        for event_block, channel, data in step_events:
            if event_block == block:
                step_writes.setdefault(channel, []).append(data)
        y, e = model.process_block(block, window, mic[:, start:start + BLOCK], step_writes)
        for channel in range(CHANNELS):
            estimate[start + LATENCY:start + LATENCY + BLOCK, channel] = y[channel][:max(0, samples - start - LATENCY)]
            cancel[start + LATENCY:start + LATENCY + BLOCK, channel] = e[channel][:max(0, samples - start - LATENCY)]
        coefficients.append(model.coefficient_word())

        # Apply register writes due after this block
        for event_block, address, data in events:
            if event_block == block:
                model.write_register(address, data)
        if progress:
            progress(block, model, y, e)
    return estimate, cancel, coefficients, model
