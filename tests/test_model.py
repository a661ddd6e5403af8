#!/usr/bin/env python3
"""Quick self-tests of the reference model and of the generated cases."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import ulbf_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")


def zero_weights():
    return [[(0, 0)] * model.ANTENNAS for _ in range(model.LAYERS)]


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    values = [int(line, 16) for line in lines]
    assert values[0] == len(values) - 1, path
    return values[1:]


# Arithmetic

def test_product_and_floor_shift():
    weights = zero_weights()
    weights[0][0] = (3, -2)
    samples = [(0, 0)] * model.ANTENNAS
    samples[0] = (100, 50)
    assert model.complex_product((3, -2), (100, 50)) == (400, -50)
    chain = model.chain_job(weights, samples, 4)
    assert chain[0] == (3, -1)
    assert model.combine(weights, samples)[0] == (0, 0)


def test_unit_weights_pass_samples():
    weights = zero_weights()
    for n in range(model.ANTENNAS):
        weights[2][n] = (256, 0)
    samples = [(100 * n - 1500, 7 - 3 * n) for n in range(model.ANTENNAS)]
    total = (2 * sum(s[0] for s in samples), 2 * sum(s[1] for s in samples))
    for lanes in (4, 5, 6):
        assert model.chain_job(weights, samples, lanes)[2] == total
        assert model.combine(weights, samples, lanes)[2] == ((total[0] + 128) >> 8, (total[1] + 128) >> 8)


def test_rounding_and_output_saturation():
    assert model.round_layer((127, 128)) == (0, 1)
    assert model.round_layer((-129, -128)) == (-1, 0)
    assert model.round_layer(((1 << 23) - 1, -(1 << 23))) == (32767, -32768)


def test_chain_saturates_at_every_hop():
    weights = zero_weights()
    samples = [(0, 0)] * model.ANTENNAS
    for n in range(model.ANTENNAS):
        weights[0][n] = (2047, 0)
        samples[n] = (32767, 0) if n < 24 else (-32768, 0)
    part = (4 * 2047 * 32767) >> 7
    negative = (4 * 2047 * -32768) >> 7
    expected = model.saturate(6 * part, 24) + 2 * negative
    assert 6 * part > (1 << 23)
    assert model.chain_job(weights, samples, 4)[0][0] == expected
    assert expected != model.saturate(6 * part + 2 * negative, 24)


def test_job_order():
    for lanes, cycles in ((4, 8), (5, 7), (6, 6)):
        parts = model.job_parts(lanes)
        assert len(parts) == cycles
        seen = [(layer, a) for groups in parts for layer, antennas in groups for a in antennas]
        assert seen == [(k // 4, k % 4) for k in range(32)]
        assert all(len(groups) <= 2 for groups in parts)
    assert model.job_parts(5)[0] == [(0, [0, 1, 2, 3]), (1, [0])]
    assert model.job_parts(6)[5] == [(7, [2, 3])]


def test_split_layer_floors_each_part():
    weights = zero_weights()
    samples = [(0, 0)] * model.ANTENNAS
    # Layer 1 with LANES 5: antenna 0 in cycle 0, antennas 1 to 3 in cycle 1
    for a in range(4):
        weights[1][a] = (1, 0)
        samples[a] = (64, 0)
    assert model.chain_job(weights, samples, 4)[1] == (2, 0)
    assert model.chain_job(weights, samples, 5)[1] == (1, 0)


def test_muted_equals_zero_weights():
    rng = random.Random(7)
    weights = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(32)] for _ in range(8)]
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]
    zeroed = [[(0, 0)] * 16 + row[16:] for row in weights]
    for lanes in (4, 5, 6):
        assert model.combine(weights, samples, lanes, muted=True) == model.combine(zeroed, samples, lanes)


def test_flush_stream():
    rng = random.Random(8)
    weights = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(32)] for _ in range(8)]

    def symbol(count):
        return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]
                for _ in range(count)]

    # After the restart tiles 0 to 3 add nothing, as if their weights were zero
    cut = model.combine_symbol([weights], symbol(5))
    later = [symbol(3), symbol(2)]
    after = [model.combine_symbol([weights], samples, muted=True) for samples in later]
    zeroed = [[(0, 0)] * 16 + row[16:] for row in weights]
    assert after == [model.combine_symbol([zeroed], samples) for samples in later]

    # Cut in the middle of subcarrier 1: no tlast, the next word restarts
    words = model.flushed_words(cut, 13, after)
    assert words[:13] == model.layer_words([cut])[:13]
    assert not any(last for _, _, last in words[:13])
    assert words[13][1] == model.RESTART and words[13][0] == model.layer_words(after)[0][0]
    assert [word for word in words if word[1] & model.RESTART] == [words[13]]
    assert len(words) == 13 + 8 * 5
    assert model.received_symbols(words) == [model.layer_words([after[0]], restart=True),
                                             model.layer_words([after[1]])]

    # A symbol sent whole before the flush is kept, and nothing sent loses nothing else
    whole = model.flushed_words(cut, 40, after)
    assert model.received_symbols(whole)[0] == model.layer_words([cut])
    assert len(model.received_symbols(whole)) == 3
    assert model.flushed_words(cut, 0, after) == model.layer_words(after, restart=True)
    try:
        model.flushed_words(cut, 41, after)
    except ValueError:
        pass
    else:
        raise AssertionError("41 words of a 40-word symbol accepted")


# Estimates and Gram

def test_reciprocals():
    assert model.reciprocal(18) == 3641
    assert model.reciprocal(3) == 21845


def test_estimate_mean():
    rng = random.Random(11)
    carrier = model.Carrier(2, 3)
    base = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)] for _ in range(8)]
    prbs = [[base] * carrier.prbs(s) for s in range(2)]
    memory = model.accumulate_estimates(model.estimate_beats(prbs), carrier)
    for subband in range(2):
        for l in range(8):
            for n in range(32):
                for part in (0, 1):
                    assert abs(memory[subband][l][n][part] - base[l][n][part]) <= 10


def test_gram_against_float():
    rng = random.Random(12)
    h = [[(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(32)] for _ in range(8)]
    for lanes in (4, 5, 6):
        gram = model.gram_matrix(h, lanes)
        for i in range(8):
            for j in range(8):
                exact = sum(complex(*h[i][n]).conjugate() * complex(*h[j][n]) for n in range(32)) / 2048
                assert abs(complex(*gram[i][j]) - exact) < 1000, (i, j)


def test_gram_mask():
    rng = random.Random(13)
    h = [[(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(32)] for _ in range(8)]
    upper = [[(0, 0)] * 16 + row[16:] for row in h]
    assert model.gram_matrix(h, muted=True) == model.gram_matrix(upper)


def test_gram_weight_rounding():
    assert model.gram_weight((8, -8)) == (1, 1)
    assert model.gram_weight((7, 9)) == (0, -1)
    assert model.gram_weight((32767, -32768)) == (2047, 2047)


# Memory layout

def test_weight_rows():
    weights = zero_weights()
    weights[1][1] = (-1, 5)
    rows = model.weights_to_rows(weights)
    assert rows[2] == (0xFFF | (5 << 12)) << 24
    assert sum(1 for row in rows if row) == 1
    rng = random.Random(14)
    weights = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(32)] for _ in range(8)]
    assert model.rows_to_weights(model.weights_to_rows(weights)) == weights


# Weight formation

def test_worked_example():
    a = (786157 * 16, -144 * 16)
    b = (-36143 * 16, 88335 * 16)
    ca, cb, d = model.rotation_parameters(a, b)
    assert (ca, cb, d) == ((65059, -11), (-2989, 7309), 12670464)
    work = [[(0, 0)] * 16 for _ in range(2)]
    work[0][1] = (-578128, -1413792)
    work[1][1] = (13021264, -256)
    model.rotate_rows(work, 0, 1, ca, cb, 1)
    assert work[0][1] == (-1167592, -2855803)
    assert work[1][1] == (12742447, -2444)


def random_estimates(seed, rms=5800):
    rng = random.Random(seed)
    return [[(round(rng.gauss(0, rms)), round(rng.gauss(0, rms))) for _ in range(32)] for _ in range(8)]


def test_qr_and_inverse():
    h = random_estimates(21)
    gram = model.gram_matrix(h)
    work = model.givens_qr(model.load_workspace(gram))
    for i in range(8):
        assert work[i][i][1] == 0 and work[i][i][0] > 0
        assert all(work[i][c] == (0, 0) for c in range(i))
    inverse = model.gram_inverse(gram)
    for i in range(8):
        for j in range(8):
            value = sum(complex(*inverse[i][k]) * complex(*gram[k][j]) for k in range(8)) / 2.0 ** 43
            assert abs(value - (1 if i == j else 0)) < 1e-3, (i, j, value)


def test_formed_weights_gain():
    h = random_estimates(22, rms=1400)
    for shift in (13, 14):
        weights = model.form_weights(model.gram_inverse(model.gram_matrix(h)), h, shift)
        rng = random.Random(shift)
        gain = 2 ** (23 - shift)
        for _ in range(4):
            s = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(8)]
            samples = [(sum(h[m][n][0] * s[m][0] - h[m][n][1] * s[m][1] for m in range(8)),
                        sum(h[m][n][0] * s[m][1] + h[m][n][1] * s[m][0] for m in range(8)))
                       for n in range(32)]
            assert all(abs(part) < 32768 for x in samples for part in x)
            layers = model.combine(weights, samples)
            for l in range(8):
                assert abs(layers[l][0] - gain * s[l][0]) < gain * 0.02 + 2
                assert abs(layers[l][1] - gain * s[l][1]) < gain * 0.02 + 2


def test_masked_formation():
    h = random_estimates(23)
    gram = model.gram_matrix(h, muted=True)
    weights = model.form_weights(model.gram_inverse(gram), h, 13, muted=True)
    assert all(weights[l][n] == (0, 0) for l in range(8) for n in range(16))
    assert any(weights[l][n] != (0, 0) for l in range(8) for n in range(16, 32))
    relative, interference, _ = model.weight_error(weights, h, 13, muted=True)
    assert relative < -45 and interference < -45


def test_singular_rows():
    h = random_estimates(24)
    h[6] = [(0, 0)] * 32
    work = model.givens_qr(model.load_workspace(model.gram_matrix(h)))
    assert work[6][6][0] < 256
    inverse = model.back_substitute(work)
    assert inverse[6] == [(0, 0)] * 8


def test_weight_error_of_cases():
    for case in ("formation_1sb", "formation_2sb", "formation_flat", "formation_mask16", "workload"):
        with open(os.path.join(CASES, case, "info.txt")) as handle:
            for line in handle:
                if line.startswith("subband ") and ": weight error" in line:
                    error = float(line.split("weight error ")[1].split(" dB")[0])
                    assert error < -50, (case, line)


# Generated cases

def case_inputs(case):
    folder = os.path.join(CASES, case)
    streams = []
    for tile in range(8):
        streams.append(read_hex(os.path.join(folder, "ant%d.hex" % tile)))
    rows = {}
    for entry in read_hex(os.path.join(folder, "wpre.hex")):
        subband = (entry >> 388) & 0xF
        rows.setdefault(subband, [0] * 16)[(entry >> 384) & 0xF] = entry & ((1 << 384) - 1)
    return streams, {s: model.rows_to_weights(r) for s, r in rows.items()}


def test_data_cases_decode():
    for case in ("data_basic", "data_saturation", "data_subband_swap", "mute16", "workload"):
        if not os.path.isdir(os.path.join(CASES, case)):
            raise AssertionError("missing case " + case)
        streams, weights = case_inputs(case)
        expected = read_hex(os.path.join(CASES, case, "lyr.hex"))
        words = []
        subcarrier = 0
        for beat in range(0, len(streams[0]), 2):
            samples = []
            for tile in range(8):
                for entry in streams[tile][beat:beat + 2]:
                    data = entry & ((1 << 64) - 1)
                    samples += [model.unpack_complex(data, 16), model.unpack_complex(data >> 32, 16)]
            if (streams[0][beat] >> 65) & 1:
                subcarrier = 0
            layers = model.combine(weights[model.subband_of(subcarrier)], samples)
            last = (streams[0][beat + 1] >> 64) & 1
            for layer, value in enumerate(layers):
                tlast = 1 if (last and layer == 7) else 0
                words.append((layer << 33) | (tlast << 32) | model.pack_complex(value, 16))
            subcarrier += 1
        assert words == expected, case


def test_saturation_case_reaches_last_tile():
    streams, weights = case_inputs("data_saturation")
    clamps = set()
    for beat in range(0, len(streams[0]), 2):
        samples = []
        for tile in range(8):
            for entry in streams[tile][beat:beat + 2]:
                samples += [model.unpack_complex(entry, 16), model.unpack_complex(entry >> 32, 16)]
        model.chain_job(weights[0], samples, 4, clamps=clamps)
    for tile in range(2, 8):
        assert {(part, sign) for t, part, sign in clamps if t == tile} == \
            {("I", 1), ("I", -1), ("Q", 1), ("Q", -1)}, tile


def test_formation_cases_decode():
    for case in ("formation_1sb", "formation_2sb", "formation_flat", "formation_fullscale",
                 "formation_mask16", "formation_singular", "workload"):
        folder = os.path.join(CASES, case)
        registers = dict((entry >> 32, entry & 0xFFFFFFFF) for entry in read_hex(os.path.join(folder, "regs.hex")))
        carrier_word = registers[0x014]
        carrier = model.Carrier((carrier_word & 0xF) + 1, (carrier_word >> 8) & 0x1F)
        muted = bool(registers[0x004] & 2)
        beats = [(e & ((1 << 128) - 1), e >> 129, (e >> 128) & 1) for e in read_hex(os.path.join(folder, "est.hex"))]
        assert beats[-1][2] == 1 and all(last == 0 for _, _, last in beats[:-1])
        memory = model.accumulate_estimates(beats, carrier)
        rows = {}
        for entry in read_hex(os.path.join(folder, "wexp.hex")):
            assert entry >> 392 == 1
            rows.setdefault((entry >> 388) & 0xF, [0] * 16)[(entry >> 384) & 0xF] = entry & ((1 << 384) - 1)
        assert sorted(rows) == list(range(carrier.subbands))
        for subband, (_, _, weights) in enumerate(model.formation(memory, carrier, registers[0x018], muted)):
            assert model.rows_to_weights(rows[subband]) == weights, (case, subband)


def test_cases_up_to_date():
    import filecmp
    import tempfile
    import gen_cases
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.CASES = folder
        gen_cases.main()
        for case in sorted(os.listdir(folder)):
            names = sorted(os.listdir(os.path.join(folder, case)))
            assert names == sorted(os.listdir(os.path.join(CASES, case))), case
            _, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, case), os.path.join(CASES, case), names, shallow=False)
            assert not mismatch and not errors, (case, mismatch, errors)


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass " + name)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
