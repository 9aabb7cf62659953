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


def test_cases_current(tmp_path, capsys):
    for name in gen_cases.CASE_LIST:
        samples, blocks = gen_cases.write_case(name, tmp_path / name)
        committed = gen_cases.CASES / name
        fresh = sorted(path.name for path in (tmp_path / name).iterdir())
        with capsys.disabled():
            print("\n  case %-9s %d samples, %d blocks, files %s" % (name, samples, blocks, " ".join(fresh)), end="")
        assert sorted(path.name for path in committed.iterdir()) == fresh
        for file_name in fresh:
            assert (committed / file_name).read_text() == (tmp_path / name / file_name).read_text(), \
                "%s/%s is stale, run model/gen_cases.py" % (name, file_name)
    with capsys.disabled():
        print()
