#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py
# Self-tests of the reference model and case files
# ------------------------------------------------------------------

import math
import random
import sys
import traceback

import craterellus_model as model
import make_cases

TAP_RANGE = range(4, 9)

SPEC_WEIGHTS_T6 = (
    (0, 0, 4096, 0, 0, 0),
    (205, -2051, -1360, 4091, -1021, 136),
    (-140, 2609, -4937, 2609, -140, 0),
    (-180, -123, 1612, -2294, 1147, -161),
)


def coefficient_sets(gain=8192, offset=0, mu=0):
    return [gain] * model.LANES, [offset] * model.LANES, [mu] * model.LANES


def mismatches(expected, actual):
    found = [(index, want, got) for index, (want, got) in enumerate(zip(expected, actual))
             if want != got]
    if len(expected) != len(actual):
        found.append((min(len(expected), len(actual)), len(expected), len(actual)))
    return found


# ---- Data path ---------------------------------------------------

def test_identity_every_code():
    samples = list(range(model.SAMPLE_MIN, model.SAMPLE_MAX + 1))
    random.Random(1).shuffle(samples)
    for taps in TAP_RANGE:
        assert model.correct(samples, *coefficient_sets(), taps) == samples, taps


def test_farrow_weights():
    for taps in TAP_RANGE:
        weights = model.farrow_weights(taps)
        offsets = model.tap_offsets(taps)
        assert sum(weights[0]) == 4096, taps
        assert [w for w, i in zip(weights[0], offsets) if i != 0] == [0] * (taps - 1), taps
    assert model.farrow_weights(6) == SPEC_WEIGHTS_T6


def test_offset_gain_values():
    cases = [
        # x      gain   offset  z
        (100,   8192,  4,      99),
        (100,   8192,  2,      100),
        (-1,    4096,  0,      0),
        (-3,    4096,  0,      -1),
        (2047,  12287, 0,      2047),
        (-2048, 12287, 0,      -2048),
        (-2048, 8192,  -2047,  -1536),
        (1000,  6144,  -400,   825),
    ]
    for x, gain, offset, expected in cases:
        assert model.offset_gain(x, gain, offset) == expected, (x, gain, offset)


def test_farrow_terms_fit_15_bits():
    generator = random.Random(2)
    limit = 1 << 14
    for taps in TAP_RANGE:
        weights = model.farrow_weights(taps)
        windows = [[2047 if w > 0 else -2048 for w in row] for row in weights]
        windows += [[-2048 if w > 0 else 2047 for w in row] for row in weights]
        windows += [[generator.randint(-2048, 2047) for _ in range(taps)] for _ in range(300)]
        for window in windows:
            for mu in (-512, -511, -256, 0, 255, 511):
                c, p = model.farrow_terms(window, mu, taps)
                assert all(-limit <= v < limit for v in c + list(p)), (taps, window, mu)


def test_positive_mu_moves_towards_next_sample():
    samples = [4 * (n % 1024) - 2048 for n in range(1024)]
    for taps in TAP_RANGE:
        y = model.correct(samples, *coefficient_sets(mu=256), taps)
        for n in range(8, 1016):
            assert abs(y[n] - (samples[n] + 1)) <= 1, (taps, n, y[n])


def test_block_packing():
    samples = [(37 * j) % 4096 - 2048 for j in range(model.BLOCK)]
    word = model.pack_block(samples)
    assert model.unpack_block(word) == samples
    assert (word >> 12) & 0xFFF == samples[8] & 0xFFF
    assert (word >> 24) & 0xFFF == samples[1] & 0xFFF
    assert (word >> 180) & 0xFFF == samples[15] & 0xFFF


# ---- Binning -----------------------------------------------------

def test_amplitude_bins():
    for y, expected in ((0, 0), (15, 0), (16, 1), (2047, 127), (-2048, 128), (-1, 255), (-16, 255),
                        (-17, 254)):
        assert model.amplitude_bin(y) == expected, y


def test_crossing_bins():
    cases = [
        # y     previous  bin
        (5,     -5,       0),
        (-1,    0,        0),
        (0,     -1,       0),
        (40,    -100,     8),
        (-2048, 2047,     127),
        (1000,  -1031,    126),
        (3,     5,        None),
        (-3,    -500,     None),
    ]
    for y, previous, expected in cases:
        assert model.crossing_bin(y, previous) == expected, (y, previous)


def reference_histograms(y, start_block, blocks):
    total = len(y)
    result = model.empty_histograms()
    for n in range(model.BLOCK * start_block, model.BLOCK * (start_block + blocks)):
        lane = n % model.LANES
        slot = (n % model.BLOCK) // model.LANES
        sample = y[n % total]
        result.amplitude[lane][slot][model.amplitude_bin(sample)] += 1
        bin_index = model.crossing_bin(sample, y[(n - 1) % total])
        if bin_index is not None:
            result.crossing[lane][slot][bin_index] += 1
    return result


def test_previous_sample_rule_matches_full_rate():
    generator = random.Random(3)
    y = [generator.randint(-2048, 2047) for _ in range(model.BLOCK * 5)]
    for start, blocks in ((0, 5), (1, 2), (3, 4), (4, 1), (2, 13)):
        got = model.histograms(y, start, blocks)
        want = reference_histograms(y, start, blocks)
        assert got.amplitude == want.amplitude, (start, blocks)
        assert got.crossing == want.crossing, (start, blocks)


def test_lane0_previous_cycle():
    y = [100] * (2 * model.BLOCK)
    y[15] = -500
    y[16] = 1000
    hist = model.histograms(y, 1, 1)
    assert hist.crossing[0][0][(1000 + 500) >> 4] == 1
    assert sum(map(sum, (hist.crossing[lane][slot] for lane in range(8) for slot in range(2)))) == 1

    hist = model.histograms(y, 0, 1)
    assert hist.crossing[7][1][(100 + 500) >> 4] == 1
    assert hist.crossing[0][0][(100 + 500) >> 4] == 0


# ---- Sums and steps ----------------------------------------------

def test_sums_by_hand():
    amplitude = [[0] * 256, [0] * 256]
    amplitude[0][0] = 3
    amplitude[0][255] = 1
    amplitude[1][127] = 2
    amplitude[1][128] = 1
    crossing = [[0] * 128, [0] * 128]
    crossing[0][5] = 2
    crossing[1][127] = 1
    sums = model.lane_sums(amplitude, crossing)
    assert sums == {"ACOUNT": 7, "ASUM": 257, "MSUM": 769,
                    "XCOUNT": 3, "XSUM": 137, "XMEAN": 11690}
    empty = model.lane_sums(amplitude, [[0] * 128, [0] * 128])
    assert empty["XMEAN"] == 0 and empty["XCOUNT"] == 0


def test_step_signs_by_hand():
    deltas = model.step_deltas([10, 20, 30, 0, 0, 0, 0, 0], [0, 1, 2], +1, 8)
    assert deltas == {0: -24, 1: 0, 2: 24}
    deltas = model.step_deltas([10, 20, 30, 40, 0, 0, 0, 0], [0, 1, 2, 3], -1, 1)
    assert deltas == {0: 4, 1: 4, 2: -4, 3: -4}
    deltas = model.step_deltas([5, 1, 1, 1, 1, 1, 1, 1], list(range(8)), +1, 8)
    assert deltas == {0: 112, **{lane: -16 for lane in range(1, 8)}}
    assert model.step_deltas([1] * 8, [4], +1, 8) == {}
    assert model.step_deltas([1] * 8, [], +1, 8) == {}


def test_deltas_sum_to_zero():
    generator = random.Random(4)
    for _ in range(2000):
        values = [generator.randint(-1000, 1000) for _ in range(model.LANES)]
        lanes = sorted(generator.sample(range(model.LANES), generator.randint(2, 8)))
        deltas = model.step_deltas(values, lanes, generator.choice((-1, 1)),
                                   generator.randint(0, 0xFFFF))
        assert set(deltas) == set(lanes)
        assert sum(deltas.values()) == 0


def default_state():
    accumulators = {q: [model.FIELDS[q].reset << 3] * model.LANES for q in model.QUANTITIES}
    holds = {q: [False] * model.LANES for q in model.QUANTITIES}
    steps = {q: 8 for q in model.QUANTITIES}
    return accumulators, holds, steps


def flat_sums(**overrides):
    sums = []
    for lane in range(model.LANES):
        entry = {"ACOUNT": 512, "ASUM": 0, "MSUM": 1000, "XCOUNT": 100, "XSUM": 0, "XMEAN": 500}
        for name, values in overrides.items():
            entry[name] = values[lane]
        sums.append(entry)
    return sums


def test_saturation():
    accumulators, holds, steps = default_state()
    accumulators["gain"][0] = 32770
    accumulators["gain"][1] = 98300
    accumulators["offset"][2] = 16380
    accumulators["mu"][3] = -4090
    steps = {"gain": 0xFFFF, "offset": 0xFFFF, "mu": 0xFFFF}
    sums = flat_sums(MSUM=[2000, 0, 1000, 1000, 1000, 1000, 1000, 1000],
                     ASUM=[0, 0, 50, 0, 0, 0, 0, 0],
                     XMEAN=[500, 500, 500, 900, 500, 500, 500, 500])
    updated, _ = model.solve(sums, accumulators, holds, steps, 64)
    assert updated["gain"][0] == 32768
    assert updated["gain"][1] == 98303
    assert updated["offset"][2] == 16383
    assert updated["mu"][3] == -4096
    assert model.lane_value(updated["gain"][1]) == 12287
    assert model.lane_value(updated["offset"][2]) == 2047


def test_out_of_range_load_saturates_on_step():
    accumulators, holds, steps = default_state()
    accumulators["gain"][0] = 2000 << 3
    accumulators["gain"][1] = 15000 << 3
    holds["gain"][1] = True
    updated, _ = model.solve(flat_sums(), accumulators, holds, steps, 64)
    assert updated["gain"][0] == 32768
    assert updated["gain"][1] == 15000 << 3


def test_holds_and_qualification():
    accumulators, holds, steps = default_state()
    holds["offset"][5] = True
    holds["mu"][0] = True
    sums = flat_sums(ASUM=[100, 0, 0, 0, 0, 0, 0, 0],
                     XCOUNT=[100, 63, 64, 0, 100, 100, 100, 100],
                     XMEAN=[0, 0, 900, 0, 0, 0, 0, 0])
    updated, qualified = model.solve(sums, accumulators, holds, steps, 64)
    assert qualified == [True, False, True, False, True, True, True, True]
    assert updated["offset"][5] == 0
    assert updated["offset"][0] == 8 * (7 - (1 - 6))
    assert sum(updated["offset"]) == 0
    assert updated["mu"][0] == 0 and updated["mu"][1] == 0 and updated["mu"][3] == 0
    assert updated["mu"][2] == 8 * (5 * -1 - 3)
    assert sum(updated["mu"]) == 0

    sums = flat_sums(XCOUNT=[0, 0, 0, 0, 0, 0, 0, 1], XMEAN=[0] * 7 + [100])
    updated, qualified = model.solve(sums, accumulators, holds, steps, 0)
    assert qualified == [False] * 7 + [True]
    assert updated["mu"] == accumulators["mu"]


def test_register_view():
    calibrator = model.Calibrator([0] * model.BLOCK)
    calibrator.write(0x100 + 0x40 * 2 + 0x4, 0x80000FFE)
    calibrator.write(0x100 + 0x40 * 3 + 0x8, 0x00000200)
    calibrator.write(0x100 + 0x40 * 4, 0x00003FFF)
    assert calibrator.read(0x100 + 0x40 * 2 + 0x4) == 0x80000FFE
    assert calibrator.coefficients()["offset"][2] == -2
    assert calibrator.coefficients()["mu"][3] == -512
    assert calibrator.read(0x100 + 0x40 * 4) == 0x3FFF
    assert calibrator.read(0x100) == 8192
    assert calibrator.read(0x000) == 0x43540001

    calibrator.write(0x000, 0)
    calibrator.write(0x004, 0x0000_0801)
    assert calibrator.read(0x000) == 0x43540001
    assert calibrator.read(0x004) == 0x801 and calibrator.k == 8

    registers = model.sum_registers({"ACOUNT": 1 << 32, "ASUM": -5, "MSUM": (1 << 40) + 3,
                                     "XCOUNT": 7, "XSUM": (1 << 39) + 1, "XMEAN": 32512}, True)
    assert registers["ACOUNT_LO"] == 0 and registers["ACOUNT_HI"] == 1
    assert registers["ASUM_LO"] == 0xFFFFFFFB and registers["ASUM_HI"] == 0xFFFFFFFF
    assert registers["MSUM_HI"] == 0x100 and registers["XSUM_HI"] == 0x80
    assert registers["LANE_STATUS"] == 1 and registers["XMEAN"] == 32512

    for address in (0x020, 0x13C, 0x300, 0x102, 0xFFC):
        try:
            calibrator.read(address)
        except model.UnmappedAddress:
            continue
        raise AssertionError(f"0x{address:03X} answered")


def test_offset_outlier_converges_to_average():
    period = 64
    total = model.BLOCK * period
    samples = [round(1000 * math.sin(2 * math.pi * 37 * n / total)) for n in range(total)]
    for n in range(3, total, model.LANES):
        samples[n] += 16

    calibrator = model.Calibrator(samples)
    calibrator.k = 6
    for lane in range(model.LANES):
        calibrator.load("gain", lane, 8192, hold=True)
        calibrator.load("mu", lane, 0, hold=True)

    history = []
    for _ in range(16):
        calibrator.run_window()
        history.append(calibrator.coefficients()["offset"])

    for offsets in history:
        assert sum(offsets) == 0
    # Raw error of lane 3 is 16 LSB, so the average is 2 LSB and the targets are 56 and -8.
    target = [-8] * model.LANES
    target[3] = 56
    settled = history[-8:]
    for lane in range(model.LANES):
        mean = sum(offsets[lane] for offsets in settled) / len(settled)
        assert abs(mean - target[lane]) <= 6, (lane, settled)
        assert all(abs(offsets[lane] - target[lane]) <= 16 for offsets in settled), (lane, settled)
    assert calibrator.coefficients()["gain"] == [8192] * model.LANES
    assert calibrator.windows == 16


# ---- Case files --------------------------------------------------

def test_forwarding_coverage():
    for lane in range(model.LANES):
        for slot in range(model.SLOTS):
            bins = make_cases.forwarding_bins(lane, slot)
            words = [b >> 1 for b in bins]
            assert any(bins[t] == bins[t + 1] for t in range(len(bins) - 1)), (lane, slot)
            for distance in range(1, 7):
                found = set()
                for t in range(len(bins) - distance):
                    apart = all(words[t + e] != words[t] for e in range(1, distance))
                    if words[t] == words[t + distance] and bins[t] != bins[t + distance] and apart:
                        found.add(bins[t] & 1)
                assert found == {0, 1}, (lane, slot, distance)

    samples = make_cases.forwarding_samples()
    for lane in range(model.LANES):
        for slot in range(model.SLOTS):
            values = model.slot_samples(samples, lane, slot)
            assert [model.amplitude_bin(v) for v in values] == make_cases.forwarding_bins(lane, slot)


def case_data(name):
    expected = make_cases.build_case(name)
    files = {}
    for suffix in expected:
        path = make_cases.CASE_DIR / f"{name}_{suffix}.mem"
        assert path.is_file(), f"{path} is missing, run model/make_cases.py"
        files[suffix] = path
    return expected, files


def test_case_files_match_model():
    for name in make_cases.CASE_NAMES:
        expected, files = case_data(name)
        for suffix, (_, data) in expected.items():
            path = files[suffix]
            assert path.read_text().splitlines()[0] == make_cases.GENERATOR, path
            assert mismatches(data, make_cases.read_data_lines(path)) == [], path


def test_case_shapes():
    for name in make_cases.CASE_NAMES:
        expected, _ = case_data(name)
        widths = {"adc": (256, 48), "ddc": (256, 48), "sums": (48, 11)}
        for suffix, (lines, width) in widths.items():
            data = expected[suffix][1]
            assert len(data) == lines and {len(line) for line in data} == {width}, (name, suffix)
        for suffix in ("cfg", "next"):
            data = expected[suffix][1]
            assert [len(line) for line in data] == [4, 3, 3] * model.LANES, (name, suffix)
        sums = expected["sums"][1]
        assert all(int(sums[6 * lane], 16) == 512 for lane in range(model.LANES)), name

    expected, _ = case_data("forwarding")
    assert expected["ddc"][1] == expected["adc"][1]
    for name in ("ramp", "tone"):
        cfg = make_cases.build_case(name)["cfg"][1]
        for field in range(3):
            values = cfg[field::3]
            assert len(set(values)) == model.LANES, (name, field)
        assert all(line not in ("2000", "000") for line in cfg), name


def test_corrupted_case_is_rejected():
    expected, files = case_data("tone")
    actual = make_cases.read_data_lines(files["ddc"])
    corrupted = list(actual)
    line = corrupted[100]
    corrupted[100] = line[:20] + format(int(line[20], 16) ^ 1, "X") + line[21:]
    assert mismatches(expected["ddc"][1], actual) == []
    assert [index for index, _, _ in mismatches(expected["ddc"][1], corrupted)] == [100]
    assert mismatches(expected["ddc"][1], actual[:-1]) != []


# ---- Runner ------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
