# Reference model self-tests

import subprocess
import sys
from functools import lru_cache
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import cir_model  # noqa: E402
from case_format import (REVISION_CODES, REVISION_WORD, case_from_words, case_words,  # noqa: E402
                         format_words, parse_words, revision_from_words)
from cir_model import (ZERO, Settings, accumulate, arm_accepted, compute_threshold,  # noqa: E402
                       component_record, find_crossing, find_peak, first_path_record, fit,
                       input_samples, magnitude, noise_taps, preshift, rescan_start, run_case,
                       sat16, saturated_after, saturated_lanes, search, subtract, NoiseSource)
from make_cases import GAINS, TEMPLATE  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
CASE_NAMES = sorted(path.stem for path in CASES_DIR.glob("*.hex"))
ACCEPTED_NAMES = [name for name in CASE_NAMES if not name.startswith("refused")]
ECO_FOLDERS = ("eco1", "eco2")
CASE_PATHS = sorted(str(path.relative_to(CASES_DIR).with_suffix(""))
                    for path in CASES_DIR.glob("**/*.hex"))


@lru_cache(maxsize=None)
def load_case(name):
    words = parse_words((CASES_DIR / f"{name}.hex").read_text())
    return case_from_words(Path(name).name, words), words


@lru_cache(maxsize=None)
def accumulated(name):
    case, _ = load_case(name)
    return accumulate(case.signal, case.settings, case.seed, case.noise_amplitude)


def pulse_window(length, start, phase, amplitude):
    residual = [ZERO] * length
    for k, h in enumerate(TEMPLATE[phase]):
        residual[start + k] = tuple(round(a * h / 128) for a in amplitude)
    return residual


def test_case_files_present():
    assert len(CASE_NAMES) >= 15

    # Change order 1 has every base case and its own
    eco1 = {path.stem for path in (CASES_DIR / "eco1").glob("*.hex")}
    assert set(CASE_NAMES) < eco1
    assert len(list((CASES_DIR / "eco2").glob("*.hex"))) >= 10


# Arithmetic

@pytest.mark.parametrize("sample, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2),
    (6, 2, 2), (10, 2, 2), (5, 2, 1), (7, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (24, 4, 2), (40, 4, 2), (-24, 4, -2), (-8, 4, 0), (8, 4, 0),
    (511, 7, 4), (-512, 7, -4), (192, 7, 2), (-192, 7, -2), (320, 7, 2),
    (-37, 0, -37),
])
def test_preshift_rounds_ties_to_even(sample, shift, expected):
    assert preshift(sample, shift) == expected


def test_preshift_matches_exact_rounding():
    for shift in range(1, 8):
        for sample in range(-512, 512):
            assert preshift(sample, shift) == round(sample / 2 ** shift), (sample, shift)


@pytest.mark.parametrize("value, expected", [
    (32767, 32767), (32768, 32767), (10 ** 9, 32767),
    (-32768, -32768), (-32769, -32768), (-10 ** 9, -32768), (-5, -5),
])
def test_sat16(value, expected):
    assert sat16(value) == expected


@pytest.mark.parametrize("tap, expected", [
    ((3, 4), 5), ((4, 3), 5), ((-7, 0), 7), ((5, -5), 7), ((0, 0), 0),
    ((-32768, 0), 32768), ((-32768, -32768), 49152), ((32767, -1), 32767),
    ((-9, 17), 21),
])
def test_magnitude(tap, expected):
    assert magnitude(tap) == expected


def test_noise_source():
    silent = NoiseSource(1234, 0)
    assert [silent.draw() for _ in range(3)] == [0, 0, 0]
    assert silent.state == 1234

    # 1013904223 >> 16 is 15470, and 15470 mod 3 is 2
    assert NoiseSource(0, 1).draw() == 1
    source = NoiseSource(99, 5)
    values = [source.draw() for _ in range(2000)]
    assert min(values) == -5 and max(values) == 5


def test_input_order_and_clamp():
    settings = Settings(symbol_taps=8, symbol_count=2)
    signal = [(511, -512)] * 8
    samples = list(input_samples(signal, settings, 7, 100))
    assert [(symbol, tap) for symbol, tap, _, _ in samples[:9]] == \
        [(0, t) for t in range(8)] + [(1, 0)]
    assert all(-512 <= i <= 511 and -512 <= q <= 511 for _, _, i, q in samples)

    # Draw I then Q, tap after tap
    source = NoiseSource(7, 100)
    first_i = min(511, 511 + source.draw())
    first_q = max(-512, -512 + source.draw())
    assert samples[0][2:] == (first_i, first_q)


def test_accumulation_saturates():
    settings = Settings(symbol_taps=8, symbol_count=70)
    signal = [(500, -500)] + [(3, 0)] * 7
    cir, saturated = accumulate(signal, settings, 0, 0)
    assert cir[0] == (32767, -32768)
    assert cir[1] == (210, 0)
    assert saturated

    cir, saturated = accumulate(signal, Settings(symbol_taps=8, symbol_count=65), 0, 0)
    assert cir[0] == (32500, -32500)
    assert not saturated


def test_saturation_needs_65_symbols_of_full_scale():
    signal = [(511, -512), (-512, 511), (0, 0), (5, 5)]
    cir, saturated = accumulate(signal, Settings(symbol_taps=4, symbol_count=64), 0, 0)
    assert cir[:2] == [(32704, -32768), (-32768, 32704)] and not saturated

    events = []
    cir, saturated = accumulate(signal, Settings(symbol_taps=4, symbol_count=65), 0, 0,
                                events=events)
    assert cir[:2] == [(32767, -32768), (-32768, 32767)] and saturated
    assert events == [(64, 0, "I"), (64, 0, "Q"), (64, 1, "I"), (64, 1, "Q")]


def test_first_symbol_never_saturates():
    signal = [(511, -512)] * 8
    _, saturated = accumulate(signal, Settings(symbol_taps=8, symbol_count=1), 0, 0)
    assert not saturated


def test_saturation_comes_back_into_range():
    # Not sticky in the CIR: a tap that saturated can fall back
    settings = Settings(symbol_taps=4, symbol_count=67)
    signal = [(511, 0)] * 4
    events = []
    cir, saturated = accumulate(signal, settings, 0, 0, events=events)
    assert cir[0] == (32767, 0) and saturated
    assert [symbol for symbol, tap, _ in events if tap == 0] == [64, 65, 66]


@pytest.mark.parametrize("tap, part", [(40, "I"), (41, "Q"), (46, "I"), (47, "Q")])
def test_saturated_lanes_name_lane_and_part(tap, part):
    settings = Settings(symbol_taps=80, symbol_count=66)
    signal = [(3, -3)] * 80
    signal[tap] = (511, 0) if part == "I" else (0, -512)
    assert saturated_lanes(signal, settings, 0, 0) == {(tap % 4, part)}


def test_saturated_flag_by_revision():
    case, _ = load_case("saturate")
    quiet, _ = load_case("sym496")
    assert not run_case(case).sets_saturated
    assert not run_case(case, "eco1").sets_saturated
    saturating = run_case(case, "eco2")
    clean = run_case(quiet, "eco2")
    assert saturating.acc_saturated and saturating.sets_saturated
    assert not clean.sets_saturated

    # Sticky across arms, cleared only by a clear written before the next
    flag = saturated_after(False, saturating)
    assert flag
    assert saturated_after(flag, clean)
    assert not saturated_after(flag, clean, cleared=True)
    assert saturated_after(flag, saturating, cleared=True)
    assert not saturated_after(True, run_case(case, "eco1"))


def test_refused_arm_keeps_saturated_flag():
    case, _ = load_case("refused_512")
    refused = run_case(case, "eco2")
    assert not refused.accepted
    assert saturated_after(True, refused)
    assert not saturated_after(True, refused, cleared=True)


# Threshold

def test_noise_region_wraps_before_tap_zero():
    settings = Settings(symbol_taps=496, window_start=8, noise_taps=16)
    assert noise_taps(settings) == list(range(488, 496)) + list(range(8))


def test_threshold():
    settings = Settings(symbol_taps=128, window_start=32, window_taps=64,
                        noise_taps=16, threshold_factor=24)
    cir = [(1000, 1000)] * 128
    for tap in range(16, 32):
        cir[tap] = (10, 0)
    cir[20] = (-25, 0)

    # Sum 175, mean 10, threshold 10 * 24 / 16
    assert compute_threshold(cir, settings) == 15

    settings.threshold_factor = 255
    cir = [(-32768, -32768)] * 128
    assert compute_threshold(cir, settings) == 783360
    assert compute_threshold(cir, settings) < 1 << 20


def test_crossing_is_strictly_greater():
    residual = [(30, 0), (20, -20), (24, 14), (0, 0)]
    assert find_crossing(residual, 30) == 2
    assert find_crossing(residual, 31) is None


def test_peak_takes_earliest_of_equal():
    residual = [ZERO] * 20
    residual[4] = (100, 0)
    residual[7] = (800, 400)
    residual[8] = (0, -1000)
    residual[12] = (5000, 0)
    assert find_peak(residual, 4) == 7
    assert find_peak(residual, 5) == 12


def test_peak_ignores_taps_outside_window():
    residual = [ZERO] * 16
    residual[13] = (50, 0)
    assert find_peak(residual, 13) == 13


# Fit and subtraction

@pytest.mark.parametrize("phase", range(8))
@pytest.mark.parametrize("amplitude", [(1000, -1000), (400, 250), (-600, 300), (-77, -913)])
def test_fit_recovers_single_pulse(phase, amplitude):
    residual = pulse_window(32, 9, phase, amplitude)
    start, chosen, estimate, clipped = fit(residual, 12, TEMPLATE, GAINS)
    assert (start, chosen, clipped) == (9, phase, False)
    assert all(abs(e - a) <= 1 for e, a in zip(estimate, amplitude))

    subtract(residual, start, TEMPLATE[chosen], estimate)
    assert max(magnitude(tap) for tap in residual) <= 2


@pytest.mark.parametrize("phase", range(8))
def test_fit_large_amplitude_within_gain_resolution(phase):
    amplitude = (-20000, 15000)
    residual = pulse_window(32, 9, phase, amplitude)
    _, chosen, estimate, _ = fit(residual, 12, TEMPLATE, GAINS)
    assert chosen == phase
    assert all(abs(e - a) <= 1 + abs(a) // 1000 for e, a in zip(estimate, amplitude))


def test_fit_amplitude_rounding_and_saturation():
    template = [[0, 0, 0, 64, 0, 0, 0, 0]] * 8
    gains = [1 << 11] * 8
    residual = [ZERO] * 16

    # C = 64 * x, A = (C * 2048 + 65536) >> 17 = x rounded half up
    residual[5] = (3, -3)
    assert fit(residual, 5, template, gains)[2] == (3, -3)
    gains = [1 << 10] * 8
    assert fit(residual, 5, template, gains)[2] == (2, -1)

    residual[5] = (32767, -32768)
    gains = [65535] * 8
    _, _, amplitude, clipped = fit(residual, 5, template, gains)
    assert amplitude == (32767, -32768) and clipped


def test_phase_choice_takes_smallest_of_equal():
    template = [list(TEMPLATE[phase]) for phase in range(8)]
    template[5] = list(template[2])
    residual = pulse_window(32, 9, 2, (900, -300))
    assert fit(residual, 12, template, GAINS)[1] == 2

    # Equal magnitudes from different correlations
    template = [[0] * 8 for _ in range(8)]
    template[1][3] = 1
    template[6][3] = 1
    template[6][4] = 1
    residual = [ZERO] * 16
    residual[8] = (100, 0)
    residual[9] = (-20, 40)
    # Phase 1 gives (100, 0), phase 6 gives (80, 40), both of magnitude 100
    assert fit(residual, 8, template, [1 << 17] * 8)[1:3] == (1, (100, 0))


def test_subtraction_rounds_and_saturates():
    residual = [(0, 0), (-32768, 32767), (100, 100)]
    coefficients = [0, 0, 0, 64, 127, -128, 0, 0]
    subtract(residual, -3, coefficients, (3, -1))
    # (3 * 64 + 64) >> 7 = 2, (-64 + 64) >> 7 = 0
    assert residual[0] == (-2, 0)
    # (381 + 64) >> 7 = 3, (-127 + 64) >> 7 = -1
    assert residual[1] == (-32768, 32767)
    # (-384 + 64) >> 7 = -3, (128 + 64) >> 7 = 1
    assert residual[2] == (103, 99)


def test_out_of_window_taps_never_written():
    residual = [(500, 0)] * 8
    saturations = subtract(residual, 5, TEMPLATE[0], (1000, 0))
    assert len(residual) == 8 and saturations == 0
    assert residual[:5] == [(500, 0)] * 5


# Records

def test_first_path_records():
    record = first_path_record(0x12345, 0x1A4, None, None, True)
    assert record == (1 << 63) | (0x12345 << 27) | (0x1A4 << 18)

    record = first_path_record(0xFFFFF, 4, 130, 133, False)
    assert record == (1 << 61) | (0xFFFFF << 27) | (4 << 18) | (133 << 9) | 130


def test_component_record():
    record = component_record(15, 4095, (-1, -32768), True)
    assert record == (7 << 61) | (15 << 44) | (4095 << 32) | (0x8000 << 16) | 0xFFFF


def test_no_crossing_gives_one_invalid_last_record():
    settings = Settings(symbol_taps=128, window_start=64, window_taps=64, noise_taps=64)
    cir = [(40, 0)] * 64 + [(40, 10)] * 64
    result = search(cir, settings, TEMPLATE, GAINS)
    assert result.threshold == 160
    assert result.components == 0 and not result.first_path_valid
    assert result.records == [first_path_record(160, 64, None, None, True)]


def test_single_path_search():
    settings = Settings(symbol_taps=128, window_start=64, window_taps=64, noise_taps=64)
    cir = [(20, 0)] * 128
    window = pulse_window(64, 27, 3, (2000, -700))
    cir[64:] = [(20 + i, q) for i, q in window]
    result = search(cir, settings, TEMPLATE, GAINS)
    first = result.iterations[0]
    assert (result.threshold, result.crossing, result.peak) == (80, 28, 30)
    assert (first.start, first.phase, first.delay) == (27, 3, 243)
    assert len(result.records) == result.components + 1
    assert [record >> 63 for record in result.records] == [0] * result.components + [1]
    assert [(record >> 44) & 0xF for record in result.records[1:]] == \
        list(range(result.components))


def test_search_stops_at_sixteen_without_another_scan():
    case, words = load_case("workload")
    cir, _ = accumulated("workload")
    result = search(cir, case.settings, case.template, case.gains)
    assert result.components == 16 and len(result.records) == 17
    assert find_crossing(result.residual, result.threshold) is not None
    assert words[11] == 17 and words[13] == 16


# Arming

VALID = dict(symbol_taps=508, symbol_count=32, preshift=0, window_start=120,
             window_taps=256, noise_taps=64, threshold_factor=64)


@pytest.mark.parametrize("change, accepted", [
    ({}, True),
    ({"symbol_taps": 506}, False),
    ({"symbol_taps": 512}, False),
    ({"symbol_taps": 80, "window_taps": 64, "noise_taps": 16, "window_start": 76}, True),
    ({"symbol_taps": 64, "window_taps": 64, "noise_taps": 16, "window_start": 0}, False),
    ({"symbol_taps": 60, "window_taps": 64, "noise_taps": 16, "window_start": 0}, False),
    ({"symbol_count": 0}, False),
    ({"symbol_count": 1024}, True),
    ({"symbol_count": 1025}, False),
    ({"window_start": 122}, False),
    ({"window_start": 504}, True),
    ({"window_start": 508}, False),
    ({"window_taps": 252}, False),
    ({"window_taps": 56}, False),
    ({"window_taps": 512, "noise_taps": 16}, False),
    ({"window_taps": 488, "noise_taps": 16}, True),
    ({"window_taps": 496, "noise_taps": 16}, False),
    ({"noise_taps": 48}, False),
    ({"noise_taps": 512}, False),
    ({"noise_taps": 256}, False),
    ({"noise_taps": 256, "window_taps": 248}, True),
    ({"preshift": 7, "threshold_factor": 0}, True),
])
def test_arm_rules(change, accepted):
    assert arm_accepted(Settings(**{**VALID, **change})) == accepted


def test_refused_arm_gives_no_records():
    for name in ("refused_512", "refused_sum"):
        case, words = load_case(name)
        measurement = run_case(case)
        assert not measurement.accepted and measurement.search is None
        assert words[10] == 0 and words[11] == 0


# Rescan shortcut

@pytest.mark.parametrize("crossing, start, group", [
    (95, 96, 11), (0, -3, 0), (1, -2, 0), (17, 14, 1), (16, 13, 1), (8, 20, 0), (9, 20, 1),
    (200, 197, 24),
])
def test_rescan_start(crossing, start, group):
    assert rescan_start(crossing, start) == group


def test_two_tap_crossing():
    threshold = 10
    taps = [(value, 0) for value in (0, 11, 0, 11, 11, 0, 0, 11, 11, 0, 0, 0, 0, 0, 0, 11)]
    assert find_crossing(taps, threshold) == 1
    assert find_crossing(taps, threshold, two_tap=True) == 3
    assert find_crossing(taps, threshold, start=5, two_tap=True) == 7

    # Pair across a group boundary, and the last tap paired with zero
    taps = [ZERO] * 16
    taps[7] = taps[8] = taps[15] = (11, 0)
    assert find_crossing(taps, threshold, two_tap=True) == 7
    taps[8] = ZERO
    assert find_crossing(taps, threshold, two_tap=True) is None


@pytest.mark.parametrize("pair, where", [
    ((20, 21), "one residual word"),
    ((21, 22), "two words of one group"),
    ((31, 32), "two groups"),
    ((0, 1), "the first word"),
    ((62, 63), "the last word"),
])
def test_two_tap_pair_positions(pair, where):
    taps = [ZERO] * 64
    for index in pair:
        taps[index] = (0, -81)
    assert find_crossing(taps, 80) == pair[0], where
    assert find_crossing(taps, 80, two_tap=True) == pair[0], where


@pytest.mark.parametrize("spike", [0, 5, 10, 15, 24, 62, 63])
def test_two_tap_rejects_isolated_tap(spike):
    taps = [ZERO] * 64
    taps[spike] = (300, 0)
    assert find_crossing(taps, 80) == spike
    assert find_crossing(taps, 80, two_tap=True) is None


def test_two_tap_partner_must_exceed_threshold():
    taps = [ZERO] * 64
    taps[30] = (300, 0)
    taps[31] = (80, 0)
    assert find_crossing(taps, 80, two_tap=True) is None
    taps[31] = (80, 2)
    assert find_crossing(taps, 80, two_tap=True) == 30


def test_two_tap_last_tap_never_crosses(monkeypatch):
    taps = [ZERO] * 63 + [(300, 0)]
    assert find_crossing(taps, 80, two_tap=True) is None

    # A read that let the store's tap 64 through would pair it
    monkeypatch.setattr(cir_model, "read", lambda residual, index:
                        residual[index] if index < len(residual) else (300, 0))
    assert cir_model.find_crossing(taps, 80, two_tap=True) == 63


def test_two_tap_peak_stays_inside_window():
    taps = [ZERO] * 64
    taps[61] = taps[62] = (100, 0)
    taps[63] = (90, 0)
    crossing = find_crossing(taps, 80, two_tap=True)
    assert crossing == 61 and find_peak(taps, crossing) == 61


@pytest.mark.parametrize("name", ACCEPTED_NAMES)
def test_two_tap_first_path_never_earlier(name):
    case, _ = load_case(name)
    base = run_case(case).search
    eco1 = run_case(case, "eco1").search
    assert eco1.crossing is None or eco1.crossing >= base.crossing


def test_outside_window_case_needs_zero_beyond_window(monkeypatch):
    case, _ = load_case("eco1/pair_outside_window")
    clean = run_case(case, "eco1").search
    assert {i.crossing for i in clean.iterations} == {10, 60}
    monkeypatch.setattr(cir_model, "read", lambda residual, index:
                        residual[index] if 0 <= index < len(residual) else (300, 0))
    leaky = run_case(case, "eco1").search
    assert leaky.records != clean.records
    assert any(i.crossing == 63 for i in leaky.iterations)


@pytest.mark.parametrize("name", ACCEPTED_NAMES)
@pytest.mark.parametrize("two_tap", [False, True])
def test_group_rescan_equals_full_rescan(name, two_tap):
    case, _ = load_case(name)
    cir, _ = accumulated(name)
    full = search(cir, case.settings, case.template, case.gains, two_tap, "full")
    shortcut = search(cir, case.settings, case.template, case.gains, two_tap, "group")
    assert shortcut.records == full.records


def test_early_crossing_case_needs_the_earlier_start(monkeypatch):
    case, _ = load_case("r6_early_crossing")
    cir, _ = accumulated("r6_early_crossing")
    monkeypatch.setattr(cir_model, "rescan_start", lambda crossing, start: max(0, start) // 8)
    with pytest.raises(AssertionError, match="misses a crossing"):
        search(cir, case.settings, case.template, case.gains, rescan="group")


def test_two_tap_pair_across_restart_boundary(monkeypatch):
    settings = Settings(symbol_taps=128, window_start=64, window_taps=64,
                        noise_taps=64, threshold_factor=16)
    template = [[-127, 0, 0, 127, 0, 0, 0, 0]] * 8
    gains = [520] * 8
    cir = [(100, 0)] * 64 + [ZERO] * 64
    cir[64 + 23] = (150, 0)
    cir[64 + 24] = (-90, 0)
    cir[64 + 26] = (200, 0)
    cir[64 + 27] = (1000, 0)

    # The fit from tap 24 raises tap 24 to 455, so taps 23 and 24 now cross
    result = search(cir, settings, template, gains, two_tap=True, rescan="group")
    first, second = result.iterations[:2]
    assert (first.crossing, first.peak, first.start) == (26, 27, 24)
    assert second.crossing == 23 and second.scan_group == 2

    monkeypatch.setattr(cir_model, "rescan_start",
                        lambda crossing, start: max(0, min(crossing, start)) // 8)
    with pytest.raises(AssertionError, match="misses a crossing"):
        search(cir, settings, template, gains, two_tap=True, rescan="group")


def test_early_pair_case_needs_the_earlier_start(monkeypatch):
    case, _ = load_case("eco1/pair_rescan_early")
    result = run_case(case, "eco1", rescan="group").search
    assert [(i.crossing, i.scan_group) for i in result.iterations[:2]] == [(26, 0), (23, 2)]
    monkeypatch.setattr(cir_model, "rescan_start",
                        lambda crossing, start: max(0, min(crossing, start)) // 8)
    with pytest.raises(AssertionError, match="misses a crossing"):
        run_case(case, "eco1", rescan="group")


def test_edge_case_sees_no_stale_taps(monkeypatch):
    long_case, _ = load_case("long_window")
    cir, _ = accumulated("long_window")
    stale = search(cir, long_case.settings, long_case.template, long_case.gains).residual
    stale = stale + [ZERO] * (512 - len(stale))

    case, _ = load_case("edge_high")
    cir, _ = accumulated("edge_high")
    clean = search(cir, case.settings, case.template, case.gains)

    def leaky_read(residual, index):
        return residual[index] if 0 <= index < len(residual) else stale[index % 512]

    monkeypatch.setattr(cir_model, "read", leaky_read)
    leaky = search(cir, case.settings, case.template, case.gains)
    assert leaky.records != clean.records


# Pre-shift bias over a long accumulation

def float_threshold(case):
    settings = case.settings
    sums = [[0.0, 0.0] for _ in range(settings.symbol_taps)]
    for _, tap, sample_i, sample_q in input_samples(case.signal, settings, case.seed,
                                                   case.noise_amplitude):
        sums[tap][0] += sample_i / 2 ** settings.preshift
        sums[tap][1] += sample_q / 2 ** settings.preshift
    total = 0.0
    for tap in noise_taps(settings):
        first, second = abs(sums[tap][0]), abs(sums[tap][1])
        total += max(first, second) + min(first, second) / 2
    return total / settings.noise_taps * settings.threshold_factor / 16


def noise_mean(cir, settings):
    values = [part for tap in noise_taps(settings) for part in cir[tap]]
    return sum(values) / len(values)


def bias_check(cir, case, reference):
    mean_ok = abs(noise_mean(cir, case.settings)) < 12
    threshold_ok = abs(compute_threshold(cir, case.settings) - reference) < 0.1 * reference
    return mean_ok and threshold_ok


@pytest.fixture(scope="module")
def rounding_case():
    case, _ = load_case("long_rounding")
    return case, float_threshold(case)


def test_rounding_leaves_no_bias(rounding_case):
    case, reference = rounding_case
    cir, _ = accumulated("long_rounding")
    print(f"mean {noise_mean(cir, case.settings):.2f}, threshold "
          f"{compute_threshold(cir, case.settings)} against {reference:.1f}")
    assert bias_check(cir, case, reference)


def test_truncation_fails_bias_check(rounding_case):
    case, reference = rounding_case
    cir, _ = accumulate(case.signal, case.settings, case.seed, case.noise_amplitude,
                        shift=lambda sample, shift: sample >> shift)
    threshold = compute_threshold(cir, case.settings)
    print(f"truncated: mean {noise_mean(cir, case.settings):.1f}, threshold {threshold}")
    assert not bias_check(cir, case, reference)
    assert threshold > 8 * reference


# Case files

@pytest.mark.parametrize("path", CASE_PATHS)
def test_case_file_matches_model(path):
    case, words = load_case(path)
    folder = Path(path).parent.name or "base"
    revision = revision_from_words(words)
    assert revision.name == folder
    text = (CASES_DIR / f"{path}.hex").read_text()
    assert format_words(case_words(case, run_case(case, revision))) == text


def test_revision_word():
    assert REVISION_CODES == {"base": 0, "eco1": 1, "eco2": 2}
    case, words = load_case("eco2/saturate_held")
    assert words[REVISION_WORD] == 2 and words[15] == 1
    _, words = load_case("saturate")
    assert REVISION_WORD not in words
    with pytest.raises(ValueError):
        revision_from_words({REVISION_WORD: 3})


def test_case_files_are_current(tmp_path):
    completed = subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"),
                                "--out", str(tmp_path)], capture_output=True, text=True,
                               timeout=300)
    assert completed.returncode == 0, completed.stdout + completed.stderr
    generated = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.glob("**/*.hex"))
    committed = sorted(str(path.relative_to(CASES_DIR)) for path in CASES_DIR.glob("**/*.hex"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_text() == (CASES_DIR / name).read_text(), name
