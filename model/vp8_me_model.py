#!/usr/bin/env python3
# ============================================================================
# vp8_me_model.py  Bit-exact model of the motion estimation engine
# ============================================================================

import argparse
import math
import os
import sys

import numpy as np


# ============================================================================
# Constants
# ============================================================================

RANGE_X = 40                       # whole samples
RANGE_Y = 20
QRANGE_X = 4 * RANGE_X             # quarter samples
QRANGE_Y = 4 * RANGE_Y

WINDOW_ROWS = 64
WINDOW_COLUMNS = 128
STRIP_BEATS = 128
CURRENT_BEATS = 32
RESULT_BEATS = 6
TOP_ROW = 24                       # window row of macroblock row 0

SIXTAP = {
    0: (0, 0, 128, 0, 0, 0),
    2: (2, -11, 108, 36, -8, 1),
    4: (3, -16, 77, 77, -16, 3),
    6: (1, -8, 36, 108, -11, 2),
}

MODE_CONTEXTS = (
    (7, 1, 1, 143),
    (14, 18, 14, 107),
    (135, 64, 57, 68),
    (60, 56, 128, 65),
    (159, 134, 128, 34),
    (234, 188, 128, 28),
)

SPLIT_PROBS = (110, 111, 150)

SUBMV_PROBS = {
    "normal":     (147, 136, 18),
    "left_zero":  (106, 145, 1),
    "above_zero": (179, 121, 1),
    "equal":      (223, 1, 34),
    "both_zero":  (208, 1, 1),
}

MV_ROW_PROBS = {
    "is_short": 162,
    "short":    (225, 146, 172, 147, 214, 39, 156),
    "long":     (128, 129, 132, 75, 145, 178, 206, 239, 254, 254),
}

MV_COLUMN_PROBS = {
    "is_short": 164,
    "short":    (204, 170, 119, 235, 140, 230, 228),
    "long":     (128, 130, 130, 74, 148, 180, 203, 236, 254, 254),
}

MODE_NAMES = ("16x16", "16x8", "8x16", "8x8", "4x4")
MODE16_NAMES = ("ZERO", "NEAREST", "NEAR", "NEW")
SUBMODE_NAMES = ("LEFT", "ABOVE", "ZERO", "NEW")
SPLIT_NAMES = ("16x8", "8x16", "8x8", "4x4")

# Blocks of each split partition, raster order of 4x4 blocks
SPLIT_PARTITIONS = (
    ((0, 1, 2, 3, 4, 5, 6, 7), (8, 9, 10, 11, 12, 13, 14, 15)),
    ((0, 1, 4, 5, 8, 9, 12, 13), (2, 3, 6, 7, 10, 11, 14, 15)),
    ((0, 1, 4, 5), (2, 3, 6, 7), (8, 9, 12, 13), (10, 11, 14, 15)),
    tuple((block,) for block in range(16)),
)

HELD_DEPTH = (2, 2, 2, 3)          # held candidates per partition of each split


# ============================================================================
# Bit costs
# ============================================================================

def cost0(p):
    return math.floor(0.5 - 8 * math.log2(p / 256))


def cost1(p):
    return cost0(256 - p)


def bit_cost(bit, p):
    return cost1(p) if bit else cost0(p)


def weighted(lam, rate):
    return (lam * rate) // 32


def component_rate(value, probs):
    magnitude = abs(value)
    if magnitude < 8:
        short = probs["short"]
        bit2 = (magnitude >> 2) & 1
        bit1 = (magnitude >> 1) & 1
        bit0 = magnitude & 1
        leaf = (short[2], short[3], short[5], short[6])[2 * bit2 + bit1]
        rate = cost0(probs["is_short"])
        rate += bit_cost(bit2, short[0])
        rate += bit_cost(bit1, short[4] if bit2 else short[1])
        rate += bit_cost(bit0, leaf)
        if magnitude > 0:
            rate += 8
        return rate

    long = probs["long"]
    rate = cost1(probs["is_short"])
    for bit in (0, 1, 2, 9, 8, 7, 6, 5, 4):
        rate += bit_cost((magnitude >> bit) & 1, long[bit])
    if magnitude > 15:
        rate += bit_cost((magnitude >> 3) & 1, long[3])
    return rate + 8


def mv_rate(difference):
    x, y = difference
    return component_rate(y, MV_ROW_PROBS) + component_rate(x, MV_COLUMN_PROBS)


def mode_rates(probs):
    p0, p1, p2, p3 = probs
    return {
        "ZERO":    cost0(p0),
        "NEAREST": cost1(p0) + cost0(p1),
        "NEAR":    cost1(p0) + cost1(p1) + cost0(p2),
        "NEW":     cost1(p0) + cost1(p1) + cost1(p2) + cost0(p3),
        "SPLIT":   cost1(p0) + cost1(p1) + cost1(p2) + cost1(p3),
    }


SPLIT_TYPE_RATES = (
    cost1(110) + cost1(111) + cost0(150),
    cost1(110) + cost1(111) + cost1(150),
    cost1(110) + cost0(111),
    cost0(110),
)


# ============================================================================
# Six-tap interpolation
# ============================================================================

def sixtap_predict(area, frac_x, frac_y):
    """area holds rows and columns -2 to 18 around the block (21 x 21)."""
    area = np.asarray(area, dtype=np.int64)
    horizontal = SIXTAP[2 * frac_x]
    vertical = SIXTAP[2 * frac_y]

    first = np.zeros((21, 16), dtype=np.int64)
    for tap in range(6):
        first += horizontal[tap] * area[:, tap:tap + 16]
    first = np.clip((first + 64) >> 7, 0, 255)

    second = np.zeros((16, 16), dtype=np.int64)
    for tap in range(6):
        second += vertical[tap] * first[tap:tap + 16, :]
    return np.clip((second + 64) >> 7, 0, 255)


# ============================================================================
# Streams
# ============================================================================

def beats_to_samples(beats):
    words = np.array([int(beat) & (2**64 - 1) for beat in beats], dtype="<u8")
    return words.view(np.uint8).astype(np.int64)


def samples_to_beats(samples):
    row = np.asarray(samples, dtype=np.uint8).reshape(-1, 8)
    return [int(word) for word in row.copy().view("<u8").reshape(-1)]


def frame_strip_number(mx, my, width_mb):
    return my * (width_mb + 6) + mx + 3


class Window:
    """Eight strip slots of 16 columns by 64 rows, filled as beats arrive."""

    def __init__(self, ref_beats):
        self.samples = np.zeros((WINDOW_ROWS, WINDOW_COLUMNS), dtype=np.int64)
        self.ref_beats = ref_beats
        self.strips_written = 0

    def write_strip(self):
        first = self.strips_written * STRIP_BEATS
        beats = self.ref_beats[first:first + STRIP_BEATS]
        if len(beats) < STRIP_BEATS:
            raise ValueError("reference stream ends inside strip %d"
                             % self.strips_written)
        slot = self.strips_written % 8
        strip = beats_to_samples(beats).reshape(WINDOW_ROWS, 16)
        self.samples[:, 16 * slot:16 * slot + 16] = strip
        self.strips_written += 1

    def fill_through(self, strip_number):
        while self.strips_written <= strip_number:
            self.write_strip()

    def block(self, slot, row, column, height, width):
        rows = np.arange(row, row + height)
        columns = (16 * slot + np.arange(column, column + width)) % WINDOW_COLUMNS
        if rows.min() < 0 or rows.max() >= WINDOW_ROWS:
            raise ValueError("window row out of range")
        return self.samples[np.ix_(rows, columns)]

    def coarse(self):
        sums = self.samples.reshape(16, 4, 32, 4).sum(axis=(1, 3))
        return (sums + 8) >> 4


class ClampedWindow:
    """Reads of a window with rows outside the frame replaced by its edge rows."""

    def __init__(self, window, my, height_mb):
        top = max(0, TOP_ROW - 16 * my)
        bottom = min(WINDOW_ROWS - 1, 16 * (height_mb - my) + TOP_ROW - 1)
        self.window = window
        self.rows = np.clip(np.arange(WINDOW_ROWS), top, bottom)
        self.coarse_rows = np.clip(np.arange(WINDOW_ROWS // 4), top // 4, bottom // 4)

    def block(self, slot, row, column, height, width):
        if row < 0 or row + height > WINDOW_ROWS:
            raise ValueError("window row out of range")
        rows = self.rows[row:row + height]
        columns = (16 * slot + np.arange(column, column + width)) % WINDOW_COLUMNS
        return self.window.samples[np.ix_(rows, columns)]

    def coarse(self):
        return self.window.coarse()[self.coarse_rows]


def decimate(block):
    sums = np.asarray(block, dtype=np.int64).reshape(4, 4, 4, 4).sum(axis=(1, 3))
    return (sums + 8) >> 4


# ============================================================================
# Predictors
# ============================================================================

def find_predictors(mx, my, width_mb, height_mb, finals):
    """finals maps (mx, my) to (vector, split flag, block vectors)."""
    near = [(0, 0)] * 4
    cnt = [0, 0, 0, 0]
    index = 0

    above = finals.get((mx, my - 1)) if my > 0 else None
    left = finals.get((mx - 1, my)) if mx > 0 else None
    above_left = finals.get((mx - 1, my - 1)) if mx > 0 and my > 0 else None

    if above is not None:
        if above[0] != (0, 0):
            index += 1
            near[index] = above[0]
            cnt[index] += 2
        else:
            cnt[0] += 2

    for neighbour, weight in ((left, 2), (above_left, 1)):
        if neighbour is None:
            continue
        if neighbour[0] != (0, 0):
            if neighbour[0] != near[index]:
                index += 1
                near[index] = neighbour[0]
            cnt[index] += weight
        else:
            cnt[0] += weight

    if cnt[3] > 0 and near[index] == near[1]:
        cnt[1] += 1

    cnt[3] = 0
    for neighbour, weight in ((above, 2), (left, 2), (above_left, 1)):
        if neighbour is not None and neighbour[1]:
            cnt[3] += weight

    if cnt[2] > cnt[1]:
        cnt[1], cnt[2] = cnt[2], cnt[1]
        near[1], near[2] = near[2], near[1]

    if cnt[1] >= cnt[0]:
        near[0] = near[1]

    low_x, high_x = -64 * (mx + 1), 64 * (width_mb - mx)
    low_y, high_y = -64 * (my + 1), 64 * (height_mb - my)

    def clamp(vector):
        return (min(max(vector[0], low_x), high_x),
                min(max(vector[1], low_y), high_y))

    probs = tuple(MODE_CONTEXTS[cnt[i]][i] for i in range(4))
    return {
        "near_list": list(near),
        "cnt": list(cnt),
        "best": clamp(near[0]),
        "nearest": clamp(near[1]),
        "near": clamp(near[2]),
        "probs": probs,
    }


# ============================================================================
# Region table
# ============================================================================

def shift_inward(x0, y0, width, rows):
    x0 = min(max(x0, -RANGE_X), RANGE_X + 1 - width)
    y0 = min(max(y0, -RANGE_Y), RANGE_Y + 1 - rows)
    return x0, y0


def round_to_whole(q):
    return ((q[0] + 2) >> 2, (q[1] + 2) >> 2)


def group_list(coarse_hits, predictors, n):
    groups_per_row = -(-4 // n)
    centre = (n - 1) // 2
    regions = []
    for name, (a, b) in zip(("coarse1", "coarse2"), coarse_hits):
        regions.append((name, 4 * a - 2, 4 * b - 2, groups_per_row * n, 4))
    for name in ("nearest", "near", "best"):
        dx, dy = round_to_whole(predictors[name])
        regions.append((name, dx - centre, dy - 1, n, 3))
    regions.append(("zero", -centre, 0, n, 1))

    groups = []
    for name, x0, y0, width, rows in regions:
        x0, y0 = shift_inward(x0, y0, width, rows)
        for row in range(rows):
            for column in range(0, width, n):
                groups.append((name, x0 + column, y0 + row))
    return groups


# ============================================================================
# Trackers
# ============================================================================

class HeldList:
    def __init__(self, depth):
        self.depth = depth
        self.entries = []          # (vector, sad, key), best key first

    def offer(self, vector, sad, key):
        if any(entry[0] == vector for entry in self.entries):
            return
        place = len(self.entries)
        for position, entry in enumerate(self.entries):
            if entry[2] > key:
                place = position
                break
        if place >= self.depth:
            return
        self.entries.insert(place, (vector, sad, key))
        del self.entries[self.depth:]

    def sad_of(self, vector):
        for entry in self.entries:
            if entry[0] == vector:
                return entry[1]
        return None


def rate16_of(q, predictors, rates):
    options = []
    if q == (0, 0):
        options.append((rates["ZERO"], 0))
    if q == predictors["nearest"]:
        options.append((rates["NEAREST"], 1))
    if q == predictors["near"]:
        options.append((rates["NEAR"], 2))
    best = predictors["best"]
    new_rate = rates["NEW"] + mv_rate((q[0] - best[0], q[1] - best[1]))
    options.append((new_rate, 3))
    rate, mode = options[0]
    for option_rate, option_mode in options[1:]:
        if option_rate < rate:
            rate, mode = option_rate, option_mode
    return rate, mode


def in_range(q):
    return -QRANGE_X <= q[0] <= QRANGE_X and -QRANGE_Y <= q[1] <= QRANGE_Y


# ============================================================================
# Split decision
# ============================================================================

def split_context(left, above):
    if left == (0, 0) and above == (0, 0):
        return "both_zero"
    if left == above:
        return "equal"
    if above == (0, 0):
        return "above_zero"
    if left == (0, 0):
        return "left_zero"
    return "normal"


def decide_split(split, held, zero_sads, left_blocks, above_blocks, best, lam):
    """Vectors here are quarter samples, and block vectors hold 4d."""
    blocks = [None] * 16
    partitions = []
    total = 0
    for index, members in enumerate(SPLIT_PARTITIONS[split]):
        k = members[0]
        if k % 4 > 0:
            left = blocks[k - 1]
        else:
            left = left_blocks[k + 3] if left_blocks is not None else (0, 0)
        if k >= 4:
            above = blocks[k - 4]
        else:
            above = above_blocks[k + 12] if above_blocks is not None else (0, 0)
        context = split_context(left, above)
        r0, r1, r2 = SUBMV_PROBS[context]
        tracker = held[index]
        zero_sad = zero_sads[index]

        options = []
        for submode, neighbour in ((0, left), (1, above)):
            if neighbour == (0, 0):
                options.append((submode, (0, 0), zero_sad))
            elif neighbour[0] % 4 == 0 and neighbour[1] % 4 == 0:
                sad = tracker.sad_of((neighbour[0] // 4, neighbour[1] // 4))
                if sad is not None:
                    options.append((submode, (neighbour[0] // 4, neighbour[1] // 4), sad))
        options.append((2, (0, 0), zero_sad))
        first = tracker.entries[0]
        options.append((3, first[0], first[1]))

        rates = {
            0: cost0(r0),
            1: cost1(r0) + cost0(r1),
            2: cost1(r0) + cost1(r1) + cost0(r2),
            3: cost1(r0) + cost1(r1) + cost1(r2),
        }
        scored = []
        for submode, vector, sad in options:
            rate = rates[submode]
            if submode == 3:
                rate += mv_rate((4 * vector[0] - best[0], 4 * vector[1] - best[1]))
            scored.append((submode, vector, sad, rate, sad + weighted(lam, rate)))

        winner = scored[0]
        for option in scored[1:]:
            if option[4] < winner[4]:
                winner = option
        for block in members:
            blocks[block] = (4 * winner[1][0], 4 * winner[1][1])
        total += winner[4]
        partitions.append({
            "k": k, "left": left, "above": above, "context": context,
            "options": scored, "winner": winner,
        })
    return total, blocks, partitions


# ============================================================================
# Macroblock search
# ============================================================================

def search_macroblock(window, slot, current, mx, my, width_mb, height_mb,
                      lam, n, finals):
    debug = {"mx": mx, "my": my, "slot": slot}

    # Coarse search
    coarse = window.coarse()
    decimated = decimate(current)
    u0 = 4 * slot
    hits = [None, None]              # (sad, a, b)
    for b in range(-5, 6):
        for a in range(-10, 11):
            sad = 0
            for j in range(4):
                for i in range(4):
                    sad += abs(int(decimated[j, i])
                               - int(coarse[6 + b + j, (u0 + a + i) % 32]))
            if hits[0] is None or sad < hits[0][0]:
                hits[1] = hits[0]
                hits[0] = (sad, a, b)
            elif hits[1] is None or sad < hits[1][0]:
                hits[1] = (sad, a, b)
    debug["coarse_hits"] = hits

    # Predictors
    predictors = find_predictors(mx, my, width_mb, height_mb, finals)
    rates = mode_rates(predictors["probs"])
    best = predictors["best"]
    debug["predictors"] = predictors
    debug["rates"] = rates

    # Full-sample candidates
    groups = group_list([(hit[1], hit[2]) for hit in hits], predictors, n)
    debug["groups"] = groups

    winner16 = None                  # (cost, d, sad, rate, mode)
    held = [[HeldList(HELD_DEPTH[split]) for _ in SPLIT_PARTITIONS[split]]
            for split in range(4)]
    zero_sads = None
    candidates = []
    for _, x0, y0 in groups:
        for dx in range(x0, x0 + n):
            d = (dx, y0)
            reference = window.block(slot, TOP_ROW + d[1], d[0], 16, 16)
            difference = np.abs(reference - current)
            block_sads = difference.reshape(4, 4, 4, 4).sum(axis=(1, 3)).reshape(16)
            block_sads = [int(value) for value in block_sads]
            sad16 = sum(block_sads)

            q = (4 * d[0], 4 * d[1])
            rate, mode = rate16_of(q, predictors, rates)
            cost = sad16 + weighted(lam, rate)
            if winner16 is None or cost < winner16[0]:
                winner16 = (cost, d, sad16, rate, mode)
            candidates.append((d, block_sads, cost))

            key_rate = weighted(lam, mv_rate((q[0] - best[0], q[1] - best[1])))
            partition_sads = [[sum(block_sads[block] for block in members)
                               for members in SPLIT_PARTITIONS[split]]
                              for split in range(4)]
            for split in range(4):
                for index, sad in enumerate(partition_sads[split]):
                    held[split][index].offer(d, sad, sad + key_rate)
            if d == (0, 0):
                zero_sads = partition_sads
    debug["candidates"] = candidates
    debug["full_winner"] = winner16
    debug["held"] = held
    debug["zero_sads"] = zero_sads

    # Sub-sample refinement
    def sub_cost(q):
        whole_x, whole_y = q[0] >> 2, q[1] >> 2
        area = window.block(slot, TOP_ROW + whole_y - 2, whole_x - 2, 21, 21)
        predicted = sixtap_predict(area, q[0] & 3, q[1] & 3)
        sad = int(np.abs(predicted - current).sum())
        rate, mode = rate16_of(q, predictors, rates)
        return sad + weighted(lam, rate), sad, rate, mode

    c = (4 * winner16[1][0], 4 * winner16[1][1])
    c_score = (winner16[0], winner16[2], winner16[3], winner16[4])
    steps = []
    for s in (2, 1):
        axial = [(c[0] - s, c[1]), (c[0] + s, c[1]), (c[0], c[1] - s), (c[0], c[1] + s)]
        scores = [sub_cost(q) for q in axial]

        def better(first, second):
            if not in_range(axial[first]):
                return second
            if not in_range(axial[second]):
                return first
            return second if scores[second][0] < scores[first][0] else first

        h = axial[better(0, 1)]
        v = axial[better(2, 3)]
        diagonal = (h[0], v[1])
        diagonal_score = sub_cost(diagonal)

        chosen, chosen_score = c, c_score
        for q, score in zip(axial + [diagonal], scores + [diagonal_score]):
            if in_range(q) and score[0] < chosen_score[0]:
                chosen, chosen_score = q, score
        steps.append({
            "s": s, "centre": c, "axial": list(zip(axial, scores)),
            "h": h, "v": v, "diagonal": (diagonal, diagonal_score),
            "chosen": chosen, "score": chosen_score,
        })
        c, c_score = chosen, chosen_score
    debug["sub_steps"] = steps
    mv16 = c
    cost16, sad16, _, mode16 = c_score

    # Split decision
    left = finals.get((mx - 1, my)) if mx > 0 else None
    above = finals.get((mx, my - 1)) if my > 0 else None
    left_blocks = left[2] if left is not None else None
    above_blocks = above[2] if above is not None else None
    splits = []
    for split in range(4):
        total, blocks, partitions = decide_split(
            split, held[split], zero_sads[split], left_blocks, above_blocks, best, lam)
        total += weighted(lam, rates["SPLIT"] + SPLIT_TYPE_RATES[split])
        splits.append((total, blocks, partitions))
    best_split = 0
    for split in range(1, 4):
        if splits[split][0] < splits[best_split][0]:
            best_split = split
    cost_split, split_blocks, split_partitions = splits[best_split]
    debug["splits"] = splits
    debug["best_split"] = best_split

    # Mode and final vectors
    mode = 0 if cost16 <= cost_split else best_split + 1
    if mode == 0:
        final_blocks = [mv16] * 16
        final_vector = mv16
    else:
        final_blocks = list(split_blocks)
        final_vector = split_blocks[15]
    finals[(mx, my)] = (final_vector, mode != 0, final_blocks)

    result = {
        "mx": mx, "my": my, "mode": mode, "mode16": mode16, "split": best_split,
        "cost16": cost16, "mv16": mv16, "cost_split": cost_split, "sad16": sad16,
        "best": best, "split_partitions": split_partitions,
    }
    debug["result"] = result
    return pack_result(result), debug


# ============================================================================
# Result beats
# ============================================================================

def field(value, width):
    return value & ((1 << width) - 1)


def pack_result(result):
    words = []
    beat0 = (field(result["my"], 8) << 56
             | field(result["mx"], 8) << 48
             | field(result["mode"], 3) << 45
             | field(result["mode16"], 2) << 43
             | field(result["split"], 2) << 41
             | field(result["cost16"], 20) << 20
             | field(result["mv16"][1], 10) << 10
             | field(result["mv16"][0], 10))
    words.append(beat0)

    beat1 = (field(result["cost_split"], 20) << 44
             | field(result["sad16"], 16) << 28
             | field(result["best"][1], 10) << 10
             | field(result["best"][0], 10))
    words.append(beat1)

    entries = [0] * 16
    for partition in result["split_partitions"]:
        submode, vector = partition["winner"][0], partition["winner"][1]
        for block in partition_members(result["split"], partition["k"]):
            first = 1 if block == partition["k"] else 0
            entries[block] = (first << 15 | field(submode, 2) << 13
                              | field(vector[1], 6) << 7 | field(vector[0], 7))
    for row in range(4):
        word = 0
        for column in range(4):
            word |= entries[4 * row + column] << (16 * column)
        words.append(word)
    return words


def partition_members(split, k):
    for members in SPLIT_PARTITIONS[split]:
        if members[0] == k:
            return members
    raise ValueError("no partition starts at block %d" % k)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_result(words):
    beat0, beat1 = words[0], words[1]
    blocks = []
    for row in range(4):
        for column in range(4):
            entry = (words[2 + row] >> (16 * column)) & 0xFFFF
            blocks.append({
                "first": entry >> 15,
                "submode": (entry >> 13) & 3,
                "dy": signed(entry >> 7, 6),
                "dx": signed(entry, 7),
            })
    return {
        "my": beat0 >> 56, "mx": (beat0 >> 48) & 0xFF,
        "mode": (beat0 >> 45) & 7, "mode16": (beat0 >> 43) & 3,
        "split": (beat0 >> 41) & 3, "cost16": (beat0 >> 20) & 0xFFFFF,
        "mv16": (signed(beat0, 10), signed(beat0 >> 10, 10)),
        "cost_split": beat1 >> 44, "sad16": (beat1 >> 28) & 0xFFFF,
        "best": (signed(beat1, 10), signed(beat1 >> 10, 10)),
        "blocks": blocks,
    }


# ============================================================================
# Frame
# ============================================================================

def run_frame(ref_beats, cur_beats, width_mb, height_mb, lam, n, count=None,
              debug=None, edge_clamp=False):
    """Return six result words for each of the first count macroblocks.

    cur_beats holds 32 beats per macroblock in raster order. debug, if
    given, is a list that receives the intermediate values of every
    macroblock. edge_clamp gives the reads of the EDGE_CLAMP revision.
    """
    if count is None:
        count = width_mb * height_mb
    window = Window(list(ref_beats))
    finals = {}
    results = []
    for number in range(count):
        mx, my = number % width_mb, number // width_mb
        strip = frame_strip_number(mx, my, width_mb)
        window.fill_through(strip + 3)
        slot = strip % 8

        beats = cur_beats[CURRENT_BEATS * number:CURRENT_BEATS * (number + 1)]
        if len(beats) < CURRENT_BEATS:
            raise ValueError("current stream ends inside macroblock %d" % number)
        current = beats_to_samples(beats).reshape(16, 16)

        view = ClampedWindow(window, my, height_mb) if edge_clamp else window
        words, record = search_macroblock(view, slot, current, mx, my,
                                          width_mb, height_mb, lam, n, finals)
        results.append(words)
        if debug is not None:
            debug.append(record)
    return results


# ============================================================================
# Debug print
# ============================================================================

def format_vector(vector):
    return "(%d,%d)" % (vector[0], vector[1])


def print_debug(record, out=sys.stdout, candidates=False):
    def say(text=""):
        out.write(text + "\n")

    mx, my = record["mx"], record["my"]
    say("=== macroblock (%d,%d)  slot %d" % (mx, my, record["slot"]))

    for number, hit in enumerate(record["coarse_hits"], 1):
        say("coarse hit %d     a %3d  b %3d  sadc %d" % (number, hit[1], hit[2], hit[0]))

    predictors = record["predictors"]
    say("near list        %s" % " ".join(format_vector(v) for v in predictors["near_list"]))
    say("cnt              %s" % " ".join(str(value) for value in predictors["cnt"]))
    say("best %s  nearest %s  near %s  (quarter samples, clamped)"
        % (format_vector(predictors["best"]), format_vector(predictors["nearest"]),
           format_vector(predictors["near"])))
    say("p0..p3           %s" % " ".join(str(p) for p in predictors["probs"]))
    say("mode rates       %s" % "  ".join("%s %d" % item for item in record["rates"].items()))

    say("groups           %d" % len(record["groups"]))
    for index, (name, x0, y0) in enumerate(record["groups"]):
        say("  group %2d  %-8s x0 %3d  y0 %3d" % (index, name, x0, y0))

    if candidates:
        for d, block_sads, cost in record["candidates"]:
            say("  cand %-9s cost16 %5d  sads %s"
                % (format_vector(d), cost, " ".join("%4d" % v for v in block_sads)))

    cost, d, sad, rate, mode = record["full_winner"]
    say("full winner      d %s  sad %d  rate %d  cost %d  %s"
        % (format_vector(d), sad, rate, cost, MODE16_NAMES[mode]))

    for step in record["sub_steps"]:
        say("sub step s=%d     centre %s" % (step["s"], format_vector(step["centre"])))
        for q, score in step["axial"]:
            mark = "" if in_range(q) else "  out of range"
            say("  axial %-11s sad %5d  rate %3d  cost %5d%s"
                % (format_vector(q), score[1], score[2], score[0], mark))
        q, score = step["diagonal"]
        say("  diag  %-11s sad %5d  rate %3d  cost %5d   (h %s v %s)"
            % (format_vector(q), score[1], score[2], score[0],
               format_vector(step["h"]), format_vector(step["v"])))
        say("  chosen %s  cost %d" % (format_vector(step["chosen"]), step["score"][0]))

    for split in range(4):
        for index, tracker in enumerate(record["held"][split]):
            entries = "  ".join("%s sad %d key %d" % (format_vector(v), sad, key)
                                for v, sad, key in tracker.entries)
            say("held %-5s p%-2d   zero sad %5d  %s"
                % (SPLIT_NAMES[split], index, record["zero_sads"][split][index], entries))

    for split, (total, _, partitions) in enumerate(record["splits"]):
        say("split %-5s      cost %d" % (SPLIT_NAMES[split], total))
        for partition in partitions:
            options = "  ".join("%s %s sad %d rate %d cost %d"
                                % (SUBMODE_NAMES[o[0]], format_vector(o[1]), o[2], o[3], o[4])
                                for o in partition["options"])
            winner = partition["winner"]
            say("  k %2d  L %-11s A %-11s %-10s -> %s %s | %s"
                % (partition["k"], format_vector(partition["left"]),
                   format_vector(partition["above"]), partition["context"],
                   SUBMODE_NAMES[winner[0]], format_vector(winner[1]), options))

    result = record["result"]
    say("result           mode %s  mode16 %s  split %s  mv16 %s  cost16 %d  sad16 %d  cost_split %d"
        % (MODE_NAMES[result["mode"]], MODE16_NAMES[result["mode16"]],
           SPLIT_NAMES[result["split"]], format_vector(result["mv16"]),
           result["cost16"], result["sad16"], result["cost_split"]))
    for word in pack_result(result):
        say("  %016x" % word)


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def run_case(directory, debug=False, only=None, out=sys.stdout, candidates=False):
    setup = read_hex(os.path.join(directory, "setup.hex"))
    width_mb, height_mb, lam, count, edge_clamp, n = setup[:6]
    ref_beats = read_hex(os.path.join(directory, "ref.hex"))
    cur_beats = read_hex(os.path.join(directory, "cur.hex"))
    records = []
    results = run_frame(ref_beats, cur_beats, width_mb, height_mb, lam, n,
                        count, records, bool(edge_clamp))
    if debug:
        for number, record in enumerate(records):
            if only is None or number in only:
                print_debug(record, out, candidates)

    expect_path = os.path.join(directory, "expect.hex")
    if not os.path.exists(expect_path):
        return results, None
    expected = read_hex(expect_path)
    mismatches = 0
    for number, words in enumerate(results):
        for beat, word in enumerate(words):
            index = RESULT_BEATS * number + beat
            if index >= len(expected) or expected[index] != word:
                mismatches += 1
    return results, mismatches


def main():
    parser = argparse.ArgumentParser(description="Run the model on a case directory.")
    parser.add_argument("case", help="directory with setup.hex, ref.hex and cur.hex")
    parser.add_argument("--debug", action="store_true",
                        help="print the intermediate values of each macroblock")
    parser.add_argument("--candidates", action="store_true",
                        help="with --debug, also print every full-sample candidate")
    parser.add_argument("--mb", type=int, action="append",
                        help="macroblock number to print (repeatable)")
    args = parser.parse_args()

    results, mismatches = run_case(args.case, args.debug, args.mb,
                                   candidates=args.candidates)
    if not args.debug:
        for words in results:
            print(" ".join("%016x" % word for word in words))
    if mismatches is None:
        print("no expect.hex to compare")
        return 0
    print("%d macroblocks, %d result words differ from expect.hex"
          % (len(results), mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
