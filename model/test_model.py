"""Checks of the reference model against plain floating-point math."""

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from acq_model import (GA64, GA128, GAP_CLOSE, GB64, GB128, MODE_N, MODE_W, TAIL_WAIT, Timing, cordic_angle, fft_dif,  # noqa: E402
                       comparable_peaks, fft_natural, golay_pair, is_flip, is_turn_flip, lane_arrays, normalise_lag, pack_report, prepare,
                       round_sample, round_sample_wrapping, run_stream, twiddle, twiddle_entry,
                       turn_direction, twiddle_table, twiddle_word, unpack_report, word_samples)
from frames import SAMPLE_RATE, Frame, build_stream, full_scale_stream, known_field, reference_spectrum, to_lines  # noqa: E402
from make_cases import (CASES, NOMINAL, REQUIREMENT_ONLY, SEED, check_tracked, expected_frequency, place,  # noqa: E402
                        threshold_for)


def run_frames(mode, frames, noise=0.0, gaps=(), corr_bits=6, timing=None, rounding=round_sample, full_scale=False,
               strong_lag=True, flip_rule="turn", **place_options):
    total = place(mode, frames, **place_options)
    if full_scale:
        sample_i, sample_q = full_scale_stream(mode, frames, total)
    else:
        sample_i, sample_q = build_stream(mode, frames, total, noise)
    valid, data_i, data_q = to_lines(sample_i, sample_q, gaps)
    stream = prepare(valid, data_i, data_q, mode, corr_bits, rounding)
    result = run_stream(stream, threshold_for(corr_bits), reference=reference_spectrum(),
                        timing=timing or Timing(), strong_lag=strong_lag, flip_rule=flip_rule)
    return result, sample_i, sample_q


# estimate against the float DFT

def float_estimate(field_i, field_q, reference):
    spectrum = np.fft.fft(np.asarray(field_i) + 1j * np.asarray(field_q)) * 128 / 512
    ref = np.array([complex(re, im) for re, im in reference]) / 32768
    return spectrum * ref


def estimate_error(bins, field_i, field_q, reference):
    exact = float_estimate(field_i, field_q, reference)
    model = np.array([complex(re, im) for re, im in bins])
    return np.max(np.abs(model - exact))


def check_estimate(bins, field_i, field_q, reference, tolerance=4.0):
    error = estimate_error(bins, field_i, field_q, reference)
    if error > tolerance:
        raise AssertionError(f"estimate differs from the float DFT by {error:.1f} LSB")


# Golay pair and correlation

@pytest.mark.parametrize("a, b", [(GA64, GB64), (GA128, GB128)])
def test_golay_pair_is_complementary(a, b):
    n = len(a)
    total = np.correlate(a, a, "full") + np.correlate(b, b, "full")
    expected = np.zeros(2 * n - 1)
    expected[n - 1] = 2 * n
    assert np.array_equal(total, expected)


def test_ga128_built_from_ga64():
    a128, b128 = golay_pair(128)
    assert np.array_equal(a128, GA128) and np.array_equal(b128, GB128)


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
def test_correlation_peaks_at_word_ends(mode):
    frame = Frame(0, words=8, amplitude=64, data_blocks=0)
    total = place(mode, [frame], wait=10)
    sample_i, sample_q = build_stream(mode, [frame], total)
    arrays = lane_arrays(sample_i, sample_q, mode, 6)
    chips = word_samples(mode)
    ends = frame.info["word_ends"]
    for end in ends[:-1]:
        window = arrays.metric[end - chips // 2:end + chips // 2]
        assert int(np.argmax(window)) == chips // 2
        assert arrays.ca_i[end] == chips * 16
        assert arrays.cb_i[end] == 0
    assert arrays.ca_i[ends[-1]] == -chips * 16


# saturation

def test_pattern_words_give_the_chosen_ca_and_cb():
    a, b = 3 - 2j, 1 + 1j
    frame = Frame(0, words=4, amplitude=1, pattern=tuple(a * GA64 + b * GB64), end_marker=False,
                  field_kind="none", data_blocks=0)
    total = place(MODE_W, [frame], wait=10)
    sample_i, sample_q = build_stream(MODE_W, [frame], total)
    arrays = lane_arrays(sample_i, sample_q, MODE_W, 8)
    ends = frame.info["word_ends"]
    assert len(ends) == 4
    for end in ends:
        assert (arrays.ca_i[end], arrays.ca_q[end], arrays.cb_i[end], arrays.cb_q[end]) == (192, -128, 64, 64)


def test_rounding_saturates_at_full_scale():
    x = np.array([127, -128, 126, 0, -1])
    assert list(round_sample(x, 6)) == [31, -32, 31, 0, 0]
    assert list(round_sample(x, 4)) == [7, -8, 7, 0, 0]
    assert list(round_sample(x, 8)) == list(x)
    assert list(round_sample_wrapping(x, 6))[0] == -32


@pytest.mark.parametrize("corr_bits", [4, 6, 8])
def test_full_scale_preamble_is_detected(corr_bits):
    frame = Frame(0, words=9, data_blocks=1)
    result, _, _ = run_frames(MODE_W, [frame], corr_bits=corr_bits, full_scale=True)
    check_tracked(result, frame, MODE_W)
    assert [e.field_start for e in result.estimates] == [frame.field_start]


@pytest.mark.parametrize("corr_bits", [4, 6])
def test_wrapping_rounding_loses_the_full_scale_preamble(corr_bits):
    frame = Frame(0, words=9, data_blocks=1)
    result, _, _ = run_frames(MODE_W, [frame], corr_bits=corr_bits, full_scale=True,
                              rounding=round_sample_wrapping)
    assert not result.detections and not result.estimates


# CORDIC, twiddles, report fields

def cordic_worst_error(magnitude, count=2000):
    """Largest CORDIC error in output LSB over angles at one input magnitude."""
    worst = 0.0
    for angle in np.random.RandomState(magnitude).uniform(0, 2 * math.pi, count):
        x = max(-32768, min(32767, round(magnitude * math.cos(angle))))
        y = max(-32768, min(32767, round(magnitude * math.sin(angle))))
        exact = math.atan2(y, x) / (2 * math.pi) * 4096
        worst = max(worst, abs((cordic_angle(x, y) - exact + 2048) % 4096 - 2048))
    return worst


@pytest.mark.parametrize("magnitude, limit", [(32767, 1), (16384, 1), (4096, 1.5), (2048, 2), (512, 4)])
def test_cordic_against_atan2(magnitude, limit):
    # The normalised lag has at least 14 significant bits. Ca at the default threshold
    # (CORR_BITS 6) has a magnitude of 512, where the last rotations lose bits.
    assert cordic_worst_error(magnitude) <= limit


def test_cordic_corners():
    for x, y, angle in [(32767, 0, 0), (0, 32767, 1024), (-32768, 0, 2048), (0, -32768, 3072), (-32768, -32768, 2560)]:
        assert abs((cordic_angle(x, y) - angle + 2048) % 4096 - 2048) <= 1


def test_twiddles_within_one_lsb():
    table = twiddle_table()
    for m in range(512):
        c, s = twiddle(m, table)
        assert abs(c - 8192 * math.cos(2 * math.pi * m / 512)) <= 1
        assert abs(s - 8192 * math.sin(2 * math.pi * m / 512)) <= 1
    assert twiddle(0, table) == (8192, 0) and twiddle(384, table) == (0, -8192)
    for entry in table:
        assert twiddle_entry(twiddle_word(entry)) == entry


def test_report_fields_pack():
    word = pack_report(127, 0xABC, 0x123, 0xFFFF, 1)
    assert unpack_report(word) == dict(position=127, phase=0xABC, frequency=0x123, magnitude=0xFFFF, end=1)
    assert word >> 48 == 0


def test_lag_normalisation_keeps_the_angle():
    for lag in [(5, -3), (123456789, -98765), (-(1 << 40), 1 << 39), (0, 0)]:
        i, q = normalise_lag(lag, 48)
        assert -32768 <= i < 32768 and -32768 <= q < 32768
        if lag != (0, 0) and max(abs(i), abs(q)) > 1000:
            assert abs(math.atan2(q, i) - math.atan2(lag[1], lag[0])) < 0.01


# FFT and estimate

def test_fft_matches_float_dft():
    rng = np.random.RandomState(5)
    x = rng.randint(-128, 128, size=512) + 1j * rng.randint(-128, 128, size=512)
    memory = [(int(v.real) * 128, int(v.imag) * 128) for v in x]
    model = np.array([complex(*point) for point in fft_natural(fft_dif(memory, twiddle_table()))])
    exact = np.fft.fft(x) * 128 / 512
    assert np.max(np.abs(model - exact)) < 4


def test_impulse_at_sample_64():
    memory = [(0, 0)] * 512
    memory[64] = (127 * 128, 0)
    spectrum = fft_natural(fft_dif(memory, twiddle_table()))
    for k in range(512):
        exact = 127 * 128 / 512 * np.exp(-2j * np.pi * 64 * k / 512)
        assert abs(complex(*spectrum[k]) - exact) <= 1.5


@pytest.mark.parametrize("phase", range(8))
def test_estimate_close_to_float_at_every_field_phase(phase):
    frame = Frame(0, words=9, amplitude=90, data_blocks=1)
    result, sample_i, sample_q = run_frames(MODE_W, [frame], phases=(phase,))
    estimate, = result.estimates
    start = frame.field_start
    assert estimate.field_start == start and start % 8 == phase
    check_estimate(estimate.bins, sample_i[start:start + 512], sample_q[start:start + 512], reference_spectrum())


def test_estimate_with_rotation_64():
    frame = Frame(0, words=9, amplitude=90, cfo_hz=3e6, taps=(1.0, -0.3j), data_blocks=1)
    result, sample_i, sample_q = run_frames(MODE_W, [frame], rotations=(64,))
    estimate, = result.estimates
    start = frame.field_start
    assert estimate.rotation == 64
    check_estimate(estimate.bins, sample_i[start:start + 512], sample_q[start:start + 512], reference_spectrum())


@pytest.mark.parametrize("shift", [0, pytest.param(1, marks=pytest.mark.xfail(strict=True, raises=AssertionError,
                                                                                  reason="field taken one sample late"))])
def test_estimate_check_catches_a_wrong_field(shift):
    frame = Frame(0, words=9, amplitude=90, data_blocks=1)
    result, sample_i, sample_q = run_frames(MODE_W, [frame], phases=(3,))
    start = result.estimates[0].field_start + shift
    check_estimate(result.estimates[0].bins, sample_i[start:start + 512], sample_q[start:start + 512],
                   reference_spectrum())


def test_known_field_is_the_reference():
    field_i, field_q = known_field()
    spectrum = np.fft.fft(field_i + 1j * field_q)
    reference = np.array([complex(*value) for value in reference_spectrum()])
    assert np.max(np.abs(np.angle(reference * spectrum))) < 0.01


# reports

@pytest.mark.parametrize("mode, offset", [(MODE_W, 2e6), (MODE_W, -20e6), (MODE_N, 1e6), (MODE_N, -9e6)])
def test_report_frequency_within_quantisation(mode, offset):
    frame = Frame(0, words=10, amplitude=110, phase=0.7, cfo_hz=offset, data_blocks=1)
    result, _, _ = run_frames(mode, [frame])
    reports = check_tracked(result, frame, mode)
    expected = expected_frequency(frame, mode)
    errors = [(r.frequency - expected + 2048) % 4096 - 2048 for r in reports]
    assert max(abs(e) for e in errors) <= 8, errors
    assert abs(np.mean(errors)) <= 2.5, errors


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
def test_report_phase_and_magnitude(mode):
    frame = Frame(0, words=10, amplitude=100, phase=1.1, data_blocks=1)
    result, _, _ = run_frames(mode, [frame])
    reports = check_tracked(result, frame, mode)
    for report in reports[:-1]:
        assert abs((report.phase - 1.1 / (2 * math.pi) * 4096 + 2048) % 4096 - 2048) <= 6
    assert reports[-1].end == 1
    assert abs((reports[-1].phase - (1.1 + math.pi) / (2 * math.pi) * 4096 + 2048) % 4096 - 2048) <= 6


# flip and drift

WITHOUT_STRONG_LAG = pytest.mark.xfail(strict=True, raises=AssertionError, reason="flip taken from a weak lag")


@pytest.mark.parametrize("strong_lag", [True, pytest.param(False, marks=WITHOUT_STRONG_LAG)])
def test_flip_needs_a_strong_lag(strong_lag):
    previous = (30000, -2000)
    turned = (-29000, 3000)
    metric = 4_000_001
    assert is_flip(turned, previous, (-1_000_000, 100_000), metric, strong_lag)
    assert is_flip(turned, previous, (-7, -1_000_000), metric, strong_lag)
    assert not is_flip(turned, previous, (-999_999, 99_999), metric, strong_lag)
    assert not is_flip(previous, previous, (1_000_000, 0), metric, strong_lag)


def test_turn_direction_rounds_to_eighths():
    assert turn_direction((1000, 0)) == (1, 0)
    assert turn_direction((1000, 499)) == (1, 0)
    assert turn_direction((1000, 500)) == (1, 1)
    assert turn_direction((-300, 1000)) == (0, 1)
    assert turn_direction((-1000, -1000)) == (-1, -1)


def test_turn_flip_needs_a_valid_reference():
    turn = (-50_000, 20_000)
    assert is_turn_flip(turn, (1, 0), True)
    assert not is_turn_flip(turn, (1, 0), False)
    assert not is_turn_flip(turn, (-1, 1), True)
    assert not is_turn_flip((0, 0), (1, 1), True)


def test_comparable_peaks_within_a_factor_of_8():
    assert comparable_peaks(8_000_000, 1_000_000) and comparable_peaks(1_000_000, 8_000_000)
    assert not comparable_peaks(8_000_000, 999_999) and not comparable_peaks(999_999, 8_000_000)
    assert not comparable_peaks(4_000_000, 0)


LAG_RULE = dict(flip_rule="lag")


# The turn rule finds -Ga, and the lag rule loses it after these stepped words.
RULES = [({}, True), (LAG_RULE, False),
         pytest.param(dict(LAG_RULE, strong_lag=False), False, marks=WITHOUT_STRONG_LAG)]


@pytest.mark.parametrize("options, end_found", RULES)
def test_stepped_words_give_no_false_end_marker(options, end_found):
    # In N the lag of a word one sample late is about 0.2 % of its metric and points
    # against the offset's turn. Taken as a flip, it ends the preamble at word 5.
    frame = Frame(0, words=16, amplitude=80, cfo_hz=1e6, drift=+1, data_blocks=1)
    result, _, _ = run_frames(MODE_N, [frame], noise=1.0, **options)
    reports = check_tracked(result, frame, MODE_N, end_expected=end_found)
    assert len(reports) >= 10
    assert len(result.estimates) == int(end_found)


@pytest.mark.parametrize("options, end_found", RULES)
def test_stepped_words_give_no_end_marker_at_detection(options, end_found):
    # Placed so that the detecting block's weak lag turns against the one before it.
    mode = MODE_N
    frame = Frame(0, words=16, amplitude=80, cfo_hz=1e6, drift=+1, data_blocks=1)
    total = place(mode, [frame])
    frame.field_start += 96
    sample_i, sample_q = build_stream(mode, [frame], total)
    stream = prepare(*to_lines(sample_i, sample_q), mode)
    result = run_stream(stream, threshold_for(6), reference=reference_spectrum(), **options)
    assert not result.detections[0]["flip"]
    assert len(check_tracked(result, frame, mode, end_expected=end_found)) >= 10


@pytest.mark.parametrize("drift", [+1, -1])
def test_end_marker_after_stepped_words_in_w(drift):
    frame = Frame(0, words=16, amplitude=80, cfo_hz=-1.5e6, drift=drift, data_blocks=1)
    result, _, _ = run_frames(MODE_W, [frame], noise=1.0)
    reports = check_tracked(result, frame, MODE_W)
    assert len(reports) >= 10 and reports[-1].end
    assert [e.field_start for e in result.estimates] == [frame.field_start]


@pytest.mark.parametrize("drift", [+1, -1])
def test_end_marker_after_stepped_words_in_n(drift):
    frame = Frame(0, words=16, amplitude=80, cfo_hz=1e6, drift=drift, data_blocks=1)
    result, _, _ = run_frames(MODE_N, [frame])
    reports = check_tracked(result, frame, MODE_N)
    assert 8 * reports[-1].peak_vector + reports[-1].lane == frame.info["word_ends"][-1]
    assert [e.field_start for e in result.estimates] == [frame.field_start]


@pytest.mark.parametrize("drift", [+1, -1])
def test_lag_rule_loses_the_end_marker_after_stepped_words_in_n(drift):
    # -Ga has a strong lag, but the last Ga word's weak lag points the same way.
    frame = Frame(0, words=16, amplitude=80, cfo_hz=1e6, drift=drift, data_blocks=1)
    result, _, _ = run_frames(MODE_N, [frame], **LAG_RULE)
    check_tracked(result, frame, MODE_N, end_expected=False)
    assert not result.estimates


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
@pytest.mark.parametrize("drift", [+1, -1])
def test_step_before_minus_ga_keeps_the_end_marker(mode, drift):
    frame = Frame(0, words=12, amplitude=80, drift=drift, steps=tuple(range(12)), data_blocks=1)
    result, _, _ = run_frames(mode, [frame], noise=1.0)
    check_tracked(result, frame, mode)
    assert [e.field_start for e in result.estimates] == [frame.field_start]


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
def test_fade_on_the_last_ga_word_keeps_the_end_marker(mode):
    # The last Ga word falls below THRESHOLD and is a miss, but its peak is within a
    # factor of 8 of its neighbours, so its turns still count.
    gains = (1,) * 10 + (0.6, 1)
    amplitude = 45 if mode == MODE_W else 22.5
    frame = Frame(0, words=11, amplitude=amplitude, cfo_hz=2e6, gains=gains, data_blocks=1)
    result, _, _ = run_frames(mode, [frame], noise=1.0, corr_bits=8)
    peaks = [8 * r.peak_vector + r.lane for r in result.reports]
    ends = frame.info["word_ends"]
    assert peaks[-3:] == [ends[-4], ends[-3], ends[-1]]
    assert [r.end for r in result.reports[-3:]] == [0, 0, 1]
    assert [e.field_start for e in result.estimates] == [frame.field_start]


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
def test_lag_rule_loses_the_end_marker_after_a_step_before_minus_ga(mode):
    frame = Frame(0, words=12, amplitude=80, drift=+1, steps=tuple(range(12)), data_blocks=1)
    result, _, _ = run_frames(mode, [frame], noise=1.0, **LAG_RULE)
    check_tracked(result, frame, mode, end_expected=False)
    assert not result.estimates


@pytest.mark.parametrize("name", ["step_end_w", "step_end_n"])
def test_step_end_case_check_catches_a_lost_end_marker(name):
    case = CASES[name]()
    sample_i, sample_q = case.stream()
    stream = prepare(*to_lines(sample_i, sample_q, seed=SEED), case.mode, case.corr_bits)
    result = run_stream(stream, case.threshold, reference=reference_spectrum(), timing=NOMINAL, **LAG_RULE)
    with pytest.raises(AssertionError):
        case.check(result)


def test_lost_end_marker_gives_no_estimate():
    frame = Frame(0, words=10, amplitude=70, gains=(1, 1, 1, 1, 1, 1, 0.8, 0.55, 0.3, 0.25, 0.2), data_blocks=2)
    result, _, _ = run_frames(MODE_W, [frame], noise=1.5)
    check_tracked(result, frame, MODE_W, end_expected=False)
    assert not result.estimates


def test_search_from_word_7_captures_at_the_end_marker():
    frame = Frame(0, words=8, skip_words=6, amplitude=70, data_blocks=1)
    result, _, _ = run_frames(MODE_W, [frame], noise=1.0)
    assert not result.reports
    assert [e.field_start for e in result.estimates] == [frame.field_start]


def test_gaps_change_only_line_numbers():
    def run(gaps):
        frame = Frame(0, words=10, amplitude=70, cfo_hz=3e6, data_blocks=1)
        result, _, _ = run_frames(MODE_W, [frame], noise=1.0, gaps=gaps)
        return [r.word for r in result.reports], [e.bins for e in result.estimates], result

    plain = run(())
    gapped = run(((60, 2), (100, 1), (110, 4), (130, 1)))
    assert plain[:2] == gapped[:2]
    assert gapped[2].reports[-1].peak_line != plain[2].reports[-1].peak_line


# gap close

def run_with_gap(mode, drift, phase, where, gap):
    """Frame whose timing steps between words 6 and 7, with a gap before vector ends[7] // 8 + where."""
    def frame():
        return Frame(0, words=10, amplitude=70, cfo_hz=2e6, drift=drift, steps=(6,), data_blocks=1)

    plain = frame()
    result, _, _ = run_frames(mode, [plain], noise=1.0, phases=(phase,))
    ends = plain.info["word_ends"]
    gapped = frame()
    gapped_result, _, _ = run_frames(mode, [gapped], noise=1.0, phases=(phase,), gaps=((ends[7] // 8 + where, gap),))
    return result, gapped_result, gapped


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
@pytest.mark.parametrize("gap", [1, 4, 16])
def test_gap_after_a_word_keeps_its_report_on_time(mode, gap):
    plain, gapped, frame = run_with_gap(mode, 0, 3, 1, gap)
    assert [r.word for r in gapped.reports] == [r.word for r in plain.reports]
    check_tracked(gapped, frame, mode)
    assert max(r.block_last_line - r.peak_line for r in gapped.reports) <= 3


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
@pytest.mark.parametrize("gap", [3, 4, 16])
def test_step_later_across_a_vector_into_a_gap_is_reported_from_the_tail(mode, gap):
    plain, gapped, frame = run_with_gap(mode, +1, 1, 0, gap)
    ends = frame.info["word_ends"]
    assert (ends[6] % 8, ends[7] % 8) == (7, 0)
    check_tracked(plain, frame, mode)
    check_tracked(gapped, frame, mode)
    moved = [r for r in gapped.reports if 8 * r.peak_vector + r.lane == ends[7]]
    assert moved[0].block_last_line - moved[0].peak_line <= TAIL_WAIT - 1
    assert max(r.block_last_line - r.peak_line for r in gapped.reports) <= 4
    assert [e.field_start for e in gapped.estimates] == [frame.field_start]


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
@pytest.mark.parametrize("gap", [3, 4, 16])
def test_step_earlier_across_a_vector_before_a_gap_is_on_time(mode, gap):
    plain, gapped, frame = run_with_gap(mode, -1, 0, 1, gap)
    ends = frame.info["word_ends"]
    assert (ends[6] % 8, ends[7] % 8) == (0, 7)
    check_tracked(gapped, frame, mode)
    moved = [r for r in gapped.reports if 8 * r.peak_vector + r.lane == ends[7]]
    assert moved[0].block_last_line - moved[0].peak_line == GAP_CLOSE
    assert max(r.block_last_line - r.peak_line for r in gapped.reports) <= 4


@pytest.mark.parametrize("mode", [MODE_W, MODE_N])
def test_gap_before_an_unmoved_lane_0_word_reports_it_from_the_tail(mode):
    plain, gapped, frame = run_with_gap(mode, 0, 1, 0, 4)
    ends = frame.info["word_ends"]
    assert ends[7] % 8 == 0
    assert [r.word for r in gapped.reports] == [r.word for r in plain.reports]
    assert max(r.block_last_line - r.peak_line for r in gapped.reports) <= 4


@pytest.mark.parametrize("decision", [10, 14])
def test_output_does_not_depend_on_the_decision_latency(decision):
    frame = Frame(0, words=10, amplitude=70, cfo_hz=-5e6, drift=-1, data_blocks=1)
    nominal, _, _ = run_frames(MODE_W, [frame], noise=1.0)
    other, _, _ = run_frames(MODE_W, [Frame(0, words=10, amplitude=70, cfo_hz=-5e6, drift=-1, data_blocks=1)],
                             noise=1.0, timing=Timing(decision=decision))
    # A window that the decision moves can end its block one vector either side.
    assert [r.word for r in nominal.reports] == [r.word for r in other.reports]
    assert all(abs(a.block_last_line - b.block_last_line) <= 1 for a, b in zip(nominal.reports, other.reports))


def test_expected_frequency_scale():
    frame = Frame(0, cfo_hz=2e6)
    assert abs(expected_frequency(frame, MODE_W) - 2e6 * 64 / SAMPLE_RATE[MODE_W] * 4096) < 1e-9


# committed cases

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = sorted(name for name in os.listdir(CASES_DIR)
                    if os.path.exists(os.path.join(CASES_DIR, name, "stim.hex"))) if os.path.isdir(CASES_DIR) else []


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches_the_model(name):
    folder = os.path.join(CASES_DIR, name)
    meta = read_hex(os.path.join(folder, "meta.hex"))
    stim = read_hex(os.path.join(folder, "stim.hex"))
    assert len(meta) == 16 and meta[0] == len(stim)
    valid = np.array([line >> 128 & 1 for line in stim], dtype=bool)
    data_i = np.array([[signed(line >> 16 * s & 0xFF, 8) for s in range(8)] for line in stim])
    data_q = np.array([[signed(line >> 16 * s + 8 & 0xFF, 8) for s in range(8)] for line in stim])
    table = [twiddle_entry(word) for word in read_hex(os.path.join(folder, "twiddle.hex"))]
    reference = [(signed(word & 0xFFFF, 16), signed(word >> 16, 16)) for word in read_hex(os.path.join(folder, "ref.hex"))]

    result = run_stream(prepare(valid, data_i, data_q, meta[1], meta[2]), meta[3], table, reference,
                        Timing(decision=meta[10]))
    reports = [r.peak_line << 64 | r.block_last_line << 48 | r.word for r in result.reports]
    bins = [(q & 0xFFFF) << 16 | (i & 0xFFFF) for e in result.estimates for i, q in e.bins]
    if meta[15] & REQUIREMENT_ONLY:
        reports = []
    assert reports == read_hex(os.path.join(folder, "reports.hex"))
    assert bins == read_hex(os.path.join(folder, "estimates.hex"))
    assert [e.last_line for e in result.estimates] == read_hex(os.path.join(folder, "est_meta.hex"))
    assert (meta[4], meta[5], meta[7]) == (len(reports), len(result.estimates), int(np.count_nonzero(~valid)))
