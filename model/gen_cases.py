#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Test case generator for the motion estimation engine
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vp8_me_model as model  # noqa: E402


GENERATOR = "model/gen_cases.py"
PAD = 96                           # border extension kept around the frame


# ============================================================================
# Frames
# ============================================================================

def blur(image, sigma):
    radius = int(3 * sigma + 0.5)
    taps = np.exp(-0.5 * (np.arange(-radius, radius + 1) / sigma) ** 2)
    taps /= taps.sum()
    rows = np.apply_along_axis(lambda line: np.convolve(line, taps, "same"), 1, image)
    return np.apply_along_axis(lambda line: np.convolve(line, taps, "same"), 0, rows)


def texture(seed, height, width):
    rng = np.random.default_rng(seed)
    margin = 32
    shape = (height + 2 * margin, width + 2 * margin)
    total = np.zeros(shape)
    for sigma, weight in ((7.0, 1.0), (2.5, 0.8), (1.0, 0.4)):
        octave = blur(rng.standard_normal(shape), sigma)
        total += weight * octave / octave.std()
    total = total[margin:margin + height, margin:margin + width]
    total = (total - total.mean()) / total.std()
    return np.clip(np.rint(128 + 42 * total), 8, 247).astype(np.int64)


def padded(frame):
    return np.pad(frame, PAD, mode="edge")


def predict(extended, mx, my, q):
    top = PAD + 16 * my + (q[1] >> 2) - 2
    left = PAD + 16 * mx + (q[0] >> 2) - 2
    area = extended[top:top + 21, left:left + 21]
    return model.sixtap_predict(area, q[0] & 3, q[1] & 3)


def build_current(extended, mx, my, block_vectors, rng):
    current = np.zeros((16, 16), dtype=np.int64)
    predictions = {}
    for block, q in enumerate(block_vectors):
        if q not in predictions:
            predictions[q] = predict(extended, mx, my, q)
        row, column = 4 * (block // 4), 4 * (block % 4)
        current[row:row + 4, column:column + 4] = \
            predictions[q][row:row + 4, column:column + 4]
    noise = rng.choice((-1, 0, 0, 1), size=(16, 16))
    return np.clip(current + noise, 0, 255)


def reference_stream(frame, width_mb, height_mb, outside=None):
    """outside, a random generator, fills the rows above and below the frame."""
    beats = []
    height, width = frame.shape
    for my in range(height_mb):
        frame_rows = np.arange(16 * my - 24, 16 * my + 40)
        rows = np.clip(frame_rows, 0, height - 1)
        for k in range(-3, width_mb + 3):
            columns = np.clip(np.arange(16 * k, 16 * k + 16), 0, width - 1)
            strip = frame[np.ix_(rows, columns)]
            if outside is not None:
                beyond = (frame_rows < 0) | (frame_rows >= height)
                strip[beyond] = outside.integers(0, 256, size=(beyond.sum(), 16))
            beats.extend(model.samples_to_beats(strip.reshape(-1)))
    return beats


# ============================================================================
# Motion fields
# ============================================================================

def whole(x, y):
    return (4 * x, 4 * y)


def uniform(q):
    return [q] * 16


def halves_horizontal(top, bottom):
    return [top] * 8 + [bottom] * 8


def halves_vertical(left, right):
    return [left, left, right, right] * 4


def quarters(q0, q1, q2, q3):
    vectors = [None] * 16
    for index, q in enumerate((q0, q1, q2, q3)):
        for row in range(2):
            for column in range(2):
                block = 4 * (2 * (index // 2) + row) + 2 * (index % 2) + column
                vectors[block] = q
    return vectors


def pattern(rows, legend):
    return [legend[symbol] for row in rows for symbol in row]


def case_smoke():
    return {"width": 2, "height": 1, "lambda": 16, "count": 2, "seed": 11,
            "motion": [uniform((0, 0))] * 2,
            "covers": "static scene"}


def case_smoke_l64():
    spec = case_smoke()
    spec["lambda"] = 64
    spec["covers"] = "the stimulus of smoke at another lambda"
    return spec


def case_subpel():
    vectors = [(2, 0), (0, 2), (2, 2), (-1, 3), (5, -3), (-6, 7), (13, -10), (-9, -14)]
    return {"width": 4, "height": 2, "lambda": 16, "count": 8, "seed": 23,
            "motion": [uniform(q) for q in vectors],
            "covers": "half and quarter sample motion"}


def case_edges():
    vectors = [
        (40, 20), (-40, 20), (46, 25), (-46, 25), (40, 0), (-40, 0),
        (40, -20), (-40, -20), (46, -25), (-46, -25), (0, 20), (0, -20),
        (-40, 20), (40, 20), (-46, -25), (46, 25), (39, -19), (-39, 19),
        (40, -20), (-40, -20), (0, -25), (0, 25), (-41, 21), (41, -21),
    ]
    return {"width": 6, "height": 4, "lambda": 16, "count": 24, "seed": 37,
            "motion": [uniform(whole(*v)) for v in vectors],
            "covers": "range corners, motion beyond the range, frame edges"}


def case_splits():
    a = whole(6, -3)
    d = whole(-4, 4)
    s = whole(1, -2)
    t = whole(-2, 1)
    w = whole(2, -1)
    z = (0, 0)
    motion = [
        # row 0
        uniform(a),
        halves_vertical(a, w),
        halves_horizontal(w, z),
        quarters(s, z, t, s),
        # row 1
        pattern(("AZAZ", "ZAZA", "AAZZ", "ZZAA"), {"A": a, "Z": z}),
        halves_horizontal(a, d),
        pattern(("DDZZ", "DZZS", "ZZSS", "ZSSS"), {"D": d, "S": s, "Z": z}),
        uniform((9, -5)),
        # row 2
        quarters(a, z, d, d),
        halves_vertical(z, d),
        quarters(t, t, z, s),
        pattern(("ZZZZ", "ZSSZ", "ZSSZ", "ZZZZ"), {"S": s, "Z": z}),
    ]
    return {"width": 4, "height": 3, "lambda": 4, "count": 12, "seed": 41,
            "motion": motion,
            "covers": "16x8, 8x16, 8x8 and 4x4 splits, LEFT, ABOVE, ZERO, NEW"}


def case_splits_l64():
    a = whole(5, 2)
    z = (0, 0)
    motion = [
        uniform(z),
        uniform(a),
        uniform(a),
        uniform((1, 0)),
        uniform(a),
        uniform(whole(-3, 1)),
        halves_horizontal(a, z),
        uniform(z),
    ]
    return {"width": 4, "height": 2, "lambda": 64, "count": 8, "seed": 43,
            "motion": motion,
            "covers": "high lambda: ZERO and NEAREST choices"}


def case_splits_l16():
    spec = case_splits_l64()
    spec["lambda"] = 16
    spec["covers"] = "the stimulus of splits_l64 at the reset value of LAMBDA"
    return spec


def case_workload():
    width, height, count = 80, 2, 84
    motion = []
    for number in range(count):
        mx, my = number % width, number // width
        x = 10 * np.sin(2 * np.pi * mx / 29) + 3 * np.cos(2 * np.pi * my / 3)
        y = 5 * np.cos(2 * np.pi * mx / 37) - 2 * my
        motion.append(uniform((int(round(4 * x)), int(round(4 * y)))))
    return {"width": width, "height": height, "lambda": 16, "count": count,
            "seed": 53, "motion": motion,
            "covers": "sustained row and row change, smooth motion field"}


def case_neighbours():
    a = whole(3, 1)
    m = whole(-5, 2)
    z = (0, 0)
    motion = [
        # row 0
        uniform(z), uniform(z), uniform(m), uniform(z), uniform(a), uniform(a),
        # row 1
        uniform(z), uniform(z), uniform(z), uniform(z), uniform(a),
        quarters(a, whole(4, 1), whole(-2, 3), a),
    ]
    return {"width": 6, "height": 2, "lambda": 128, "count": 12, "seed": 71,
            "motion": motion,
            "covers": "all three neighbours zero, repeated first candidate of an 8x8 split"}


# Motion of the edge clamp cases: up across the top edge in macroblock rows 0
# and 1, down across the bottom edge in rows 1 and 2, in quarter samples
ECO_MOTION = [
    (0, -80), (32, -64), (-48, -80), (81, -37), (-160, -80), (14, -71),
    (0, -80), (40, 80), (-25, -76), (18, 73), (-80, 80), (6, 69),
    (0, 80), (-32, 64), (48, 80), (-81, 37), (160, 80), (-14, 71),
]


def case_eco_edges():
    return {"width": 6, "height": 3, "lambda": 16, "count": 18, "seed": 61,
            "motion": [uniform(q) for q in ECO_MOTION],
            "edge_clamp": 1, "outside": "random",
            "covers": "EDGE_CLAMP set, random rows outside the frame"}


def case_eco_off():
    return {"width": 6, "height": 3, "lambda": 16, "count": 18, "seed": 61,
            "motion": [uniform(q) for q in ECO_MOTION],
            "covers": "EDGE_CLAMP clear, frame of eco_edges with border extension"}


CASES = {
    "smoke": case_smoke,
    "smoke_l64": case_smoke_l64,
    "subpel": case_subpel,
    "edges": case_edges,
    "splits": case_splits,
    "splits_l64": case_splits_l64,
    "splits_l16": case_splits_l16,
    "workload": case_workload,
    "neighbours": case_neighbours,
    "eco_edges": case_eco_edges,
    "eco_off": case_eco_off,
}

# The engine is built with SAD_CANDIDATES = 3, the value nearest the planned
# cell count. Two cases are also kept at N = 4 to hold the region table of
# another N to the model.
ENGINE_N = 3
OTHER_N_CASES = ("smoke", "splits")


# ============================================================================
# Output
# ============================================================================

def write_hex(path, values, digits, title):
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        if title:
            handle.write("// %s\n" % title)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def clamp_to_range(q):
    return (min(max(q[0], -model.QRANGE_X), model.QRANGE_X),
            min(max(q[1], -model.QRANGE_Y), model.QRANGE_Y))


def found_blocks(result):
    unpacked = model.unpack_result(result)
    if unpacked["mode"] == 0:
        return [unpacked["mv16"]] * 16
    blocks = []
    for entry in unpacked["blocks"]:
        blocks.append((4 * entry["dx"], 4 * entry["dy"]))
    return blocks


def same_samples(extended, mx, my, found, applied):
    for block, (got, wanted) in enumerate(zip(found, applied)):
        row, column = 4 * (block // 4), 4 * (block % 4)
        first = predict(extended, mx, my, got)[row:row + 4, column:column + 4]
        second = predict(extended, mx, my, wanted)[row:row + 4, column:column + 4]
        if not np.array_equal(first, second):
            return False
    return True


def describe_motion(vectors):
    distinct = []
    for q in vectors:
        if q not in distinct:
            distinct.append(q)
    if len(distinct) == 1:
        return model.format_vector(distinct[0])
    return "blocks " + "/".join(model.format_vector(q) for q in distinct)


def summarize(name, spec, n, extended, results, records):
    lines = ["case %s  N %d  width_mb %d  height_mb %d  lambda %d  macroblocks %d"
             % (name, n, spec["width"], spec["height"], spec["lambda"], spec["count"]),
             "vectors in quarter samples, split vectors shown times 4",
             ""]
    found = 0
    equivalent = 0
    comparable = 0
    for number, (words, record) in enumerate(zip(results, records)):
        applied = spec["motion"][number]
        unpacked = model.unpack_result(words)
        beyond = any(clamp_to_range(q) != q for q in applied)
        got_blocks = found_blocks(words)
        hit = got_blocks == applied
        same = hit or same_samples(extended, record["mx"], record["my"],
                                   got_blocks, applied)
        if not beyond:
            comparable += 1
            found += hit
            equivalent += same and not hit
        if unpacked["mode"] == 0:
            got = "16x16 %s %s" % (model.MODE16_NAMES[unpacked["mode16"]],
                                   model.format_vector(unpacked["mv16"]))
        else:
            parts = []
            for partition in record["result"]["split_partitions"]:
                submode, vector = partition["winner"][0], partition["winner"][1]
                parts.append("%s%s" % (model.SUBMODE_NAMES[submode][0],
                                       model.format_vector((4 * vector[0], 4 * vector[1]))))
            got = "%s %s" % (model.MODE_NAMES[unpacked["mode"]], " ".join(parts))
        if beyond:
            status = "beyond range"
        elif hit:
            status = "found"
        elif same:
            status = "same samples as applied"
        else:
            status = "MISSED"
        lines.append("mb %3d (%2d,%d)  applied %-34s got %s  [%s]"
                     % (number, record["mx"], record["my"], describe_motion(applied),
                        got, status))

    modes = [0] * 5
    submodes = [0] * 4
    not_held = 0
    for record in records:
        modes[record["result"]["mode"]] += 1
        if record["result"]["mode"] == 0:
            continue
        for partition in record["result"]["split_partitions"]:
            submodes[partition["winner"][0]] += 1
            offered = {option[0] for option in partition["options"]}
            for submode, neighbour in ((0, partition["left"]), (1, partition["above"])):
                if submode not in offered:
                    not_held += 1
    lines.append("")
    lines.append("found the applied motion in %d of %d macroblocks within the range"
                 % (found, comparable))
    lines.append("found a vector that reads the same samples in %d more" % equivalent)
    lines.append("modes chosen     " + "  ".join("%s %d" % (model.MODE_NAMES[i], modes[i])
                                                 for i in range(5)))
    lines.append("submodes chosen  " + "  ".join("%s %d" % (model.SUBMODE_NAMES[i], submodes[i])
                                                 for i in range(4)))
    lines.append("neighbour vectors not held, in chosen splits: %d" % not_held)
    return lines


def generate(name, n, root):
    spec = CASES[name]()
    width, height, count = spec["width"], spec["height"], spec["count"]
    frame = texture(spec["seed"], 16 * height, 16 * width)
    extended = padded(frame)
    rng = np.random.default_rng(spec["seed"] + 1000)

    current_beats = []
    for number in range(count):
        mx, my = number % width, number // width
        current = build_current(extended, mx, my, spec["motion"][number], rng)
        current_beats.extend(model.samples_to_beats(current.reshape(-1)))
    edge_clamp = spec.get("edge_clamp", 0)
    outside = None
    if spec.get("outside") == "random":
        outside = np.random.default_rng(spec["seed"] + 2000)
    ref_beats = reference_stream(frame, width, height, outside)

    records = []
    results = model.run_frame(ref_beats, current_beats, width, height,
                              spec["lambda"], n, count, records, bool(edge_clamp))

    directory = os.path.join(root, name if n == ENGINE_N else "n%d_%s" % (n, name))
    os.makedirs(directory, exist_ok=True)
    setup = [width, height, spec["lambda"], count, edge_clamp, n]
    write_hex(os.path.join(directory, "setup.hex"), setup, 1,
              "width_mb height_mb lambda count edge_clamp sad_candidates")
    write_hex(os.path.join(directory, "ref.hex"), ref_beats, 16, None)
    write_hex(os.path.join(directory, "cur.hex"), current_beats, 16, None)
    write_hex(os.path.join(directory, "expect.hex"),
              [word for words in results for word in words], 16, None)

    lines = summarize(name, spec, n, extended, results, records)
    with open(os.path.join(directory, "summary.txt"), "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--n", type=int, default=ENGINE_N, choices=(3, 4, 5, 6),
                        help="SAD_CANDIDATES")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    names = args.cases or (list(CASES) if args.n == ENGINE_N else list(OTHER_N_CASES))
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        start = time.time()
        generate(name, args.n, os.path.normpath(args.out))
        print("%s written in %.1f s" % (name, time.time() - start))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
