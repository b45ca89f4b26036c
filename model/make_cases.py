#!/usr/bin/env python3
# Test case generator

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

from case_format import case_words, format_words
from cir_model import Case, Settings, magnitude, run_case, search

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


# Properties each case is built for

def check_case(case, measurement):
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


def build_case(function):
    settings, seed, amplitude, signal = function()
    return Case(function.__name__, settings, seed, amplitude, TEMPLATE, GAINS, signal)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="output folder")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    for function in CASES:
        case = build_case(function)
        measurement = run_case(case)

        # Confirm that the rescan shortcut of the RTL gives the same search
        if measurement.accepted:
            shortcut = search(measurement.cir, case.settings, case.template, case.gains,
                              rescan="group")
            check(shortcut.records == measurement.search.records,
                  f"{case.name}: group rescan differs")
        check_case(case, measurement)

        text = format_words(case_words(case, measurement))
        (arguments.out / f"{case.name}.hex").write_text(text)
        if measurement.accepted:
            result = measurement.search
            print(f"{case.name:18s} records {len(result.records):2d}  components "
                  f"{result.components:2d}  threshold {result.threshold}")
        else:
            print(f"{case.name:18s} arm refused")
    print(f"wrote {len(CASES)} cases to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
