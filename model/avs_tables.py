"""Tables of the AVS video standard"""

# Every table below is typed in from GB/T 20090.2 "Information technology,
# Advanced coding of audio and video, Part 2: Video". The values were read from
# public implementations of the standard, not from its printed text, and two
# independent ones were compared where both were at hand.

# 8x8 integer transform matrix, clause on the inverse transform (T8)
TRANSFORM = (
    (8, 8, 8, 8, 8, 8, 8, 8),
    (10, 9, 6, 2, -2, -6, -9, -10),
    (10, 4, -4, -10, -10, -4, 4, 10),
    (9, -2, -10, -6, 6, 10, 2, -9),
    (8, -8, -8, 8, 8, -8, -8, 8),
    (6, -10, 2, 9, -9, -2, 10, -6),
    (4, -10, 10, -4, -4, 10, -10, 4),
    (2, -6, 9, -10, 10, -9, 6, -2),
)

# Dequantization table DequantTable(QP), clause on inverse quantization
DQ = (
    32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424,
    32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933,
    65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097,
    32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056,
    65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076,
    65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087,
    65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097,
    32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099,
)

# Shift table ShiftTable(QP), clause on inverse quantization
S = (
    14, 14, 14, 14, 14, 14, 14, 14,
    13, 13, 13, 13, 13, 13, 13, 13,
    13, 12, 12, 12, 12, 12, 12, 12,
    11, 11, 11, 11, 11, 11, 11, 11,
    11, 10, 10, 10, 10, 10, 10, 10,
    10, 9, 9, 9, 9, 9, 9, 9,
    9, 8, 8, 8, 8, 8, 8, 8,
    7, 7, 7, 7, 7, 7, 7, 7,
)

# Chroma QP of each luma QP, clause on inverse quantization (the chroma
# quantization parameter table)
CHROMA_QP = (
    0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15,
    16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31,
    32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 42, 43, 43, 44, 44,
    45, 45, 46, 46, 47, 47, 48, 48, 48, 49, 49, 49, 50, 50, 50, 51,
)

# Zigzag scan of frame pictures, clause on inverse scan, as raster index v*8+u
ZIGZAG_SCAN = (
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
)

# Field scan, clause on inverse scan, as raster index v*8+u
FIELD_SCAN = (
    0, 8, 16, 1, 24, 32, 9, 17, 40, 48, 25, 2, 10, 56, 33, 18,
    3, 41, 49, 26, 11, 19, 4, 57, 34, 12, 42, 27, 20, 50, 35, 28,
    5, 13, 58, 43, 36, 21, 6, 29, 51, 44, 14, 22, 37, 59, 52, 30,
    45, 60, 38, 53, 46, 61, 54, 7, 62, 15, 23, 31, 39, 47, 55, 63,
)

# 2D-VLC tables, clause on the parsing of run-level pairs (tables for intra
# luma 0 to 6, inter luma 0 to 6 and chroma 0 to 4). Each string lists the
# codes of a table in code-number order. A token run:level stands for the two
# codes of that pair, the positive level first and the negative one next, and
# eob for the single end-of-block code. Pairs missing from a table take the
# escape code.
INTRA_LUMA_CODES = (
    "0:1 1:1 2:1 3:1 4:1 5:1 6:1 7:1 8:1 9:1 10:1 0:2 11:1 12:1 13:1 14:1 "
    "1:2 15:1 16:1 0:3 17:1 18:1 2:2 19:1 20:1 3:2 21:1 4:2 22:1 eob",
    "0:1 1:1 0:2 2:1 eob 3:1 4:1 5:1 0:3 1:2 6:1 7:1 8:1 2:2 0:4 9:1 10:1 "
    "3:2 1:3 11:1 4:2 0:5 12:1 5:2 13:1 6:2 7:2 2:3 0:6 14:1",
    "0:1 0:2 1:1 0:3 eob 2:1 1:2 0:4 3:1 0:5 4:1 1:3 2:2 5:1 0:6 3:2 6:1 "
    "1:4 0:7 2:3 4:2 7:1 5:2 0:8 8:1 1:5 3:3 6:2 0:9 9:1",
    "0:1 0:2 0:3 1:1 eob 0:4 0:5 1:2 2:1 0:6 1:3 0:7 3:1 0:8 2:2 1:4 4:1 "
    "0:9 1:5 3:2 0:10 2:3 5:1 0:11 1:6 6:1 4:2 3:3 0:12 2:4",
    "0:1 0:2 0:3 eob 0:4 0:5 0:6 1:1 0:7 0:8 1:2 0:9 0:10 2:1 1:3 0:11 1:4 "
    "0:12 0:13 1:5 3:1 2:2 0:14 1:6 0:15 0:16 2:3 4:1 1:7 0:17",
    "eob 0:1 0:2 0:3 0:4 0:5 0:6 0:7 0:8 0:9 0:10 1:1 0:11 0:12 0:13 1:2 "
    "0:14 0:15 1:3 0:16 2:1 0:17 1:4 0:18 1:5 0:19 0:20 1:6 0:21 2:2",
    "eob 0:1 0:2 0:3 0:4 0:5 0:6 0:7 0:8 0:9 0:10 0:11 0:12 0:13 0:14 0:15 "
    "0:16 1:1 0:17 0:18 0:19 0:20 0:21 1:2 0:22 0:23 0:24 0:25 1:3 0:26",
)

INTER_LUMA_CODES = (
    "0:1 1:1 2:1 3:1 4:1 5:1 6:1 7:1 8:1 9:1 10:1 11:1 12:1 0:2 13:1 14:1 "
    "15:1 16:1 17:1 18:1 0:3 19:1 20:1 1:2 21:1 22:1 23:1 24:1 25:1 eob",
    "0:1 eob 1:1 2:1 3:1 4:1 5:1 0:2 6:1 7:1 8:1 9:1 1:2 10:1 11:1 0:3 "
    "12:1 13:1 2:2 14:1 3:2 15:1 4:2 16:1 0:4 5:2 17:1 18:1 6:2 1:3",
    "0:1 eob 1:1 0:2 2:1 3:1 0:3 1:2 4:1 5:1 6:1 2:2 0:4 7:1 1:3 3:2 8:1 "
    "9:1 0:5 4:2 10:1 5:2 11:1 2:3 0:6 1:4 12:1 6:2 3:3 13:1",
    "0:1 eob 0:2 1:1 0:3 2:1 1:2 0:4 3:1 0:5 4:1 1:3 2:2 5:1 0:6 3:2 6:1 "
    "1:4 0:7 2:3 7:1 4:2 0:8 8:1 3:3 5:2 1:5 9:1 0:9 2:4",
    "0:1 eob 0:2 0:3 1:1 0:4 0:5 1:2 2:1 0:6 1:3 0:7 3:1 0:8 2:2 1:4 4:1 "
    "0:9 1:5 3:2 5:1 0:10 2:3 0:11 6:1 1:6 3:3 4:2 0:12 2:4",
    "eob 0:1 0:2 0:3 0:4 0:5 1:1 0:6 0:7 0:8 1:2 0:9 2:1 0:10 1:3 0:11 1:4 "
    "0:12 3:1 2:2 0:13 1:5 0:14 1:6 4:1 0:15 2:3 0:16 3:2 1:7",
    "eob 0:1 0:2 0:3 0:4 0:5 0:6 0:7 1:1 0:8 0:9 0:10 0:11 0:12 1:2 0:13 "
    "2:1 0:14 0:15 1:3 0:16 0:17 0:18 1:4 0:19 0:20 2:2 3:1 1:5 0:21",
)

CHROMA_CODES = (
    "0:1 1:1 2:1 3:1 4:1 5:1 6:1 0:2 7:1 8:1 9:1 10:1 11:1 12:1 13:1 14:1 "
    "0:3 15:1 16:1 17:1 18:1 19:1 20:1 21:1 1:2 22:1 23:1 24:1 0:4 eob",
    "eob 0:1 1:1 0:2 2:1 3:1 4:1 5:1 0:3 6:1 7:1 1:2 8:1 9:1 10:1 0:4 11:1 "
    "12:1 13:1 2:2 14:1 3:2 0:5 1:3 15:1 16:1 17:1 4:2 18:1 19:1",
    "0:1 eob 0:2 1:1 0:3 2:1 0:4 1:2 3:1 0:5 4:1 1:3 2:2 5:1 0:6 6:1 3:2 "
    "0:7 7:1 1:4 8:1 2:3 4:2 5:2 0:8 9:1 10:1 0:9 1:5 3:3",
    "eob 0:1 0:2 0:3 0:4 1:1 0:5 1:2 0:6 2:1 0:7 1:3 0:8 3:1 2:2 0:9 1:4 "
    "4:1 0:10 2:3 1:5 3:2 0:11 5:1 0:12 6:1 1:6 0:13 4:2 7:1",
    "eob 0:1 0:2 0:3 0:4 0:5 0:6 0:7 0:8 1:1 0:9 0:10 0:11 1:2 0:12 0:13 "
    "1:3 0:14 2:1 0:15 1:4 0:16 0:17 1:5 3:1 2:2 0:18 1:6 0:19 4:1",
)

# Exp-Golomb order of the codes of each table
INTRA_LUMA_ORDER = (2, 2, 2, 2, 2, 2, 2)
INTER_LUMA_ORDER = (3, 2, 2, 2, 2, 2, 2)
CHROMA_ORDER = (2, 0, 1, 1, 0)

# Table k is used while the largest level magnitude so far is at most
# LIMIT[k]; the last table has no limit
INTRA_LUMA_LIMIT = (0, 1, 2, 4, 7, 10, None)
INTER_LUMA_LIMIT = (0, 1, 2, 3, 6, 9, None)
CHROMA_LIMIT = (0, 1, 2, 4, None)

# Escape code number 59 + 2*run for a negative level and 60 + 2*run for a
# positive one, in the table's order, then |level| minus the reference level of
# the run in the escape order
ESCAPE_BASE = 59
INTRA_LUMA_ESCAPE_ORDER = 1
INTER_LUMA_ESCAPE_ORDER = 0
CHROMA_ESCAPE_ORDER = 0


def _parse_codes(text):
    """Return (codes, eob): codes maps (run, level) to the positive-level code number."""
    codes = {}
    eob = None
    number = 0
    for token in text.split():
        if token == "eob":
            eob = number
            number += 1
            continue
        run, level = (int(part) for part in token.split(":"))
        codes[(run, level)] = number
        number += 2
    return codes, eob


def _build_set(code_texts, orders, limits, escape_order):
    tables = []
    for text, order, limit in zip(code_texts, orders, limits):
        codes, eob = _parse_codes(text)
        max_run = max(run for run, _ in codes)
        reference = {}
        for run, level in codes:
            reference[run] = max(reference.get(run, 1), level + 1)
        tables.append({
            "codes": codes,
            "eob": eob,
            "order": order,
            "limit": limit,
            "max_run": max_run,
            "reference_level": reference,
            "escape_order": escape_order,
        })
    return tuple(tables)


# Table sets by number: 0 intra luma, 1 inter luma, 2 chroma
VLC_TABLES = (
    _build_set(INTRA_LUMA_CODES, INTRA_LUMA_ORDER, INTRA_LUMA_LIMIT, INTRA_LUMA_ESCAPE_ORDER),
    _build_set(INTER_LUMA_CODES, INTER_LUMA_ORDER, INTER_LUMA_LIMIT, INTER_LUMA_ESCAPE_ORDER),
    _build_set(CHROMA_CODES, CHROMA_ORDER, CHROMA_LIMIT, CHROMA_ESCAPE_ORDER),
)
