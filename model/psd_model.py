# ==============================================================================
#  psd_model.py    Bit-exact reference model of the detector
# ==============================================================================

import dataclasses

import numpy as np

STATES = 16
DIGITS = 4
SLOTS = 4
PHASE_BITS = 13
FREQUENCY_BITS = 12
GAIN_BITS = 9
METRIC_BITS = 10
HISTORY_BITS = 32
BRANCH_METRIC_MAX = 127
CANDIDATE_BOUND = 512
OUTPUT_WORD = 13
EQUALIZER_TAPS = 10
TARGET_TAPS = 5


# ==============================================================================
#  Integer operators
# ==============================================================================

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, int(value)))


def usat(value, bits):
    high = (1 << bits) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, 0, high)
    return max(0, min(high, int(value)))


def mod(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    low_bits = value & ((1 << bits) - 1)
    return low_bits - ((low_bits >> (bits - 1)) << bits)


def symbol(bit):
    return 2 * bit - 1


class MetricBoundError(Exception):
    pass


# ==============================================================================
#  Configuration
# ==============================================================================

@dataclasses.dataclass(frozen=True)
class Config:
    equalizer: tuple = (16, 0, 0, 0, 0, 0, 0, 0, 0, 0)
    target: tuple = (32, 0, 0, 0, 0)
    start_phase: int = 0
    start_frequency: int = 0
    start_gain: int = 128
    phase_shift: int = 3
    frequency_shift: int = 0
    gain_shift: int = 4

    def registers(self):
        """Register values by offset, as written on APB."""
        def pack(values):
            word = 0
            for index, value in enumerate(values):
                word |= mod(value, 8) << (8 * index)
            return word

        return {
            0x010: self.phase_shift | (self.frequency_shift << 4) | (self.gain_shift << 8),
            0x014: mod(self.start_phase, PHASE_BITS),
            0x018: mod(self.start_frequency, FREQUENCY_BITS),
            0x01C: mod(self.start_gain, GAIN_BITS),
            0x020: pack(self.equalizer[0:4]),
            0x024: pack(self.equalizer[4:8]),
            0x028: pack(self.equalizer[8:10]),
            0x030: pack(self.target[0:4]),
            0x034: pack(self.target[4:5]),
        }

    @classmethod
    def from_registers(cls, registers):
        def unpack(word, count):
            return tuple(signed(word >> (8 * index), 8) for index in range(count))

        loop = registers[0x010]
        return cls(
            equalizer=unpack(registers[0x020], 4) + unpack(registers[0x024], 4)
            + unpack(registers[0x028], 2),
            target=unpack(registers[0x030], 4) + unpack(registers[0x034], 1),
            start_phase=signed(registers[0x014], PHASE_BITS),
            start_frequency=signed(registers[0x018], FREQUENCY_BITS),
            start_gain=mod(registers[0x01C], GAIN_BITS),
            phase_shift=loop & 15,
            frequency_shift=(loop >> 4) & 15,
            gain_shift=(loop >> 8) & 15,
        )


RESET_CONFIG = Config()


# ==============================================================================
#  Equalizer and expected values
# ==============================================================================

def equalize(samples, taps):
    samples = np.asarray(samples, dtype=np.int64)
    products = np.convolve(samples, np.asarray(taps, dtype=np.int64))[: len(samples)]
    return sat(products >> 4, 8)


def path_bits(state, digit):
    """Bits b(2j-4) to b(2j+1) of the branch from state with digit."""
    older = state >> 2
    newer = state & 3
    return [older & 1, older >> 1, newer & 1, newer >> 1, digit & 1, digit >> 1]


def expected_pair(target, state, digit):
    bits = path_bits(state, digit)
    first = sum(target[i] * symbol(bits[4 - i]) for i in range(TARGET_TAPS))
    second = sum(target[i] * symbol(bits[5 - i]) for i in range(TARGET_TAPS))
    return sat(first, 8), sat(second, 8)


def expected_values(target):
    first = np.zeros((STATES, DIGITS), dtype=np.int64)
    second = np.zeros((STATES, DIGITS), dtype=np.int64)
    for state in range(STATES):
        for digit in range(DIGITS):
            first[state, digit], second[state, digit] = expected_pair(target, state, digit)
    return first, second


# ==============================================================================
#  Interpolation, gain and branch values
# ==============================================================================

def phase_split(phase):
    return phase >> 12, (phase >> 7) & 31


def farrow(previous, current, following, later, fraction):
    k1 = following - previous
    k2 = 2 * previous - 5 * current + 4 * following - later
    k3 = 3 * current - 3 * following + later - previous
    v2 = k2 + ((k3 * fraction) >> 5)
    v1 = k1 + ((v2 * fraction) >> 5)
    v0 = (v1 * fraction) >> 5
    return sat((2 * current + v0 + 1) >> 1, 8)


def interpolate(equalized, sample_index, phase):
    """Interpolant y(n) at the phase, from a sequence that reads as zero outside."""
    integer, fraction = phase_split(phase)
    base = sample_index + integer

    def read(index):
        return int(equalized[index]) if 0 <= index < len(equalized) else 0

    return farrow(read(base - 1), read(base), read(base + 1), read(base + 2), fraction)


def apply_gain(interpolant, gain):
    return sat((interpolant * gain) >> 7, 8)


def branch_values(first, second, expected_first, expected_second):
    error_first = first - expected_first
    error_second = second - expected_second
    squares = (error_first * error_first + error_second * error_second) >> 4
    if isinstance(squares, np.ndarray):
        metric = np.minimum(squares, BRANCH_METRIC_MAX)
    else:
        metric = min(BRANCH_METRIC_MAX, squares)
    timing = sat((second * expected_first - first * expected_second) >> 2, 10)
    gain = sat((error_first * expected_first + error_second * expected_second) >> 6, 8)
    return metric, timing, gain


# ==============================================================================
#  Compare-select and survivor update
# ==============================================================================

def check_candidate_bound(candidates):
    """Raise when two candidates of a state differ by 512 or more (unwrapped metrics)."""
    candidates = np.asarray(candidates, dtype=np.int64)
    spread = candidates.max(axis=-1) - candidates.min(axis=-1)
    if np.any(spread >= CANDIDATE_BOUND):
        raise MetricBoundError(f"candidate spread {int(spread.max())} reaches {CANDIDATE_BOUND}")


def select_slot(candidates):
    """Winning slot of each row of 10-bit candidates, ties to the lowest slot.

    A slot wins when it is better than every lower slot and not worse than any
    higher one, where slot b is better than slot a when signed_10(b - a) < 0.
    """
    candidates = np.atleast_2d(np.asarray(candidates, dtype=np.int64))
    slots = candidates.shape[-1]
    better = signed(candidates[..., :, None] - candidates[..., None, :], METRIC_BITS) < 0
    lower = np.tril(np.ones((slots, slots), dtype=bool), -1)
    beats_lower = np.all(better | ~lower, axis=-1)
    beaten_by_higher = np.any(better & lower, axis=-2)
    wins = beats_lower & ~beaten_by_higher
    if np.any(wins.sum(axis=-1) != 1):
        raise MetricBoundError("no single winner under the modulo order")
    return np.argmax(wins, axis=-1)


def best_state(path_metrics):
    """Lowest 10-bit path metric under the modulo order, ties to the lowest state."""
    return int(select_slot(np.asarray(path_metrics)[None, :])[0])


@dataclasses.dataclass
class Survivor:
    metric: int = 0
    phase: int = 0
    frequency: int = 0
    gain: int = 0
    history: int = 0


def update_survivor(predecessor, metric, timing, gain_error, digit, config):
    return Survivor(
        metric=mod(predecessor.metric + metric, METRIC_BITS),
        phase=sat(predecessor.phase + (predecessor.frequency >> 4)
                  + (timing >> config.phase_shift), PHASE_BITS),
        frequency=sat(predecessor.frequency + (timing >> config.frequency_shift),
                      FREQUENCY_BITS),
        gain=usat(predecessor.gain - (gain_error >> config.gain_shift), GAIN_BITS),
        history=mod(predecessor.history * 4 + digit, HISTORY_BITS),
    )


def history_word(history, index):
    return (history >> (2 * index)) & 3


def predecessor(state, slot):
    return 4 * slot + (state >> 2)


PREDECESSORS = np.array([[predecessor(q, a) for a in range(SLOTS)] for q in range(STATES)])
STATE_DIGITS = np.arange(STATES) & 3


# ==============================================================================
#  Sector model
# ==============================================================================

@dataclasses.dataclass(frozen=True)
class ReadPoints:
    """Pair lag of each survivor read: pair j reads the survivor after pair j - lag."""
    phase: int = 7
    gain: int = 4


@dataclasses.dataclass
class SectorTrace:
    first_pair: int
    corrected: np.ndarray        # [pair, state, sample]
    branches: np.ndarray         # [pair, state, digit, (bm, et, eg)]
    survivors: np.ndarray        # [pair, state, (pm, tau, theta, g, hist)] after the update
    winners: np.ndarray          # [pair, state]
    best: np.ndarray             # [pair] best state after the update
    words: list                  # (bits, sample0, sample1) of pairs first_pair onwards

    def survivor(self, pair, state):
        """Survivor of a state after a pair, or the start values before the first pair."""
        if pair < self.first_pair:
            return None
        return Survivor(*(int(v) for v in self.survivors[pair - self.first_pair, state]))

    def offpath_pairs(self, count):
        """Pairs among the first count where the best state leaves the decided path."""
        digits = [bits for bits, _, _ in self.words[:count]]
        offpath = 0
        for index in range(1, len(digits)):
            if int(self.best[index]) != 4 * digits[index - 1] + digits[index]:
                offpath += 1
        return offpath


def run_sector(equalized, first_pair, config, pair_count, read_points=ReadPoints()):
    """Run the trellis of one sector from its first pair over pair_count pairs."""
    equalized = np.asarray(equalized, dtype=np.int64)
    margin = 8
    padded = np.zeros(len(equalized) + 2 * margin + 2 * (first_pair + pair_count + 2),
                      dtype=np.int64)
    padded[margin: margin + len(equalized)] = equalized
    expected_first, expected_second = expected_values(config.target)

    metric = np.zeros(STATES, dtype=np.int64)
    unwrapped = np.zeros(STATES, dtype=np.int64)
    phase = np.full(STATES, config.start_phase, dtype=np.int64)
    frequency = np.full(STATES, config.start_frequency, dtype=np.int64)
    gain = np.full(STATES, config.start_gain, dtype=np.int64)
    history = np.zeros(STATES, dtype=np.int64)

    phases = []
    gains = []
    corrected = np.zeros((pair_count, STATES, 2), dtype=np.int64)
    branches = np.zeros((pair_count, STATES, DIGITS, 3), dtype=np.int64)
    survivors = np.zeros((pair_count, STATES, 5), dtype=np.int64)
    winners = np.zeros((pair_count, STATES), dtype=np.int64)
    best = np.zeros(pair_count, dtype=np.int64)
    words = []

    for index in range(pair_count):
        pair = first_pair + index

        # survivor reads
        phase_index = index - read_points.phase
        gain_index = index - read_points.gain
        phase_read = phases[phase_index] if phase_index >= 0 else \
            np.full(STATES, config.start_phase, dtype=np.int64)
        gain_read = gains[gain_index] if gain_index >= 0 else \
            np.full(STATES, config.start_gain, dtype=np.int64)

        # interpolation and gain
        integer, fraction = phase_split(phase_read)
        for sample in range(2):
            base = 2 * pair + sample + integer + margin
            interpolant = farrow(padded[base - 1], padded[base], padded[base + 1],
                                 padded[base + 2], fraction)
            corrected[index, :, sample] = apply_gain(interpolant, gain_read)

        # branch values of every state and digit
        first = corrected[index, :, 0][:, None]
        second = corrected[index, :, 1][:, None]
        bm, et, eg = branch_values(first, second, expected_first, expected_second)
        branches[index, :, :, 0] = bm
        branches[index, :, :, 1] = et
        branches[index, :, :, 2] = eg

        # compare-select
        slot_metric = bm[PREDECESSORS, STATE_DIGITS[:, None]]
        check_candidate_bound(unwrapped[PREDECESSORS] + slot_metric)
        candidates = mod(metric[PREDECESSORS] + slot_metric, METRIC_BITS)
        winner = select_slot(candidates)
        source = PREDECESSORS[np.arange(STATES), winner]
        timing = et[source, STATE_DIGITS]
        gain_error = eg[source, STATE_DIGITS]

        # survivor update
        new_metric = candidates[np.arange(STATES), winner]
        unwrapped = unwrapped[source] + slot_metric[np.arange(STATES), winner]
        new_phase = sat(phase[source] + (frequency[source] >> 4)
                        + (timing >> config.phase_shift), PHASE_BITS)
        new_frequency = sat(frequency[source] + (timing >> config.frequency_shift),
                            FREQUENCY_BITS)
        new_gain = usat(gain[source] - (gain_error >> config.gain_shift), GAIN_BITS)
        new_history = mod(history[source] * 4 + STATE_DIGITS, HISTORY_BITS)
        metric, phase, frequency, gain, history = (new_metric, new_phase, new_frequency,
                                                   new_gain, new_history)
        unwrapped -= unwrapped.min()
        phases.append(phase)
        gains.append(gain)
        survivors[index] = np.stack([metric, phase, frequency, gain, history], axis=1)
        winners[index] = winner

        # best state and output word
        check_candidate_bound(unwrapped[None, :])
        best[index] = best_state(metric)
        if index >= OUTPUT_WORD:
            path = int(history[best[index]])
            source_state = 4 * history_word(path, 15) + history_word(path, 14)
            samples = corrected[index - OUTPUT_WORD, source_state]
            words.append((history_word(path, OUTPUT_WORD), int(samples[0]), int(samples[1])))

    return SectorTrace(first_pair, corrected, branches, survivors, winners, best, words)


def sector_words(equalized, first_pair, config, word_count, read_points=ReadPoints()):
    """Output words of pairs first_pair to first_pair + word_count - 1."""
    trace = run_sector(equalized, first_pair, config, word_count + OUTPUT_WORD, read_points)
    return trace.words, trace
