"""Mode-decision reference model"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import avs_tables  # noqa: E402

T = avs_tables.TRANSFORM

# Row-norm weights of T for the quantizer, indexed [v mod 4][u mod 4]
M = (
    (32768, 37958, 36158, 37958),
    (37958, 43969, 41884, 43969),
    (36158, 41884, 39898, 41884),
    (37958, 43969, 41884, 43969),
)

DEADZONE_INTRA = 10922
DEADZONE_INTER = 5461

PIC_I = 0
PIC_P = 1
PIC_B = 2

SHAPE_16X16 = 0
SHAPE_16X8 = 1
SHAPE_8X16 = 2
SHAPE_8X8 = 3
SHAPE_SKIP = 4
SHAPE_DIRECT = 5
SHAPE_SYMMETRIC = 6

MB_TYPE_INTRA = 8
PICTURE_WIDTH_MB = 120
PICTURE_COUNT_MODULO = 8

# Record kinds of the case files
KIND_BEAT = 0x00
KIND_WRITE = 0x01
KIND_MARKER = 0x02
KIND_DIRECTIVE = 0x03
KIND_END = 0xFF

# Directives, in bits 71:64 of a source record and 191:184 of a candidate record
DIRECTIVE_CORE_RESET = 0x01
DIRECTIVE_AFTER_CANDIDATE = 0x02
DIRECTIVE_AFTER_SOURCE = 0x03
DIRECTIVE_AFTER_WRITE = 0x04

REG_ID = 0x00
REG_LAMBDA_INTRA = 0x01
REG_LAMBDA_INTER = 0x02
REG_SCAN = 0x03
REG_ENABLE = 0x04
REG_STATUS = 0x05

RESET_VALUES = {
    REG_LAMBDA_INTRA: 0x40,
    REG_LAMBDA_INTER: 0x40,
    REG_SCAN: 0,
    REG_ENABLE: 0xF7F,
}
WRITE_MASKS = {
    REG_LAMBDA_INTRA: 0xFFFF,
    REG_LAMBDA_INTER: 0xFFFF,
    REG_SCAN: 0x1,
    REG_ENABLE: 0xF7F,
}
ID_VALUE = 0x4D440041


# Small helpers

def clip8(value):
    """Clip to 0..255; int -> int."""
    return 0 if value < 0 else 255 if value > 255 else value


def clip16(value):
    """Clip to -32768..32767; int -> int."""
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def ue_length(value):
    """Bits of ue(v) for an unsigned int v; 2*floor(log2(v+1)) + 1."""
    return 2 * ((value + 1).bit_length() - 1) + 1


def se_length(value):
    """Bits of se(v) for a signed int v; ue(2v-1) for v > 0, else ue(-2v)."""
    return ue_length(2 * value - 1 if value > 0 else -2 * value)


def exp_golomb_length(value, order):
    """Bits of the Exp-Golomb code of order k for an unsigned int v."""
    return 2 * (((value >> order) + 1).bit_length() - 1) + 1 + order


def to_signed(value, bits):
    """Two's complement field of the given width -> signed int."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def partition_count(shape):
    """Partitions of a candidate shape; int 0..6 -> 1, 2 or 4."""
    return 2 if shape in (SHAPE_16X8, SHAPE_8X16) else 4 if shape == SHAPE_8X8 else 1


# Transform loop

def forward_transform(e):
    """8x8 residual e[y][x] (ints) -> coefficients f[v][u], columns then rows."""
    a = [[(sum(T[v][y] * e[y][x] for y in range(8)) + 4) >> 3 for x in range(8)] for v in range(8)]
    return [[(sum(T[u][x] * a[v][x] for x in range(8)) + 32) >> 6 for u in range(8)] for v in range(8)]


def quant_factor(qp, v, u):
    """Quantizer factor K for QP 0..63 at frequency (v, u); int, 2^(S+1)*M/DQ rounded."""
    dq = avs_tables.DQ[qp]
    return ((M[v % 4][u % 4] << (avs_tables.S[qp] + 2)) + dq) // (2 * dq)


def quantize(f, qp, intra):
    """Coefficients f[v][u] -> levels q[v][u]; deadzone 10922 intra, 5461 inter, sign(0) = 0."""
    deadzone = DEADZONE_INTRA if intra else DEADZONE_INTER
    q = [[0] * 8 for _ in range(8)]
    for v in range(8):
        for u in range(8):
            magnitude = (abs(f[v][u]) * quant_factor(qp, v, u) + deadzone) >> 15
            q[v][u] = -magnitude if f[v][u] < 0 else magnitude
    return q


def dequantize(q, qp):
    """Levels q[v][u] -> clip16((q*DQ + 2^(S-1)) >> S) as w[v][u]."""
    dq = avs_tables.DQ[qp]
    shift = avs_tables.S[qp]
    return [[clip16((q[v][u] * dq + (1 << (shift - 1))) >> shift) for u in range(8)] for v in range(8)]


def inverse_transform(w):
    """Dequantized w[v][u] -> residual h[y][x], rows then columns as a decoder does."""
    g = [[(sum(T[u][x] * w[v][u] for u in range(8)) + 4) >> 3 for x in range(8)] for v in range(8)]
    return [[(sum(T[v][y] * g[v][x] for v in range(8)) + 64) >> 7 for x in range(8)] for y in range(8)]


def block_qp(qp, block):
    """QP that the loop uses for block 0..5; chroma blocks 4 and 5 take CHROMA_QP[qp]."""
    return avs_tables.CHROMA_QP[qp] if block >= 4 else qp


def transform_block(source, prediction, qp, intra):
    """One 8x8 block through the loop at this QP; returns (levels q[v][u], reconstruction [y][x])."""
    residual = [[source[y][x] - prediction[y][x] for x in range(8)] for y in range(8)]
    levels = quantize(forward_transform(residual), qp, intra)
    h = inverse_transform(dequantize(levels, qp))
    reconstruction = [[clip8(prediction[y][x] + h[y][x]) for x in range(8)] for y in range(8)]
    return levels, reconstruction


# Scan, pairs and bits

def scan_order(field):
    """Scan order as 64 raster indices v*8+u; field 0 zigzag, 1 field scan."""
    return list(avs_tables.FIELD_SCAN if field else avs_tables.ZIGZAG_SCAN)


def levels_in_scan_order(q, field):
    """Levels q[v][u] -> list of 64 levels in scan order."""
    return [q[index >> 3][index & 7] for index in scan_order(field)]


def run_level_pairs(levels_in_scan_order):
    """64 levels in scan order -> [(run, level)] from the last nonzero level down to position 0."""
    pairs = []
    positions = [index for index, level in enumerate(levels_in_scan_order) if level != 0]
    for number in range(len(positions) - 1, -1, -1):
        below = positions[number - 1] if number > 0 else -1
        pairs.append((positions[number] - below - 1, levels_in_scan_order[positions[number]]))
    return pairs


def vlc_code_length(table_set, table_index, run, magnitude, negative):
    """Bits of the pair (run 0..63, magnitude 1..2047, sign) or, for magnitude 0, of end of block."""
    table = avs_tables.VLC_TABLES[table_set][table_index]
    order = table["order"]
    if magnitude == 0:
        return exp_golomb_length(table["eob"], order)
    code = table["codes"].get((run, magnitude))
    if code is not None:
        return exp_golomb_length(code + (1 if negative else 0), order)

    # Escape codes come in the opposite order, negative level first
    escape_code = avs_tables.ESCAPE_BASE + 2 * run + (0 if negative else 1)
    reference = table["reference_level"].get(run, 1) if run <= table["max_run"] else 1
    return (exp_golomb_length(escape_code, order)
            + exp_golomb_length(magnitude - reference, table["escape_order"]))


def vlc_is_escape(table_set, table_index, run, magnitude):
    """True when the pair (run, magnitude >= 1) takes the escape code in this table."""
    return (run, magnitude) not in avs_tables.VLC_TABLES[table_set][table_index]["codes"]


def vlc_next_index(table_set, table_index, magnitude):
    """Table index after a pair of this magnitude; magnitude 0 (end of block) keeps it."""
    tables = avs_tables.VLC_TABLES[table_set]
    index = table_index
    while tables[index]["limit"] is not None and magnitude > tables[index]["limit"]:
        index += 1
    return index


def block_bits(levels_in_scan_order, table_set):
    """Estimated 2D-VLC bits of one block; table_set 0 intra luma, 1 inter luma, 2 chroma; 0 if uncoded."""
    pairs = run_level_pairs(levels_in_scan_order)
    if not pairs:
        return 0
    table_index = 0
    bits = 0
    for run, level in pairs:
        bits += vlc_code_length(table_set, table_index, run, abs(level), level < 0)
        table_index = vlc_next_index(table_set, table_index, abs(level))
    return bits + vlc_code_length(table_set, table_index, 0, 0, False)


def block_trace(levels_in_scan_order, table_set):
    """Per pair (run, level, table index, code length, escape); for coverage counts."""
    trace = []
    table_index = 0
    for run, level in run_level_pairs(levels_in_scan_order):
        magnitude = abs(level)
        trace.append((run, level, table_index,
                      vlc_code_length(table_set, table_index, run, magnitude, level < 0),
                      vlc_is_escape(table_set, table_index, run, magnitude)))
        table_index = vlc_next_index(table_set, table_index, magnitude)
    return trace


# SATD

def satd4(diff):
    """4x4 Hadamard SATD of 16 differences in row-major order; (sum |H| + 1) >> 1."""
    rows = []
    for row in range(4):
        d = diff[4 * row:4 * row + 4]
        s01 = d[0] + d[1]
        s23 = d[2] + d[3]
        d01 = d[0] - d[1]
        d23 = d[2] - d[3]
        rows.append((s01 + s23, s01 - s23, d01 - d23, d01 + d23))
    total = 0
    for column in range(4):
        s01 = rows[0][column] + rows[1][column]
        s23 = rows[2][column] + rows[3][column]
        d01 = rows[0][column] - rows[1][column]
        d23 = rows[2][column] - rows[3][column]
        total += abs(s01 + s23) + abs(s01 - s23) + abs(d01 - d23) + abs(d01 + d23)
    return (total + 1) >> 1


def satd_8x8(source, prediction):
    """Sum of satd4 over the four 4x4 blocks of an 8x8 block [y][x]."""
    total = 0
    for top in (0, 4):
        for left in (0, 4):
            total += satd4([source[top + y][left + x] - prediction[top + y][left + x]
                            for y in range(4) for x in range(4)])
    return total


def sad_8x8(source, prediction):
    """Sum of absolute differences of two 8x8 blocks [y][x]."""
    return sum(abs(source[y][x] - prediction[y][x]) for y in range(8) for x in range(8))


# Intra references and prediction

def _fill_references(above, left, corner, above_right=None, below=None, extended=True):
    """Apply the replacement rules; returns r and c of 17 (luma) or 9 (chroma) pixels."""
    r = [128] * 17
    c = [128] * 17
    if above is not None:
        r[1:9] = above
        r[9:17] = above_right if above_right is not None else [above[7]] * 8
    if left is not None:
        c[1:9] = left
        c[9:17] = below if below is not None else [left[7]] * 8
    if corner is None:
        corner = r[1] if above is not None else c[1] if left is not None else 128
    r[0] = corner
    c[0] = corner
    if not extended:
        return r[0:9], c[0:9]
    return r, c


def luma_references(block, mb_x, mb_y, current, left_column, upper_row, upper_right_row, upper_left):
    """Luma block 0..3 -> (r[0..16], c[0..16], above, left); current[y][x] is this MB so far, rows of 16 pixels, upper_left one pixel."""
    has_left = mb_x > 0
    has_upper = mb_y > 0
    has_upper_right = mb_y > 0 and mb_x < PICTURE_WIDTH_MB - 1
    above = left = above_right = below = corner = None
    if block == 0:
        if has_upper:
            above = list(upper_row[0:8])
            above_right = list(upper_row[8:16])
        if has_left:
            left = list(left_column[0:8])
            below = list(left_column[8:16])
        if has_upper and has_left:
            corner = upper_left
    elif block == 1:
        if has_upper:
            above = list(upper_row[8:16])
            corner = upper_row[7]
            if has_upper_right:
                above_right = list(upper_right_row[0:8])
        left = [current[y][7] for y in range(8)]
    elif block == 2:
        above = list(current[7][0:8])
        above_right = list(current[7][8:16])
        if has_left:
            left = list(left_column[8:16])
            corner = left_column[7]
    else:
        above = list(current[7][8:16])
        left = [current[y][7] for y in range(8, 16)]
        corner = current[7][7]
    r, c = _fill_references(above, left, corner, above_right, below)
    return r, c, above is not None, left is not None


def chroma_references(mb_x, mb_y, left_column, upper_row, upper_left):
    """References of one chroma plane -> (r[0..8], c[0..8], above, left); arguments of 8 pixels."""
    above = list(upper_row) if mb_y > 0 else None
    left = list(left_column) if mb_x > 0 else None
    corner = upper_left if (mb_x > 0 and mb_y > 0) else None
    r, c = _fill_references(above, left, corner, extended=False)
    return r, c, above is not None, left is not None


def _filtered(r, c, length):
    """Filtered references rf[0..length], cf[0..length] with r[length+1] = r[length]."""
    rx = list(r[0:length + 1]) + [r[length]]
    cx = list(c[0:length + 1]) + [c[length]]
    rf = [0] * (length + 1)
    cf = [0] * (length + 1)
    for i in range(1, length + 1):
        rf[i] = (rx[i - 1] + 2 * rx[i] + rx[i + 1] + 2) >> 2
        cf[i] = (cx[i - 1] + 2 * cx[i] + cx[i + 1] + 2) >> 2
    rf[0] = cf[0] = (r[1] + 2 * r[0] + c[1] + 2) >> 2
    return rf, cf


def luma_mode_allowed(mode, above, left):
    """True when luma mode 0..4 has the references it needs."""
    return (mode == 2 or (mode == 0 and above) or (mode == 1 and left)
            or (mode in (3, 4) and above and left))


def chroma_mode_allowed(mode, above, left, enable=0xF00):
    """True when chroma mode 0..3 has its references and its ENABLE bit 8+mode (DC always)."""
    if mode == 0:
        return True
    if not (enable >> (8 + mode)) & 1:
        return False
    return (mode == 1 and left) or (mode == 2 and above) or (mode == 3 and above and left)


def _dc_prediction(rf, cf, above, left):
    if above and left:
        return [[(rf[x + 1] + cf[y + 1]) >> 1 for x in range(8)] for y in range(8)]
    if above:
        return [[rf[x + 1] for x in range(8)] for _ in range(8)]
    if left:
        return [[cf[y + 1] for _ in range(8)] for y in range(8)]
    return [[128] * 8 for _ in range(8)]


def luma_prediction(mode, r, c, above, left):
    """8x8 prediction p[y][x] of luma mode 0..4 from r[0..16], c[0..16]."""
    if mode == 0:
        return [[r[x + 1] for x in range(8)] for _ in range(8)]
    if mode == 1:
        return [[c[y + 1] for _ in range(8)] for y in range(8)]
    rf, cf = _filtered(r, c, 16)
    if mode == 2:
        return _dc_prediction(rf, cf, above, left)
    if mode == 3:
        return [[(rf[x + y + 2] + cf[x + y + 2]) >> 1 for x in range(8)] for y in range(8)]
    return [[rf[x - y] if x > y else cf[y - x] if x < y else rf[0] for x in range(8)] for y in range(8)]


def chroma_prediction(mode, r, c, above, left):
    """8x8 prediction p[y][x] of chroma mode 0..3 from r[0..8], c[0..8]."""
    if mode == 0:
        rf, cf = _filtered(r, c, 8)
        return _dc_prediction(rf, cf, above, left)
    if mode == 1:
        return [[c[y + 1] for _ in range(8)] for y in range(8)]
    if mode == 2:
        return [[r[x + 1] for x in range(8)] for _ in range(8)]
    return [[clip8(value) for value in row] for row in plane_values(r, c)]


def plane_values(r, c):
    """Plane prediction before the clip to 0..255, [y][x], from r[0..8], c[0..8]."""
    a = (r[8] + c[8]) << 4
    h = sum((i + 1) * (r[5 + i] - r[3 - i]) for i in range(4))
    v = sum((i + 1) * (c[5 + i] - c[3 - i]) for i in range(4))
    b = (17 * h + 16) >> 5
    cc = (17 * v + 16) >> 5
    return [[(a + (x - 3) * b + (y - 3) * cc + 16) >> 5 for x in range(8)] for y in range(8)]


def luma_mode_bits(mode, predicted):
    """Bits of a luma intra mode: 1 when it equals the predicted mode, else 3."""
    return 1 if mode == predicted else 3


# Packets

def parse_source_header(word):
    """Source header beat -> dict of qp, pic_type (3 read as B), field_pic, mb_x, mb_y, mb_addr, pic_count."""
    return {
        "qp": word & 0x3F,
        "pic_type": min((word >> 6) & 0x3, PIC_B),
        "field_pic": (word >> 8) & 0x1,
        "mb_x": (word >> 9) & 0x7F,
        "mb_y": (word >> 16) & 0x7F,
        "mb_addr": (word >> 23) & 0xFFFF,
        "pic_count": (word >> 39) & 0x7,
    }


def make_source_header(qp, pic_type, field_pic, mb_x, mb_y, pic_count=0):
    """Fields -> source header beat; mb_addr is mb_y*120 + mb_x, pic_count the picture number modulo 8."""
    mb_addr = mb_y * PICTURE_WIDTH_MB + mb_x
    return (qp | (pic_type << 6) | (field_pic << 8) | (mb_x << 9) | (mb_y << 16) | (mb_addr << 23)
            | ((pic_count % PICTURE_COUNT_MODULO) << 39))


def first_of_picture(header):
    """True for the first macroblock of a picture; header is a parsed source header."""
    return header["mb_x"] == 0 and header["mb_y"] == 0


def pack_pixels(pixels):
    """Pixels (pixel 0 leftmost) -> beat word with pixel i in bits 8i+7:8i."""
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * index)
    return word


def unpack_pixels(word, count):
    """Beat word -> list of count pixels."""
    return [(word >> (8 * index)) & 0xFF for index in range(count)]


def source_beats(luma, cb, cr):
    """Planes [y][x] (16x16, 8x8, 8x8) -> 48 source pixel beats."""
    beats = []
    for row in range(16):
        beats.append(pack_pixels(luma[row][0:8]))
        beats.append(pack_pixels(luma[row][8:16]))
    beats += [pack_pixels(cb[row]) for row in range(8)]
    beats += [pack_pixels(cr[row]) for row in range(8)]
    return beats


def planes_from_source(beats):
    """48 source pixel beats -> (luma, cb, cr) planes [y][x]."""
    luma = [unpack_pixels(beats[2 * row], 8) + unpack_pixels(beats[2 * row + 1], 8) for row in range(16)]
    cb = [unpack_pixels(beats[32 + row], 8) for row in range(8)]
    cr = [unpack_pixels(beats[40 + row], 8) for row in range(8)]
    return luma, cb, cr


def wide_beats(luma, cb, cr):
    """Planes -> 24 words of 16 pixels in the candidate and reconstruction layout."""
    beats = [pack_pixels(luma[row]) for row in range(16)]
    for plane in (cb, cr):
        beats += [pack_pixels(plane[2 * pair] + plane[2 * pair + 1]) for pair in range(4)]
    return beats


def planes_from_wide(beats):
    """24 words of 16 pixels -> (luma, cb, cr) planes [y][x]."""
    luma = [unpack_pixels(beats[row], 16) for row in range(16)]
    planes = []
    for base in (16, 20):
        plane = []
        for pair in range(4):
            pixels = unpack_pixels(beats[base + pair], 16)
            plane += [pixels[0:8], pixels[8:16]]
        planes.append(plane)
    return luma, planes[0], planes[1]


def make_cand_tuser(first, last, mb_addr, shape, part, motion, pic_first, pic_count=0, spatial=0):
    """Sideband fields -> cand_tuser; motion is (ref_fwd, ref_bwd, fx, fy, bx, by)."""
    ref_fwd, ref_bwd, fwd_x, fwd_y, bwd_x, bwd_y = motion
    return (first | (last << 1) | ((mb_addr & 0xF) << 2) | (shape << 6) | (part << 9)
            | ((ref_fwd & 3) << 11) | ((ref_bwd & 3) << 13)
            | ((fwd_x & 0x7FF) << 15) | ((fwd_y & 0x7FF) << 26)
            | ((bwd_x & 0x7FF) << 37) | ((bwd_y & 0x7FF) << 48) | (pic_first << 59)
            | ((pic_count % PICTURE_COUNT_MODULO) << 60) | (spatial << 63))


def parse_cand_tuser(word):
    """cand_tuser -> dict of its fields, vectors as signed ints."""
    return {
        "first": word & 1,
        "last": (word >> 1) & 1,
        "mb_addr_low": (word >> 2) & 0xF,
        "shape": (word >> 6) & 0x7,
        "part": (word >> 9) & 0x3,
        "ref_fwd": (word >> 11) & 0x3,
        "ref_bwd": (word >> 13) & 0x3,
        "fwd": (to_signed(word >> 15, 11), to_signed(word >> 26, 11)),
        "bwd": (to_signed(word >> 37, 11), to_signed(word >> 48, 11)),
        "pic_first": (word >> 59) & 1,
        "pic_count": (word >> 60) & 0x7,
        "spatial": (word >> 63) & 1,
    }


def candidate_beats(planes, shape, motions, mb_addr, last, pic_first, pic_count=0, spatial=0):
    """One candidate -> 24 (tuser, tdata) beats; motions holds one tuple per partition."""
    count = partition_count(shape)
    beats = []
    for beat, data in enumerate(wide_beats(*planes)):
        part = beat % count
        beats.append((make_cand_tuser(1 if beat == 0 else 0, last, mb_addr, shape, part,
                                      motions[part], pic_first, pic_count, spatial), data))
    return beats


def candidate_matches(fields, header):
    """True when a candidate (parsed tuser of its beat 0) belongs to the macroblock of this parsed header."""
    return (fields["mb_addr_low"] == (header["mb_addr"] & 0xF)
            and fields["pic_first"] == (1 if first_of_picture(header) else 0)
            and fields["pic_count"] == header["pic_count"])


def picture_distance(candidate_count, source_count):
    """(candidate pic_count - source pic_count) mod 8: 0 in step, 1 to 3 candidates ahead, 4 to 7 behind."""
    return (candidate_count - source_count) % PICTURE_COUNT_MODULO


def pair_word(level, run, block, last):
    """Run-level pair -> 32-bit half beat of the entropy packet."""
    return (level & 0xFFF) | (run << 12) | (block << 18) | (last << 21) | (1 << 31)


def vector_word(motion, part):
    """Partition motion (ref_fwd, ref_bwd, fx, fy, bx, by) -> vector beat."""
    ref_fwd, ref_bwd, fwd_x, fwd_y, bwd_x, bwd_y = motion
    return ((fwd_x & 0x7FF) | ((fwd_y & 0x7FF) << 11) | ((bwd_x & 0x7FF) << 22)
            | ((bwd_y & 0x7FF) << 33) | ((ref_fwd & 3) << 44) | ((ref_bwd & 3) << 46) | (part << 48))


def _blocks_of(luma, cb, cr):
    """Planes -> six 8x8 blocks [y][x] in block order (luma 0..3, Cb, Cr)."""
    blocks = []
    for block in range(4):
        top = 8 * (block >> 1)
        left = 8 * (block & 1)
        blocks.append([luma[top + y][left:left + 8] for y in range(8)])
    return blocks + [cb, cr]


def _satd_macroblock(source_blocks, prediction_blocks):
    return sum(satd_8x8(source, prediction) for source, prediction in zip(source_blocks, prediction_blocks))


def _median(a, b, c):
    return sorted((a, b, c))[1]


# Macroblock model

class ModeDecisionModel:
    """The unit at its ports: register writes, source packets and candidates in, both packets out."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: registers to their reset values, neighbour state cleared."""
        self.registers = dict(RESET_VALUES)
        self.picture_scan = 0
        self.decided = 0
        width = PICTURE_WIDTH_MB

        # Memories by column, as the upper-row and upper-neighbour macros hold them
        self.upper_luma = [[0] * 16 for _ in range(width)]
        self.upper_cb = [[0] * 8 for _ in range(width)]
        self.upper_cr = [[0] * 8 for _ in range(width)]
        self.upper_intra = [0] * width
        self.upper_modes = [(2, 2)] * width
        self.upper_vectors = [((0, 0), (0, 0))] * width
        self.upper_shapes = [SHAPE_16X16] * width
        self.upper_references = [0] * width

        # Left neighbour registers
        self.left_luma = [0] * 16
        self.left_cb = [0] * 8
        self.left_cr = [0] * 8
        self.left_intra = 0
        self.left_modes = (2, 2)
        self.left_vectors = ((0, 0), (0, 0))
        self.left_shape = SHAPE_16X16
        self.left_reference = 0

        # Previous macroblock's upper read, which serves as the upper-left neighbour
        self.previous_upper = None

    def write_register(self, address, data):
        """Register write from the port; ID, STATUS and unknown addresses ignore it."""
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]

    def read_register(self, address):
        """Register read as the port returns it."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.decided & 0xFFFF
        return self.registers.get(address, 0)

    # Neighbour state

    def _read_upper(self, mb_x):
        """Read column mb_x and mb_x+1 of the upper memories, and the previous macroblock's read as upper left."""
        right = min(mb_x + 1, PICTURE_WIDTH_MB - 1)
        current = {
            "luma": list(self.upper_luma[mb_x]),
            "cb": list(self.upper_cb[mb_x]),
            "cr": list(self.upper_cr[mb_x]),
            "intra": self.upper_intra[mb_x],
            "modes": self.upper_modes[mb_x],
            "vectors": self.upper_vectors[mb_x],
            "shape": self.upper_shapes[mb_x],
            "ref_fwd": self.upper_references[mb_x],
        }
        upper_right = {
            "luma": list(self.upper_luma[right]),
            "intra": self.upper_intra[right],
            "vectors": self.upper_vectors[right],
            "shape": self.upper_shapes[right],
            "ref_fwd": self.upper_references[right],
        }
        return current, upper_right, self.previous_upper

    def _vector_predictor(self, header, upper, upper_right, upper_left, direction):
        """Component-wise median of A, B and C (upper-left when C is outside the picture)."""
        mb_x = header["mb_x"]
        mb_y = header["mb_y"]
        zero = (0, 0)
        a = self.left_vectors[direction] if mb_x > 0 else zero
        b = upper["vectors"][direction] if mb_y > 0 else zero
        if mb_y > 0 and mb_x < PICTURE_WIDTH_MB - 1:
            c = upper_right["vectors"][direction]
        elif mb_y > 0 and mb_x > 0:
            c = upper_left["vectors"][direction]
        else:
            c = zero
        return (_median(a[0], b[0], c[0]), _median(a[1], b[1], c[1]))

    def skip_vector(self, header, upper, upper_right, upper_left):
        """Forward vector v that a P skip candidate must carry to be compared, or None when the neighbours
        give none: A, B and C (D where C is outside) all inside, inter of shape 16x16 or skip, forward
        reference 0, and the same forward vector."""
        mb_x = header["mb_x"]
        mb_y = header["mb_y"]
        if mb_x == 0 or mb_y == 0:
            return None
        left = {"intra": self.left_intra, "shape": self.left_shape, "ref_fwd": self.left_reference,
                "vectors": self.left_vectors}
        corner = upper_right if mb_x < PICTURE_WIDTH_MB - 1 else upper_left
        neighbours = (left, upper, corner)
        for neighbour in neighbours:
            if (neighbour["intra"] or neighbour["shape"] not in (SHAPE_16X16, SHAPE_SKIP)
                    or neighbour["ref_fwd"] != 0):
                return None
        vectors = set(tuple(neighbour["vectors"][0]) for neighbour in neighbours)
        if len(vectors) != 1:
            return None
        return vectors.pop()

    def excluded(self, header, fields, skip_vector):
        """True when a skip or direct candidate (parsed tuser of beat 0) is received and not compared,
        because the unit cannot tell that the decoder derives the same vectors."""
        shape = fields["shape"]
        if shape == SHAPE_SKIP and header["pic_type"] == PIC_P:
            return not (fields["ref_fwd"] == 0 and skip_vector is not None and tuple(fields["fwd"]) == skip_vector)
        if shape in (SHAPE_SKIP, SHAPE_DIRECT):
            return fields["spatial"] == 1
        return False

    # Intra side

    def _intra(self, header, settings, source, upper, upper_right, upper_left):
        mb_x = header["mb_x"]
        mb_y = header["mb_y"]
        qp = header["qp"]
        scan_field = settings["scan_field"]
        lambda_intra = settings["lambda_intra"]
        luma_source, cb_source, cr_source = source
        source_blocks = _blocks_of(*source)
        current = [[0] * 16 for _ in range(16)]
        modes = [0] * 4
        predicted_modes = [2] * 4
        mode_bits = 0
        predictions = []
        levels = []
        corner = upper_left["luma"][15] if upper_left is not None else 0
        for block in range(4):

            # Predict the mode from the blocks above and to the left
            if block < 2:
                above_inside = mb_y > 0
                above_mode = upper["modes"][block] if upper["intra"] else 2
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
            predicted_modes[block] = predicted

            r, c, above, left = luma_references(block, mb_x, mb_y, current, self.left_luma,
                                                upper["luma"], upper_right["luma"], corner)
            best = None
            for mode in range(5):
                if not luma_mode_allowed(mode, above, left):
                    continue
                prediction = luma_prediction(mode, r, c, above, left)
                cost = 16 * sad_8x8(source_blocks[block], prediction) + lambda_intra * luma_mode_bits(mode, predicted)
                if best is None or cost < best[0]:
                    best = (cost, mode, prediction)
            _, mode, prediction = best
            modes[block] = mode
            mode_bits += luma_mode_bits(mode, predicted)
            block_levels, reconstruction = transform_block(source_blocks[block], prediction, qp, True)
            top = 8 * (block >> 1)
            left_edge = 8 * (block & 1)
            for y in range(8):
                current[top + y][left_edge:left_edge + 8] = reconstruction[y]
            predictions.append(prediction)
            levels.append(levels_in_scan_order(block_levels, scan_field))

        # Chroma mode shared by Cb and Cr
        has_corner = mb_x > 0 and mb_y > 0
        references = []
        for plane, upper_plane, left_plane in (("cb", upper["cb"], self.left_cb), ("cr", upper["cr"], self.left_cr)):
            chroma_corner = upper_left[plane][7] if has_corner else None
            references.append(chroma_references(mb_x, mb_y, left_plane, upper_plane, chroma_corner))
        best = None
        for mode in range(4):
            if not chroma_mode_allowed(mode, references[0][2], references[0][3], settings["enable"]):
                continue
            cb_prediction = chroma_prediction(mode, *references[0])
            cr_prediction = chroma_prediction(mode, *references[1])
            sad = sad_8x8(cb_source, cb_prediction) + sad_8x8(cr_source, cr_prediction)
            cost = 16 * sad + lambda_intra * ue_length(mode)
            if best is None or cost < best[0]:
                best = (cost, mode, cb_prediction, cr_prediction)
        _, chroma_mode, cb_prediction, cr_prediction = best
        chroma_reconstruction = []
        for plane_source, plane_prediction in ((cb_source, cb_prediction), (cr_source, cr_prediction)):
            block_levels, reconstruction = transform_block(plane_source, plane_prediction, block_qp(qp, 4), True)
            chroma_reconstruction.append(reconstruction)
            levels.append(levels_in_scan_order(block_levels, scan_field))
        predictions += [cb_prediction, cr_prediction]

        satd = _satd_macroblock(source_blocks, predictions)
        cbp = sum(1 << block for block in range(6) if any(levels[block]))
        bits = [block_bits(levels[block], 0 if block < 4 else 2) for block in range(6)]
        total_bits = mode_bits + ue_length(chroma_mode) + ue_length(cbp) + sum(bits)
        return {
            "intra": True,
            "modes": modes,
            "predicted_modes": predicted_modes,
            "chroma_mode": chroma_mode,
            "chroma_references": references,
            "predictions": predictions,
            "mode_bits": mode_bits + ue_length(chroma_mode),
            "satd": satd,
            "levels": levels,
            "block_bits": bits,
            "cbp": cbp,
            "cost": 16 * satd + lambda_intra * total_bits,
            "reconstruction": (current, chroma_reconstruction[0], chroma_reconstruction[1]),
        }

    # Inter side

    def _candidates(self, header, candidate_beats):
        """Group beats into whole candidates by the interface's drop rules."""
        complete = []
        partial = None
        for tuser, tdata in candidate_beats:
            fields = parse_cand_tuser(tuser)
            if fields["first"]:
                partial = [(fields, tdata)]
            elif partial is not None:
                partial.append((fields, tdata))
            if partial is not None and len(partial) == 24:
                if candidate_matches(partial[0][0], header):
                    complete.append(partial)
                partial = None
        return complete

    def _side_bits(self, header, shape, motions, predictor_fwd, predictor_bwd):
        bits = ue_length(shape)
        if shape in (SHAPE_SKIP, SHAPE_DIRECT):
            return bits
        b_picture = header["pic_type"] >= PIC_B
        for motion in motions:
            fwd = motion["fwd"]
            bwd = motion["bwd"]
            forward_bits = se_length(fwd[0] - predictor_fwd[0]) + se_length(fwd[1] - predictor_fwd[1])
            backward_bits = se_length(bwd[0] - predictor_bwd[0]) + se_length(bwd[1] - predictor_bwd[1])
            if not b_picture:
                bits += forward_bits + (2 if header["field_pic"] else 1)
            elif shape == SHAPE_SYMMETRIC:
                bits += forward_bits
            else:
                bits += forward_bits + backward_bits
        return bits

    def _inter(self, header, settings, source, candidates, upper, upper_right, upper_left):
        predictor_fwd = self._vector_predictor(header, upper, upper_right, upper_left, 0)
        predictor_bwd = self._vector_predictor(header, upper, upper_right, upper_left, 1)
        source_blocks = _blocks_of(*source)
        skip_vector = self.skip_vector(header, upper, upper_right, upper_left)
        best = None
        compared = []
        for number, beats in enumerate(candidates):
            shape = beats[0][0]["shape"]
            if not (settings["enable"] >> shape) & 1 or self.excluded(header, beats[0][0], skip_vector):
                compared.append(None)
                continue
            count = partition_count(shape)
            motions = [beats[part][0] for part in range(count)]
            planes = planes_from_wide([data for _, data in beats])
            satd = _satd_macroblock(source_blocks, _blocks_of(*planes))
            side_bits = self._side_bits(header, shape, motions, predictor_fwd, predictor_bwd)
            cost = 16 * satd + settings["lambda_inter"] * side_bits
            compared.append(cost)
            if best is None or cost < best["candidate_cost"]:
                best = {
                    "number": number,
                    "shape": shape,
                    "motions": motions,
                    "planes": planes,
                    "satd": satd,
                    "side_bits": side_bits,
                    "candidate_cost": cost,
                }
        if best is None:
            return None, compared

        qp = header["qp"]
        levels = []
        reconstruction = []
        for block, (source_block, prediction) in enumerate(zip(source_blocks, _blocks_of(*best["planes"]))):
            block_levels, block_reconstruction = transform_block(source_block, prediction, block_qp(qp, block), False)
            levels.append(levels_in_scan_order(block_levels, settings["scan_field"]))
            reconstruction.append(block_reconstruction)

        # Zero a skip's levels, since the decoder reconstructs a skip as its prediction alone
        skip = best["shape"] == SHAPE_SKIP
        if skip:
            levels = [[0] * 64 for _ in range(6)]
            reconstruction = _blocks_of(*best["planes"])
        luma = [[0] * 16 for _ in range(16)]
        for block in range(4):
            for y in range(8):
                luma[8 * (block >> 1) + y][8 * (block & 1):8 * (block & 1) + 8] = reconstruction[block][y]
        cbp = sum(1 << block for block in range(6) if any(levels[block]))
        bits = [block_bits(levels[block], 1 if block < 4 else 2) for block in range(6)]
        total_bits = best["side_bits"] if skip else best["side_bits"] + ue_length(cbp) + sum(bits)
        best.update({
            "intra": False,
            "levels": levels,
            "block_bits": bits,
            "cbp": cbp,
            "cost": 16 * best["satd"] + settings["lambda_inter"] * total_bits,
            "reconstruction": (luma, reconstruction[4], reconstruction[5]),
        })
        return best, compared

    # Whole macroblock

    def accept_header(self, header_word):
        """Take the settings as the unit does when a source header is accepted."""
        header = parse_source_header(header_word)
        registers = self.registers
        if header["mb_x"] == 0 and header["mb_y"] == 0:
            self.picture_scan = registers[REG_SCAN] & 1
        return {
            "lambda_intra": registers[REG_LAMBDA_INTRA] & 0xFFFF,
            "lambda_inter": registers[REG_LAMBDA_INTER] & 0xFFFF,
            "enable": registers[REG_ENABLE],
            "scan_field": self.picture_scan,
        }

    def neighbours(self, header_word):
        """Neighbour state that a macroblock with this header would see now, with its vector predictors."""
        header = parse_source_header(header_word)
        upper, upper_right, upper_left = self._read_upper(header["mb_x"])
        predictors = tuple(self._vector_predictor(header, upper, upper_right, upper_left, direction)
                           for direction in (0, 1))
        return {
            "skip_vector": self.skip_vector(header, upper, upper_right, upper_left),
            "left_intra": self.left_intra,
            "left_vectors": self.left_vectors,
            "left_luma": list(self.left_luma),
            "upper": upper,
            "upper_right": upper_right,
            "upper_left": upper_left,
            "predictors": predictors,
        }

    def evaluate(self, header_word, pixel_beats, candidate_beats, settings):
        """Intra result, best inter result (None without one) and candidate costs; the state is left as it is."""
        header = parse_source_header(header_word)
        source = planes_from_source(pixel_beats)
        upper, upper_right, upper_left = self._read_upper(header["mb_x"])
        intra = self._intra(header, settings, source, upper, upper_right, upper_left)
        if header["pic_type"] == PIC_I:
            return intra, None, []
        inter, compared = self._inter(header, settings, source, self._candidates(header, candidate_beats),
                                      upper, upper_right, upper_left)
        return intra, inter, compared

    def macroblock(self, header_word, pixel_beats, candidate_beats, settings=None):
        """Header word, 48 pixel words and (tuser, tdata) candidate beats -> ([(tlast, ent)], [(tlast, rec)], detail)."""
        header = parse_source_header(header_word)
        if settings is None:
            settings = self.accept_header(header_word)
        intra, inter, compared = self.evaluate(header_word, pixel_beats, candidate_beats, settings)
        chosen = inter if (inter is not None and inter["cost"] <= intra["cost"]) else intra

        entropy = self._entropy_packet(header, settings, chosen)
        reconstruction = [(1 if beat == 23 else 0, word) for beat, word in enumerate(wide_beats(*chosen["reconstruction"]))]
        self.previous_upper = self._read_upper(header["mb_x"])[0]
        self._update_neighbours(header, chosen)
        self.decided += 1
        detail = {"header": header, "settings": settings, "intra": intra, "inter": inter,
                  "chosen": chosen, "compared": compared}
        return entropy, reconstruction, detail

    def _entropy_packet(self, header, settings, chosen):
        if chosen["intra"]:
            mb_type = MB_TYPE_INTRA
            modes = sum(mode << (3 * block) for block, mode in enumerate(chosen["modes"]))
            chroma_mode = chosen["chroma_mode"]
        else:
            mb_type = chosen["shape"]
            modes = 0
            chroma_mode = 0
        word = (mb_type | (header["qp"] << 4) | (chosen["cbp"] << 10) | (modes << 16)
                | (chroma_mode << 28) | (header["pic_type"] << 30) | (header["field_pic"] << 32)
                | (settings["scan_field"] << 33) | (header["mb_addr"] << 48))
        words = [word]
        if not chosen["intra"]:
            for part, motion in enumerate(chosen["motions"]):
                words.append(vector_word((motion["ref_fwd"], motion["ref_bwd"], motion["fwd"][0],
                                          motion["fwd"][1], motion["bwd"][0], motion["bwd"][1]), part))
        halves = []
        for block in range(6):
            pairs = run_level_pairs(chosen["levels"][block])
            for number, (run, level) in enumerate(pairs):
                halves.append(pair_word(level, run, block, 1 if number == len(pairs) - 1 else 0))
        for first in range(0, len(halves), 2):
            second = halves[first + 1] if first + 1 < len(halves) else 0
            words.append(halves[first] | (second << 32))
        return [(1 if index == len(words) - 1 else 0, word) for index, word in enumerate(words)]

    def _update_neighbours(self, header, chosen):
        mb_x = header["mb_x"]
        luma, cb, cr = chosen["reconstruction"]
        if chosen["intra"]:
            vectors = ((0, 0), (0, 0))
            modes = chosen["modes"]
            shape = SHAPE_16X16
            reference = 0
        else:
            motion = chosen["motions"][0]
            vectors = (motion["fwd"], motion["bwd"])
            modes = (2, 2, 2, 2)
            shape = chosen["shape"]
            reference = motion["ref_fwd"]
        self.upper_luma[mb_x] = list(luma[15])
        self.upper_cb[mb_x] = list(cb[7])
        self.upper_cr[mb_x] = list(cr[7])
        self.upper_intra[mb_x] = 1 if chosen["intra"] else 0
        self.upper_modes[mb_x] = (modes[2], modes[3])
        self.upper_vectors[mb_x] = vectors
        self.upper_shapes[mb_x] = shape
        self.upper_references[mb_x] = reference
        self.left_luma = [luma[y][15] for y in range(16)]
        self.left_cb = [cb[y][7] for y in range(8)]
        self.left_cr = [cr[y][7] for y in range(8)]
        self.left_intra = 1 if chosen["intra"] else 0
        self.left_modes = (modes[1], modes[3])
        self.left_vectors = vectors
        self.left_shape = shape
        self.left_reference = reference

    def run_records(self, source_records, candidate_records):
        """Records of src.hex and cand.hex (ints, in file order, end record left off) -> records of ent.hex
        and rec.hex. A core reset directive stands at the same point of both streams: whatever was not yet
        decided is lost, and both inputs resynchronize as after a core reset alone."""
        entropy_records = []
        reconstruction_records = []
        stream = CandidateStream(candidate_records)
        waiting = []
        header_word = None
        settings = None
        pixel_beats = []
        dropping = None

        def decide_waiting():
            while waiting:
                waiting_header, waiting_settings, waiting_pixels = waiting[0]
                beats = stream.candidates_for(parse_source_header(waiting_header))
                if beats is None:
                    return
                waiting.pop(0)
                entropy, reconstruction, _ = self.macroblock(waiting_header, waiting_pixels, beats, waiting_settings)
                entropy_records.extend((tlast << 64) | word for tlast, word in entropy)
                reconstruction_records.extend((tlast << 128) | word for tlast, word in reconstruction)

        for record in source_records:
            kind = record >> 72
            if kind == KIND_WRITE:
                self.write_register((record >> 64) & 0xFF, record & 0xFFFFFFFF)
            elif kind == KIND_MARKER:
                entropy_records.append(record)
                reconstruction_records.append((KIND_MARKER << 136) | (record & 0xFFFF))
            elif kind == KIND_DIRECTIVE and (record >> 64) & 0xFF == DIRECTIVE_CORE_RESET:

                # Lose the macroblocks in the source slots, then drop up to a src_tlast and on to a picture start
                number = record & 0xFFFFFFFF
                if len(waiting) + (0 if header_word is None else 1) > 2:
                    raise ValueError("core reset %d: more source packets accepted than the two slots hold" % number)
                stream.reset_point(number)
                waiting = []
                header_word = None
                self.reset()
                dropping = "tlast"
            elif kind == KIND_BEAT:
                tlast = (record >> 64) & 1
                word = record & ((1 << 64) - 1)
                if dropping == "tlast":
                    dropping = "first" if tlast else "tlast"
                elif header_word is None:
                    if dropping == "first" and not first_of_picture(parse_source_header(word)):
                        dropping = "tlast"
                        continue
                    dropping = None
                    if len(waiting) >= 2:
                        raise ValueError("a source header follows two packets that wait for their candidates")
                    header_word = word
                    settings = self.accept_header(header_word)
                    pixel_beats = []
                else:
                    pixel_beats.append(word)
                    if tlast:
                        waiting.append((header_word, settings, pixel_beats))
                        header_word = None
                        decide_waiting()
        if waiting or header_word is not None:
            raise ValueError("%d macroblocks never get their candidates" % len(waiting))
        stream.check_consumed()
        return entropy_records, reconstruction_records


class CandidateStream:
    """The candidate input as the unit takes it: whole candidates for the macroblock in process, matched by
    mb_addr_low, pic_first and pic_count, and the resynchronization after a core reset alone."""

    def __init__(self, records):
        self.records = records
        self.position = 0
        self.resynchronizing = False
        self.beats = []
        self.start = None

    def _kind(self, record):
        return record >> 192

    def _is_reset(self, record):
        return self._kind(record) == KIND_DIRECTIVE and (record >> 184) & 0xFF == DIRECTIVE_CORE_RESET

    def _next_beat(self):
        """Step over markers and timing directives; the record index of the next beat, or None at a reset
        point or the end."""
        while self.position < len(self.records):
            record = self.records[self.position]
            if self._kind(record) == KIND_BEAT:
                return self.position
            if self._is_reset(record):
                return None
            self.position += 1
        return None

    def _beat(self, index):
        record = self.records[index]
        return (record >> 128) & ((1 << 64) - 1), record & ((1 << 128) - 1)

    def candidates_for(self, header):
        """Beats taken for the macroblock in process (dropped ones included), [] when it gets none, or None
        while it waits at a reset point or at the end of the stream."""
        if header["pic_type"] == PIC_I:
            return []

        # Discard up to a picture's first candidate, then hold it while ahead or drop it while behind
        while self.resynchronizing:
            index = self._next_beat()
            if index is None:
                return None
            fields = parse_cand_tuser(self._beat(index)[0])
            if not (fields["first"] and fields["pic_first"]):
                self.position += 1
                continue
            distance = picture_distance(fields["pic_count"], header["pic_count"])
            if distance == 0:
                self.resynchronizing = False
            elif distance <= 3:
                return []
            else:
                self.position += 1

        # Take beats up to a whole matching candidate that carries last
        while True:
            index = self._next_beat()
            if index is None:
                return None
            tuser, tdata = self._beat(index)
            self.position += 1
            self.beats.append((tuser, tdata))
            if parse_cand_tuser(tuser)["first"]:
                self.start = len(self.beats) - 1
            elif self.start is None:
                continue
            if len(self.beats) - self.start == 24:
                fields = parse_cand_tuser(self.beats[self.start][0])
                self.start = None
                if fields["last"] and candidate_matches(fields, header):
                    beats = self.beats
                    self.beats = []
                    return beats

    def reset_point(self, number):
        """Core reset: the stream must stand at its reset directive of this number; resynchronize after it."""
        while self.position < len(self.records) and not self._is_reset(self.records[self.position]):
            record = self.records[self.position]
            if self._kind(record) == KIND_BEAT:
                fields = parse_cand_tuser(self._beat(self.position)[0])
                if not self.resynchronizing or (fields["first"] and fields["pic_first"]):
                    raise ValueError("core reset %d: candidate record %d comes before the reset point and is "
                                     "never taken" % (number, self.position))
            self.position += 1
        if self.position >= len(self.records) or self.records[self.position] & 0xFFFFFFFF != number:
            raise ValueError("core reset %d: no matching reset point in the candidate stream" % number)
        self.position += 1
        self.resynchronizing = True
        self.beats = []
        self.start = None

    def check_consumed(self):
        """Fail when beats remain that the unit would never take."""
        index = self._next_beat()
        if index is not None:
            raise ValueError("candidate record %d is left over at the end" % index)
