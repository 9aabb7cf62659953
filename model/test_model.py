# Rawson-AEC reference model tests

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import aec_model as model  # noqa: E402
import gen_cases  # noqa: E402

TRUE_A2 = gen_cases.SQUARE_GAIN * 8192 / 32768
TRUE_A3 = gen_cases.CUBE_GAIN * 8192 / 32768


def complex_bank(rng, bound):
    re, im = model.new_bank()
    values_re = rng.randint(-bound, bound, size=model.POINTS)
    values_im = rng.randint(-bound, bound, size=model.POINTS)
    re[model.REV] = values_re
    im[model.REV] = values_im
    return re, im, values_re + 1j * values_im


def test_transform_engine(capsys):
    rng = np.random.RandomState(3)
    worst = {}
    for trial in range(20):
        # Scaled forward and inverse against the DFT
        re, im, values = complex_bank(rng, 1 << 19)
        for inverse, reference in ((False, np.fft.fft(values) / 128), (True, np.fft.ifft(values))):
            out_re, out_im = model.fft_engine(re, im, inverse=inverse, scaled=True)
            error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
            key = "inverse scaled" if inverse else "forward scaled"
            worst[key] = max(worst.get(key, 0.0), error)

        # Unscaled forward within the bank range
        re, im, values = complex_bank(rng, 1 << 11)
        out_re, out_im = model.fft_engine(re, im, inverse=False, scaled=False)
        reference = np.fft.fft(values)
        error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
        worst["forward unscaled"] = max(worst.get("forward unscaled", 0.0), error)

        # Pack two real spectra and return both signals
        a = rng.randint(-1 << 12, 1 << 12, size=model.POINTS)
        b = rng.randint(-1 << 12, 1 << 12, size=model.POINTS)
        out_re, out_im = model.inverse_pair(model.forward_real(a, scaled=False),
                                            model.forward_real(b, scaled=False))
        error = max(np.abs(out_re - a).max(), np.abs(out_im - b).max())
        worst["spectrum pair"] = max(worst.get("spectrum pair", 0.0), error)

    with capsys.disabled():
        for key, error in worst.items():
            print("\n  %-17s worst error %.2f LSB" % (key, error), end="")
        print()
    assert worst["forward scaled"] < 4
    assert worst["inverse scaled"] < 4
    assert worst["forward unscaled"] < 8
    assert worst["spectrum pair"] < 4


def erle(mic, cancel, start, stop):
    echo = mic[:, start:stop].astype(float)
    residual = cancel[start + model.LATENCY:stop + model.LATENCY].T.astype(float)
    return 10 * np.log10((echo ** 2).sum() / (residual ** 2).sum())


def test_convergence(capsys):
    blocks = 300
    rng = np.random.RandomState(99)
    x = gen_cases.far_end(rng, blocks * model.BLOCK + model.LATENCY, 24000, 256, 1024, 25)
    mic, _ = gen_cases.microphones(rng, x)
    registers = [(model.ADDR_MU, 0x0700), (model.ADDR_CTRL, model.CTRL_ADAPT_EN)]

    # Print the enhancement every 25 blocks
    curve = []

    def progress(block, state, estimate, error):
        if block % 25 == 24 and block < blocks:
            curve.append((block, list(state.a2), list(state.a3)))

    _, cancel, _, state = model.run(x, mic, registers, progress=progress)
    with capsys.disabled():
        print()
        for block, a2, a3 in curve:
            gain = erle(mic, cancel, (block - 24) * model.BLOCK, (block + 1) * model.BLOCK)
            print("  blocks %3d to %3d  ERLE %5.1f dB  a2 %s  a3 %s" % (block - 24, block, gain, a2, a3))
        print("  true a2 %.0f, a3 %.0f" % (TRUE_A2, TRUE_A3))

    first = erle(mic, cancel, 0, 25 * model.BLOCK)
    last = erle(mic, cancel, (blocks - 25) * model.BLOCK, blocks * model.BLOCK)
    assert last > 15 and last - first > 10
    for a2, a3 in zip(state.a2, state.a3):
        assert abs(a2 - TRUE_A2) < 0.5 * TRUE_A2
        assert a3 > 0


def test_coefficients_on_true_path(capsys):
    blocks = 150
    rng = np.random.RandomState(99)
    x = gen_cases.far_end(rng, blocks * model.BLOCK, 24000, 256, 1024, 25)
    mic, paths = gen_cases.microphones(rng, x)

    # Preset the weights to the true echo paths
    state = model.AecModel()
    for channel, taps in enumerate(paths):
        for part in range(model.PARTITIONS):
            window = np.zeros(model.POINTS)
            window[:model.BLOCK] = taps[part * model.BLOCK:(part + 1) * model.BLOCK] / 32768.0
            spectrum = np.fft.fft(window) * (1 << 28)
            state.w_re[channel, part] = np.round(spectrum.real[:model.BINS])
            state.w_im[channel, part] = np.round(spectrum.imag[:model.BINS])
            state.w_im[channel, part, 0] = np.round(spectrum.real[model.BINS])
    state.write_register(model.ADDR_MU, 0x0500)
    state.write_register(model.ADDR_CTRL, model.CTRL_ADAPT_EN)
    true_re = state.w_re.copy()
    true_im = state.w_im.copy()

    # Step the coefficients with the weights put back on the true paths after every block
    # ADAPT_EN also adapts the weights, and they take up part of the cube term, so
    # this test of the coefficient step alone restores them.
    history = np.concatenate([np.zeros(model.BLOCK, dtype=np.int64), x])
    for block in range(blocks):
        start = block * model.BLOCK
        state.process_block(block, history[start:start + model.POINTS], mic[:, start:start + model.BLOCK])
        state.w_re[:] = true_re
        state.w_im[:] = true_im
        if block % 25 == 24:
            with capsys.disabled():
                print("\n  block %3d  a2 %s  a3 %s" % (block, state.a2, state.a3), end="")
    with capsys.disabled():
        print()
    for a2, a3 in zip(state.a2, state.a3):
        assert abs(a2 - TRUE_A2) < 0.5 * TRUE_A2
        assert abs(a3 - TRUE_A3) < 0.6 * TRUE_A3


def test_reserved_ctrl_bit(capsys):
    rng = np.random.RandomState(5)
    x = gen_cases.far_end(rng, 4 * model.BLOCK, 24000)
    mic, _ = gen_cases.microphones(rng, x)
    history = np.concatenate([np.zeros(model.BLOCK, dtype=np.int64), x])
    state = model.AecModel()

    # Bit 1 reads 0, alone and beside ADAPT_EN
    state.write_register(model.ADDR_CTRL, 0x2)
    assert state.read_register(model.ADDR_CTRL) == 0
    state.write_register(model.ADDR_CTRL, 0x3)
    assert state.read_register(model.ADDR_CTRL) == model.CTRL_ADAPT_EN

    # ADAPT_EN moves both coefficients once the weights have adapted
    start = None
    for block in range(4):
        if block == 1:
            start = (list(state.a2), list(state.a3))
        if block == 3:
            state.write_register(model.ADDR_CTRL, 0x2)
            held = (list(state.a2), list(state.a3), state.w_re.copy())
        state.process_block(block, history[block * model.BLOCK:block * model.BLOCK + model.POINTS],
                            mic[:, block * model.BLOCK:(block + 1) * model.BLOCK])
    moved = (list(state.a2), list(state.a3))
    with capsys.disabled():
        print("\n  a2 %s  a3 %s from %s and %s before block 1, then held by bit 1 alone"
              % (held[0], held[1], start[0], start[1]))
    assert all(a != b for a, b in zip(held[0], start[0]))
    assert all(a != b for a, b in zip(held[1], start[1]))

    # Bit 1 alone holds the coefficients and the weights
    assert moved == (held[0], held[1])
    assert (state.w_re == held[2]).all()


def test_freeze_bit(capsys):
    rng = np.random.RandomState(5)
    x = gen_cases.far_end(rng, 5 * model.BLOCK, 24000)
    mic, _ = gen_cases.microphones(rng, x)
    history = np.concatenate([np.zeros(model.BLOCK, dtype=np.int64), x])

    def block_of(state, block, step_writes=None):
        start = block * model.BLOCK
        state.process_block(block, history[start:start + model.POINTS], mic[:, start:start + model.BLOCK],
                            step_writes)

    def fresh(freeze):
        state = model.AecModel(freeze)
        for address, data in gen_cases.case_workload()[2]:
            state.write_register(address, data)
        return state

    # Bit 8 reads 0 on the base and FREEZE in the ECO revision
    base = fresh(False)
    eco = fresh(True)
    for state in (base, eco):
        state.write_register(model.ADDR_CTRL, 0xFFFFFFEF)
    assert base.read_register(model.ADDR_CTRL) == model.CTRL_ADAPT_EN
    assert eco.read_register(model.ADDR_CTRL) == model.CTRL_ADAPT_EN | model.CTRL_FREEZE

    # FREEZE holds both coefficients while the weights adapt
    for state in (base, eco):
        state.write_register(model.ADDR_CTRL, model.CTRL_ADAPT_EN)
        for block in range(3):
            block_of(state, block)
        state.write_register(model.ADDR_CTRL, model.CTRL_ADAPT_EN | model.CTRL_FREEZE)
    held = (list(eco.a2), list(eco.a3))
    weights = eco.w_re.copy()
    block_of(base, 3)
    block_of(eco, 3)
    assert (list(eco.a2), list(eco.a3)) == held
    assert (base.a2, base.a3) != held
    assert (eco.w_re != weights).any()
    assert (eco.w_re == base.w_re).all()

    # Clearing FREEZE lets the steps run again
    eco.write_register(model.ADDR_CTRL, model.CTRL_ADAPT_EN)
    block_of(eco, 4)
    assert all(pair != start for pair, start in zip(zip(eco.a2, eco.a3), zip(*held)))

    # A write that lands ahead of channel 2's step write holds channels 2 and 3 only
    states = [fresh(True) for _ in range(3)]
    for state in states:
        state.write_register(model.ADDR_CTRL, model.CTRL_ADAPT_EN)
        for block in range(3):
            block_of(state, block)
    before = list(states[0].a2)
    block_of(states[0], 3, {2: [model.CTRL_ADAPT_EN | model.CTRL_FREEZE]})
    block_of(states[1], 3)
    block_of(states[2], 3, {0: [model.CTRL_ADAPT_EN | model.CTRL_FREEZE]})
    assert states[0].a2[:2] == states[1].a2[:2]
    assert states[0].a2[2:] == before[2:] != states[1].a2[2:]
    assert states[2].a2 == before
    with capsys.disabled():
        print("\n  a2 %s held at %s from channel 2 on" % (states[0].a2, before[2:]))


# Spectrum write with A and B in two writes, each saturated, as a lane that
# serves two channels of a bank in turn could form it. The specification
# writes both at once, so the spectrum cases must give other results here.
def split_estimates(y_a, y_b):
    re, im = model.new_bank()
    bins = np.arange(model.BINS)
    re, im = model.spectrum_write(re, im, bins, y_a)
    re, im = model.spectrum_write(re, im, bins, None, y_b, add=True)
    re, im = model.fft_engine(re, im, inverse=True, scaled=True)
    return model.sat16(re[model.BLOCK:]), model.sat16(im[model.BLOCK:])


def run_case(monkeypatch, name, split_filter=False, split_terms=False):
    x, mic, registers, events = gen_cases.CASE_LIST[name]()
    single = model.estimates
    filter_words = []
    term_words = []

    # Record the filter outputs and the filtered terms of every block
    def estimates(y_a, y_b):
        filter_words.append((y_a, y_b))
        return (split_estimates if split_filter else single)(y_a, y_b)

    def filtered_terms(w_re, w_im, x2, x3):
        s2 = model.lane_filter(w_re, w_im, x2[0], x2[1])
        s3 = model.lane_filter(w_re, w_im, x3[0], x3[1])
        term_words.append((s2, s3))
        return (split_estimates if split_terms else single)(s2, s3)

    with monkeypatch.context() as patch:
        patch.setattr(model, "estimates", estimates)
        patch.setattr(model, "filtered_terms", filtered_terms)
        estimate, cancel, coefficients, _ = model.run(x, mic, registers, events)
    return estimate, cancel, coefficients, filter_words, term_words


def negated_limits(pairs):
    # Bin words where A's imaginary part is -2^19 and B's real part is negative
    found = []
    for index, (a, b) in enumerate(pairs):
        for k in range(1, model.BINS):
            if a[1][k] == -(1 << 19) and b[0][k] < 0:
                found.append((index, k, int(b[0][k])))
    return found


def test_spectrum_write_saturates_once():
    k = 5
    re, im = model.new_bank()
    a = (np.zeros(model.BINS, dtype=np.int64), np.zeros(model.BINS, dtype=np.int64))
    b = (np.zeros(model.BINS, dtype=np.int64), np.zeros(model.BINS, dtype=np.int64))
    a[1][k] = -(1 << 19)
    b[0][k] = -100
    bins = np.arange(model.BINS)

    # Both at once: sat20(-100 + 2^19) in the imaginary part of word 128 - k
    once_re, once_im = model.spectrum_write(re, im, bins, a, b)
    assert once_im[model.REV[model.POINTS - k]] == 524188
    assert once_im[model.REV[k]] == -(1 << 19)

    # A first, then B added, loses one LSB
    split_re, split_im = model.spectrum_write(re, im, bins, a)
    split_re, split_im = model.spectrum_write(split_re, split_im, bins, None, b, add=True)
    assert split_im[model.REV[model.POINTS - k]] == 524187


def first_difference(estimate, cancel, other_estimate, other_cancel):
    index, channel = np.argwhere((estimate != other_estimate) | (cancel != other_cancel))[0]
    return (int(index) - model.LATENCY, int(channel), int(estimate[index, channel]), int(other_estimate[index, channel]),
            int(cancel[index, channel]), int(other_cancel[index, channel]))


def test_spectrum_filter_case(monkeypatch, capsys):
    estimate, cancel, coefficients, filter_words, _ = run_case(monkeypatch, "spectrum_filter")

    # Block 1's filter outputs reach -2^19 beside a negative real part
    found = negated_limits(filter_words[2:4])
    assert found

    # A split write changes the estimates of block 1
    split = run_case(monkeypatch, "spectrum_filter", split_filter=True)
    differ = (split[0] != estimate) | (split[1] != cancel)
    assert differ[model.LATENCY + model.BLOCK:model.LATENCY + 2 * model.BLOCK].any()
    assert not differ[:model.LATENCY + model.BLOCK].any()
    with capsys.disabled():
        print("\n  bank, bin word and real part of B: %s" % found)
        print("  %d outputs differ after a split write, first: sample %d channel %d estimate %d against %d, "
              "cancel %d against %d" % ((differ.sum(),) + first_difference(estimate, cancel, split[0], split[1])))


def test_spectrum_terms_case(monkeypatch, capsys):
    estimate, cancel, coefficients, filter_words, term_words = run_case(monkeypatch, "spectrum_terms")

    # S2 of block 1 reaches -2^19 beside a negative real part of S3
    found = negated_limits(term_words[4:8])
    assert found

    # A split write of the terms alone changes a coefficient of block 1 and the outputs of block 2
    split = run_case(monkeypatch, "spectrum_terms", split_terms=True)
    assert split[2][0] == coefficients[0]
    assert split[2][1] != coefficients[1]
    differ = (split[0] != estimate) | (split[1] != cancel)
    assert not differ[:model.LATENCY + 2 * model.BLOCK].any()
    assert differ[model.LATENCY + 2 * model.BLOCK:].any()
    with capsys.disabled():
        print("\n  channel, bin word and real part of S3: %s" % found)
        print("  coefficients after block 1 %032x, after a split write %032x" % (coefficients[1], split[2][1]))


def test_clear_block_end_case(capsys):
    x, mic, registers, events = gen_cases.case_clear_block_end()
    estimate, cancel, coefficients, _ = model.run(x, mic, registers, events)
    cleared = []
    adapted = []
    for trial in range(gen_cases.CLEAR_TRIALS):
        first = model.LATENCY + (2 * trial + 1) * model.BLOCK
        block = slice(first, first + model.BLOCK)
        following = slice(first + model.BLOCK, first + 2 * model.BLOCK)

        # The block after the clear is filtered with cleared weights
        assert not estimate[block].any()
        assert (cancel[block] == mic[:, first - model.LATENCY:first - model.LATENCY + model.BLOCK].T).all()
        cleared.append(int(np.abs(estimate[block]).max()))

        # Its adaptation gives the next block estimates, which a skipped block would leave zero
        assert np.count_nonzero(estimate[following]) > model.BLOCK
        adapted.append(int(np.abs(estimate[following]).max()))
    with capsys.disabled():
        print("\n  largest estimate of each cleared block %s" % cleared)
        print("  largest estimate of each following block %s" % adapted)


def test_clear_behind_phase_b_case(capsys):
    x, mic, registers, events = gen_cases.case_clear_behind_phase_b()
    estimate, cancel, coefficients, _ = model.run(x, mic, registers, events)
    adapted = []
    for trial in range(gen_cases.CLEAR_TRIALS):
        first = model.LATENCY + (2 * trial + 1) * model.BLOCK
        block = slice(first, first + model.BLOCK)
        following = slice(first + model.BLOCK, first + 2 * model.BLOCK)

        # The block after the clear is filtered with cleared weights
        assert not estimate[block].any()
        assert (cancel[block] == mic[:, first - model.LATENCY:first - model.LATENCY + model.BLOCK].T).all()

        # Its adaptation gives the next block estimates, which a skipped block would leave zero
        assert np.count_nonzero(estimate[following]) > model.BLOCK
        adapted.append(int(np.abs(estimate[following]).max()))
    with capsys.disabled():
        print("\n  largest estimate of each block after a cleared one %s" % adapted)


def test_coefficient_write_case(capsys):
    x, mic, registers, events = gen_cases.case_coefficient_write()
    estimate, cancel, coefficients, _ = model.run(x, mic, registers, events)

    # The same case without the coefficient writes gives the estimates of a
    # lane that keeps the coefficients of block 3
    kept = [event for event in events if event[1] == model.ADDR_CTRL]
    stale, _, _, _ = model.run(x, mic, registers, kept)
    differing = []
    for block, channel, a2, a3 in gen_cases.COEFFICIENT_WRITES:
        first = model.LATENCY + (block + 1) * model.BLOCK
        following = slice(first, first + model.BLOCK)

        # The next block does not adapt, so it ends with the written values
        word = coefficients[block + 1] >> (32 * channel)
        if a2 is not None:
            assert model.signed16(word & 0xFFFF) == a2
        if a3 is not None:
            assert model.signed16((word >> 16) & 0xFFFF) == a3

        # Every written channel's estimates differ from those of the old coefficients
        count = int(np.count_nonzero(estimate[following, channel] != stale[following, channel]))
        assert count > 0
        differing.append((block + 1, channel, count))
    # No block from block 3 on steps a coefficient
    for block in range(3, len(coefficients)):
        changed = {(channel, register) for event_block, channel, a2, a3 in gen_cases.COEFFICIENT_WRITES
                   if event_block == block - 1 for register, value in ((0, a2), (1, a3)) if value is not None}
        for channel in range(model.CHANNELS):
            for register in range(2):
                shift = 32 * channel + 16 * register
                if (channel, register) not in changed:
                    assert (coefficients[block] >> shift) & 0xFFFF == (coefficients[block - 1] >> shift) & 0xFFFF
    with capsys.disabled():
        print("\n  estimates that differ from the old coefficients (block, channel, samples) %s" % differing)


def test_cases_current(tmp_path, capsys):
    for name in gen_cases.CASE_LIST:
        samples, blocks = gen_cases.write_case(name, tmp_path / name)
        committed = gen_cases.CASES / name
        fresh = sorted(path.name for path in (tmp_path / name).iterdir())
        with capsys.disabled():
            print("\n  case %-15s %d samples, %d blocks, files %s" % (name, samples, blocks, " ".join(fresh)), end="")
        assert sorted(path.name for path in committed.iterdir()) == fresh
        for file_name in fresh:
            assert (committed / file_name).read_text() == (tmp_path / name / file_name).read_text(), \
                "%s/%s is stale, run model/gen_cases.py" % (name, file_name)
    with capsys.disabled():
        print()
