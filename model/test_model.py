#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-check of the reference model
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vp8_me_model as model  # noqa: E402
import gen_cases  # noqa: E402


# Bit cost table of the specification, section 4.1: (p, c0, c1)
COST_TABLE = (
    (1, 64, 0), (7, 42, 0), (14, 34, 1), (18, 31, 1), (28, 26, 1),
    (34, 23, 2), (39, 22, 2), (56, 18, 3), (57, 17, 3), (60, 17, 3),
    (64, 16, 3), (65, 16, 3), (68, 15, 4),
    (74, 14, 4), (75, 14, 4), (106, 10, 6), (107, 10, 6), (110, 10, 6),
    (111, 10, 7), (119, 9, 7), (121, 9, 7), (128, 8, 8), (129, 8, 8),
    (130, 8, 8), (132, 8, 8), (134, 7, 9),
    (135, 7, 9), (136, 7, 9), (140, 7, 9), (143, 7, 9), (145, 7, 10),
    (146, 6, 10), (147, 6, 10), (148, 6, 10), (150, 6, 10), (156, 6, 11),
    (159, 5, 11), (162, 5, 12), (164, 5, 12), (170, 5, 13), (172, 5, 13),
    (178, 4, 14),
    (179, 4, 14), (180, 4, 14), (188, 4, 15), (203, 3, 18), (204, 3, 18),
    (206, 3, 19), (208, 2, 19), (214, 2, 21), (223, 2, 24), (225, 1, 24),
    (228, 1, 26), (230, 1, 26), (234, 1, 28), (235, 1, 29), (236, 1, 29),
    (239, 1, 31), (254, 0, 56),
)


# Six-tap filters of the specification, section 3.4, by fraction
FILTER_TAPS = (
    (0, 0, 128, 0, 0, 0),
    (2, -11, 108, 36, -8, 1),
    (3, -16, 77, 77, -16, 3),
    (1, -8, 36, 108, -11, 2),
)


def direct_tap(samples, taps):
    total = 64
    for sample, tap in zip(samples, taps):
        total += sample * tap
    return min(max(total >> 7, 0), 255)


# ============================================================================
# Six-tap filter
# ============================================================================

def test_sixtap_against_direct():
    rng = np.random.default_rng(5)
    area = rng.integers(0, 256, size=(21, 21))
    for frac_x, frac_y in ((0, 0), (2, 0), (0, 2), (1, 3), (3, 1), (2, 2)):
        predicted = model.sixtap_predict(area, frac_x, frac_y)
        for row, column in ((0, 0), (7, 9), (15, 15), (3, 12)):
            first = []
            for source_row in range(row, row + 6):
                samples = [int(area[source_row, column + offset]) for offset in range(6)]
                first.append(direct_tap(samples, FILTER_TAPS[frac_x]))
            expected = direct_tap(first, FILTER_TAPS[frac_y])
            assert predicted[row, column] == expected, (frac_x, frac_y, row, column)


def test_sixtap_values():
    # Half sample between a 0 and 255 edge: (3*0 - 16*0 + 77*0 + 77*255
    # - 16*255 + 3*255 + 64) >> 7 = (64*255 + 64) >> 7 = 128
    line = np.array([0, 0, 0, 255, 255, 255] + [255] * 15)
    area = np.tile(line, (21, 1))
    assert model.sixtap_predict(area, 2, 0)[0, 0] == 128
    # Quarter sample: (2*0 - 11*0 + 108*0 + 36*255 - 8*255 + 1*255 + 64) >> 7
    # = (29*255 + 64) >> 7 = 58
    assert model.sixtap_predict(area, 1, 0)[0, 0] == 58
    # Overshoot: 0 0 255 255 0 0 gives (154*255 + 64) >> 7 = 307, clamped to 255,
    # and 255 255 0 0 255 255 gives (-26*255 + 64) >> 7 = -52, clamped to 0
    bump = np.zeros((21, 21), dtype=np.int64)
    bump[:, 2:4] = 255
    assert model.sixtap_predict(bump, 2, 0)[0, 0] == 255
    assert model.sixtap_predict(255 - bump, 2, 0)[0, 0] == 0
    # Full sample passes the block through
    rng = np.random.default_rng(9)
    area = rng.integers(0, 256, size=(21, 21))
    assert np.array_equal(model.sixtap_predict(area, 0, 0), area[2:18, 2:18])


# ============================================================================
# Bit costs and rates
# ============================================================================

def test_cost_table():
    for p, c0, c1 in COST_TABLE:
        assert model.cost0(p) == c0, (p, model.cost0(p), c0)
        assert model.cost1(p) == c1, (p, model.cost1(p), c1)


def test_component_rates():
    # Row, 0: c0(162) 5 + bit 2 c0(225) 1 + bit 1 c0(146) 6 + bit 0 c0(172) 5 = 17
    assert model.component_rate(0, model.MV_ROW_PROBS) == 17
    # Column, 2: c0(164) 5 + bit 2 c0(204) 3 + bit 1 c1(170) 13 + bit 0 c0(235) 1
    # + sign 8 = 30
    assert model.component_rate(2, model.MV_COLUMN_PROBS) == 30
    assert model.component_rate(-2, model.MV_COLUMN_PROBS) == 30
    # Row, 7: c0(162) 5 + bit 2 c1(225) 24 + bit 1 c1(214) 21 + bit 0 c1(156) 11
    # + sign 8 = 69
    assert model.component_rate(7, model.MV_ROW_PROBS) == 69
    # Row, 8: c1(162) 12 + bits 0 1 2 c0(128) c0(129) c0(132) 8 8 8
    # + bits 9..4 c0(254) c0(254) c0(239) c0(206) c0(178) c0(145) 0 0 1 3 4 7
    # + sign 8 = 59, bit 3 not coded
    assert model.component_rate(8, model.MV_ROW_PROBS) == 59
    # Column, 17: c1(164) 12 + bit 0 c1(128) 8 + bits 1 2 c0(130) c0(130) 8 8
    # + bits 9..5 c0(254) c0(254) c0(236) c0(203) c0(180) 0 0 1 3 4
    # + bit 4 c1(148) 10 + bit 3 c0(74) 14 + sign 8 = 76
    assert model.component_rate(17, model.MV_COLUMN_PROBS) == 76


def test_mode_and_split_rates():
    # Probabilities 135 1 1 68: ZERO c0(135) 7, NEAREST c1(135) 9 + c0(1) 64,
    # NEW 9 + c1(1) 0 + c1(1) 0 + c0(68) 15, SPLIT 9 + 0 + 0 + c1(68) 4
    rates = model.mode_rates((135, 1, 1, 68))
    assert rates["ZERO"] == 7
    assert rates["NEAREST"] == 73
    assert rates["NEW"] == 24
    assert rates["SPLIT"] == 13
    # 16x8 c1(110) 6 + c1(111) 7 + c0(150) 6, 8x8 6 + c0(111) 10, 4x4 c0(110) 10
    assert model.SPLIT_TYPE_RATES == (19, 23, 16, 10)


# ============================================================================
# Predictors and result format
# ============================================================================

def test_predictors():
    a = (8, -4)
    b = (-12, 0)
    finals = {
        (1, 0): (a, False, [a] * 16),
        (0, 1): (b, True, [b] * 16),
        (0, 0): (a, False, [a] * 16),
    }
    found = model.find_predictors(1, 1, 4, 3, finals)
    # Above a: near[1] = a, cnt[1] = 2. Left b: near[2] = b, cnt[2] = 2.
    # Above-left a differs from near[2], so near[3] = a, cnt[3] = 1, and
    # cnt[1] becomes 3. Split count is 2 for the left neighbour.
    assert found["near_list"] == [a, a, b, a]
    assert found["cnt"] == [0, 3, 2, 2]
    assert found["best"] == a and found["nearest"] == a and found["near"] == b
    assert found["probs"] == (7, 56, 57, 68)


def test_result_round_trip():
    partitions = [{"k": 0, "winner": (1, (-40, 20))}, {"k": 8, "winner": (3, (40, -20))}]
    result = {"mx": 79, "my": 44, "mode": 1, "mode16": 3, "split": 0,
              "cost16": 70000, "mv16": (-161, 79), "cost_split": 69999,
              "sad16": 65280, "best": (-160, -80), "split_partitions": partitions}
    unpacked = model.unpack_result(model.pack_result(result))
    for name in ("mx", "my", "mode", "mode16", "split", "cost16", "mv16",
                 "cost_split", "sad16", "best"):
        assert unpacked[name] == result[name], name
    assert unpacked["blocks"][0] == {"first": 1, "submode": 1, "dy": 20, "dx": -40}
    assert unpacked["blocks"][5] == {"first": 0, "submode": 1, "dy": 20, "dx": -40}
    assert unpacked["blocks"][8] == {"first": 1, "submode": 3, "dy": -20, "dx": 40}


# ============================================================================
# Window
# ============================================================================

def test_window_matches_frame():
    width, height = 5, 3
    frame = gen_cases.texture(91, 16 * height, 16 * width)
    extended = gen_cases.padded(frame)
    window = model.Window(gen_cases.reference_stream(frame, width, height))
    for my in range(height):
        for mx in range(width):
            strip = model.frame_strip_number(mx, my, width)
            window.fill_through(strip + 3)
            seen = window.block(strip % 8, 0, -48, 64, 112)
            top = gen_cases.PAD + 16 * my - 24
            left = gen_cases.PAD + 16 * mx - 48
            assert np.array_equal(seen, extended[top:top + 64, left:left + 112]), (mx, my)


def test_clamped_window_matches_frame():
    width, height = 4, 3
    frame = gen_cases.texture(93, 16 * height, 16 * width)
    extended = gen_cases.padded(frame)
    outside = np.random.default_rng(94)
    window = model.Window(gen_cases.reference_stream(frame, width, height, outside))
    for my in range(height):
        for mx in range(width):
            strip = model.frame_strip_number(mx, my, width)
            window.fill_through(strip + 3)
            view = model.ClampedWindow(window, my, height)
            seen = view.block(strip % 8, 0, -48, 64, 112)
            top = gen_cases.PAD + 16 * my - 24
            left = gen_cases.PAD + 16 * mx - 48
            assert np.array_equal(seen, extended[top:top + 64, left:left + 112]), (mx, my)

            # Coarse rows outside the frame repeat the frame's first or last
            coarse = view.coarse()
            first = max(0, 6 - 4 * my)
            last = min(15, 4 * (height - my) + 5)
            inside = window.coarse()[first:last + 1]
            assert np.array_equal(coarse[:first], np.repeat(inside[:1], first, axis=0)), (mx, my)
            assert np.array_equal(coarse[last + 1:], np.repeat(inside[-1:], 15 - last, axis=0)), (mx, my)
            assert np.array_equal(coarse[first:last + 1], inside), (mx, my)


# ============================================================================
# Motion recovery
# ============================================================================

def run_translated(vectors, width=3, height=2, lam=16, n=4):
    frame = gen_cases.texture(77, 16 * height, 16 * width)
    extended = gen_cases.padded(frame)
    rng = np.random.default_rng(78)
    beats = []
    for number, q in enumerate(vectors):
        current = gen_cases.build_current(extended, number % width, number // width,
                                          gen_cases.uniform(q), rng)
        beats.extend(model.samples_to_beats(current.reshape(-1)))
    ref = gen_cases.reference_stream(frame, width, height)
    return model.run_frame(ref, beats, width, height, lam, n, len(vectors))


def test_static_scene():
    for words in run_translated([(0, 0)] * 6):
        assert gen_cases.found_blocks(words) == [(0, 0)] * 16


def test_translated_scene():
    # Whole parts avoid 4a+2, which lies between two coarse positions and is
    # reached only to within a quarter sample when the nearer-looking one wins
    vectors = [(28, -12), (-36, 4), (6, 10), (-3, -5), (52, 28), (-100, 44)]
    for q, words in zip(vectors, run_translated(vectors)):
        unpacked = model.unpack_result(words)
        assert unpacked["mode"] == 0, q
        assert unpacked["mv16"] == q, (q, unpacked["mv16"])


def test_case_files_match_model():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    directories = sorted(os.path.join(root, name) for name in os.listdir(root)
                         if os.path.isfile(os.path.join(root, name, "expect.hex")))
    assert directories, "no generated cases under tests/cases"
    for directory in directories:
        _, mismatches = model.run_case(directory)
        assert mismatches == 0, (directory, mismatches)


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("pass  %s" % name)
        except AssertionError as error:
            failures += 1
            print("FAIL  %s  %s" % (name, error))
    print("%d of %d checks passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
