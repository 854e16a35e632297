#!/usr/bin/env python3
"""Random level blocks and their model bits for the estimator testbench"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mdu_model  # noqa: E402


def random_levels(generator, style):
    """64 levels in scan order, dense near the start like quantized blocks."""
    levels = [0] * 64
    if style == "empty":
        return levels
    if style == "single":
        levels[generator.randrange(64)] = generator.choice((-1, 1)) * generator.randint(1, 2047)
        return levels
    if style == "full":
        return [generator.choice((-1, 1)) * generator.randint(1, 40) for _ in range(64)]
    if style in ("positive", "negative"):
        sign = 1 if style == "positive" else -1
        return [sign * level for level in random_levels(generator, "natural")]
    count = generator.randint(1, 20)
    for _ in range(count):
        position = min(63, int(generator.expovariate(1.0 / (6 if style == "natural" else 20))))
        if style == "large":
            magnitude = generator.randint(1, 2047)
        else:
            magnitude = min(2047, int(generator.expovariate(0.35)) + 1)
        levels[position] = generator.choice((-1, 1)) * magnitude
    return levels


def main():
    out_path = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 2000
    generator = random.Random(20240611)
    styles = ("natural", "natural", "spread", "large", "single", "full", "empty", "positive", "negative")
    pairs = 0
    negative = 0
    escapes = [0, 0]
    with open(out_path, "w") as out:
        for number in range(count):
            intra = generator.randint(0, 1)
            block = generator.randrange(6)
            levels = random_levels(generator, styles[number % len(styles)])
            table_set = 2 if block >= 4 else (0 if intra else 1)
            bits = mdu_model.block_bits(levels, table_set)
            nonzero = [position for position, level in enumerate(levels) if level]
            coded = 1 if nonzero else 0
            last = nonzero[-1] if nonzero else 0
            pairs += len(nonzero)

            # Count the signs, since each sign has its own code length
            for _, level, _, _, escape in mdu_model.block_trace(levels, table_set):
                negative += level < 0
                escapes[level < 0] += escape

            # Record, most significant first: last, coded, bits, block, intra, 64 levels
            word = last
            word = (word << 1) | coded
            word = (word << 12) | bits
            word = (word << 3) | block
            word = (word << 1) | intra
            for level in reversed(levels):
                word = (word << 12) | (level & 0xFFF)
            out.write("%0200x\n" % word)
    print("gen_vlc_est: %d blocks, %d pairs (%d negative, escapes %d positive and %d negative) written to %s"
          % (count, pairs, negative, escapes[0], escapes[1], out_path))


if __name__ == "__main__":
    main()
