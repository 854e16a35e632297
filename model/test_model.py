"""Model self-checks"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import avs_tables  # noqa: E402
import gen_vlc_rom  # noqa: E402
import mdu_model as model  # noqa: E402


def round_trip(residual, qp, intra):
    levels = model.quantize(model.forward_transform(residual), qp, intra)
    return model.inverse_transform(model.dequantize(levels, qp))


class TransformTests(unittest.TestCase):

    def test_flat_residual_gives_one_dc_level_of_eight(self):
        residual = [[1] * 8 for _ in range(8)]
        levels = model.quantize(model.forward_transform(residual), 0, True)
        self.assertEqual(levels[0][0], 8)
        self.assertEqual(sum(abs(level) for row in levels for level in row), 8)
        self.assertEqual(round_trip(residual, 0, True), residual)

    def test_inverse_runs_rows_first(self):
        # A decoder gets (19*10 + 4) >> 3 = 24 and then (24*8 + 64) >> 7 = 2
        # at the first pixel. Columns first would give 1.
        w = [[0] * 8 for _ in range(8)]
        w[0][1] = 19
        self.assertEqual(model.inverse_transform(w)[0][0], 2)

    def test_round_trip_at_qp0(self):
        # The deadzone leaves up to 5/6 of a level step per coefficient, so a
        # pixel can land 2 away. On these 500 random blocks that happens to
        # about 1 pixel in 500, and none lands further.
        generator = random.Random(7)
        total = 0
        within_one = 0
        for number in range(500):
            residual = [[generator.randint(-255, 255) for _ in range(8)] for _ in range(8)]
            output = round_trip(residual, 0, number % 2 == 0)
            for y in range(8):
                for x in range(8):
                    error = abs(output[y][x] - residual[y][x])
                    self.assertLessEqual(error, 2)
                    total += 1
                    within_one += 1 if error <= 1 else 0
        self.assertGreaterEqual(within_one / total, 0.995)

    def test_quant_factor_inverts_dequantization(self):
        # K * DQ / 2^(S+15) is 2 * M / 2^15, off only by the rounding of K
        for qp in range(64):
            for v, u in ((0, 0), (1, 1), (2, 3)):
                factor = model.quant_factor(qp, v, u)
                gain = factor * avs_tables.DQ[qp] / float(1 << (15 + avs_tables.S[qp]))
                tolerance = avs_tables.DQ[qp] / float(1 << (16 + avs_tables.S[qp]))
                self.assertAlmostEqual(gain, 2 * model.M[v][u] / 32768.0, delta=tolerance)

    def test_levels_stay_within_twelve_bits(self):
        residual = [[255 if (x + y) % 2 else -255 for x in range(8)] for y in range(8)]
        for pattern in (residual, [[255] * 8 for _ in range(8)]):
            levels = model.quantize(model.forward_transform(pattern), 0, True)
            self.assertLessEqual(max(abs(level) for row in levels for level in row), 2047)


class TableTests(unittest.TestCase):

    def test_sizes(self):
        self.assertEqual(len(avs_tables.DQ), 64)
        self.assertEqual(len(avs_tables.S), 64)
        self.assertEqual(sorted(avs_tables.ZIGZAG_SCAN), list(range(64)))
        self.assertEqual(sorted(avs_tables.FIELD_SCAN), list(range(64)))
        self.assertEqual([len(tables) for tables in avs_tables.VLC_TABLES], [7, 7, 5])

    def test_every_table_numbers_59_codes(self):
        for tables in avs_tables.VLC_TABLES:
            for table in tables:
                numbers = sorted([table["eob"]] + [code + sign for code in table["codes"].values()
                                                   for sign in (0, 1)])
                self.assertEqual(numbers, list(range(avs_tables.ESCAPE_BASE)))

    def test_table_switch(self):
        self.assertEqual([model.vlc_next_index(0, 0, magnitude) for magnitude in (1, 2, 3, 4, 5, 8, 11)],
                         [1, 2, 3, 3, 4, 5, 6])
        self.assertEqual(model.vlc_next_index(1, 5, 1), 5)
        self.assertEqual(model.vlc_next_index(2, 2, 0), 2)
        self.assertEqual(model.vlc_next_index(2, 0, 2047), 4)

    def test_rom_file_matches_generator(self):
        with open(gen_vlc_rom.OUTPUT) as handle:
            self.assertEqual(handle.read(), gen_vlc_rom.generate())


class BitsTests(unittest.TestCase):

    def test_exp_golomb_lengths(self):
        self.assertEqual([model.ue_length(value) for value in (0, 1, 2, 3, 6, 7)], [1, 3, 3, 5, 5, 7])
        self.assertEqual([model.se_length(value) for value in (0, 1, -1, 2, -2)], [1, 3, 3, 5, 5])
        self.assertEqual([model.exp_golomb_length(value, 2) for value in (0, 3, 4, 11, 12)], [3, 3, 5, 5, 7])

    def test_pairs_run_in_reverse_scan(self):
        levels = [0] * 64
        levels[0] = 5
        levels[3] = -1
        levels[10] = 2
        self.assertEqual(model.run_level_pairs(levels), [(6, 2), (2, -1), (0, 5)])
        self.assertEqual(model.run_level_pairs([0] * 64), [])

    def test_block_bits_of_a_single_dc_level(self):
        levels = [1] + [0] * 63
        # Code 0 of intra table 0 in order 2, then the end of block of table 1 (code 8)
        self.assertEqual(model.block_bits(levels, 0), 3 + 5)
        self.assertEqual(model.block_bits([0] * 64, 0), 0)

    def test_escape_length(self):
        # Level 4 at run 0 is outside intra table 0: code 60 (59 when negative) in order 2, then 4 - 4 in order 1
        self.assertEqual(model.vlc_code_length(0, 0, 0, 4, False), 11 + 2)
        self.assertEqual(model.vlc_code_length(0, 0, 0, 4, True), 9 + 2)
        self.assertEqual(model.satd4([1] * 16), 8)

    def test_negative_level_takes_the_next_code(self):
        # Intra table 1 codes (4, 1) as number 11, 5 bits in order 2, and (4, -1) as number 12, 7 bits
        self.assertEqual(model.vlc_code_length(0, 1, 4, 1, False), 5)
        self.assertEqual(model.vlc_code_length(0, 1, 4, 1, True), 7)
        levels = [0] * 64
        levels[5] = 1
        levels[4] = 1
        positive = model.block_bits(levels, 0)
        levels[4] = -1
        self.assertEqual(model.block_bits(levels, 0), positive + 2)

    def test_end_of_block_ignores_the_sign(self):
        for table_set, tables in enumerate(avs_tables.VLC_TABLES):
            for table_index in range(len(tables)):
                self.assertEqual(model.vlc_code_length(table_set, table_index, 0, 0, True),
                                 model.vlc_code_length(table_set, table_index, 0, 0, False))


class PredictionTests(unittest.TestCase):

    def test_dc_without_neighbours_is_128(self):
        r, c, above, left = model.chroma_references(0, 0, [0] * 8, [0] * 8, 0)
        self.assertEqual(model.chroma_prediction(0, r, c, above, left), [[128] * 8 for _ in range(8)])

    def test_vertical_copies_the_row_above(self):
        upper = list(range(100, 116))
        current = [[0] * 16 for _ in range(16)]
        r, c, above, left = model.luma_references(1, 5, 1, current, [0] * 16, upper, [50] * 16, 7)
        self.assertTrue(above and left)
        self.assertEqual(r[0], upper[7])
        self.assertEqual(r[9:17], [50] * 8)
        self.assertEqual(model.luma_prediction(0, r, c, above, left)[3], upper[8:16])

    def test_dc_and_down_left_truncate_an_odd_sum(self):
        # Flat references of 101 above and 100 beside filter to 101 and 100, whose mean 100.5 truncates to 100
        r = [101] * 17
        c = [101] + [100] * 16
        self.assertEqual(model.luma_prediction(2, r, c, True, True), [[100] * 8 for _ in range(8)])
        self.assertEqual(model.luma_prediction(3, r, c, True, True), [[100] * 8 for _ in range(8)])
        self.assertEqual(model.chroma_prediction(0, r[0:9], c[0:9], True, True), [[100] * 8 for _ in range(8)])

    def test_unavailable_above_right_repeats_r8(self):
        upper = list(range(100, 116))
        current = [[0] * 16 for _ in range(16)]
        r, _, _, _ = model.luma_references(1, 119, 1, current, [0] * 16, upper, [50] * 16, 7)
        self.assertEqual(r[9:17], [upper[15]] * 8)


class ModePredictionTests(unittest.TestCase):

    def predicted_modes(self, mb_x, upper_intra, left_intra):
        unit = model.ModeDecisionModel()
        unit.upper_intra[mb_x] = upper_intra
        unit.upper_modes[mb_x] = (0, 1)
        unit.left_intra = left_intra
        unit.left_modes = (4, 4) if left_intra else (2, 2)
        if mb_x > 0:
            unit.previous_upper = unit.neighbours(model.make_source_header(30, model.PIC_I, 0, mb_x - 1, 1))["upper"]
        header = model.make_source_header(30, model.PIC_I, 0, mb_x, 1)
        pixels = model.source_beats([[90] * 16 for _ in range(16)], [[128] * 8] * 8, [[128] * 8] * 8)
        intra, _, _ = unit.evaluate(header, pixels, [], unit.accept_header(header))
        return intra["predicted_modes"]

    def test_a_block_on_the_picture_edge_predicts_dc(self):
        # Block 0 at mb_x 0 has its left neighbour outside, so the upper block's mode 0 does not count
        self.assertEqual(self.predicted_modes(0, 1, 0)[0], 2)
        self.assertEqual(self.predicted_modes(0, 1, 0)[2], 2)

    def test_inside_the_picture_the_smaller_mode_wins(self):
        self.assertEqual(self.predicted_modes(5, 1, 1)[0], 0)

    def test_an_inter_neighbour_counts_as_dc(self):
        self.assertEqual(self.predicted_modes(5, 0, 1)[0], 2)
        self.assertEqual(self.predicted_modes(5, 1, 0)[0], 0)


class ChromaQpTests(unittest.TestCase):

    def test_chroma_blocks_use_the_chroma_qp(self):
        # QP 50 maps to a chroma QP of 46; the luma blocks and the header keep 50
        self.assertEqual(avs_tables.CHROMA_QP[50], 46)
        self.assertEqual([model.block_qp(50, block) for block in range(6)], [50, 50, 50, 50, 46, 46])
        source = ([[100 + (x * y) % 40 for x in range(16)] for y in range(16)],
                  [[60 + 20 * ((x + y) % 3) for x in range(8)] for y in range(8)],
                  [[150 - 9 * x for x in range(8)] for _ in range(8)])
        prediction = ([[100] * 16 for _ in range(16)], [[80] * 8 for _ in range(8)], [[110] * 8 for _ in range(8)])
        header = model.make_source_header(50, model.PIC_P, 0, 0, 0)
        beats = model.candidate_beats(prediction, model.SHAPE_16X16, [(0, 0, 0, 0, 0, 0)], 0, 1, 1)
        unit = model.ModeDecisionModel()
        _, inter, _ = unit.evaluate(header, model.source_beats(*source), beats, unit.accept_header(header))
        for block, plane in ((4, 1), (5, 2)):
            residual = [[source[plane][y][x] - prediction[plane][y][x] for x in range(8)] for y in range(8)]
            coefficients = model.forward_transform(residual)
            at_46 = model.levels_in_scan_order(model.quantize(coefficients, 46, False), 0)
            at_50 = model.levels_in_scan_order(model.quantize(coefficients, 50, False), 0)
            self.assertNotEqual(at_46, at_50)
            self.assertEqual(inter["levels"][block], at_46)


class PictureTypeTests(unittest.TestCase):

    def test_pic_type_3_is_b_and_carried_as_2(self):
        header = model.make_source_header(30, 3, 0, 0, 0)
        self.assertEqual(model.parse_source_header(header)["pic_type"], model.PIC_B)
        planes = ([[120] * 16 for _ in range(16)], [[128] * 8] * 8, [[128] * 8] * 8)
        beats = model.candidate_beats(planes, model.SHAPE_SYMMETRIC, [(0, 0, 4, -4, -4, 4)], 0, 1, 1)
        entropy, _, detail = model.ModeDecisionModel().macroblock(header, model.source_beats(*planes), beats)
        self.assertFalse(detail["chosen"]["intra"])
        self.assertEqual((entropy[0][1] >> 30) & 3, 2)

        # Symmetric candidates count forward vector bits only, as in any B picture
        self.assertEqual(detail["chosen"]["side_bits"], model.ue_length(6) + 2 * model.se_length(4))


def flat_planes(luma, chroma=128):
    return [[luma] * 16 for _ in range(16)], [[chroma] * 8 for _ in range(8)], [[chroma] * 8 for _ in range(8)]


def textured_planes(offset=0):
    return ([[(40 + 7 * x + 11 * y + offset) % 200 + 20 for x in range(16)] for y in range(16)],
            [[100 + 3 * x + y for x in range(8)] for y in range(8)],
            [[150 - 2 * x - 3 * y for x in range(8)] for y in range(8)])


class SkipDirectTests(unittest.TestCase):

    # A P macroblock at (5, 1) whose neighbours A (left), B (upper) and C (upper right) are all 16x16 or skip
    # with forward reference 0 and forward vector (8, -4), unless a test changes one of them
    VECTOR = (8, -4)

    def unit(self, mb_x=5):
        unit = model.ModeDecisionModel()
        vectors = (self.VECTOR, (0, 0))
        unit.left_intra = 0
        unit.left_shape = model.SHAPE_16X16
        unit.left_reference = 0
        unit.left_vectors = vectors
        for column in (mb_x - 1, mb_x, min(mb_x + 1, model.PICTURE_WIDTH_MB - 1)):
            unit.upper_intra[column] = 0
            unit.upper_shapes[column] = model.SHAPE_SKIP
            unit.upper_references[column] = 0
            unit.upper_vectors[column] = vectors
        unit.previous_upper = unit.neighbours(model.make_source_header(30, model.PIC_P, 0, mb_x - 1, 1))["upper"]
        return unit

    def compared(self, unit, shape, motion, pic_type=model.PIC_P, spatial=0, mb_x=5):
        """Costs of a perfect skip or direct candidate followed by a poor 16x16 one, and whether inter won."""
        header = model.make_source_header(30, pic_type, 0, mb_x, 1)
        source = textured_planes()
        beats = (model.candidate_beats(source, shape, [motion], header >> 23, 0, 0, 0, spatial)
                 + model.candidate_beats(textured_planes(9), model.SHAPE_16X16, [(0, 0, 0, 0, 0, 0)],
                                         header >> 23, 1, 0))
        _, _, detail = unit.macroblock(header, model.source_beats(*source), beats)
        return detail["compared"], detail["chosen"]

    def test_p_skip_with_the_neighbours_vector_is_compared_and_wins(self):
        compared, chosen = self.compared(self.unit(), model.SHAPE_SKIP, (0, 0) + self.VECTOR + (0, 0))
        self.assertIsNotNone(compared[0])
        self.assertFalse(chosen["intra"])
        self.assertEqual(chosen["shape"], model.SHAPE_SKIP)

    def test_p_skip_breaking_any_condition_is_not_compared(self):
        good = (0, 0) + self.VECTOR + (0, 0)
        breaks = {
            "left intra": lambda unit: setattr(unit, "left_intra", 1),
            "left 16x8": lambda unit: setattr(unit, "left_shape", model.SHAPE_16X8),
            "upper reference 1": lambda unit: unit.upper_references.__setitem__(5, 1),
            "upper right vector": lambda unit: unit.upper_vectors.__setitem__(6, ((8, -3), (0, 0))),
            "upper right 8x8": lambda unit: unit.upper_shapes.__setitem__(6, model.SHAPE_8X8),
        }
        for name, change in breaks.items():
            with self.subTest(neighbour=name):
                unit = self.unit()
                change(unit)
                compared, chosen = self.compared(unit, model.SHAPE_SKIP, good)
                self.assertIsNone(compared[0])
                self.assertNotEqual(chosen.get("shape"), model.SHAPE_SKIP)
        for name, motion in (("reference 1", (1, 0) + self.VECTOR + (0, 0)), ("vector", (0, 0, 8, -5, 0, 0))):
            with self.subTest(candidate=name):
                compared, _ = self.compared(self.unit(), model.SHAPE_SKIP, motion)
                self.assertIsNone(compared[0])

    def test_p_skip_needs_all_three_neighbours_inside(self):
        for mb_x, mb_y in ((0, 1), (5, 0)):
            unit = self.unit(max(mb_x, 1))
            header = model.make_source_header(30, model.PIC_P, 0, mb_x, mb_y)
            upper, upper_right, upper_left = unit._read_upper(mb_x)
            self.assertIsNone(unit.skip_vector(model.parse_source_header(header), upper, upper_right, upper_left))

    def test_p_skip_at_the_right_edge_takes_the_upper_left(self):
        good = (0, 0) + self.VECTOR + (0, 0)
        unit = self.unit(119)
        compared, _ = self.compared(unit, model.SHAPE_SKIP, good, mb_x=119)
        self.assertIsNotNone(compared[0])
        unit = self.unit(119)
        unit.previous_upper["ref_fwd"] = 2
        compared, _ = self.compared(unit, model.SHAPE_SKIP, good, mb_x=119)
        self.assertIsNone(compared[0])

    def test_b_skip_and_direct_are_compared_unless_spatial(self):
        for shape in (model.SHAPE_SKIP, model.SHAPE_DIRECT):
            for spatial in (0, 1):
                with self.subTest(shape=shape, spatial=spatial):
                    compared, chosen = self.compared(self.unit(), shape, (0, 0, 3, 3, -3, -3),
                                                     model.PIC_B, spatial)
                    self.assertEqual(compared[0] is None, spatial == 1)
                    self.assertEqual(chosen.get("shape") == shape, spatial == 0)

    def test_direct_in_a_p_picture_follows_the_b_rule(self):
        for spatial in (0, 1):
            compared, _ = self.compared(self.unit(), model.SHAPE_DIRECT, (0, 0, 3, 3, 0, 0),
                                        model.PIC_P, spatial)
            self.assertEqual(compared[0] is None, spatial == 1)



class SkipResidualTests(unittest.TestCase):

    # The skip and direct candidates predict the source luma 3 too high, which QP 10 codes as levels
    VECTOR = SkipDirectTests.VECTOR

    def decide(self, shape, pic_type, motion):
        unit = SkipDirectTests.unit(self)
        header = model.make_source_header(10, pic_type, 0, 5, 1)
        source = textured_planes()
        luma, cb, cr = textured_planes()
        prediction = ([[value + 3 for value in row] for row in luma], cb, cr)
        beats = model.candidate_beats(prediction, shape, [motion], header >> 23, 1, 0)
        entropy, reconstruction, detail = unit.macroblock(header, model.source_beats(*source), beats)
        chosen = detail["chosen"]
        self.assertFalse(chosen["intra"])
        self.assertEqual(chosen["shape"], shape)
        return entropy, reconstruction, chosen, prediction

    def check_skip(self, pic_type, motion):
        entropy, reconstruction, chosen, prediction = self.decide(model.SHAPE_SKIP, pic_type, motion)

        # Show that the residual alone would have been coded
        source_block = [row[0:8] for row in textured_planes()[0][0:8]]
        levels, _ = model.transform_block(source_block, [row[0:8] for row in prediction[0][0:8]], 10, False)
        self.assertTrue(any(any(row) for row in levels))

        self.assertEqual(chosen["cbp"], 0)
        self.assertFalse(any(any(block) for block in chosen["levels"]))
        self.assertEqual([word for _, word in reconstruction], model.wide_beats(*prediction))
        self.assertEqual(len(entropy), 2)
        self.assertEqual(entropy[0][1] & 0xF, model.SHAPE_SKIP)
        self.assertEqual((entropy[0][1] >> 10) & 0x3F, 0)
        self.assertEqual(chosen["side_bits"], model.ue_length(model.SHAPE_SKIP))
        self.assertEqual(chosen["cost"], 16 * chosen["satd"] + 0x40 * chosen["side_bits"])

    def test_a_p_skip_has_no_levels_and_costs_no_cbp(self):
        self.check_skip(model.PIC_P, (0, 0) + self.VECTOR + (0, 0))

    def test_a_b_skip_has_no_levels_and_costs_no_cbp(self):
        self.check_skip(model.PIC_B, (0, 0, 3, 3, -3, -3))

    def test_b_direct_keeps_its_levels(self):
        entropy, reconstruction, chosen, prediction = self.decide(model.SHAPE_DIRECT, model.PIC_B, (0, 0, 3, 3, -3, -3))
        self.assertNotEqual(chosen["cbp"], 0)
        self.assertGreater(len(entropy), 2)
        self.assertNotEqual([word for _, word in reconstruction], model.wide_beats(*prediction))
        rate = chosen["side_bits"] + model.ue_length(chosen["cbp"]) + sum(chosen["block_bits"])
        self.assertEqual(chosen["cost"], 16 * chosen["satd"] + 0x40 * rate)


class SkipCaseTests(unittest.TestCase):

    def test_skip_cases_replay(self):
        cases = os.environ.get("MDU_CASES") or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                             "tests", "cases")
        for name in ("skip",):
            with self.subTest(case=name):
                records = {}
                for stream in ("src", "cand", "ent", "rec"):
                    records[stream] = CaseTests.read_records(self, os.path.join(cases, name, stream + ".hex"))
                entropy, reconstruction = model.ModeDecisionModel().run_records(records["src"][:-1],
                                                                               records["cand"][:-1])
                self.assertEqual(entropy, records["ent"][:-1])
                self.assertEqual(reconstruction, records["rec"][:-1])

def source_records(header_word, planes, tlast_beat=47):
    words = [header_word] + model.source_beats(*planes)
    return [((1 if index == tlast_beat + 1 else 0) << 64) | word for index, word in enumerate(words)]


def candidate_records(beats):
    return [(tuser << 128) | tdata for tuser, tdata in beats]


def reset_record(number, stream):
    if stream == "src":
        return (model.KIND_DIRECTIVE << 72) | (model.DIRECTIVE_CORE_RESET << 64) | number
    return (model.KIND_DIRECTIVE << 192) | (model.DIRECTIVE_CORE_RESET << 184) | number


class PictureCountTests(unittest.TestCase):

    def test_fields(self):
        header = model.make_source_header(30, model.PIC_P, 0, 3, 0, 13)
        self.assertEqual((header >> 39) & 7, 5)
        self.assertEqual(model.parse_source_header(header)["pic_count"], 5)
        tuser = model.make_cand_tuser(1, 0, 3, model.SHAPE_DIRECT, 0, (0, 0, 0, 0, 0, 0), 0, 6, 1)
        self.assertEqual((tuser >> 60) & 7, 6)
        self.assertEqual(tuser >> 63, 1)
        self.assertEqual(model.parse_cand_tuser(tuser)["pic_count"], 6)
        self.assertEqual([model.picture_distance(c, 5) for c in (5, 6, 0, 1, 4)], [0, 1, 3, 4, 7])

    def test_a_candidate_of_another_picture_is_dropped(self):
        header = model.make_source_header(30, model.PIC_P, 0, 0, 0, 2)
        source = textured_planes()
        for pic_count, pic_first, used in ((2, 1, True), (3, 1, False), (2, 0, False)):
            beats = model.candidate_beats(source, model.SHAPE_16X16, [(0, 0, 0, 0, 0, 0)], 0, 1, pic_first, pic_count)
            _, _, detail = model.ModeDecisionModel().macroblock(header, model.source_beats(*source), beats)
            self.assertEqual(detail["compared"] != [], used)

    def picture(self, pic_count, count, pic_type=model.PIC_P):
        """Marker, then source and candidate records of each macroblock of a picture."""
        macroblocks = []
        for mb_x in range(count):
            planes = textured_planes(7 * pic_count + 5 * mb_x)
            header = model.make_source_header(30, pic_type, 0, mb_x, 0, pic_count)
            cand = []
            if pic_type != model.PIC_I:
                for number in range(2):
                    beats = model.candidate_beats(textured_planes(7 * pic_count + 5 * mb_x + 3 * (1 - number)),
                                                  model.SHAPE_16X16, [(0, 0, 4 * number, 0, 0, 0)], mb_x, number,
                                                  int(mb_x == 0), pic_count)
                    cand += candidate_records(beats)
            macroblocks.append((source_records(header, planes), cand))
        return [(model.KIND_MARKER << 72) | pic_count], [(model.KIND_MARKER << 192) | pic_count], macroblocks

    def joined(self, picture, stream):
        marker = picture[0 if stream == 0 else 1]
        return marker + [record for macroblock in picture[2] for record in macroblock[stream]]

    def beats_out(self, src, cand):
        return [record for record in model.ModeDecisionModel().run_records(src, cand)[0] if record >> 72 == 0]

    def test_candidates_behind_are_dropped_up_to_the_source_picture(self):
        # Reset just after the header of picture 2 is taken, with the last candidates of picture 1 still
        # arriving. The source resumes at picture 3; the candidates of picture 2, which start a picture too,
        # are dropped.
        first, second, third = self.picture(1, 2), self.picture(2, 2), self.picture(3, 2)
        src = (self.joined(first, 0) + second[0] + second[2][0][0][:3] + [reset_record(0, "src")]
               + second[2][0][0][3:] + second[2][1][0] + self.joined(third, 0))
        last_candidates = first[2][1][1]
        cand = (first[1] + first[2][0][1] + last_candidates[:10] + [reset_record(0, "cand")] + last_candidates[10:]
                + self.joined(second, 1) + self.joined(third, 1))
        expected = (self.beats_out(first[0] + first[2][0][0], first[2][0][1])
                    + self.beats_out(self.joined(third, 0), self.joined(third, 1)))
        self.assertEqual(self.beats_out(src, cand), expected)

        # Without the picture count the candidates of picture 2 would match, and those of picture 3 be left over
        unmatched = [record & ~(7 << 188) for record in cand]
        restamped = [record & ~(7 << 39) if record >> 72 == 0 else record for record in src]
        with self.assertRaises(ValueError):
            self.beats_out(restamped, unmatched)

    def test_candidates_ahead_wait_while_the_source_picture_goes_intra(self):
        # Reset with macroblock 0 of picture 1 in process and macroblock 1 loading; motion estimation then
        # restarts at picture 3 while the source resumes at picture 2, which is decided from intra alone
        first, second, third = self.picture(1, 2), self.picture(2, 3), self.picture(3, 2)
        src = (first[0] + first[2][0][0] + first[2][1][0][:20] + [reset_record(0, "src")] + first[2][1][0][20:]
               + self.joined(second, 0) + self.joined(third, 0))
        cand = first[1] + first[2][0][1][:30] + [reset_record(0, "cand")] + self.joined(third, 1)
        unit = model.ModeDecisionModel()
        intra_alone = []
        for records, _ in second[2]:
            entropy, _, detail = unit.macroblock(records[0], [record & ((1 << 64) - 1) for record in records[1:]], [])
            self.assertTrue(detail["chosen"]["intra"])
            intra_alone += [(tlast << 64) | word for tlast, word in entropy]
        expected = intra_alone + self.beats_out(self.joined(third, 0), self.joined(third, 1))
        self.assertEqual(self.beats_out(src, cand), expected)

    def test_a_reset_point_missing_from_the_candidates_is_an_error(self):
        picture = self.picture(1, 1)
        src = self.joined(picture, 0)
        with self.assertRaises(ValueError):
            model.ModeDecisionModel().run_records(src[:10] + [reset_record(0, "src")] + src[10:],
                                                  self.joined(picture, 1))


class SettingsTests(unittest.TestCase):

    def test_settings_are_taken_with_each_header(self):
        # λ written after the header of macroblock 0 applies from macroblock 1; SCAN only from the next picture
        unit = model.ModeDecisionModel()
        first = unit.accept_header(model.make_source_header(30, model.PIC_P, 0, 0, 0))
        unit.write_register(model.REG_LAMBDA_INTER, 0x123)
        unit.write_register(model.REG_SCAN, 1)
        second = unit.accept_header(model.make_source_header(30, model.PIC_P, 0, 1, 0))
        third = unit.accept_header(model.make_source_header(30, model.PIC_P, 0, 0, 0, 1))
        self.assertEqual((first["lambda_inter"], first["scan_field"]), (0x40, 0))
        self.assertEqual((second["lambda_inter"], second["scan_field"]), (0x123, 0))
        self.assertEqual(third["scan_field"], 1)

    def test_stream_applies_writes_from_the_next_header(self):
        planes = textured_planes()
        header = model.make_source_header(30, model.PIC_I, 0, 0, 0)
        write = (model.KIND_WRITE << 72) | (model.REG_LAMBDA_INTRA << 64) | 0x3000
        entropy = model.ModeDecisionModel().run_records(source_records(header, planes)[:10] + [write]
                                                        + source_records(header, planes)[10:], [])[0]
        self.assertEqual(entropy, model.ModeDecisionModel().run_records(source_records(header, planes), [])[0])


class IntraSatdTests(unittest.TestCase):

    def test_equal_residuals_give_equal_distortion_and_a_tie(self):
        # A candidate equal to the chosen intra prediction leaves the same residual, so both weigh the same
        # 16*SATD. λ values that make the bit terms equal then leave the costs equal, and inter wins the tie.
        source = textured_planes()
        header = model.make_source_header(30, model.PIC_P, 0, 0, 0)
        unit = model.ModeDecisionModel()
        settings = unit.accept_header(header)
        pixels = model.source_beats(*source)
        intra, _, _ = unit.evaluate(header, pixels, [], settings)
        blocks = intra["predictions"]
        luma = [blocks[2 * (y >> 3) + 0][y & 7] + blocks[2 * (y >> 3) + 1][y & 7] for y in range(16)]
        beats = model.candidate_beats((luma, blocks[4], blocks[5]), model.SHAPE_16X16, [(0, 0, 0, 0, 0, 0)], 0, 1, 1)
        intra, inter, _ = unit.evaluate(header, pixels, beats, settings)
        self.assertEqual(intra["satd"], inter["satd"])
        intra_bits = (intra["cost"] - 16 * intra["satd"]) // settings["lambda_intra"]
        inter_bits = (inter["cost"] - 16 * inter["satd"]) // settings["lambda_inter"]
        self.assertNotEqual(intra_bits, inter_bits)
        tied = dict(settings, lambda_intra=inter_bits, lambda_inter=intra_bits)
        intra, inter, _ = unit.evaluate(header, pixels, beats, tied)
        self.assertEqual(intra["cost"], inter["cost"])
        _, _, detail = unit.macroblock(header, pixels, beats, tied)
        self.assertFalse(detail["chosen"]["intra"])


class CaseTests(unittest.TestCase):

    def read_records(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        self.assertEqual(lines[0], "// Generated by model/gen_cases.py; do not edit")
        records = [int(line, 16) for line in lines[1:] if line]
        return records

    def test_cases_replay(self):
        cases = os.environ.get("MDU_CASES") or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                             "tests", "cases")
        names = ("workload", "intra_few", "mixed", "reset_pictures", "settings", "neighbours", "near_ties")
        for name in names:
            with self.subTest(case=name):
                records = {}
                for stream in ("src", "cand", "ent", "rec"):
                    records[stream] = self.read_records(os.path.join(cases, name, stream + ".hex"))
                entropy, reconstruction = model.ModeDecisionModel().run_records(records["src"][:-1],
                                                                               records["cand"][:-1])
                self.assertEqual(entropy, records["ent"][:-1])
                self.assertEqual(reconstruction, records["rec"][:-1])
                self.assertEqual(records["ent"][-1] >> 72, 0xFF)
                self.assertEqual(records["rec"][-1] >> 136, 0xFF)


class ReferenceTests(unittest.TestCase):

    def test_reference_positions(self):
        upper = list(range(100, 116))
        upper_right = list(range(200, 216))
        left = list(range(50, 66))
        current = [[16 * y + x for x in range(16)] for y in range(16)]
        r, c, above, left_available = model.luma_references(0, 3, 2, current, left, upper, upper_right, 7)
        self.assertEqual((r[0], r[1:17], c[1:17], above, left_available), (7, upper, left, True, True))
        r, c, _, _ = model.luma_references(2, 3, 2, current, left, upper, upper_right, 7)
        self.assertEqual((r[0], r[1:17], c[1:9], c[9:17]), (left[7], current[7], left[8:16], [left[15]] * 8))
        r, c, _, _ = model.luma_references(3, 3, 2, current, left, upper, upper_right, 7)
        self.assertEqual((r[0], r[1:9], r[9:17]), (current[7][7], current[7][8:16], [current[7][15]] * 8))
        self.assertEqual(c[1:9], [current[y][7] for y in range(8, 16)])
        r, c, above, left_available = model.luma_references(0, 0, 2, current, left, upper, upper_right, 7)
        self.assertEqual((r[0], c[0], c[1:17], left_available), (upper[0], upper[0], [128] * 16, False))

    def test_plane_follows_a_gradient(self):
        r = [100 + 4 * i for i in range(9)]
        c = [100 + 2 * i for i in range(9)]
        prediction = model.chroma_prediction(3, r, c, True, True)
        self.assertEqual(prediction[0][1] - prediction[0][0], 4)
        self.assertEqual(prediction[1][0] - prediction[0][0], 2)


class RateTests(unittest.TestCase):

    def test_rate_example(self):
        per_second = 120 * 68 * 25
        self.assertEqual(per_second, 204000)
        self.assertEqual(140000000 // per_second, 686)


if __name__ == "__main__":
    unittest.main(verbosity=2)
