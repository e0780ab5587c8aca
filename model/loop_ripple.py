#!/usr/bin/env python3
"""Clock-recovery loop on the OPU3 cadence, blocks delivered as the lanes do: python3 model/loop_ripple.py"""

import math

import ydm_model as ydm

CYCLES_PER_FRAME = 3225.3
ENTITIES_PER_FRAME = 475.605
WORD_BITS = 128
ENTITY_WORDS = 2
# The RTL sends every block's first 66b block 13 cycles after the edge that
# accepts its last word
LATENCY = 13
GROUP_CYCLES = 8
SETTLE_FRAMES = 40
FRAMES = 100


def run(ppm):
    loop = ydm.ClockRecovery(filter_shift=4, gain_shift=15)
    entities = ENTITIES_PER_FRAME * (1 + ppm * 1e-6)

    # Accept edges of the words, and the frame starts
    words = []
    starts = []
    for frame in range(SETTLE_FRAMES + FRAMES + 2):
        first = math.floor(frame * CYCLES_PER_FRAME)
        cycles = math.floor((frame + 1) * CYCLES_PER_FRAME) - first
        count = ENTITY_WORDS * (math.floor((frame + 1) * entities) - math.floor(frame * entities))
        frame_words = [first + (word * cycles) // count for word in range(count)]
        starts.append(frame_words[0])
        words.extend(frame_words)

    # Each 1027b block leaves as two 66b blocks a cycle for eight cycles
    lanes = {}
    for index, edge in enumerate(words):
        if (index + 1) * WORD_BITS // ydm.BLOCK_1027_BITS > index * WORD_BITS // ydm.BLOCK_1027_BITS:
            for step in range(GROUP_CYCLES):
                lanes[edge + LATENCY + step] = 0b0011 if step % 2 == 0 else 0b1100

    # frame_start is high in the cycle after the accept edge
    frame_start = set(starts)
    history = []
    for cycle in range(starts[-1] + 1):
        if loop.cycle(lanes.get(cycle, 0), cycle in frame_start):
            history.append((loop.frame_error, loop.freq_word))
    return loop, history[SETTLE_FRAMES:SETTLE_FRAMES + FRAMES]


for ppm in (0, 20):
    loop, history = run(ppm)
    errors = [error for error, _ in history]
    offsets = [word - loop.center for _, word in history]
    moves = [abs(after - before) for before, after in zip(offsets, offsets[1:])]
    print("%+d ppm, %d frames: freq_word - FREQ_CENTER mean %+.0f, range %+d to %+d, frame to frame %d to %d"
          % (ppm, len(history), sum(offsets) / len(offsets), min(offsets), max(offsets), min(moves), max(moves)))
    print("    frame_error (1/256 block): %s"
          % ", ".join("%+d x%d" % (value, errors.count(value)) for value in sorted(set(errors))))
