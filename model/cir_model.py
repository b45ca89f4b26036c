# Phalaborwa-CIR reference model

from dataclasses import dataclass, field

I16_MIN = -32768
I16_MAX = 32767
SAMPLE_MIN = -512
SAMPLE_MAX = 511
TEMPLATE_TAPS = 8
GROUP_TAPS = 8
MAX_COMPONENTS = 16
NOISE_LENGTHS = (16, 32, 64, 128, 256)
ZERO = (0, 0)


@dataclass
class Settings:
    symbol_taps: int = 508
    symbol_count: int = 1
    preshift: int = 0
    window_start: int = 0
    window_taps: int = 256
    noise_taps: int = 64
    threshold_factor: int = 64


@dataclass
class Iteration:
    crossing: int
    peak: int
    start: int
    phase: int
    amplitude: tuple
    scan_group: int
    amplitude_saturated: bool = False
    subtract_saturations: int = 0

    @property
    def delay(self):
        return 8 * self.peak + self.phase


@dataclass
class SearchResult:
    threshold: int
    crossing: int
    peak: int
    iterations: list = field(default_factory=list)
    residual: list = field(default_factory=list)
    records: list = field(default_factory=list)

    @property
    def first_path_valid(self):
        return self.crossing is not None

    @property
    def components(self):
        return len(self.iterations)


# Arithmetic

def sat16(value):
    return max(I16_MIN, min(I16_MAX, value))


def clamp_sample(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def preshift(sample, shift):
    if shift == 0:
        return sample
    quotient = sample >> shift
    remainder = sample - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def magnitude(tap):
    first, second = abs(tap[0]), abs(tap[1])
    return max(first, second) + (min(first, second) >> 1)


# Arm check

def arm_accepted(settings):
    symbol_taps = settings.symbol_taps
    return (symbol_taps % 4 == 0 and 64 <= symbol_taps <= 508
            and 1 <= settings.symbol_count <= 1024
            and 0 <= settings.preshift <= 7
            and settings.window_start % 4 == 0
            and 0 <= settings.window_start < symbol_taps
            and settings.window_taps % 8 == 0
            and 64 <= settings.window_taps <= 512
            and settings.noise_taps in NOISE_LENGTHS
            and settings.window_taps + settings.noise_taps <= symbol_taps)


# Input stream

class NoiseSource:
    def __init__(self, seed, amplitude):
        self.state = seed & 0xFFFFFFFF
        self.amplitude = amplitude

    def draw(self):
        if self.amplitude == 0:
            return 0
        self.state = (self.state * 1664525 + 1013904223) & 0xFFFFFFFF
        return ((self.state >> 16) % (2 * self.amplitude + 1)) - self.amplitude


def input_samples(signal, settings, seed, amplitude):
    # Beat order equals tap order within a symbol, I drawn before Q
    noise = NoiseSource(seed, amplitude)
    for symbol in range(settings.symbol_count):
        for tap in range(settings.symbol_taps):
            sample_i = clamp_sample(signal[tap][0] + noise.draw())
            sample_q = clamp_sample(signal[tap][1] + noise.draw())
            yield symbol, tap, sample_i, sample_q


def accumulate(signal, settings, seed, amplitude, shift=preshift, events=None):
    cir = [ZERO] * settings.symbol_taps
    saturated = False
    for symbol, tap, sample_i, sample_q in input_samples(signal, settings, seed, amplitude):
        value_i = shift(sample_i, settings.preshift)
        value_q = shift(sample_q, settings.preshift)
        if symbol == 0:
            cir[tap] = (value_i, value_q)
            continue
        sums = (cir[tap][0] + value_i, cir[tap][1] + value_q)
        cir[tap] = (sat16(sums[0]), sat16(sums[1]))
        saturated = saturated or cir[tap] != sums

        # Note each saturating addition by symbol, tap and part
        if events is not None:
            for part, total, kept in zip("IQ", sums, cir[tap]):
                if total != kept:
                    events.append((symbol, tap, part))
    return cir, saturated


def saturated_lanes(signal, settings, seed, amplitude):
    events = []
    accumulate(signal, settings, seed, amplitude, events=events)
    return {(tap % 4, part) for _, tap, part in events}


# Noise floor and window

def noise_taps(settings):
    length = settings.symbol_taps
    start = settings.window_start - settings.noise_taps
    return [(start + i) % length for i in range(settings.noise_taps)]


def compute_threshold(cir, settings):
    total = sum(magnitude(cir[tap]) for tap in noise_taps(settings))
    mean = total >> (settings.noise_taps.bit_length() - 1)
    return (mean * settings.threshold_factor) >> 4


def copy_window(cir, settings):
    length = settings.symbol_taps
    return [cir[(settings.window_start + i) % length] for i in range(settings.window_taps)]


# Leading-edge scan

def read(residual, index):
    if 0 <= index < len(residual):
        return residual[index]
    return ZERO


def find_crossing(residual, threshold, start=0, two_tap=False):
    for index in range(start, len(residual)):
        if magnitude(residual[index]) <= threshold:
            continue
        if not two_tap or magnitude(read(residual, index + 1)) > threshold:
            return index
    return None


def find_peak(residual, crossing):
    peak = crossing
    for index in range(crossing + 1, crossing + GROUP_TAPS):
        if magnitude(read(residual, index)) > magnitude(read(residual, peak)):
            peak = index
    return peak


def rescan_start(crossing, start):
    return max(0, min(crossing, start) - 1) // GROUP_TAPS


# Template fit and subtraction

def fit(residual, peak, template, gains):
    start = peak - 3
    taps = [read(residual, start + k) for k in range(TEMPLATE_TAPS)]
    correlations = []
    for coefficients in template:
        correlation_i = sum(h * tap[0] for h, tap in zip(coefficients, taps))
        correlation_q = sum(h * tap[1] for h, tap in zip(coefficients, taps))
        correlations.append((correlation_i, correlation_q))

    # Pick the smallest phase among equal magnitudes
    magnitudes = [magnitude(c) for c in correlations]
    phase = magnitudes.index(max(magnitudes))

    gain = gains[phase]
    raw = [(c * gain + (1 << 16)) >> 17 for c in correlations[phase]]
    amplitude = (sat16(raw[0]), sat16(raw[1]))
    return start, phase, amplitude, amplitude != tuple(raw)


def subtract(residual, start, coefficients, amplitude):
    saturations = 0
    for k, h in enumerate(coefficients):
        index = start + k
        if not 0 <= index < len(residual):
            continue
        differences = [r - ((a * h + 64) >> 7) for r, a in zip(residual[index], amplitude)]
        residual[index] = (sat16(differences[0]), sat16(differences[1]))
        saturations += sum(1 for d, r in zip(differences, residual[index]) if d != r)
    return saturations


# Search loop

def search(cir, settings, template, gains, two_tap=False, rescan="full"):
    if rescan not in ("full", "group"):
        raise ValueError(f"unknown rescan mode {rescan}")
    threshold = compute_threshold(cir, settings)
    residual = copy_window(cir, settings)

    # Scan the copied window for the first path
    crossing = find_crossing(residual, threshold, 0, two_tap)
    result = SearchResult(threshold, crossing, None, residual=residual)
    if crossing is None:
        result.records = make_records(result, settings)
        return result

    scan_group = 0
    while True:
        # Fit and subtract around the local peak
        peak = find_peak(residual, crossing)
        if not result.iterations:
            result.peak = peak
        start, phase, amplitude, clipped = fit(residual, peak, template, gains)
        saturations = subtract(residual, start, template[phase], amplitude)
        result.iterations.append(Iteration(crossing, peak, start, phase, amplitude,
                                           scan_group, clipped, saturations))
        if len(result.iterations) == MAX_COMPONENTS:
            break

        # Rescan the whole window, or from the group the RTL starts at
        if rescan == "group":
            scan_group = rescan_start(crossing, start)
            crossing = find_crossing(residual, threshold, scan_group * GROUP_TAPS, two_tap)
            if crossing != find_crossing(residual, threshold, 0, two_tap):
                raise AssertionError(f"rescan from group {scan_group} misses a crossing")
        else:
            crossing = find_crossing(residual, threshold, 0, two_tap)
        if crossing is None:
            break

    result.records = make_records(result, settings)
    return result


# Report records

def first_path_record(threshold, window_start, crossing, peak, last):
    valid = crossing is not None
    record = (int(last) << 63) | (int(valid) << 61)
    record |= (threshold & 0xFFFFF) << 27
    record |= (window_start & 0x1FF) << 18
    if valid:
        record |= ((peak & 0x1FF) << 9) | (crossing & 0x1FF)
    return record


def component_record(index, delay, amplitude, last):
    record = (int(last) << 63) | (1 << 62) | (1 << 61)
    record |= (index & 0xF) << 44
    record |= (delay & 0xFFF) << 32
    record |= (amplitude[1] & 0xFFFF) << 16
    record |= amplitude[0] & 0xFFFF
    return record


def make_records(result, settings):
    count = len(result.iterations)
    records = [first_path_record(result.threshold, settings.window_start,
                                 result.crossing, result.peak, count == 0)]
    for index, iteration in enumerate(result.iterations):
        records.append(component_record(index, iteration.delay, iteration.amplitude,
                                        index == count - 1))
    return records


# Revisions

@dataclass(frozen=True)
class Revision:
    name: str
    two_tap: bool = False
    saturated_flag: bool = False


REVISIONS = {
    "base": Revision("base"),
    "eco1": Revision("eco1", two_tap=True),
    "eco2": Revision("eco2", saturated_flag=True),
}
BASE = REVISIONS["base"]


def get_revision(revision):
    if isinstance(revision, Revision):
        return revision
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    return REVISIONS[revision]


# Whole measurement

@dataclass
class Case:
    name: str
    settings: Settings
    seed: int
    noise_amplitude: int
    template: list
    gains: list
    signal: list


@dataclass
class Measurement:
    accepted: bool
    cir: list = None
    acc_saturated: bool = False
    search: SearchResult = None
    revision: Revision = BASE

    @property
    def sets_saturated(self):
        # STATUS bit 11 is reserved outside eco2 and reads 0
        return self.revision.saturated_flag and self.acc_saturated


def run_case(case, revision=BASE, rescan="full"):
    revision = get_revision(revision)
    if not arm_accepted(case.settings):
        return Measurement(False, revision=revision)
    cir, saturated = accumulate(case.signal, case.settings, case.seed, case.noise_amplitude)
    result = search(cir, case.settings, case.template, case.gains, revision.two_tap, rescan)
    return Measurement(True, cir, saturated, result, revision)


# Sticky STATUS.SATURATED across measurements

def saturated_after(flag, measurement, cleared=False):
    # A clear is taken as written before the arm. One that meets a saturating
    # addition leaves the flag set, as the measurement's own saturation does.
    if not measurement.revision.saturated_flag:
        return False
    return (flag and not cleared) or measurement.acc_saturated
