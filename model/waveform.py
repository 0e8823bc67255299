# ==============================================================================
#  waveform.py    Read-back waveform, equalizer and target design
# ==============================================================================

import dataclasses
import math

import numpy as np

# ==============================================================================
#  Figures of the reference
# ==============================================================================
# A New Timing Recovery Architecture for Fast Convergence, Section 4: normalized
# density, media jitter and clock jitter of the simulations.
PAPER_DENSITY = 2.5
PAPER_MEDIA_JITTER = 0.03
PAPER_CLOCK_JITTER = 0.005

# Same paper, Section 4.2: 5-tap target of the symbol-rate perpendicular system.
PAPER_TARGET = (1.0, 1.429, 1.097, 0.465, 0.099)

# Same paper, Section 2: seventh-order Butterworth low-pass at 1/(2T).
FILTER_ORDER = 7
FILTER_CUTOFF = 0.5

TARGET_SCALE = 26
ADC_BITS = 6
FINE_STEPS = 64
NOISE_STEPS = 8
RESPONSE_SPAN = (-24, 40)
BIT_WINDOW = 24


# ==============================================================================
#  Butterworth low-pass
# ==============================================================================

def butterworth_sections(order, cutoff, rate):
    """Second-order sections (b, a) of a digital Butterworth low-pass, unity DC gain.

    The analog prototype poles are prewarped and mapped by the bilinear transform,
    cutoff and rate in the same unit.
    """
    warped = 2.0 * rate * math.tan(math.pi * cutoff / rate)
    poles = [warped * np.exp(1j * math.pi * (2 * k + order + 1) / (2 * order))
             for k in range(order)]
    digital = [(1 + p / (2 * rate)) / (1 - p / (2 * rate)) for p in poles]

    sections = []
    for pole in digital:
        if pole.imag > 1e-12:
            a = np.array([1.0, -2.0 * pole.real, abs(pole) ** 2])
            b = np.array([1.0, 2.0, 1.0]) * a.sum() / 4.0
            sections.append((b, a))
        elif abs(pole.imag) <= 1e-12:
            a = np.array([1.0, -pole.real, 0.0])
            b = np.array([1.0, 1.0, 0.0]) * (1.0 - pole.real) / 2.0
            sections.append((b, a))
    return sections


def filter_sections(sections, signal):
    output = np.asarray(signal, dtype=float)
    for b, a in sections:
        result = np.empty_like(output)
        state1 = 0.0
        state2 = 0.0
        b0, b1, b2 = b
        a1, a2 = a[1], a[2]
        for index, value in enumerate(output.tolist()):
            filtered = b0 * value + state1
            state1 = b1 * value - a1 * filtered + state2
            state2 = b2 * value - a2 * filtered
            result[index] = filtered
        output = result
    return output


# ==============================================================================
#  Transition responses
# ==============================================================================

def transition_response(recording, density, time):
    """Transition response at times in bit periods, PW50 = density bit periods."""
    if recording == "perpendicular":
        scale = 2.0 * math.sqrt(math.log(2.0)) / density
        return np.array([math.erf(scale * t) for t in np.ravel(time)]).reshape(np.shape(time))
    if recording == "longitudinal":
        return 1.0 / (1.0 + (2.0 * np.asarray(time) / density) ** 2)
    raise ValueError(f"unknown recording {recording}")


@dataclasses.dataclass(frozen=True)
class ResponseTable:
    start: float
    step: float
    values: np.ndarray
    settled: bool

    def __call__(self, time):
        position = (np.asarray(time) - self.start) / self.step
        position = np.clip(position, 0.0, len(self.values) - 1.000001)
        index = np.floor(position).astype(np.int64)
        weight = position - index
        return self.values[index] * (1.0 - weight) + self.values[index + 1] * weight


def filtered_response(recording, density):
    """Transition response after the low-pass, on a fine grid.

    A perpendicular response is tabulated as 1 + erf, which starts at zero and
    settles at two, so that the filter can start from rest.
    """
    step = 1.0 / FINE_STEPS
    time = np.arange(RESPONSE_SPAN[0], RESPONSE_SPAN[1], step)
    response = transition_response(recording, density, time)
    if recording == "perpendicular":
        response = response + 1.0
    sections = butterworth_sections(FILTER_ORDER, FILTER_CUTOFF, FINE_STEPS)
    return ResponseTable(RESPONSE_SPAN[0], step, filter_sections(sections, response),
                         recording == "perpendicular")


# ==============================================================================
#  Read-back waveform
# ==============================================================================

@dataclasses.dataclass(frozen=True)
class Channel:
    recording: str = "perpendicular"
    density: float = PAPER_DENSITY
    media_jitter: float = PAPER_MEDIA_JITTER
    clock_jitter: float = PAPER_CLOCK_JITTER
    snr_db: float = 24.0
    phase: float = 0.0
    frequency: float = 0.0
    amplitude: float = 1.0
    full_scale: float = 2.5
    coarse_loop: float = 512.0


_TABLES = {}


def response_table(recording, density):
    key = (recording, density)
    if key not in _TABLES:
        _TABLES[key] = filtered_response(recording, density)
    return _TABLES[key]


def read_back(bits, channel, rng, sample_count):
    """Filtered read-back signal at the sampling instants, before the ADC.

    Bit k is written at k T and sample n is taken at (n (1 + frequency) + phase) T.
    Bits before the first one repeat it, so the sequence starts without transitions.
    The conventional timing loop outside the detector follows the clock jitter
    with a first-order loop of coarse_loop bit periods (zero for none), so that
    only the residual walk reaches the samples.
    """
    bits = np.asarray(bits, dtype=np.int64)
    symbols = 2 * bits - 1
    count = len(symbols)
    transitions = np.diff(np.concatenate([symbols[:1], symbols]))

    # media jitter on transitions, clock jitter as a random walk
    media = rng.normal(0.0, 1.0, count) * channel.media_jitter * np.sqrt(np.abs(transitions) / 2)
    media = np.clip(media, -0.5, 0.5)
    walk = np.cumsum(rng.normal(0.0, channel.clock_jitter, count))
    if channel.coarse_loop:
        followed = 0.0
        residual = np.empty(count)
        for index, value in enumerate(walk.tolist()):
            residual[index] = value - followed
            followed += residual[index] / channel.coarse_loop
        walk = residual
    positions = np.arange(count) + media + walk

    times = np.arange(sample_count) * (1.0 + channel.frequency) + channel.phase
    table = response_table(channel.recording, channel.density)

    # transitions near each sample
    centre = np.rint(times).astype(np.int64)
    offsets = np.arange(-BIT_WINDOW, BIT_WINDOW + 1)
    index = np.clip(centre[:, None] + offsets[None, :], 0, count - 1)
    inside = (centre[:, None] + offsets[None, :] >= 0) & (centre[:, None] + offsets[None, :] < count)
    contribution = transitions[index] * table(times[:, None] - positions[index]) * inside
    signal = contribution.sum(axis=1)
    if table.settled:
        reference = np.clip(centre - BIT_WINDOW - 1, 0, count - 1)
        signal += 2.0 * symbols[reference]

    # additive white noise with power spectral density N0/2, sigma^2 = N0 / (2T)
    sigma = 10.0 ** (-channel.snr_db / 20.0)
    span = int(math.ceil(times[-1])) + 2 if sample_count else 2
    warmup = 64 * NOISE_STEPS
    white = rng.normal(0.0, sigma * math.sqrt(NOISE_STEPS), span * NOISE_STEPS + warmup)
    sections = butterworth_sections(FILTER_ORDER, FILTER_CUTOFF, NOISE_STEPS)
    noise = filter_sections(sections, white)[warmup:]
    noise_time = np.arange(len(noise)) / NOISE_STEPS
    signal += np.interp(times, noise_time, noise)

    return channel.amplitude * signal


def quantize(signal, full_scale, bits=ADC_BITS):
    """Two's complement ADC with saturation, full scale at +-full_scale."""
    levels = 1 << (bits - 1)
    codes = np.floor(np.asarray(signal) / full_scale * levels + 0.5)
    return np.clip(codes, -levels, levels - 1).astype(np.int64)


def adc_samples(bits, channel, rng, sample_count):
    return quantize(read_back(bits, channel, rng, sample_count), channel.full_scale)


# ==============================================================================
#  Target and equalizer design
# ==============================================================================

def design_target(scale=TARGET_SCALE, taps=PAPER_TARGET):
    return tuple(int(math.floor(scale * tap + 0.5)) for tap in taps)


def target_sequence(bits, target, delay):
    symbols = 2 * np.asarray(bits, dtype=np.int64) - 1
    desired = np.zeros(len(symbols), dtype=float)
    for tap, weight in enumerate(target):
        shift = delay + tap
        desired[shift:] += weight * symbols[: len(symbols) - shift]
    return desired


def design_equalizer(target, channel, seed=1, bit_count=8192, taps=10, delays=range(0, 10)):
    """Least-squares 8-bit equalizer (16 is a gain of one) and its bit delay.

    The training waveform has no phase or frequency offset, no clock jitter and
    unit amplitude, because the random walk of the clock jitter is left to the
    timing loops.
    """
    rng = np.random.default_rng(seed)
    design = dataclasses.replace(channel, phase=0.0, frequency=0.0, amplitude=1.0,
                                 clock_jitter=0.0)
    bits = rng.integers(0, 2, bit_count + 2 * BIT_WINDOW)
    samples = adc_samples(bits, design, rng, bit_count)
    bits = bits[:bit_count]

    rows = np.zeros((bit_count, taps))
    for tap in range(taps):
        rows[tap:, tap] = samples[: bit_count - tap]
    keep = slice(64, bit_count - 64)

    best = None
    for delay in delays:
        desired = target_sequence(bits, target, delay)
        solution, *_ = np.linalg.lstsq(rows[keep] / 16.0, desired[keep], rcond=None)
        error = np.mean((rows[keep] @ solution / 16.0 - desired[keep]) ** 2)
        if best is None or error < best[0]:
            best = (error, delay, solution)
    error, delay, solution = best
    coefficients = tuple(int(c) for c in np.clip(np.floor(solution + 0.5), -128, 127))
    return coefficients, delay
