# ==============================================================================
#  test_loop_delay.py    Pins-to-update delay of the survivor loops
# ==============================================================================

# Pair j is at the west pins in cycle 0 and pair j + k in cycle k. The delay of
# a correction is the cycle in which the survivor update of pair j lands less
# the cycle in which a sample that pair j interpolates was at the pins. It is
# counted from the oldest and from the newest sample read, at the least and
# the most advanced phase, against the limit of 12 cycles.

import pathlib
import re
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import psd_model as model  # noqa: E402

LIMIT_CYCLES = 12
WINDOW = range(-1, 3)    # p(-1) to p(2) around m = n + i
PAIR = 100               # any pair away from the sector's start


def pipeline_cycles():
    """Cycle of each stage in the specification's pipeline table."""
    text = (ROOT / "doc" / "specification.rst").read_text()
    table = text[text.index("Pipeline of pair j"):]
    table = table[:table.index("\n\n", table.index("=====  =======", table.index("Cycle  Stage") + 1) + 1)]
    cycles = {}
    for line in table.splitlines():
        match = re.match(r"\s+(\d+)\s+(\S+)\s", line)
        if match and match.group(2) != "--":
            cycles[match.group(2)] = int(match.group(1))
    return cycles


def update_cycle():
    return pipeline_cycles()["A"]


def phase_extremes():
    low = -(1 << (model.PHASE_BITS - 1))
    high = (1 << (model.PHASE_BITS - 1)) - 1
    return {"least advanced": low, "most advanced": high}


def pairs_read(phase):
    """Offsets, from pair j, of the pairs whose samples pair j interpolates."""
    integer, _ = model.phase_split(phase)
    offsets = set()
    for sample in (2 * PAIR, 2 * PAIR + 1):
        for tap in WINDOW:
            offsets.add((sample + integer + tap) // 2 - PAIR)
    return offsets


def loop_delays():
    rows = []
    for name, phase in phase_extremes().items():
        offsets = pairs_read(phase)
        for count, offset in (("oldest", min(offsets)), ("newest", max(offsets))):
            rows.append((name, phase, count, offset, update_cycle() - offset))
    return rows


# ==============================================================================
#  Tests
# ==============================================================================

def test_update_cycle_matches_read_points():
    # A read in stage S sees the registers as they stood at the end of cycle
    # S - 1, which hold the update of the pair that the read point names
    cycles = pipeline_cycles()
    read_points = model.ReadPoints()
    assert cycles["F1"] - 1 + read_points.phase == cycles["A"]
    assert cycles["G"] - 1 + read_points.gain == cycles["A"]


def test_window_spans_three_pairs():
    spans = {name: sorted(pairs_read(phase)) for name, phase in phase_extremes().items()}
    assert spans == {"least advanced": [-1, 0, 1], "most advanced": [-1, 0, 1]}


@pytest.mark.parametrize("name,phase,count,offset,delay", loop_delays(),
                         ids=[f"{row[0]}-{row[2]}".replace(" ", "_") for row in loop_delays()])
def test_loop_delay(name, phase, count, offset, delay):
    assert delay <= LIMIT_CYCLES, (
        f"{name} phase ({phase}): update in cycle {update_cycle()}, {count} sample read from pair "
        f"j{offset:+d}, {delay} cycles against {LIMIT_CYCLES}")


# ==============================================================================
#  Summary
# ==============================================================================

def main():
    print(f"update of pair j in cycle {update_cycle()}, read points: phase j-{model.ReadPoints().phase}, "
          f"gain j-{model.ReadPoints().gain}")
    print(f"{'phase':16s} {'tau':>6s} {'sample':7s} {'pair':>5s} {'cycles':>6s}")
    worst = 0
    for name, phase, count, offset, delay in loop_delays():
        print(f"{name:16s} {phase:6d} {count:7s} {'j' + format(offset, '+d'):>5s} {delay:6d}")
        worst = max(worst, delay)
    verdict = "PASS" if worst <= LIMIT_CYCLES else "FAIL"
    print(f"{verdict}: pins-to-update delay of the survivor loops at most {worst} cycles, limit {LIMIT_CYCLES}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
