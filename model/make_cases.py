#!/usr/bin/env python3
# Test case generator

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

from case_format import case_words, format_words
from cir_model import (ZERO, Case, Settings, accumulate, clamp_sample, magnitude, run_case,
                       saturated_lanes, search)

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"

# Gaussian sigma of the correlated pulse, in taps
PULSE_WIDTH = 0.8
PHASE_ENERGY = 22950


def pulse(offset):
    return 127 / 128 * math.exp(-offset * offset / (2 * PULSE_WIDTH ** 2))


def energy(coefficients):
    return sum(h * h for h in coefficients)


def make_template():
    # Scale each phase by up to 2% so that all phases have nearly the same
    # energy. The phase choice compares correlations that are not normalized,
    # and adjacent phases correlate to 0.994, so a phase with 1% less energy
    # than its neighbour would never be chosen.
    template = []
    for phase in range(8):
        candidates = []
        for step in range(401):
            scale = 0.98 + step / 10000
            coefficients = [round(128 * scale * pulse(k - 2.5 - phase / 8)) for k in range(8)]
            if max(coefficients) <= 127:
                candidates.append((abs(energy(coefficients) - PHASE_ENERGY), step, coefficients))
        template.append(min(candidates)[2])
    gains = [round(2 ** 24 / energy(coefficients)) for coefficients in template]
    return template, gains


TEMPLATE, GAINS = make_template()


# Channels

def channel(symbol_taps, paths):
    signal = []
    for tap in range(symbol_taps):
        value = 0j
        for delay, amplitude, angle in paths:
            offset = (tap - delay + symbol_taps / 2) % symbol_taps - symbol_taps / 2
            value += amplitude * pulse(offset) * cmath.exp(1j * math.radians(angle))
        signal.append((round(value.real), round(value.imag)))
    return signal


def multipath(rng, first, first_amplitude, count, spacing, peak_amplitude, decay):
    paths = [(first, first_amplitude, 360 * rng.random())]
    delay = first
    for _ in range(count):
        delay += -spacing * math.log(1 - rng.random())
        envelope = peak_amplitude * math.exp(-(delay - first) / decay)
        fading = math.sqrt(-math.log(1 - rng.random()))
        paths.append((delay, envelope * fading, 360 * rng.random()))
    return paths


def check(condition, message):
    if not condition:
        raise SystemExit(f"case check failed: {message}")


# Cases

def workload():
    settings = Settings(508, 32, 0, 120, 256, 64, 64)
    rng = random.Random(101)
    paths = multipath(rng, 160.3, 90, 26, 6.0, 280, 70)
    return settings, 0x1D872B41, 64, channel(508, paths)


def sym496():
    settings = Settings(496, 1, 0, 200, 256, 32, 80)
    rng = random.Random(102)
    paths = multipath(rng, 231.6, 220, 8, 6.0, 300, 40)
    return settings, 0x0BADC0DE, 24, channel(496, paths)


def sym_min():
    settings = Settings(80, 2, 0, 16, 64, 16, 64)
    paths = [(27.25, 180, 30), (31.5, 260, 200), (44.9, 150, 110), (61.0, 120, 300)]
    return settings, 0x00C0FFEE, 30, channel(80, paths)


def long_rounding():
    # Noise of about one LSB after the shift, with a first path of about 0.6 LSB
    settings = Settings(508, 1024, 4, 100, 256, 64, 64)
    paths = [(150.2, 10, 45), (156.7, 24, 160), (171.4, 40, 290)]
    return settings, 0x5EED0001, 28, channel(508, paths)


def preshift7():
    settings = Settings(508, 256, 7, 64, 256, 64, 80)
    rng = random.Random(107)
    paths = multipath(rng, 110.5, 250, 6, 5.0, 320, 30)
    return settings, 0x7E577E57, 100, channel(508, paths)


def saturate():
    # Paths of opposite sign two taps apart saturate the residual both ways
    settings = Settings(256, 256, 0, 64, 128, 64, 64)
    paths = [(100.0, 460, 45), (102.0, 460, 225), (130.3, 200, 90)]
    return settings, 0x5A7A5A7A, 40, channel(256, paths)


def window_wrap():
    settings = Settings(500, 8, 0, 400, 256, 64, 72)
    rng = random.Random(109)
    paths = multipath(rng, 470.4, 200, 10, 4.0, 280, 40)
    return settings, 0x3A11AB0B, 48, channel(500, paths)


def noise_wrap():
    settings = Settings(496, 8, 0, 16, 256, 64, 72)
    rng = random.Random(110)
    paths = multipath(rng, 40.8, 160, 10, 4.0, 300, 40)
    return settings, 0x4E015E00, 48, channel(496, paths)


def refused_512():
    settings = Settings(508, 4, 0, 0, 512, 16, 64)
    paths = [(60.0, 200, 0)]
    return settings, 0x00000512, 32, channel(508, paths)


def refused_sum():
    settings = Settings(64, 4, 0, 0, 64, 16, 64)
    paths = [(20.0, 200, 0)]
    return settings, 0x00000064, 32, channel(64, paths)


def no_crossing():
    settings = Settings(508, 16, 0, 100, 256, 64, 255)
    paths = [(150.0, 60, 0), (170.5, 80, 120)]
    return settings, 0x0000DEAD, 64, channel(508, paths)


def long_window():
    # Leaves a residual at window taps 256 to 263, which the edge cases must not see
    settings = Settings(508, 16, 0, 12, 480, 16, 64)
    paths = [(12 + delay, amplitude, angle) for delay, amplitude, angle in
             ((30.2, 260, 10), (77.6, 300, 130), (141.1, 220, 250), (203.4, 280, 330),
              (259.0, 400, 70), (331.7, 240, 190), (418.3, 300, 280), (468.9, 200, 40))]
    return settings, 0x10C6A11E, 48, channel(508, paths)


def edge_low():
    settings = Settings(508, 16, 0, 200, 256, 64, 64)
    paths = [(201.2, 300, 20), (230.6, 180, 250)]
    return settings, 0x0E0610A0, 48, channel(508, paths)


def edge_high():
    settings = Settings(508, 16, 0, 200, 256, 64, 64)
    paths = [(200 + 254.2, 300, 140)]
    return settings, 0x0E06F1F1, 48, channel(508, paths)


def r6_early_crossing():
    # Crossing at window tap 95 and peak at 99, so the fit starts at 96
    settings = Settings(508, 8, 0, 60, 256, 32, 64)
    paths = [(60 + 95.4, 130, 10), (60 + 99.0, 420, 100)]
    return settings, 0x0000A6A6, 40, channel(508, paths)


def odd_even():
    settings = Settings(508, 16, 0, 40, 256, 64, 64)
    paths = [(40 + delay, amplitude, angle) for delay, amplitude, angle in
             ((20.1, 200, 0), (33.6, 220, 70), (47.3, 180, 140), (58.8, 240, 210),
              (70.2, 160, 280), (85.5, 260, 350), (97.9, 200, 40), (110.4, 230, 110),
              (124.0, 170, 180), (139.7, 250, 250))]
    return settings, 0x0DDE7E17, 48, channel(508, paths)


def noise256():
    settings = Settings(508, 16, 0, 256, 248, 256, 64)
    rng = random.Random(118)
    paths = multipath(rng, 256 + 30.7, 120, 30, 3.0, 260, 60)
    return settings, 0x25625600, 64, channel(508, paths)


def ties():
    # No noise, one symbol, so the CIR equals the signal as written
    settings = Settings(128, 1, 0, 64, 64, 64, 40)
    signal = [(0, 0)] * 128
    for tap in range(64):
        signal[tap] = ((12, 0), (0, -12), (8, 8), (-12, 0))[tap % 4]
    window = [(0, 0)] * 64
    window[5] = (30, 0)
    window[6] = (20, -20)
    window[9] = (24, 14)
    window[12] = (400, 200)
    window[13] = (0, -500)
    rng = random.Random(119)
    while True:
        for tap in (10, 11):
            window[tap] = (rng.randrange(-20, 21), rng.randrange(-20, 21))
        for tap in (14, 15, 16):
            window[tap] = (rng.randrange(-120, 121), rng.randrange(-120, 121))
        if phase_tie(window[9:17]):
            break
    for tap in range(64):
        signal[64 + tap] = window[tap]
    return settings, 0, 0, signal


def subtract_limit(symbol_count, unit, floor, sign, peak, pair, edge=None):
    # No noise, so every CIR tap is exactly symbol_count times its signal tap.
    # The flat noise region sets a threshold of about 2,000.
    settings = Settings(128, symbol_count, 0, 64, 64, 64, 16)
    signal = [(floor, 0)] * 64 + [(0, 0)] * 64
    window = [(0, 0)] * 64

    # Phase 0 pulse, whose two centre taps reach the CIR limit
    for k, h in enumerate(TEMPLATE[0][:6]):
        window[peak - 3 + k] = (sign * round(unit * h / 105), 0)

    # Raise the leading tap, the first crossing, to a given height
    if edge is not None:
        window[peak - 2] = (sign * edge, 0)

    # One step of Q keeps the first peak above the pair
    window[peak] = (window[peak][0], sign)

    # Fit taps 6 and 7 have zero coefficients, so the subtraction writes them
    # back unchanged. The next peak is the earlier of the two only while
    # their magnitudes stay equal.
    window[peak + 3] = (pair[0] * unit, 0)
    window[peak + 4] = (pair[1] * unit, 0)
    for tap in range(64):
        signal[64 + tap] = window[tap]
    return settings, 0, 0, signal


def subtract_low():
    # 151 x 217 = 32767: the subtraction returns -32767 at window tap 20. The
    # first crossing, at tap 14 of group 1, has a magnitude of 17,063.
    return subtract_limit(151, 217, 13, -1, 16, (1, -1), 113)


def subtract_high():
    # 127 x 258 = 32766: the subtraction returns 32766 at window tap 32,
    # just past a group boundary
    return subtract_limit(127, 258, 16, 1, 28, (-1, 1))


def one_symbol():
    settings = Settings(508, 1, 0, 120, 256, 64, 64)
    rng = random.Random(201)
    paths = multipath(rng, 160.3, 200, 26, 6.0, 420, 70)
    return settings, 0x15E1A001, 16, channel(508, paths)


def phase_tie(taps):
    magnitudes = []
    for coefficients in TEMPLATE:
        correlation_i = sum(h * tap[0] for h, tap in zip(coefficients, taps))
        correlation_q = sum(h * tap[1] for h, tap in zip(coefficients, taps))
        magnitudes.append(magnitude((correlation_i, correlation_q)))
    return magnitudes.count(max(magnitudes)) > 1


CASES = (workload, sym496, sym_min, long_rounding, preshift7, saturate, window_wrap,
         noise_wrap, refused_512, refused_sum, no_crossing, long_window, edge_low,
         edge_high, r6_early_crossing, odd_even, noise256, ties, subtract_low, subtract_high,
         one_symbol)


# Change order 1: directed crossing cases

def directed(window, symbol_count=1, floor=20, factor=64):
    # No noise and a flat noise region, so the threshold is floor * factor / 16
    # and the CIR is symbol_count times the signal
    settings = Settings(128, symbol_count, 0, 64, 64, 64, factor)
    signal = [(floor, 0)] * 64 + list(window)
    return settings, 0, 0, signal


def pair_window(delay, amplitude=300, angle=20, spikes=()):
    # A pulse between two taps lifts exactly those two above a threshold of 80
    window = channel(64, [(delay, amplitude, angle)])
    for tap, value in spikes:
        window[tap] = value
    return window


def isolated_taps():
    # Spikes alone at an odd tap, an even tap, the end and the start of a
    # group, and one beside a tap that only equals the threshold
    spikes = ((5, (300, 0)), (10, (0, -300)), (15, (-200, 150)), (24, (250, 250)),
              (30, (300, 0)), (31, (80, 0)))
    return directed(pair_window(44.4, spikes=spikes))


def pair_in_word():
    return directed(pair_window(20.4, spikes=((3, (0, 300)),)))


def pair_across_word():
    return directed(pair_window(21.5, spikes=((6, (300, 0)),)))


def pair_across_group():
    return directed(pair_window(31.5, spikes=((7, (-300, 0)),)))


def stale_window():
    # A flat CIR under a threshold of 255/16 of itself finds nothing, so the
    # residual store keeps the copied window up to tap 111
    settings = Settings(128, 1, 0, 16, 112, 16, 255)
    return settings, 0, 0, [(300, 0)] * 128


def pair_outside_window():
    # Window tap 63 crosses alone. Tap 64 is symbol tap 0, which is high, and
    # residual tap 64 still holds stale_window's copy, which the fit around
    # the pair at taps 60 and 61 spans. Tap 56 crosses alone too, and it is
    # the tap that the banks still hold when the scan passes the window end.
    window = channel(64, [(10.5, 300, 20), (60.5, 300, 20)])
    window[56] = (300, 0)
    window[63] = (300, 0)
    settings, seed, amplitude, signal = directed(window)
    signal[0] = (300, 0)
    return settings, seed, amplitude, signal


def pair_rescan():
    # The weaker pair across the group boundary at tap 40 is found by the
    # rescan from group 1, past the lone spike at tap 20
    window = channel(64, [(12.5, 400, 0), (39.5, 200, 300)])
    window[20] = (300, 0)
    return directed(window)


def pair_rescan_early():
    # The fit from tap 24 lifts tap 24, so taps 23 and 24 form a pair that the
    # rescan must find in group 2, one group before the fit start. This needs
    # a template whose first coefficient is negative.
    settings, seed, amplitude, signal = directed([ZERO] * 64, 2, 50, 16)
    for tap, value in ((23, (75, 0)), (24, (-45, 0)), (26, (100, 0)), (27, (500, 0))):
        signal[64 + tap] = value
    template = [[-127, 0, 0, 127, 0, 0, 0, 0] for _ in range(8)]
    return settings, seed, amplitude, signal, template, [520] * 8


def no_pair():
    # Every odd window tap crosses, and no two of them are adjacent
    window = [ZERO] * 64
    for tap in range(1, 64, 2):
        window[tap] = ((200, 0), (0, 200), (-150, 150), (0, -200))[tap % 8 // 2]
    return directed(window)


def one_symbol_full():
    # one_symbol keeps 14 components under the two-tap rule; this channel has 16
    settings = Settings(508, 1, 0, 120, 256, 64, 64)
    rng = random.Random(204)
    paths = multipath(rng, 160.3, 200, 26, 6.0, 420, 70)
    return settings, 0x15E1A001, 16, channel(508, paths)


ECO1_CASES = (isolated_taps, pair_in_word, pair_across_word, pair_across_group, stale_window,
              pair_outside_window, pair_rescan, pair_rescan_early, no_pair, one_symbol_full)


# Change order 2: saturation cases

SATURATION_TAP = 44


def saturate_lane(lane, part):
    # Tap 44 + lane saturates in one part only, and only in the last of 65
    # symbols. Lanes 0 and 2 overflow upwards in I and downwards in Q, lanes 1
    # and 3 the other way round.
    settings = Settings(80, 65, 0, 16, 64, 16, 64)
    signal = channel(80, [(30.3, 150, 40), (57.6, 100, 200)])
    upward = (lane % 2 == 0) == (part == "i")
    limit = 511 if upward else -512
    signal[SATURATION_TAP + lane] = (limit, 60) if part == "i" else (60, limit)
    return settings, 0x5A700000 + 16 * lane + (part == "q"), 4, signal


def saturation_case(lane, part):
    def function():
        return saturate_lane(lane, part)
    function.__name__ = f"saturate_lane{lane}_{part}"
    return function


def limit_no_saturation():
    # 64 symbols reach -32768 exactly and 32704, and never saturate
    settings = Settings(80, 64, 0, 16, 64, 16, 64)
    signal = channel(80, [(30.3, 150, 40)])
    signal[:16] = [(12, 0)] * 16
    signal[40] = (-512, 511)
    signal[45] = (511, -512)
    return settings, 0, 0, signal


def quiet_workload():
    # At most 64 symbols of 10-bit samples can never leave 16 bits, and the
    # first path comes within 4% of the limit
    settings = Settings(508, 64, 0, 120, 256, 64, 64)
    rng = random.Random(301)
    paths = multipath(rng, 160.0, 500, 26, 6.0, 420, 70)
    paths[0] = (160.0, 500, 180)
    return settings, 0x0A1E7001, 64, channel(508, paths)


def saturate_held():
    # Every tap at both limits, so from the 65th symbol on every addition of
    # every lane saturates in I and in Q
    settings = Settings(80, 400, 0, 16, 64, 16, 64)
    return settings, 0, 0, [(511, -512)] * 80


ECO2_CASES = tuple(saturation_case(lane, part) for lane in range(4) for part in "iq") + (
    limit_no_saturation, quiet_workload, saturate_held)


# Properties each case is built for

def check_base(case, measurement):
    name = case.name
    result = measurement.search
    window_taps = case.settings.window_taps
    if name.startswith("refused"):
        check(not measurement.accepted, f"{name}: arm accepted")
        return
    check(measurement.accepted, f"{name}: arm refused")
    iterations = result.iterations
    if name in ("workload", "noise256", "one_symbol"):
        check(result.components == 16, f"{name}: {result.components} components, not 16")
    if name == "one_symbol":
        check(case.settings.symbol_count == 1, f"{name}: more than one symbol")
    if name == "workload":
        check(abs(result.crossing - 40) <= 4, f"{name}: first crossing at {result.crossing}")
    if name == "no_crossing":
        check(not result.first_path_valid, f"{name}: crossing found")
    else:
        check(result.first_path_valid, f"{name}: no crossing")
    if name == "saturate":
        check(measurement.acc_saturated, f"{name}: accumulation did not saturate")
        check(any(i.amplitude_saturated for i in iterations), f"{name}: amplitude not saturated")
        check(any(i.subtract_saturations for i in iterations), f"{name}: subtraction not saturated")
    else:
        check(not measurement.acc_saturated, f"{name}: accumulation saturated")
    if name == "edge_low":
        check(result.peak == 1 and iterations[0].start < 0, f"{name}: first peak at {result.peak}")
    if name == "edge_high":
        check(any(i.peak == window_taps - 2 for i in iterations), f"{name}: no peak at W-2")
    if name == "long_window":
        check(iterations[-1].peak >= 256, f"{name}: no component beyond window tap 255")
    if name == "r6_early_crossing":
        first, second = iterations[0], iterations[1]
        check((first.crossing, first.peak, first.start) == (95, 99, 96), f"{name}: first fit")
        check(second.crossing == 95, f"{name}: crossing not found again")
    if name == "odd_even":
        residues = {i.start % 8 for i in iterations}
        check(len(residues) >= 6 and residues & {1, 3, 5, 7} and residues & {0, 2, 4, 6},
              f"{name}: fit starts modulo 8 only {sorted(residues)}")
    if name.startswith("subtract_"):
        first, second = iterations[0], iterations[1]
        peak = first.peak
        check(first.start == peak - 3 and first.phase != 7 and first.amplitude_saturated,
              f"{name}: first fit")
        check(second.peak == peak + 3, f"{name}: the pair did not tie at the second peak")
    if name == "subtract_low":
        # Bit 14 of the crossing's magnitude alone lifts it over the threshold
        crossing = result.crossing
        settings = case.settings
        level = magnitude(measurement.cir[(settings.window_start + crossing) % settings.symbol_taps])
        check(crossing % 8 == 6 and 1 << 14 <= level <= (1 << 14) + result.threshold,
              f"{name}: first crossing at {crossing} with magnitude {level}")
    if name == "ties":
        check(result.threshold == 30, f"{name}: threshold {result.threshold}")
        check((result.crossing, result.peak) == (9, 12), f"{name}: first crossing and peak")

def check_eco1(case, measurement, base, shortcut):
    name = case.name
    result = measurement.search
    check(measurement.accepted == base.accepted, f"{name}: arm outcome differs from the base")
    if not measurement.accepted:
        return
    iterations = result.iterations
    base_crossing = base.search.crossing

    # The two-tap rule can only move the first path later
    if result.crossing is not None:
        check(base_crossing is not None and result.crossing >= base_crossing,
              f"{name}: first crossing {result.crossing} before the base's {base_crossing}")
    if name in ("workload", "one_symbol_full"):
        check(result.components == 16, f"{name}: {result.components} components, not 16")
    if name in ("no_crossing", "no_pair", "stale_window"):
        check(not result.first_path_valid and len(result.records) == 1,
              f"{name}: crossing found")
    elif name in [function.__name__ for function in ECO1_CASES]:
        check(result.first_path_valid, f"{name}: no crossing")
    if name == "no_pair":
        check(base_crossing is not None, f"{name}: the base finds no crossing either")
    if name == "isolated_taps":
        check(base_crossing == 5 and result.crossing == 44, f"{name}: crossing {result.crossing}")
    if name == "pair_in_word":
        check(result.crossing == 20 and base_crossing == 3, f"{name}: crossing {result.crossing}")
    if name == "pair_across_word":
        check(result.crossing == 21 and base_crossing == 6, f"{name}: crossing {result.crossing}")
    if name == "pair_across_group":
        check(result.crossing == 31 and base_crossing == 7, f"{name}: crossing {result.crossing}")
    if name == "pair_outside_window":
        last = case.settings.window_taps - 1
        check({i.crossing for i in iterations} == {10, 60}, f"{name}: crossings")
        check(max(i.start for i in iterations) + 7 > last, f"{name}: no fit past the end")
        check(56 in {i.crossing for i in base.search.iterations},
              f"{name}: the base never crosses at tap 56")
    if name == "pair_rescan":
        second = shortcut.iterations[1]
        check((second.crossing, second.scan_group) == (39, 1), f"{name}: second scan")
        check(20 not in [i.crossing for i in iterations], f"{name}: lone spike crossed")
    if name == "pair_rescan_early":
        first, second = shortcut.iterations[:2]
        check((first.crossing, first.peak, first.start) == (26, 27, 24), f"{name}: first fit")
        check((second.crossing, second.scan_group) == (23, 2), f"{name}: second scan")


def check_eco2(case, measurement):
    name = case.name
    check(measurement.accepted, f"{name}: arm refused")
    lanes = saturated_lanes(case.signal, case.settings, case.seed, case.noise_amplitude)
    check(measurement.acc_saturated == bool(lanes), f"{name}: saturation flag and events differ")
    if name.startswith("saturate_lane"):
        lane, part = int(name[13]), name[-1].upper()
        check(lanes == {(lane, part)}, f"{name}: saturates in {sorted(lanes)}")
        events = []
        accumulate(case.signal, case.settings, case.seed, case.noise_amplitude, events=events)
        last = case.settings.symbol_count - 1
        check(events == [(last, SATURATION_TAP + lane, part)], f"{name}: saturations {events}")
    if name == "saturate_held":
        check(lanes == {(lane, part) for lane in range(4) for part in "IQ"},
              f"{name}: saturates in {sorted(lanes)}")
    if name in ("limit_no_saturation", "quiet_workload"):
        check(not lanes, f"{name}: saturates in {sorted(lanes)}")
        largest = max(max(abs(tap[0]), abs(tap[1])) for tap in measurement.cir)
        check(largest >= 30000, f"{name}: largest CIR value {largest}")
    if name == "limit_no_saturation":
        check(measurement.cir[40] == (-32768, 32704), f"{name}: tap 40 is {measurement.cir[40]}")


def build_case(function):
    settings, seed, amplitude, signal, *template = function()
    template, gains = template if template else (TEMPLATE, GAINS)

    # Limit the signal to the 10 bits that the case file holds
    signal = [(clamp_sample(i), clamp_sample(q)) for i, q in signal]
    return Case(function.__name__, settings, seed, amplitude, template, gains, signal)


REVISION_CASES = {
    "base": CASES,
    "eco1": CASES + ECO1_CASES,
    "eco2": ECO2_CASES,
}


def write_revision(revision, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for function in REVISION_CASES[revision]:
        case = build_case(function)
        measurement = run_case(case, revision)

        # Confirm that the rescan shortcut of the RTL gives the same search
        shortcut = None
        if measurement.accepted:
            shortcut = search(measurement.cir, case.settings, case.template, case.gains,
                              measurement.revision.two_tap, rescan="group")
            check(shortcut.records == measurement.search.records,
                  f"{case.name}: group rescan differs")
        if revision == "base":
            check_base(case, measurement)
        elif revision == "eco1":
            check_eco1(case, measurement, run_case(case), shortcut)
        else:
            check_eco2(case, measurement)

        text = format_words(case_words(case, measurement))
        (folder / f"{case.name}.hex").write_text(text)
        if measurement.accepted:
            result = measurement.search
            print(f"{revision} {case.name:22s} records {len(result.records):2d}  components "
                  f"{result.components:2d}  threshold {result.threshold:6d}  saturated "
                  f"{int(measurement.acc_saturated)}")
        else:
            print(f"{revision} {case.name:22s} arm refused")
    print(f"wrote {len(REVISION_CASES[revision])} {revision} cases to {folder}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR,
                        help="output folder; eco1 and eco2 go into folders of those names in it")
    parser.add_argument("--revision", choices=("all",) + tuple(REVISION_CASES), default="all",
                        help="revision whose cases are written")
    arguments = parser.parse_args()

    for revision in REVISION_CASES:
        if arguments.revision in ("all", revision):
            folder = arguments.out if revision == "base" else arguments.out / revision
            write_revision(revision, folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
