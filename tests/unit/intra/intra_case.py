#!/usr/bin/env python3
"""Stimulus and checks for the intra search testbench."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mdu_model as model  # noqa: E402

RECORD_WORDS = 97
WIDTH = model.PICTURE_WIDTH_MB


def clip(value):
    return max(0, min(255, value))


def transpose(block):
    return [list(column) for column in zip(*block)]


# ---------------------------------------------------------------------------
# Picture content

def texture(kind, x, y, rng_value):
    """One luma pixel of a region; each kind favours a different mode."""
    if kind == 0:
        return 90 + (x % 48) + (y % 32)
    if kind == 1:
        return 128 + int(70 * math.sin(2 * math.pi * x / 7))
    if kind == 2:
        return 128 + int(70 * math.sin(2 * math.pi * y / 6))
    if kind == 3:
        return 128 + int(70 * math.sin(2 * math.pi * (x + y) / 9))
    if kind == 4:
        return 128 + int(70 * math.sin(2 * math.pi * (x - y) / 9))
    if kind == 5:
        return 40 + rng_value % 180
    return 255 if (x // 5 + y // 3) % 2 else 0


def make_picture(rng, rows):
    """Luma and chroma planes of a picture 120 macroblocks wide."""
    kinds = {}
    for mb_y in range(rows):
        for mb_x in range(WIDTH):
            kinds[(mb_x, mb_y)] = rng.randrange(7)

    # Diagonal content at the right edge makes down left use the upper right
    for mb_y in range(rows):
        for mb_x in range(WIDTH - 3, WIDTH):
            kinds[(mb_x, mb_y)] = 3
    luma = [[0] * (16 * WIDTH) for _ in range(16 * rows)]
    for y in range(16 * rows):
        for x in range(16 * WIDTH):
            kind = kinds[(x // 16, y // 16)]
            luma[y][x] = clip(texture(kind, x, y, rng.randrange(1 << 16)) + rng.randrange(-3, 4))
    cb = [[0] * (8 * WIDTH) for _ in range(8 * rows)]
    cr = [[0] * (8 * WIDTH) for _ in range(8 * rows)]
    for y in range(8 * rows):
        for x in range(8 * WIDTH):
            kind = kinds[(x // 8, y // 8)]
            slope = 1 + (x // 8 + y // 8) % 5
            if x < 8:
                # Diagonal ramps in the first column, where plane must not be tried
                cb[y][x] = clip(40 + 9 * x + 7 * (y % 8) + 3 * (y // 8))
                cr[y][x] = clip(200 - 8 * x - 6 * (y % 8))
                continue
            cb[y][x] = clip(100 + slope * ((x % 24) - (y % 16)) + rng.randrange(-2, 3))
            if kind in (1, 2):
                cr[y][x] = clip(texture(kind, x, y, 0) // 2 + 64)
            else:
                cr[y][x] = clip(150 - slope * ((y % 24) - (x % 8)) + rng.randrange(-2, 3))
    return luma, cb, cr


def macroblock_source(picture, mb_x, mb_y):
    luma, cb, cr = picture
    block_luma = [row[16 * mb_x:16 * mb_x + 16] for row in luma[16 * mb_y:16 * mb_y + 16]]
    block_cb = [row[8 * mb_x:8 * mb_x + 8] for row in cb[8 * mb_y:8 * mb_y + 8]]
    block_cr = [row[8 * mb_x:8 * mb_x + 8] for row in cr[8 * mb_y:8 * mb_y + 8]]
    return block_luma, block_cb, block_cr


def pack(pixels):
    return sum(value << (8 * index) for index, value in enumerate(pixels))


def unpack(word):
    return [(word >> (8 * index)) & 0xFF for index in range(8)]


def source_words(luma, cb, cr):
    """24 source words of 128 bits, as (low, high) halves."""
    words = []
    for row in range(16):
        words.append((pack(luma[row][0:8]), pack(luma[row][8:16])))
    for plane in (cb, cr):
        for pair in range(4):
            words.append((pack(plane[2 * pair]), pack(plane[2 * pair + 1])))
    return words


# ---------------------------------------------------------------------------
# Stimulus

def generate(seed, path, plan):
    """Write the stimulus for a list of (picture, mb_x, mb_y) and return the records."""
    rng = random.Random(seed)
    pictures = {}
    records = []
    for index, (picture, mb_x, mb_y) in enumerate(plan):
        if picture not in pictures:
            rows = 1 + max(y for p, _, y in plan if p == picture)
            pictures[picture] = make_picture(rng, rows)
        luma, cb, cr = macroblock_source(pictures[picture], mb_x, mb_y)
        has_inter = rng.random() < 0.7
        record = {
            "mb_x": mb_x,
            "mb_y": mb_y,
            "qp": rng.randrange(64),
            "slot": index & 1,
            "lvl": rng.randrange(2),
            "scan": rng.randrange(2),
            "chroma_en": rng.choice([0xF, 0xF, 0xF, 0x1, 0x3, 0x5, 0x9, 0xE, 0x7]),
            "lambda": rng.choice([0, 0x10, 0x40, 0x40, 0x100, 0x400, 0x1000, 0xFFFF]),
            "has_inter": has_inter,
            "decide_intra": (not has_inter) or rng.random() < 0.4,
            "decision_delay": rng.choice([0, 1, 5, 20, 40, 90, 200]),
            "start_delay": rng.randrange(16),
            "upper_delay": rng.randrange(16),
            "luma": luma,
            "cb": cb,
            "cr": cr,
        }
        inter = []
        for block in range(6):
            for row in range(8):
                if block < 4:
                    top = 8 * (block >> 1)
                    left = 8 * (block & 1)
                    pixels = luma[top + row][left:left + 8]
                else:
                    pixels = (cb, cr)[block - 4][row]
                inter.append([clip(value + rng.randrange(-20, 21)) for value in pixels])
        record["inter"] = inter

        # Let plane compete in the first column, where it must not be tried
        if mb_x == 0:
            record["chroma_en"] = 0xF
            record["lambda"] = rng.choice([0, 0x10])
        records.append(record)

    with open(path, "w") as handle:
        handle.write("%016x\n" % len(records))
        for record in records:
            control = (record["mb_x"] | (record["mb_y"] << 7) | (record["qp"] << 14)
                       | (record["slot"] << 20) | (record["lvl"] << 21) | (record["scan"] << 22)
                       | (record["chroma_en"] << 23) | (record["lambda"] << 27)
                       | (int(record["has_inter"]) << 43) | (int(record["decide_intra"]) << 44)
                       | (record["decision_delay"] << 45) | (record["start_delay"] << 53)
                       | (record["upper_delay"] << 57))
            words = [control]
            for low, high in source_words(record["luma"], record["cb"], record["cr"]):
                words += [low, high]
            words += [pack(row) for row in record["inter"]]
            assert len(words) == RECORD_WORDS
            handle.write("".join("%016x\n" % word for word in words))
    return records


def standard_plan():
    """Three full macroblock rows and a little of a fourth, then a short second picture."""
    plan = [(0, mb_x, mb_y) for mb_y in range(3) for mb_x in range(WIDTH)]
    plan += [(0, mb_x, 3) for mb_x in range(4)]
    plan += [(1, mb_x, 0) for mb_x in range(5)]
    return plan


# ---------------------------------------------------------------------------
# Log

def parse_log(path):
    log = {"mb": {}, "uprow": {}, "turn": [], "first": [], "intra": [], "errors": [], "end": None,
           "run": None, "entry": {}}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "CMD":
            number = int(fields[1])
            entry = log["mb"].setdefault(number, {"cmd": [], "rows": {}})
            entry["cmd"].append(tuple(int(value) for value in fields[2:8]))
        elif tag == "ROW":
            number, block, row = int(fields[1]), int(fields[2]), int(fields[3])
            entry = log["mb"].setdefault(number, {"cmd": [], "rows": {}})
            entry["rows"].setdefault(block, []).append((row, unpack(int(fields[4], 16)), unpack(int(fields[5], 16))))
            if row == 0:
                log["entry"].setdefault((number, block), int(fields[-1]))
        elif tag == "DONE":
            number = int(fields[1])
            entry = log["mb"].setdefault(number, {"cmd": [], "rows": {}})
            values = [int(value) for value in fields[2:9]]
            entry["done"] = {"modes": values[0:4], "chroma": values[4], "bits": values[5], "satd": values[6]}
        elif tag == "UPR":
            reads = log["uprow"].setdefault(int(fields[1]), [])
            reads.append((fields[2], int(fields[3]), int(fields[4], 16)))
        elif tag == "TURN":
            log["turn"].append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif tag == "INTRA":
            log["intra"].append(int(fields[2]))
        elif tag == "FIRST":
            log["first"].append((int(fields[1]), int(fields[2])))
        elif tag == "ERROR":
            log["errors"].append(line.strip())
        elif tag == "END":
            log["end"] = (int(fields[2]), int(fields[4]))
        elif tag == "LANES" and len(fields) >= 10:
            log["run"] = {"lanes": int(fields[1]), "stall": int(fields[7]), "loop_delay": int(fields[9])}
    return log


# ---------------------------------------------------------------------------
# Luma turnaround

# Bound by lane count. With the loop stand-in's delay at the loop's latency
# less 7 (30 for 37), the block-to-block period is the turnaround.
TURNAROUND_BOUND = {5: 56, 3: 66}


def turnaround_failures(log):
    """Failures of the luma turnaround bound: first column of block b into the loop to that of block b + 1 of
    the same macroblock. Only a run without stalls is judged, since stalls of the stand-in lengthen it."""
    run = log["run"]
    if run is None:
        return ["luma turnaround not judged: the log has no LANES line with the loop delay"]
    if run["stall"] != 0:
        print("intra_case: luma turnaround not judged in a run with stalls")
        return []
    if run["lanes"] not in TURNAROUND_BOUND:
        return ["luma turnaround not judged: no bound for %d lanes" % run["lanes"]]
    bound = TURNAROUND_BOUND[run["lanes"]]
    periods = [(cycle - log["entry"][(number, block - 1)], number, block)
               for (number, block), cycle in sorted(log["entry"].items())
               if 1 <= block <= 3 and (number, block - 1) in log["entry"]]
    if not periods:
        return ["luma turnaround not measured: no two luma blocks of a macroblock entered the loop"]
    print("intra_case: luma turnaround, first column of a block into the loop to the next block's: "
          "min %d max %d cycles over %d blocks, bound %d at %d lanes, loop stand-in delay %d"
          % (min(periods)[0], max(periods)[0], len(periods), bound, run["lanes"], run["loop_delay"]))
    over = [period for period in periods if period[0] > bound]
    if not over:
        return []
    worst, number, block = max(over)
    return ["luma turnaround %d cycles, above the bound of %d at %d lanes (macroblock %d, block %d; %d blocks over)"
            % (worst, bound, run["lanes"], number, block, len(over))]


# ---------------------------------------------------------------------------
# Check against the reference model

def reconstruct(source, prediction):
    """The testbench loop's rule: prediction plus half the residual, clipped."""
    return [clip(p + ((s - p) >> 1)) for s, p in zip(source, prediction)]


class Checker:
    def __init__(self, records, log):
        self.records = records
        self.log = log
        self.failures = []
        self.counts = {"macroblocks": 0, "luma_modes": 0, "chroma_modes": 0, "rows": 0,
                       "satd": 0, "mode_bits": 0, "commands": 0, "uprow_reads": 0}
        self.upper_luma = [None] * WIDTH
        self.upper_cb = [None] * WIDTH
        self.upper_cr = [None] * WIDTH
        self.upper_intra = [0] * WIDTH
        self.upper_modes = [(2, 2)] * WIDTH
        self.left_luma = [0] * 16
        self.left_cb = [0] * 8
        self.left_cr = [0] * 8
        self.left_intra = 0
        self.left_modes = (2, 2)
        self.previous_upper = None
        self.luma_histogram = [0] * 5
        self.chroma_histogram = [0] * 4
        self.early_decisions = 0

    def fail(self, number, text):
        if len(self.failures) < 40:
            self.failures.append("macroblock %d: %s" % (number, text))
        else:
            self.failures.append(None)

    def rows_of(self, number, entry, block):
        rows = entry["rows"].get(block, [])
        if [row for row, _, _ in rows] != list(range(8)):
            self.fail(number, "block %d rows %s" % (block, [row for row, _, _ in rows]))
            return None
        return rows

    def expect_rows(self, number, block, rows, source, prediction):
        # The loop takes columns, so column x is logged as row x of the transpose
        good = True
        source = transpose(source)
        prediction = transpose(prediction)
        for row, seen_source, seen_prediction in rows:
            if seen_source != source[row]:
                self.fail(number, "block %d column %d source %s, expected %s" % (block, row, seen_source, source[row]))
                good = False
            if seen_prediction != prediction[row]:
                self.fail(number, "block %d column %d prediction %s, expected %s"
                          % (block, row, seen_prediction, prediction[row]))
                good = False
        if good:
            self.counts["rows"] += 8

    def macroblock(self, number):
        record = self.records[number]
        entry = self.log["mb"].get(number)
        if entry is None or "done" not in entry:
            self.fail(number, "no intra_done")
            return False
        mb_x, mb_y = record["mb_x"], record["mb_y"]
        lambda_intra = record["lambda"]
        done = entry["done"]

        # Commands in block order with the macroblock's fields
        expected_cmd = [(block, 1, record["qp"], record["scan"], record["slot"], record["lvl"]) for block in range(6)]
        if entry["cmd"] != expected_cmd:
            self.fail(number, "commands %s, expected %s" % (entry["cmd"], expected_cmd))
        else:
            self.counts["commands"] += 6

        # Upper-row reads: column x, and the upper right's first word
        # The commit copy of an inter winner reads the spare words 240 to 243
        # just before or after them.
        reads = self.log["uprow"].get(number, [])
        first = next((index for index, (memory, address, _) in enumerate(reads)
                      if (memory, address) == ("L", 2 * mb_x)), 0)
        others = reads[:first] + reads[first + 5:]
        if any(address < 240 for _, address, _ in others):
            self.fail(number, "upper-row reads outside the spare words %s" % [(m, a) for m, a, _ in others])
        reads = reads[first:first + 5]
        addresses = [(memory, address) for memory, address, _ in reads]
        expected_addresses = [("L", 2 * mb_x), ("C", 2 * mb_x), ("L", 2 * mb_x + 1), ("C", 2 * mb_x + 1),
                              ("L", 2 * mb_x + 2)]
        if addresses != expected_addresses:
            self.fail(number, "upper-row reads %s, expected %s" % (addresses, expected_addresses))
        elif mb_y > 0:
            expected_data = [pack(self.upper_luma[mb_x][0:8]), pack(self.upper_cb[mb_x]),
                             pack(self.upper_luma[mb_x][8:16]), pack(self.upper_cr[mb_x])]
            if mb_x < WIDTH - 1:
                expected_data.append(pack(self.upper_luma[mb_x + 1][0:8]))
            seen_data = [data for _, _, data in reads][0:len(expected_data)]
            if seen_data != expected_data:
                self.fail(number, "upper-row read data %s, expected %s"
                          % ([hex(d) for d in seen_data], [hex(d) for d in expected_data]))
            else:
                self.counts["uprow_reads"] += len(expected_data)

        current_upper = {
            "luma": self.upper_luma[mb_x] or [0] * 16,
            "cb": self.upper_cb[mb_x] or [0] * 8,
            "cr": self.upper_cr[mb_x] or [0] * 8,
        }
        right_column = min(mb_x + 1, WIDTH - 1)
        upper_right = self.upper_luma[right_column] or [0] * 16
        upper_left = self.previous_upper
        self.previous_upper = current_upper
        corner = upper_left["luma"][15] if upper_left is not None else 0

        # Luma blocks in order, each on the testbench loop's reconstruction
        luma = record["luma"]
        current = [[0] * 16 for _ in range(16)]
        modes = [0] * 4
        mode_bits = 0
        satd = 0
        for block in range(4):
            top, left_edge = 8 * (block >> 1), 8 * (block & 1)
            source = [luma[top + y][left_edge:left_edge + 8] for y in range(8)]
            # DC when a neighbouring block lies outside the picture, inter blocks count as DC
            if block < 2:
                above_inside = mb_y > 0
                above_mode = self.upper_modes[mb_x][block] if self.upper_intra[mb_x] else 2
            else:
                above_inside = True
                above_mode = modes[block - 2]
            if block in (0, 2):
                left_inside = mb_x > 0
                left_mode = self.left_modes[block >> 1] if self.left_intra else 2
            else:
                left_inside = True
                left_mode = modes[block - 1]
            predicted = min(above_mode, left_mode) if (above_inside and left_inside) else 2
            r, c, above, left = model.luma_references(block, mb_x, mb_y, current, self.left_luma,
                                                      current_upper["luma"], upper_right, corner)
            costs = {}
            predictions = {}
            for mode in range(5):
                if model.luma_mode_allowed(mode, above, left):
                    predictions[mode] = model.luma_prediction(mode, r, c, above, left)
                    costs[mode] = (16 * model.sad_8x8(source, predictions[mode])
                                   + lambda_intra * model.luma_mode_bits(mode, predicted))
            best = min(costs, key=lambda mode: (costs[mode], mode))
            seen = done["modes"][block]
            if seen != best:
                self.fail(number, "block %d mode %d, expected %d (costs %s)" % (block, seen, best, costs))
            else:
                self.counts["luma_modes"] += 1
                self.luma_histogram[seen] += 1
            modes[block] = seen
            mode_bits += model.luma_mode_bits(seen, predicted)
            rows = self.rows_of(number, entry, block)
            if rows is None:
                return False
            if seen in predictions:
                self.expect_rows(number, block, rows, source, predictions[seen])
            else:
                self.fail(number, "block %d chose mode %d, which is not allowed" % (block, seen))
            prediction = transpose([p for _, _, p in rows])
            satd += model.satd_8x8(source, prediction)
            for y in range(8):
                current[top + y][left_edge:left_edge + 8] = reconstruct(source[y], prediction[y])

        # Chroma mode shared by Cb and Cr
        has_corner = mb_x > 0 and mb_y > 0
        references = []
        for plane, left_plane in (("cb", self.left_cb), ("cr", self.left_cr)):
            chroma_corner = upper_left[plane][7] if has_corner else None
            references.append(model.chroma_references(mb_x, mb_y, left_plane, current_upper[plane], chroma_corner))
        enable = record["chroma_en"] << 8
        costs = {}
        predictions = {}
        for mode in range(4):
            if model.chroma_mode_allowed(mode, references[0][2], references[0][3], enable):
                predictions[mode] = (model.chroma_prediction(mode, *references[0]),
                                     model.chroma_prediction(mode, *references[1]))
                sad = (model.sad_8x8(record["cb"], predictions[mode][0])
                       + model.sad_8x8(record["cr"], predictions[mode][1]))
                costs[mode] = 16 * sad + lambda_intra * model.ue_length(mode)
        best = min(costs, key=lambda mode: (costs[mode], mode))
        seen = done["chroma"]
        if seen != best:
            self.fail(number, "chroma mode %d, expected %d (costs %s)" % (seen, best, costs))
        else:
            self.counts["chroma_modes"] += 1
            self.chroma_histogram[seen] += 1
        mode_bits += model.ue_length(seen)
        chroma_reconstruction = []
        for plane_index, block in ((0, 4), (1, 5)):
            source = (record["cb"], record["cr"])[plane_index]
            rows = self.rows_of(number, entry, block)
            if rows is None:
                return False
            if seen in predictions:
                self.expect_rows(number, block, rows, source, predictions[seen][plane_index])
            prediction = transpose([p for _, _, p in rows])
            satd += model.satd_8x8(source, prediction)
            chroma_reconstruction.append([reconstruct(source[y], prediction[y]) for y in range(8)])

        if done["satd"] != satd:
            self.fail(number, "satd %d, expected %d" % (done["satd"], satd))
        else:
            self.counts["satd"] += 1
        if done["bits"] != mode_bits:
            self.fail(number, "mode bits %d, expected %d" % (done["bits"], mode_bits))
        else:
            self.counts["mode_bits"] += 1

        # Neighbour state from the winner
        if record["decide_intra"]:
            winner = (current, chroma_reconstruction[0], chroma_reconstruction[1])
        else:
            inter = record["inter"]
            winner_luma = [[0] * 16 for _ in range(16)]
            for block in range(4):
                for y in range(8):
                    top, left_edge = 8 * (block >> 1), 8 * (block & 1)
                    winner_luma[top + y][left_edge:left_edge + 8] = inter[8 * block + y]
            winner = (winner_luma, inter[32:40], inter[40:48])
        winner_luma, winner_cb, winner_cr = winner
        self.upper_luma[mb_x] = list(winner_luma[15])
        self.upper_cb[mb_x] = list(winner_cb[7])
        self.upper_cr[mb_x] = list(winner_cr[7])
        self.upper_intra[mb_x] = 1 if record["decide_intra"] else 0
        self.upper_modes[mb_x] = (modes[2], modes[3]) if record["decide_intra"] else (2, 2)
        self.left_luma = [winner_luma[y][15] for y in range(16)]
        self.left_cb = [winner_cb[y][7] for y in range(8)]
        self.left_cr = [winner_cr[y][7] for y in range(8)]
        self.left_intra = 1 if record["decide_intra"] else 0
        self.left_modes = (modes[1], modes[3]) if record["decide_intra"] else (2, 2)
        self.counts["macroblocks"] += 1
        return True

    def run(self):
        for number in range(len(self.records)):
            if not self.macroblock(number):
                break
        for line in self.log["errors"]:
            self.failures.append(line)
        if self.log["end"] is None:
            self.failures.append("testbench did not finish")
        return [failure for failure in self.failures if failure is not None], self.failures.count(None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("generate", "check"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--log")
    arguments = parser.parse_args()
    plan = standard_plan()
    if arguments.command == "generate":
        records = generate(arguments.seed, arguments.stimulus, plan)
        print("intra_case: wrote %d macroblocks to %s" % (len(records), arguments.stimulus))
        return 0
    records = generate(arguments.seed, arguments.stimulus + ".check", plan)
    log = parse_log(arguments.log)
    checker = Checker(records, log)
    failures, hidden = checker.run()
    failures += turnaround_failures(log)
    counts = checker.counts
    print("intra_case: checked " + ", ".join("%s %d" % item for item in counts.items()))
    print("intra_case: luma modes chosen %s, chroma modes chosen %s"
          % (checker.luma_histogram, checker.chroma_histogram))
    if log["turn"]:
        turns = [value for _, _, value in log["turn"]]
        print("intra_case: turnaround, last reconstructed column to next block's first column: min %d max %d cycles"
              % (min(turns), max(turns)))
    if log["first"]:
        firsts = [value for _, value in log["first"]]
        print("intra_case: block 0, first source request to first column: min %d max %d cycles"
              % (min(firsts), max(firsts)))
    if log["intra"]:
        print("intra_case: mb_start to intra_done: min %d max %d cycles" % (min(log["intra"]), max(log["intra"])))
    if log["end"]:
        print("intra_case: %d cycles" % log["end"][0])
    for failure in failures:
        print("intra_case: FAIL " + failure)
    if hidden:
        print("intra_case: FAIL and %d more" % hidden)
    if failures or hidden:
        print("intra_case: FAIL")
        return 1
    print("intra_case: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
