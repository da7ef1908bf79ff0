#!/usr/bin/env python3
# ============================================================================
# fft_cases.py : stimulus and expected results of the FFT testbench
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from zlbp_model import fft_dif  # noqa: E402

LATENCY = 1063
FRAME = 1024
RESET_CYCLES = 4


def clip(value):
    return max(-32768, min(32767, value))


def tone(frequency):
    angle = 2.0 * math.pi * frequency / FRAME
    return [(clip(round(32767 * math.cos(angle * n))), clip(round(32767 * math.sin(angle * n))))
            for n in range(FRAME)]


def frame(kind, rng):
    if kind == "random":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(FRAME)]
    if kind == "full_scale":
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(FRAME)]
    if kind == "most_negative":
        return [(-32768, -32768)] * FRAME
    if kind == "corners":
        corners = [(-32768, 32767), (32767, -32768), (-32768, -32768), (32767, 32767)]
        return [corners[(n // 3) % 4] if n % 5 else (-32768, 0) for n in range(FRAME)]
    if kind == "alternating":
        return [(-32768, -32768) if n % 2 else (32767, 32767) for n in range(FRAME)]
    if kind == "small":
        return [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(FRAME)]
    if kind.startswith("tone_"):
        return tone(float(kind[5:]))
    raise ValueError(kind)


# Each entry is (idle cycles before the frame, frame kind)
FIXED_PLAN = [
    (5, "random"), (0, "full_scale"), (0, "most_negative"), (1, "corners"), (7, "tone_37"),
    (300, "tone_511.5"), (0, "alternating"), (1, "random"), (7, "tone_0"), (0, "small"),
    (300, "full_scale"), (2, "random"), (0, "tone_3.25"),
]


def random_plan(rng):
    kinds = ["random", "full_scale", "corners", "small", "tone_%d" % rng.randint(0, 1023)]
    gaps = [0, 0, 1, 2, 7, 300, rng.randint(0, 2000)]
    return [(rng.choice(gaps), rng.choice(kinds)) for _ in range(10)]


def build(seed, reset_at, reset_before):
    rng = random.Random(seed)
    plan = FIXED_PLAN if seed == 1 else random_plan(rng)
    cycles = []
    frames = []

    def idle(count):
        for _ in range(count):
            cycles.append([0, 0, rng.randint(0, 1023), rng.randint(0, 7),
                           rng.randint(-32768, 32767), rng.randint(-32768, 32767)])

    idle(RESET_CYCLES)
    for number, (gap, kind) in enumerate(plan):
        idle(gap)
        samples = frame(kind, rng)
        frames.append((len(cycles), number % 5, samples))
        for n, (i, q) in enumerate(samples):
            cycles.append([0, 1, n, number % 5, i, q])
    idle(LATENCY + FRAME + 16)

    for cycle in range(RESET_CYCLES):
        cycles[cycle][0] = 1

    if reset_before is not None:
        reset_at = frames[reset_before][0] - RESET_CYCLES

    expected = []
    for start, slot, samples in frames:
        real, imag = fft_dif([i for i, _ in samples], [q for _, q in samples])
        for index in range(FRAME):
            expected.append((start + LATENCY + index, index, slot, int(real[index]), int(imag[index])))

    # A reset in mid-traffic ends the results of every frame in flight from
    # the cycle after it is asserted, and the rest of a frame that it cuts is
    # sent as it would be by a source that does not stop.
    if reset_at is not None:
        for cycle in range(reset_at, reset_at + RESET_CYCLES):
            cycles[cycle][0] = 1
        kept = []
        for start, slot, samples in frames:
            if start >= reset_at + RESET_CYCLES:
                kept.append(start)
        expected = [entry for entry in expected
                    if entry[0] <= reset_at or entry[0] - entry[1] - LATENCY in kept]

    expected.sort()
    return cycles, expected


def main():
    parser = argparse.ArgumentParser(description="Write FFT testbench stimulus and expected results.")
    parser.add_argument("--seed", type=int, default=1, help="1 runs the fixed frame list, others draw one")
    parser.add_argument("--reset-at", type=int, default=None, help="cycle of a reset in mid-traffic")
    parser.add_argument("--reset-before", type=int, default=None,
                        help="number of a frame that starts in the first cycle after a reset")
    parser.add_argument("--out", default=".", help="folder for stimulus.txt and expected.txt")
    arguments = parser.parse_args()

    cycles, expected = build(arguments.seed, arguments.reset_at, arguments.reset_before)
    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as handle:
        for reset, valid, pos, slot, i, q in cycles:
            handle.write("%d %d %d %d %d %d\n" % (reset, valid, pos, slot, i & 0xffff, q & 0xffff))
    with open(os.path.join(arguments.out, "expected.txt"), "w") as handle:
        for cycle, index, slot, i, q in expected:
            handle.write("%d %d %d %d %d\n" % (cycle, index, slot, i & 0xffff, q & 0xffff))
    print("%d cycles, %d results" % (len(cycles), len(expected)))


if __name__ == "__main__":
    main()
