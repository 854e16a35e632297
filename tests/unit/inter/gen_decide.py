#!/usr/bin/env python3
"""Random macroblock results and the expected decision for the decision testbench"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mdu_model  # noqa: E402

WORDS = 36


def block_results(generator, dense):
    """Six (coded, last, bits) estimator results."""
    results = []
    for _ in range(6):
        if generator.random() < (0.8 if dense else 0.3):
            results.append((1, generator.randrange(64), generator.randint(2, 4095 if dense else 200)))
        else:
            results.append((0, 0, 0))
    return results


def main():
    out_path = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 500
    generator = random.Random(7301)
    decided = {"intra": 0, "inter": 0, "tie": 0, "near": 0, "no_candidate": 0}
    with open(out_path, "w") as out:
        for number in range(count):
            pic_type = generator.choice((0, 1, 1, 2, 3))
            lambda_intra = generator.choice((0, 0x40, generator.randrange(0x10000)))
            lambda_inter = generator.choice((0, 0x40, generator.randrange(0x10000)))
            header = {"qp": generator.randrange(64), "pic_type": pic_type, "field_pic": generator.randint(0, 1),
                      "mb_x": generator.randrange(120), "mb_y": generator.randrange(68)}
            header["mb_addr"] = header["mb_y"] * 120 + header["mb_x"]
            header_word = (header["qp"] | (header["pic_type"] << 6) | (header["field_pic"] << 8)
                           | (header["mb_x"] << 9) | (header["mb_y"] << 16) | (header["mb_addr"] << 23))
            modes = [generator.randrange(5) for _ in range(4)]
            chroma = generator.randrange(4)
            mode_bits = generator.randint(4, 12) + mdu_model.ue_length(chroma)
            satd_intra = generator.randrange(1 << 20)
            inter_valid = 1 if pic_type != 0 and generator.random() < 0.85 else 0
            satd_inter = generator.randrange(1 << 20)
            # Take the whole 16-bit range at times, so that the top rate digit is used
            side_bits = generator.randint(1, 421) if generator.random() < 0.9 else generator.randrange(1 << 16)
            shape = generator.randrange(7)
            intra_blocks = block_results(generator, generator.random() < 0.5)
            inter_blocks = block_results(generator, generator.random() < 0.3)
            cbp_intra = sum(coded << block for block, (coded, _, _) in enumerate(intra_blocks))
            cbp_inter = sum(coded << block for block, (coded, _, _) in enumerate(inter_blocks))
            rate_intra = mode_bits + mdu_model.ue_length(cbp_intra) + sum(bits for _, _, bits in intra_blocks)
            rate_inter = side_bits + mdu_model.ue_length(cbp_inter) + sum(bits for _, _, bits in inter_blocks)

            # Cost and send a skip without its blocks
            if shape == mdu_model.SHAPE_SKIP:
                rate_inter = side_bits
                cbp_inter = 0

            # Force some exact ties, which inter must win, and costs one
            # unit apart either way; lambda_intra of 1 lets the mode bits
            # make up the remainder
            choice = generator.random()
            if inter_valid and choice < 0.15:
                lambda_intra = lambda_inter = 0x10 * generator.randint(0, 3)
                target = 16 * satd_inter + lambda_inter * rate_inter - lambda_intra * rate_intra
                if target >= 0 and target % 16 == 0 and target // 16 < (1 << 20):
                    satd_intra = target // 16
            elif inter_valid and choice < 0.35:
                lambda_intra = 1
                target = 16 * satd_inter + lambda_inter * rate_inter + generator.choice((-1, 1))
                remainder = (target - rate_intra) % 16
                mode_bits += remainder
                rate_intra += remainder
                if 0 <= target - rate_intra < (16 << 20) and mode_bits < 256:
                    satd_intra = (target - rate_intra) // 16
            cost_intra = 16 * satd_intra + lambda_intra * rate_intra
            cost_inter = 16 * satd_inter + lambda_inter * rate_inter
            intra = 0 if (inter_valid and cost_inter <= cost_intra) else 1
            if not inter_valid:
                decided["no_candidate"] += 1
            elif cost_inter == cost_intra:
                decided["tie"] += 1
            elif abs(cost_inter - cost_intra) == 1:
                decided["near"] += 1
            decided["intra" if intra else "inter"] += 1

            motion = [generator.getrandbits(48) for _ in range(4)]
            words = [pic_type, lambda_intra, lambda_inter, generator.randint(0, 1), generator.randint(0, 1),
                     generator.randint(0, 1), header_word,
                     sum(mode << (3 * block) for block, mode in enumerate(modes)), chroma, mode_bits, satd_intra,
                     inter_valid, generator.randint(0, 1), shape, satd_inter, side_bits] + motion
            for results in (intra_blocks, inter_blocks):
                for coded, last, bits in results:
                    words.append(bits | (last << 12) | (coded << 18))
            words += [intra, cbp_intra if intra else cbp_inter, cost_intra, cost_inter]
            assert len(words) == WORDS
            for word in words:
                out.write("%016x\n" % word)
    print("gen_decide: %d macroblocks to %s (%d intra, %d inter, %d ties, %d one unit apart, %d without a candidate)"
          % (count, out_path, decided["intra"], decided["inter"], decided["tie"], decided["near"],
             decided["no_candidate"]))


if __name__ == "__main__":
    main()
