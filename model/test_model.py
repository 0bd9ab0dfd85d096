"""Self-test of the reference model (python3 -m pytest model, or python3 model/test_model.py)."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import slc_model as m


# Independent arithmetic in complex numbers, exact below 2^53

def rounded(value, shift):
    return value if shift == 0 else (value + 2 ** (shift - 1)) // 2 ** shift


def clamp(value, width):
    return max(-2 ** (width - 1), min(2 ** (width - 1) - 1, value))


def requantized(value, shift, width):
    return complex(clamp(rounded(int(value.real), shift), width),
                   clamp(rounded(int(value.imag), shift), width))


def reference_sample(pair_weights, elements, beam_shift, coef_shift, out_shift, coefs):
    x = [complex(*element) for element in elements]
    beams = []
    for k in range(m.BEAMS):
        total = sum(complex(*w) * xe for w, xe in zip(pair_weights[k], x))
        beams.append(requantized(total, beam_shift, 16))
    inputs = [requantized(b, 4, 12) for b in beams]
    aux = inputs[8:]
    products = [aux[i] * aux[j].conjugate() for i, j in m.COVARIANCE_PAIRS]
    products += [aux[a] * inputs[s].conjugate() for a in range(4) for s in range(8)]
    fraction = 13 - coef_shift
    outputs = []
    for s in range(8):
        total = beams[s] * 2 ** fraction
        if coefs is not None:
            total -= sum(complex(*coefs[s][a]).conjugate() * beams[8 + a] for a in range(4))
        outputs.append(requantized(total, fraction + out_shift, 8))
    as_pairs = lambda values: [(int(v.real), int(v.imag)) for v in values]
    return as_pairs(beams), as_pairs(products), as_pairs(outputs)


# Scenes and stand-in solvers

def random_weights(generator):
    return [[[[(generator.randint(-128, 127), generator.randint(-128, 127))
               for _ in range(m.ELEMENTS)] for _ in range(m.BEAMS)]
             for _ in range(m.PAIRS)] for _ in range(m.PARTITIONS)]


def random_frame(generator, level=40):
    return [[(generator.randint(-level, level), generator.randint(-level, level))
             for _ in range(m.ELEMENTS)] for _ in range(m.CHANNELS)]


class CountingSolver:
    """Coefficients that name the solve and channel they came from."""

    def __init__(self):
        self.calls = []

    def __call__(self, words, floor, coef_shift):
        solve, channel = divmod(len(self.calls), m.CHANNELS)
        self.calls.append(list(words))
        coefs = [[(100 * (solve + 1) + channel, -(s * 4 + a)) for a in range(4)] for s in range(8)]
        return coefs, solve == 1, False


def loaded_model(solver, weights, beam_shift=6, coef_shift=2, out_shift=6, revision=0):
    model = m.SlcModel(solver=solver, revision=revision)
    for partition in range(m.PARTITIONS):
        assert model.load_weights(partition, m.pack_weights(weights[partition]))
    model.write_cfg(beam_shift=beam_shift, coef_shift=coef_shift, out_shift=out_shift)
    return model


def check_sample(model, weights, frame, sample, coefs):
    partition, _, pair = m.channel_place(sample.channel)
    beams, _, outputs = reference_sample(weights[partition][pair], frame[sample.channel],
                                         model.beam_shift, model.coef_shift, model.out_shift, coefs)
    assert sample.beams == beams
    assert sample.outputs == outputs


# Rounding and saturation

def test_round_half_up():
    assert m.round_shift(5, 0) == 5
    assert m.round_shift(-8, 4) == 0
    assert m.round_shift(-9, 4) == -1
    assert m.round_shift(-3, 1) == -1
    assert m.round_shift(3, 1) == 2
    assert m.round_shift(-1, 1) == 0


def test_saturation_keeps_sign():
    assert m.requantize(32767, 4, 12) == (2047, True)
    assert m.requantize(32759, 4, 12) == (2047, False)
    assert m.requantize(32760, 4, 12) == (2047, True)
    assert m.requantize(-32768, 4, 12) == (-2048, False)
    assert m.requantize(1 << 20, 0, 16) == (32767, True)
    assert m.requantize(-(1 << 20), 7, 16) == (-8192, False)
    assert m.requantize(255, 1, 8) == (127, True)
    assert m.requantize(-257, 1, 8) == (-128, False)
    assert m.requantize(-258, 1, 8) == (-128, True)


def test_pack_round_trip():
    assert m.pack_element(-1, 5) == 0x05FF
    assert m.unpack_element(0x80FF) == (-1, -128)
    assert m.unpack_covariance(m.pack_covariance(-(1 << 31), (1 << 31) - 1)) == (-(1 << 31), (1 << 31) - 1)
    assert m.pack_coefficient(-2, 3) == 0x0003FFFE
    assert m.weight_address(3, 31, 2) == 383
    assert m.coefficient_address(1, 7, 7, 3) == 511


def test_full_scale_beams():
    # All 12 beams at +full scale in re and -full scale in im.
    weights = [[[[(127, 0)] * 32 for _ in range(12)] for _ in range(4)] for _ in range(4)]
    model = loaded_model(CountingSolver(), weights, beam_shift=0, coef_shift=0, out_shift=8, revision=1)
    model.write_run(1)
    frame = [[(127, -128)] * 32 for _ in range(32)]
    samples = model.frame(frame)
    for sample in samples:
        assert sample.beams == [(32767, -32768)] * 12
        assert sample.outputs == [(127, -128)] * 8
        assert sample.clipped
        assert model.covariance(0, sample.channel)[0] == (2047 * 2047 + 2048 * 2048, 0)
        assert model.covariance(0, sample.channel)[10] == (2047 * 2047 + 2048 * 2048, 0)
    assert model.status == m.STATUS_CLIPPED | m.STATUS_CLIP_FLAGS


def test_no_clip_flags_in_revision_0():
    weights = [[[[(127, 0)] * 32 for _ in range(12)] for _ in range(4)] for _ in range(4)]
    model = loaded_model(CountingSolver(), weights, beam_shift=0, coef_shift=0, out_shift=8)
    model.write_run(1)
    model.frame([[(127, -128)] * 32 for _ in range(32)])
    assert model.status == m.STATUS_CLIPPED


def test_no_clip_flag_in_range():
    generator = random.Random(3)
    weights = random_weights(generator)
    model = loaded_model(CountingSolver(), weights, beam_shift=7, coef_shift=0, out_shift=7)
    model.write_run(1)
    frame = random_frame(generator, level=8)
    for sample in model.frame(frame):
        assert not sample.clipped
        check_sample(model, weights, frame, sample, None)
    assert model.status == 0


def test_clip_flag_of_each_partition():
    weights = [[[[(127, 0)] * 32 for _ in range(12)] for _ in range(4)] for _ in range(4)]
    model = loaded_model(CountingSolver(), weights, beam_shift=0, coef_shift=0, out_shift=8, revision=1)
    model.write_run(1)
    for channel in (8, 13, 22, 31):
        frame = [[(0, 0)] * 32 for _ in range(32)]
        frame[channel] = [(127, -128)] * 32
        model.clear_status(m.STATUS_CLIPPED | m.STATUS_CLIP_FLAGS)
        samples = model.frame(frame)
        assert [sample.channel for sample in samples if sample.clipped] == [channel]
        assert model.status == m.STATUS_CLIPPED | m.clip_flag(m.channel_place(channel)[0])


def test_clip_flags_clear_apart():
    weights = [[[[(127, 0)] * 32 for _ in range(12)] for _ in range(4)] for _ in range(4)]
    model = loaded_model(CountingSolver(), weights, beam_shift=0, coef_shift=0, out_shift=8, revision=1)
    model.write_run(1)
    model.frame([[(127, -128)] * 32 for _ in range(32)])
    model.clear_status(m.clip_flag(1))
    assert model.status == m.STATUS_CLIPPED | m.clip_flag(0) | m.clip_flag(2) | m.clip_flag(3)
    model.clear_status(m.STATUS_CLIPPED | m.clip_flag(1))
    assert model.status == m.clip_flag(0) | m.clip_flag(2) | m.clip_flag(3)
    model.clear_status(m.STATUS_CLIP_FLAGS)
    assert model.status == 0


def test_id_revision():
    assert m.id_value(2) == 0x534C4301
    assert m.id_value(4) == 0x534C4303
    assert m.id_value(4, revision=1) == 0x534C4313


def test_unknown_revision():
    try:
        m.SlcModel(solver=CountingSolver(), revision=2)
    except ValueError:
        return
    raise AssertionError("revision 2 was taken")


# Channel mapping and data path

def test_channel_to_partition_and_pair():
    weights = [[[[(0, 0)] * 32 for _ in range(12)] for _ in range(4)] for _ in range(4)]
    for partition in range(4):
        for pair in range(4):
            for beam in range(12):
                weights[partition][pair][beam][0] = (partition * 16 + pair * 4 + 1, beam)
    model = loaded_model(CountingSolver(), weights, beam_shift=0)
    model.write_run(1)
    frame = [[(1, 0)] + [(0, 0)] * 31 for _ in range(32)]
    for sample in model.frame(frame):
        partition, local = sample.channel % 4, sample.channel // 4
        assert (sample.partition, sample.local) == (partition, local)
        expected = [(partition * 16 + (local >> 1) * 4 + 1, beam) for beam in range(12)]
        assert sample.beams == expected


def test_first_sample_overwrites():
    generator = random.Random(5)
    weights = random_weights(generator)
    model = loaded_model(CountingSolver(), weights)
    pattern = 0x5A5A5A5A_A5A5A5A5
    for partition in range(4):
        model.covariance_sram[partition] = [[pattern] * 512, [pattern] * 512]
    model.write_run(1)

    frames = [random_frame(generator) for _ in range(2)]
    first = model.frame(frames[0])
    for sample in first:
        assert sample.first and sample.bank == 0
        partition, _, pair = m.channel_place(sample.channel)
        _, products, _ = reference_sample(weights[partition][pair], frames[0][sample.channel],
                                          6, 2, 6, None)
        assert model.covariance(0, sample.channel) == products

    second = model.frame(frames[1])
    for sample in second:
        assert not sample.first
        partition, _, pair = m.channel_place(sample.channel)
        _, again, _ = reference_sample(weights[partition][pair], frames[1][sample.channel],
                                       6, 2, 6, None)
        _, products, _ = reference_sample(weights[partition][pair], frames[0][sample.channel],
                                          6, 2, 6, None)
        total = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(products, again)]
        assert model.covariance(0, sample.channel) == total

    for partition in range(4):
        bank = model.covariance_sram[partition][0]
        assert model.covariance_sram[partition][1] == [pattern] * 512
        assert all(bank[local * 64 + word] == pattern for local in range(8) for word in range(42, 64))


# Banks, cancellation and RUN

def run_integrations(model, generator, count, frames_out):
    samples = []
    for _ in range(count * m.FRAMES_PER_INTEGRATION):
        frame = random_frame(generator)
        result = model.frame(frame)
        frames_out.append(frame)
        samples.append(result)
    return samples


def test_banks_alternate_and_cancel_waits_two_integrations():
    generator = random.Random(7)
    weights = random_weights(generator)
    solver = CountingSolver()
    model = loaded_model(solver, weights)
    model.write_run(1)
    frames = []
    samples = run_integrations(model, generator, 4, frames)

    assert [(s.integration, s.bank, s.outcome) for s in model.solves] == \
        [(0, 0, "written"), (1, 1, "written"), (2, 0, "written")]
    assert [record.bank for record in model.integrations] == [0, 1, 0, 1]
    for solve, record in zip(model.solves, model.integrations):
        for channel in range(32):
            partition, local, _ = m.channel_place(channel)
            words = record.covariance[partition][local * 64:local * 64 + 42]
            assert [m.unpack_covariance(word) for word in words] == solver.calls[solve.integration * 32 + channel]

    for index, frame_samples in enumerate(samples):
        integration = index // 64
        for sample in frame_samples:
            assert sample.integration == integration and sample.bank == integration % 2
            assert sample.first == (index % 64 == 0)
            assert sample.cancel == (integration >= 2)
            coefs = model.solves[integration - 2].coefficients[sample.channel] if integration >= 2 else None
            if index % 16 == 0 or sample.channel in (0, 31):
                check_sample(model, weights, frames[index], sample, coefs)

    latest = {solve.bank: solve for solve in model.solves}
    for bank, solve in latest.items():
        for channel in range(32):
            assert model.coefficients(bank, channel) == solve.coefficients[channel]
    assert model.status & m.STATUS_SINGULAR


def test_restart_clears_flags_and_aborts_solve():
    generator = random.Random(11)
    weights = random_weights(generator)
    solver = CountingSolver()
    model = loaded_model(solver, weights)
    model.write_run(1)
    for index in range(138):
        samples = model.frame(random_frame(generator))
        assert all(sample.cancel == (index >= 128) for sample in samples)

        # Solve 0 starts one frame into integration 1 and is written by its end
        if index == 64:
            assert model.pending is None and model.solves == []
        if index == 65:
            assert model.pending.integration == 0
        if index == 126:
            assert model.solves == []
        if index == 127:
            assert [solve.outcome for solve in model.solves] == ["written"]
    assert model.pending is not None and model.pending.integration == 1
    old_bank = list(model.coefficient_sram[0])

    # Stop and restart inside one frame
    model.write_run(0)
    model.write_run(1)
    frames = [random_frame(generator)]
    samples = [model.frame(frames[0])]
    assert [s.outcome for s in model.solves] == ["written", "aborted"]
    aborted = model.solves[1]
    assert all(sample.integration == 0 and not sample.cancel for sample in samples[0])

    # Bank 1 words may hold either the old value or the aborted solve's
    local, science, aux = 2, 5, 1
    address = m.coefficient_address(1, local, science, aux)
    assert model.coefficient_possible(0, address, old_bank[address])
    assert model.coefficient_possible(0, address, m.pack_coefficient(*aborted.coefficients[8][science][aux]))
    assert not model.coefficient_possible(0, address, 0x12345678)
    assert model.status & m.STATUS_SINGULAR == 0 and model.status_maybe & m.STATUS_SINGULAR
    assert model.status_possible(m.STATUS_SINGULAR) and model.status_possible(0)
    assert not model.status_possible(m.STATUS_SATURATED)

    for _ in range(3 * 64 - 1):
        frames.append(random_frame(generator))
        samples.append(model.frame(frames[-1]))
    for index, frame_samples in enumerate(samples):
        for sample in frame_samples:
            assert sample.run == 2 and sample.integration == index // 64
            assert sample.cancel == (index >= 128)
    restarted = model.solves[2]
    assert (restarted.run, restarted.integration, restarted.bank) == (2, 0, 0)
    for sample in samples[128]:
        check_sample(model, weights, frames[128], sample, restarted.coefficients[sample.channel])


def test_stop_refusal_and_stray_stop_request():
    generator = random.Random(13)
    weights = random_weights(generator)
    model = loaded_model(CountingSolver(), weights)
    model.write_run(1)
    assert len(model.frame(random_frame(generator))) == 32
    assert not model.load_weights(0, [0] * 512)
    assert not model.write_memory(1, 3, 7, 1)
    assert model.read_memory(2, 0, 5) == 0
    assert model.status & m.STATUS_REFUSED
    model.clear_status(m.STATUS_REFUSED)

    model.write_run(0)
    assert not model.write_memory(1, 0, 7, 1)
    assert model.frame(None) == [] and not model.running
    assert model.write_memory(1, 0, 7, 0xCAFE0001)
    assert model.read_memory(1, 0, 7) == 0xCAFE0001
    assert model.weight_sram[1][3] >> 32 == 0xCAFE0001
    assert not model.write_memory(1, 2, 7, 1)
    assert model.status & m.STATUS_REFUSED

    # A stop request latched while stopped does not end the next start
    model.write_run(1)
    model.write_run(0)
    assert model.frame(None) == []
    model.write_run(1)
    first = model.frame(random_frame(generator))
    second = model.frame(random_frame(generator))
    assert first[0].index == 0 and second[0].index == 1 and second[0].run == first[0].run


def test_floor_write_of_zero_stores_one():
    model = m.SlcModel(solver=CountingSolver())
    model.write_floor(0)
    assert model.floor == 1
    model.write_floor(1 << 24 | 5)
    assert model.floor == 5


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, type(error).__name__, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
