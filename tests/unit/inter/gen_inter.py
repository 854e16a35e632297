#!/usr/bin/env python3
"""Macroblocks, candidate streams and expected best candidates for the inter cost testbench"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mdu_model as model  # noqa: E402

WORDS = 20

# Action taken by the testbench before a macroblock starts: raise resync
# until its first candidate beat has been taken, reset the core in the middle
# of the macroblock before it, or raise resync so that it takes no candidates
ACTION_NONE = 0
ACTION_RESYNC = 1
ACTION_RESET = 2
ACTION_RESYNC_SKIP = 3


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = model.ModeDecisionModel()
        self.records = []
        self.beats = []
        self.sources = []
        self.best_data = []
        self.counts = {"candidates": 0, "compared": 0, "dropped": 0, "disabled": 0, "ties": 0,
                       "shapes": [0] * 7, "skipped": 0, "intra_decided": 0, "near": 0}

    # Content

    def source_planes(self):
        base = self.random.randrange(40, 200)
        slope_x = self.random.uniform(-3, 3)
        slope_y = self.random.uniform(-3, 3)

        def plane(size, scale):
            return [[model.clip8(int(base + scale * (slope_x * x + slope_y * y) + self.random.gauss(0, 6)))
                     for x in range(size)] for y in range(size)]
        return plane(16, 1.0), plane(8, 0.5), plane(8, 0.5)

    def candidate_planes(self, source, strength):
        if strength == 0:
            return [list(map(list, plane)) for plane in source]
        return [[[model.clip8(pixel + int(self.random.gauss(0, strength))) for pixel in row] for row in plane]
                for plane in source]

    def vector(self, near):
        if self.random.random() < 0.15:
            return (self.random.randint(-1024, 1023), self.random.randint(-1024, 1023))
        return (max(-1024, min(1023, near[0] + self.random.randint(-40, 40))),
                max(-1024, min(1023, near[1] + self.random.randint(-40, 40))))

    def motion(self, b_picture):
        forward = self.vector((self.random.randint(-64, 64), self.random.randint(-64, 64)))
        backward = self.vector(forward) if b_picture else (0, 0)
        return (self.random.randrange(4), self.random.randrange(4) if b_picture else 0,
                forward[0], forward[1], backward[0], backward[1])

    # Streams

    def candidate_beats(self, header, planes, shape, motions, last, first=True, address=None, pic_first=None):
        if address is None:
            address = header["mb_addr"]
        if pic_first is None:
            pic_first = 1 if header["mb_x"] == 0 and header["mb_y"] == 0 else 0
        beats = model.candidate_beats(planes, shape, motions, address, last, pic_first)
        if not first:
            beats = [(tuser & ~1, data) for tuser, data in beats]
        return beats

    def near_candidates(self, header, source, predictor):
        """A, then A' one cost unit below it, A'' tying A' with other references, and A again as the last.

        With lambda 1 and equal pixels the costs differ only by side bits. A is
        8x8 with small vector differences; A' is 16x16, whose side bits have the
        other parity, with its two se() lengths chosen to land one below A.
        """
        planes = self.candidate_planes(source, self.random.choice((0, 2)))

        def vector(lengths):
            components = []
            for length, base in zip(lengths, predictor):
                magnitude = 0 if length == 1 else 1 << ((length - 1) // 2 - 1)
                components.append(base - magnitude if base + magnitude > 1023 else base + magnitude)
            return tuple(components)

        def side(shape, motions):
            parsed = [{"fwd": (m[2], m[3]), "bwd": (m[4], m[5])} for m in motions]
            return self.model._side_bits(header, shape, parsed[:model.partition_count(shape)], predictor, (0, 0))

        motions_a = [(0, 0) + vector((self.random.choice((1, 3, 5)), self.random.choice((1, 3, 5)))) + (0, 0)
                     for _ in range(4)]
        side_a = side(3, motions_a)
        target = side_a - 3
        first = min(23, target - 1)
        motion_b = (1, 0) + vector((first, target - first)) + (0, 0)
        assert side(0, [motion_b] * 4) == side_a - 1
        tie_b = (2, 0) + motion_b[2:]
        again_a = [(3, 0) + motion[2:] for motion in motions_a]
        stream = self.candidate_beats(header, planes, 3, motions_a, 0)
        stream += self.candidate_beats(header, planes, 0, [motion_b] * 4, 0)
        stream += self.candidate_beats(header, planes, 0, [tie_b] * 4, 0)
        stream += self.candidate_beats(header, planes, 3, again_a, 1)
        self.counts["near"] += 1
        return stream

    def macroblock(self, picture, mb_x, mb_y, candidates, errors=(), action=ACTION_NONE, stale=0, near=False):
        """Add one macroblock; candidates is the number of regular candidates."""
        pic_type, field_pic = picture
        b_picture = pic_type >= model.PIC_B
        header = {"qp": self.random.randrange(64), "pic_type": pic_type, "field_pic": field_pic,
                  "mb_x": mb_x, "mb_y": mb_y, "mb_addr": mb_y * model.PICTURE_WIDTH_MB + mb_x}
        lambda_inter = self.random.choice((0x40, 0x40, 0x10, 0x100, 0x400, 0, self.random.randrange(0x10000)))
        shape_enable = 0x7F if self.random.random() < 0.8 else self.random.randrange(0x80)
        source = self.source_planes()
        shapes = (0, 1, 2, 3, 4) if not b_picture else (0, 1, 2, 3, 4, 5, 6)
        if near:
            lambda_inter = 1
            shape_enable = 0x7F

        if action == ACTION_RESET:
            self.model.reset()
        upper, upper_right, upper_left = self.model._read_upper(mb_x)
        predictor_fwd = self.model._vector_predictor(header, upper, upper_right, upper_left, 0)
        predictor_bwd = self.model._vector_predictor(header, upper, upper_right, upper_left, 1)

        # Beats before this macroblock's own that must be dropped while resynchronizing
        stream_start = len(self.beats)
        for _ in range(stale):
            planes = self.candidate_planes(source, 20)
            shape = self.random.choice(shapes)
            motions = [self.motion(b_picture) for _ in range(4)]
            self.beats += self.candidate_beats(header, planes, shape, motions, 0,
                                               address=(header["mb_addr"] + 5) & 0xF, pic_first=0)
        free_beats = len(self.beats)

        # Regular candidates, with the requested errors mixed in before the last
        stream = []
        compared_planes = []
        if near:
            stream = self.near_candidates(header, source, predictor_fwd)
        elif pic_type != model.PIC_I:
            for number in range(candidates):
                shape = self.random.choice(shapes)
                self.counts["shapes"][shape] += 1
                motions = [self.motion(b_picture) for _ in range(4)]
                strength = self.random.choice((0, 2, 5, 10, 20, 40))
                planes = self.candidate_planes(source, strength)
                last = 1 if number == candidates - 1 else 0
                if last:
                    for error in errors:
                        if error == "mismatch":
                            stream += self.candidate_beats(header, self.candidate_planes(source, 1), 0,
                                                           motions, 0, address=header["mb_addr"] + 3)
                        elif error == "no_first":
                            stream += self.candidate_beats(header, self.candidate_planes(source, 1), 0,
                                                           motions, 0, first=False)
                        elif error == "restart":
                            partial = self.candidate_beats(header, self.candidate_planes(source, 1), 3, motions, 0)
                            stream += partial[:self.random.randint(1, 23)]
                        elif error == "duplicate" and compared_planes:
                            stream += compared_planes[-1]
                            self.counts["ties"] += 1
                beats = self.candidate_beats(header, planes, shape, motions, last)
                compared_planes.append(beats)
                stream += beats
        self.beats += stream

        # Expected result, by the model's own grouping, predictor and side bits
        upper_intra = 1 if mb_y > 0 and upper["intra"] else 0
        upper_mode = upper["modes"] if upper_intra else (2, 2)
        best = None
        if pic_type != model.PIC_I and action != ACTION_RESYNC_SKIP:
            source_blocks = model._blocks_of(*source)
            grouped = self.model._candidates(header, stream)
            self.counts["candidates"] += len(grouped)
            for beats in grouped:
                fields = beats[0][0]
                shape = fields["shape"]
                if not (shape_enable >> shape) & 1:
                    self.counts["disabled"] += 1
                    continue
                self.counts["compared"] += 1
                count = model.partition_count(shape)
                motions = [beats[part][0] for part in range(count)]
                planes = model.planes_from_wide([data for _, data in beats])
                satd = model._satd_macroblock(source_blocks, model._blocks_of(*planes))
                side_bits = self.model._side_bits(header, shape, motions, predictor_fwd, predictor_bwd)
                cost = 16 * satd + lambda_inter * side_bits
                if best is None or cost < best["cost"]:
                    best = {"shape": shape, "motions": motions, "satd": satd, "side_bits": side_bits,
                            "cost": cost, "data": [data for _, data in beats]}

        # Decide at random between the best candidate and an intra coding
        intra = 1 if best is None or self.random.random() < 0.3 else 0
        modes = (self.random.randrange(5), self.random.randrange(5))
        if intra:
            self.counts["intra_decided"] += 1
            vectors = ((0, 0), (0, 0))
            motion0 = (0, 0, 0, 0, 0, 0)
        else:
            first = best["motions"][0]
            vectors = (first["fwd"], first["bwd"])
            motion0 = (first["ref_fwd"], first["ref_bwd"], first["fwd"][0], first["fwd"][1],
                       first["bwd"][0], first["bwd"][1])
        self.model.previous_upper = upper
        self.model.upper_intra[mb_x] = intra
        self.model.upper_modes[mb_x] = modes if intra else (2, 2)
        self.model.upper_vectors[mb_x] = vectors
        self.model.left_vectors = vectors

        def motion_word(motion):
            if isinstance(motion, dict):
                motion = (motion["ref_fwd"], motion["ref_bwd"], motion["fwd"][0], motion["fwd"][1],
                          motion["bwd"][0], motion["bwd"][1])
            ref_fwd, ref_bwd, fwd_x, fwd_y, bwd_x, bwd_y = motion
            return ((fwd_x & 0x7FF) | ((fwd_y & 0x7FF) << 11) | ((bwd_x & 0x7FF) << 22)
                    | ((bwd_y & 0x7FF) << 33) | (ref_fwd << 44) | (ref_bwd << 46))

        header_word = (header["qp"] | (header["pic_type"] << 6) | (header["field_pic"] << 8)
                       | (header["mb_x"] << 9) | (header["mb_y"] << 16) | (header["mb_addr"] << 23))
        best_motions = [0] * 4
        if best is not None:
            for part, motion in enumerate(best["motions"]):
                best_motions[part] = motion_word(motion)
        self.sources.append(model.wide_beats(*source))
        self.records.append([
            header_word,
            lambda_inter | (shape_enable << 16),
            len(self.records) & 1,
            action,
            1 if best is not None else 0,
            best["satd"] if best else 0,
            best["side_bits"] if best else 0,
            best["shape"] if best else 0,
        ] + best_motions + [
            upper_intra,
            upper_mode[0] | (upper_mode[1] << 3),
            intra,
            modes[0] | (modes[1] << 3),
            motion_word(motion0),
            stream_start,
            free_beats,
            len(self.beats),
        ])
        if best is not None:
            self.best_data.append(best["data"])
        else:
            self.best_data.append([0] * 24)
        assert len(self.records[-1]) == WORDS

    def write(self, folder):
        with open(os.path.join(folder, "inter_mb.hex"), "w") as out:
            for record in self.records:
                for word in record:
                    out.write("%016x\n" % word)
        with open(os.path.join(folder, "inter_src.hex"), "w") as out:
            for source in self.sources:
                for word in source:
                    out.write("%032x\n" % word)
        with open(os.path.join(folder, "inter_best.hex"), "w") as out:
            for data in self.best_data:
                for word in data:
                    out.write("%032x\n" % word)
        with open(os.path.join(folder, "inter_cand.hex"), "w") as out:
            for tuser, data in self.beats:
                out.write("%016x%032x\n" % (tuser, data))



def main():
    folder = sys.argv[1]
    generator = Generator(9113)
    rand = generator.random

    # P picture across the first row and into the second, so that every
    # neighbour case and the right edge occur
    p_frame = (model.PIC_P, 0)
    for mb_x in range(model.PICTURE_WIDTH_MB):
        generator.macroblock(p_frame, mb_x, 0, rand.choice((1, 1, 2, 3, 8)))
    for mb_x in range(6):
        generator.macroblock(p_frame, mb_x, 1, rand.choice((2, 4, 8)),
                             errors=rand.choice(((), ("mismatch",), ("no_first",), ("restart",), ("duplicate",))))
    generator.macroblock(p_frame, model.PICTURE_WIDTH_MB - 1, 1, 3)

    # B field picture with every shape, then picture type 3, then an I picture
    b_field = (model.PIC_B, 1)
    for mb_x in range(8):
        generator.macroblock(b_field, mb_x, 0, rand.randint(2, 6), errors=("duplicate",) if mb_x == 3 else ())
    for mb_x in range(2):
        generator.macroblock(b_field, mb_x, 1, 5)
    for mb_x in range(3):
        generator.macroblock((3, 0), mb_x, 0, 4, errors=("restart", "no_first") if mb_x == 1 else ())
    for mb_x in range(2):
        generator.macroblock((model.PIC_I, 0), mb_x, 0, 0)

    # Candidates one cost unit apart, and a tie that differs only in the
    # reference indices, in a P frame picture
    for mb_x in range(6, 10):
        generator.macroblock(p_frame, mb_x, 1, 4, near=True)

    # P field picture with each error before the last candidate
    p_field = (model.PIC_P, 1)
    for mb_x, errors in enumerate((("mismatch",), ("no_first",), ("restart",), ("duplicate",),
                                   ("restart", "mismatch", "no_first", "duplicate"))):
        generator.macroblock(p_field, mb_x, 0, 3, errors=errors)

    # Resynchronize: stale candidates are dropped, a macroblock that does
    # not start a picture takes none, the next picture's first one does
    generator.macroblock(p_frame, 7, 3, 2, action=ACTION_RESYNC_SKIP, stale=2)
    generator.counts["skipped"] += 1
    generator.macroblock(p_frame, 0, 0, 3, action=ACTION_RESYNC, stale=1)
    for mb_x in range(1, 3):
        generator.macroblock(p_frame, mb_x, 0, 2)

    # Core reset in the middle of a candidate, then a new picture
    generator.macroblock(p_frame, 3, 0, 4)
    generator.macroblock(b_field, 0, 0, 3, action=ACTION_RESET, stale=1)
    generator.macroblock(b_field, 1, 0, 8)

    # Eight candidates back to back for the rate
    for mb_x in range(2, 6):
        generator.macroblock(b_field, mb_x, 0, 8)

    generator.write(folder)
    counts = generator.counts
    print("gen_inter: %d macroblocks, %d beats, %d candidates grouped, %d compared, %d disabled, %d ties, "
          "%d decided intra, %d with costs one unit apart, shapes %s"
          % (len(generator.records), len(generator.beats), counts["candidates"], counts["compared"],
             counts["disabled"], counts["ties"], counts["intra_decided"], counts["near"], counts["shapes"]))


if __name__ == "__main__":
    main()
