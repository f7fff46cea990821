#!/usr/bin/env python3
import filecmp
import math
import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import tic_model as tm

# tone estimate against the true errors
OFFSET_TOLERANCE = 1
GAIN_TOLERANCE = 4
SKEW_TOLERANCE = 33


def ramp_stream(slots, slope, start=-1500):
    return [[tm.slot_word(start + slope * (tm.LANES * slot + lane)) for lane in range(tm.LANES)]
            for slot in range(slots)]


def test_derivative_tables_sum_to_256():
    for taps, weights in tm.DERIVATIVE_TAPS.items():
        assert sum(2 * k * h for k, h in enumerate(weights, start=1)) == 256, taps


def test_twiddle_table():
    assert tm.COSINE[0] == 32767 and tm.SINE[0] == 0
    assert tm.COSINE[128] == 0 and tm.SINE[128] == 32767
    assert tm.COSINE[256] == -32767 and tm.SINE[384] == -32767
    assert tm.COSINE[64] == 23170 and tm.SINE[64] == 23170
    assert tm.SINE[1] == 402


def test_slot_word_parity():
    for sample in (0, 1, -1, 2047, -2048, 1234):
        for over_range in (False, True):
            word = tm.slot_word(sample, over_range)
            assert not tm.word_has_parity_error(word)
            bad = tm.slot_word(sample, over_range, parity_error=True)
            assert bad ^ word == 1 << 12
            assert tm.word_has_parity_error(bad)
            assert tm.split_word(bad)[2] == sample


def test_reset_set_is_transparent():
    rng = random.Random(1)
    stream = [[tm.slot_word(rng.randint(-2048, 2047)) for _ in range(tm.LANES)] for _ in range(64)]
    corrected = tm.correct(stream, tm.DEFAULT_COEFFICIENTS)
    for slot, row in enumerate(corrected):
        assert row == [tm.split_word(word)[2] for word in stream[slot]], slot


def test_trim_rounding_and_saturation():
    assert tm.trim(100, 0, 0x7C29) == 97
    assert tm.trim(-100, 0, 0x7C29) == -97
    assert tm.trim(1, 0, 0x4000) == 1
    assert tm.trim(-1, 0, 0x4000) == 0
    assert tm.trim(2047, -32768, 0xFFFF) == 8191
    assert tm.trim(-2048, 32767, 0xFFFF) == -8192


def test_ramp_derivative_every_size():
    # half a sample of delay on a ramp of 16 LSB per sample removes exactly 8 LSB
    stream = ramp_stream(8, 16)
    coefficients = [(0, 0x8000, 16384)] * tm.LANES
    for taps in tm.DERIVATIVE_TAPS:
        rows = tm.correct_slots(stream, lambda slot: coefficients, first=1, count=6, taps=taps, cyclic=False)
        for index, row in enumerate(rows):
            for lane in range(tm.LANES):
                raw = tm.split_word(stream[index + 1][lane])[2]
                assert row[lane] == raw - 8, (taps, index, lane)


def test_over_range_substitution():
    stream = [[tm.slot_word(5 * lane - 40) for lane in range(tm.LANES)] for _ in range(3)]
    stream[1][4] = tm.slot_word(-3, over_range=True)
    stream[1][5] = tm.slot_word(3, over_range=True)
    plain = tm.correct(stream, make_cases.COEFFICIENTS)
    stream_clear = [list(row) for row in stream]
    stream_clear[1][4] = tm.slot_word(-3)
    stream_clear[1][5] = tm.slot_word(3)
    clear = tm.correct(stream_clear, make_cases.COEFFICIENTS)
    assert plain[1][4] == -4096 and plain[1][5] == 4095
    for lane in range(tm.LANES):
        if lane not in (4, 5):
            assert plain[1][lane] == clear[1][lane], lane


def test_commit_boundary():
    stream = make_cases.make_stream()
    calibrated = make_cases.COEFFICIENTS
    reach = len(tm.DERIVATIVE_TAPS[tm.BUILT_TAPS])
    first_new = 300

    # away from the boundary every slot is that of its own set
    for old, new in ((tm.DEFAULT_COEFFICIENTS, calibrated), (calibrated, tm.DEFAULT_COEFFICIENTS)):
        old_rows = tm.correct(stream, old)
        new_rows = tm.correct(stream, new)
        rows = tm.correct_with_commit(stream, old, new, first_new, first=first_new - 4, count=8)
        for index, row in enumerate(rows):
            slot = first_new - 4 + index
            if slot < first_new - 1:
                assert row == old_rows[slot], slot
            elif slot > first_new:
                assert row == new_rows[slot], slot

    # the reset set has no skew, so only the calibrated side of the boundary moves
    rows = tm.correct_with_commit(stream, tm.DEFAULT_COEFFICIENTS, calibrated, first_new,
                                  first=first_new - 1, count=2)
    new_rows = tm.correct(stream, calibrated)
    assert rows[0] == tm.correct(stream, tm.DEFAULT_COEFFICIENTS)[first_new - 1]
    assert rows[1][reach:] == new_rows[first_new][reach:]
    assert rows[1][:reach] != new_rows[first_new][:reach]

    shifted = [(1000, 0x8000, 0)] * tm.LANES
    rows = tm.correct_with_commit(stream, calibrated, shifted, first_new, first=first_new - 1, count=2)
    old_rows = tm.correct(stream, calibrated)
    assert rows[0][:tm.LANES - reach] == old_rows[first_new - 1][:tm.LANES - reach]
    assert rows[0][tm.LANES - reach:] != old_rows[first_new - 1][tm.LANES - reach:]
    assert rows[1] == tm.correct(stream, shifted)[first_new]

    # sub-ADC 15 before the switch, worked by hand
    def raw(slot, lane):
        return tm.split_word(stream[slot][lane])[2]

    before = [tm.trim(raw(first_new - 1, lane), *calibrated[lane][:2]) for lane in range(tm.LANES)]
    after = [raw(first_new, lane) - 1000 for lane in range(tm.LANES)]
    derivative = 192 * (after[0] - before[14]) - 38 * (after[1] - before[13]) + 4 * (after[2] - before[12])
    assert rows[0][15] == tm.farrow(before[15], calibrated[15][2], derivative)


def test_tone_estimate_within_tolerance():
    tone = make_cases.make_tone()
    truth = make_cases.tone_truth()
    for start in range(0, tm.SLOTS_CAPTURED, 32):
        result = tm.calibrate(tm.capture(tone, start), make_cases.TONE)
        assert result.passed, (start, result.cause)
        for lane in range(tm.LANES):
            offset, gain, skew = result.coefficients()[lane]
            assert abs(offset - truth[lane][0]) <= OFFSET_TOLERANCE, (start, lane, offset)
            assert abs(gain - truth[lane][1]) <= GAIN_TOLERANCE, (start, lane, gain)
            assert abs(skew - truth[lane][2]) <= SKEW_TOLERANCE, (start, lane, skew)


def test_calibrated_tone_is_corrected():
    # compare with the tone as sub-ADC 0 sees it, once before and once after correction
    tone = make_cases.make_tone()
    result = tm.calibrate(tm.capture(tone, 0), make_cases.TONE)
    corrected = tm.correct(tone, result.coefficients())
    frequency = make_cases.TONE / 8192.0
    reference_gain = make_cases.TONE_GAINS[0] * make_cases.TONE_AMPLITUDE
    before = 0.0
    after = 0.0
    for slot, row in enumerate(corrected):
        for lane in range(tm.LANES):
            time = tm.LANES * slot + lane + make_cases.TONE_DELAYS[0]
            ideal = reference_gain * math.cos(2 * math.pi * frequency * time + make_cases.TONE_PHASE)
            before += (tm.split_word(tone[slot][lane])[2] - ideal) ** 2
            after += (row[lane] - ideal) ** 2
    samples = tm.SLOTS_CAPTURED * tm.LANES
    before = math.sqrt(before / samples)
    after = math.sqrt(after / samples)
    assert before > 20 and after < 1.0, (before, after)


def test_refused_tones():
    tone = make_cases.make_tone()
    samples = tm.capture(tone, 0)
    for refused in (0, 256, 512, 4096, 7936):
        assert tm.calibrate(samples, refused).cause == tm.CAUSE_TONE_REFUSED, refused


def test_no_tone_fails_on_magnitude():
    samples = tm.capture(make_cases.make_no_tone(), 0)
    result = tm.calibrate(samples, make_cases.NO_TONE)
    assert result.cause == tm.CAUSE_MAGNITUDE, result.cause


def test_gain_and_skew_out_of_range():
    tone = make_cases.make_tone()
    samples = tm.capture(tone, 0)
    samples[5] = [x // 3 for x in samples[5]]
    assert tm.calibrate(samples, make_cases.TONE).cause == tm.CAUSE_GAIN

    # sub-ADC 9 sampled 1.5 periods late
    components = [(1500.0, make_cases.TONE / 8192.0, 0.0)]
    samples = [[round(make_cases.analog(n, lane, components, 0, 1.0, 1.5 if lane == 9 else 0.0))
                for n in range(tm.SLOTS_CAPTURED)] for lane in range(tm.LANES)]
    assert tm.calibrate(samples, make_cases.TONE).cause == tm.CAUSE_SKEW


def test_case_files_are_current():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.main(scratch)
        names = sorted(os.listdir(scratch))
        assert names, "generator wrote nothing"
        for name in names:
            committed = os.path.join(folder, name)
            assert os.path.exists(committed), name
            assert filecmp.cmp(committed, os.path.join(scratch, name), shallow=False), name
    assert tm.read_stream(os.path.join(folder, "stream.hex")) == make_cases.make_stream()


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except (Exception, SystemExit):
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
