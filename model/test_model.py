#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py : hand-computed checks of the reference model
# ------------------------------------------------------------------------------
import math
import sys
import traceback

import numpy as np

import brisk_pattern
import mullion_model as model

checks = []


def check(function):
    checks.append(function)
    return function


def equal(got, want, what):
    if got != want:
        raise AssertionError(f"{what}: got {got}, want {want}")


# ==============================================================================
# Pyramid
# ==============================================================================

@check
def half_rounds_half_up():
    image = np.array([[1, 2, 0, 0, 1, 1, 9],
                      [2, 1, 0, 1, 1, 2, 9]])
    # 6/4 = 1.5 gives 2, 1/4 gives 0, 5/4 gives 1, odd column dropped
    equal(model.half(image).tolist(), [[2, 0, 1]], "half")


@check
def two_thirds_weights_and_rounding():
    block = np.array([[10, 20, 30],
                      [40, 50, 60],
                      [70, 80, 90]])
    # 210/9, 330/9, 570/9 and 690/9
    equal(model.two_thirds(block).tolist(), [[23, 37], [63, 77]], "block")
    # 4/9 rounds down, 5/9 rounds up
    corner = np.zeros((3, 3), dtype=int)
    corner[0, 0] = 1
    equal(int(model.two_thirds(corner)[0, 0]), 0, "4/9")
    corner[1, 1] = 1
    equal(int(model.two_thirds(corner)[0, 0]), 1, "5/9")


@check
def two_thirds_partial_block():
    row = np.array([[9, 0, 0, 3, 6]] * 3)
    # W = 5 gives 3 outputs, the third from corner 3 and middle 4
    out = model.two_thirds(row)
    equal(out.shape, (2, 3), "shape")
    equal(int(out[0, 2]), 4, "partial")      # (4*3 + 2*6 + 2*3 + 6) / 9 = 4
    equal(model.two_thirds(np.zeros((4, 4))).shape, (2, 2), "W = 4")


@check
def layer_sizes_at_full_frame():
    sizes = [(L.shape[1], L.shape[0])
             for L in model.pyramid(np.zeros((800, 1280), dtype=np.int32))]
    equal(sizes, [(1280, 800), (853, 533), (640, 400), (426, 266),
                  (320, 200), (213, 133)], "sizes")


# ==============================================================================
# Segment score
# ==============================================================================

def circle_image(values, centre=100, background=100):
    image = np.full((9, 9), background, dtype=np.int32)
    image[4, 4] = centre
    for (dx, dy), value in zip(model.CIRCLE, values):
        image[4 + dy, 4 + dx] = value
    return image


@check
def segment_score_bright_arc():
    values = [100] * 16
    for i in range(3, 12):
        values[i] = 130
    values[7] = 120
    image = circle_image(values)
    # arc 3..11 has minimum 20, so S = 19
    equal(model.score_at(image, 4, 4), 19, "direct")
    equal(int(model.score_layer(image)[4, 4]), 19, "layer")


@check
def segment_score_short_arc():
    values = [100] * 16
    for i in range(3, 11):
        values[i] = 130
    image = circle_image(values)
    # eight bright pixels only, every arc holds a zero difference
    equal(int(model.score_layer(image)[4, 4]), 0, "eight of sixteen")


@check
def segment_score_dark_arc_wraps():
    values = [200] * 16
    for i in (12, 13, 14, 15, 0, 1, 2, 3, 4):
        values[i] = 60 + i
    image = circle_image(values, centre=150, background=200)
    # dark differences 150 - (60 + i), smallest at i = 15 gives 75
    equal(int(model.score_layer(image)[4, 4]), 74, "wrapped dark arc")


@check
def segment_score_border_is_zero():
    rng = np.random.default_rng(5)
    image = rng.integers(0, 100, (12, 14))
    image[8, 10] = image[8, 11] = image[9, 10] = 255
    scores = model.score_layer(image)
    # scored area is x 3..10 and y 3..8
    equal(int(scores[2, 6]) + int(scores[6, 2]) + int(scores[9, 6])
          + int(scores[6, 11]), 0, "border")
    equal(int(scores[8, 10]) > 0, True, "corner of scored area")
    equal(int(scores[8, 11]) + int(scores[9, 10]), 0, "just outside")
    for y in range(12):
        for x in range(14):
            equal(int(scores[y, x]), model.score_at(image, x, y), f"({x},{y})")


# ==============================================================================
# Suppression, cross-layer mapping and refinement
# ==============================================================================

@check
def candidate_needs_strict_maximum():
    scores = np.zeros((20, 20), dtype=np.int32)
    scores[9, 9] = 30
    scores[12, 12] = 30
    scores[12, 13] = 30
    scores[8, 8] = 5
    equal(model.candidates(scores, 10), [(9, 9)], "strict")
    equal(model.candidates(scores, 31), [], "threshold")


@check
def position_mapping():
    equal(model.map_position(10, 11, 0, 1), (7, 7), "c0 to d0")
    equal(model.map_position(10, 10, 1, 2), (8, 8), "d0 to c1")
    equal(model.map_position(10, 10, 1, 0), (15, 15), "d0 to c0")
    equal(model.map_position(10, 10, 2, 1), (13, 13), "c1 to d0")
    equal(model.map_position(9, 9, 3, 2), (14, 14), "d1 to c1")


@check
def quotient_signs_and_ties():
    equal(model.quotient(8, 1, 2), 4, "Q(8,1,2)")
    equal(model.quotient(8, -1, 2), -4, "Q(8,-1,2)")
    equal(model.quotient(8, 0, 5), 0, "Q(8,0,5)")
    equal(model.quotient(8, 1, 16), 1, "tie 0.5")
    equal(model.quotient(8, -1, 16), -1, "tie -0.5")
    equal(model.quotient(4, 3, 8), 2, "tie 1.5")
    equal(model.quotient(4, -3, 8), -2, "tie -1.5")
    equal(model.quotient(8, 3, 10), 2, "2.4")
    equal(model.quotient(8, -7, 9), -6, "-6.2")
    n = np.array([1, -1, 0, -3, 3])
    d = np.array([16, 16, 5, 8, 10])
    equal(model.quotient_array(np.int64(4), n, d).tolist(),
          [model.quotient(4, a, b) for a, b in zip(n, d)], "array")


# ==============================================================================
# Orientation
# ==============================================================================

ORIENTATIONS = [
    ((0, 0), 0), ((5, 0), 0), ((0, 5), 16), ((-5, 0), 32), ((0, -5), 48),
    ((1, 1), 8), ((-1, 1), 24), ((-1, -1), 40), ((1, -1), 56),
    ((4096, 201), 0), ((4096, 202), 1), ((4096, -202), 63),
    ((201, 4096), 16), ((-202, 4096), 17), ((-3, -1000), 48),
]


@check
def orientation_steps():
    for (gx, gy), want in ORIENTATIONS:
        equal(model.orientation(gx, gy), want, f"o({gx},{gy})")
    gx = np.array([g[0] for g, _ in ORIENTATIONS], dtype=np.int64)
    gy = np.array([g[1] for g, _ in ORIENTATIONS], dtype=np.int64)
    steps = model.layer_tables()["steps"]
    equal(model.orientation_array(gx, gy, steps).tolist(),
          [o for _, o in ORIENTATIONS], "array")


# ==============================================================================
# Pattern pairs
# ==============================================================================

# Constants of the BRISK reference implementation, in its own unit
BRISK_RINGS    = [0.85 * r for r in (0.0, 2.9, 4.9, 7.4, 10.8)]
BRISK_POINTS   = [1, 10, 14, 15, 20]
BRISK_SHORT    = 5.85
BRISK_LONG     = 8.2
BRISK_PIXEL    = 7.0 / BRISK_RINGS[-1]


def brisk_pairs():
    points = [(r * BRISK_PIXEL * math.cos(2 * math.pi * j / n),
               r * BRISK_PIXEL * math.sin(2 * math.pi * j / n))
              for r, n in zip(BRISK_RINGS, BRISK_POINTS) for j in range(n)]
    pairs = {(i, j): math.dist(points[i], points[j])
             for i in range(len(points)) for j in range(i)}
    return points, pairs


@check
def pattern_pairs_follow_brisk_limits():
    t = brisk_pattern.tables()
    points, pairs = brisk_pairs()
    longest = BRISK_LONG * BRISK_PIXEL
    shortest = BRISK_SHORT * BRISK_PIXEL
    equal(round(longest, 3), 6.253, "long-pair limit")
    long = {p for p, length in pairs.items() if length > longest}
    short = {p for p, length in pairs.items() if length < shortest}
    equal(len(long), 870, "BRISK long pairs")
    equal(len(short), 512, "BRISK short pairs")
    equal(len(t.long_pairs), 870, "model long pairs")
    equal(sorted(set(t.long_pairs) ^ long), [], "long pairs not in both")
    equal(sorted(set(t.short_pairs) ^ short), [], "short pairs not in both")

    # Weights of the long pairs, rounded half away from zero
    wx = [0.0] * len(points)
    wy = [0.0] * len(points)
    for i, j in long:
        ex = points[i][0] - points[j][0]
        ey = points[i][1] - points[j][1]
        norm = ex * ex + ey * ey
        wx[i] += ex / norm
        wy[i] += ey / norm
        wx[j] -= ex / norm
        wy[j] -= ey / norm

    def rounded(value):
        return int(math.copysign(math.floor(abs(64 * value) + 0.5), value))

    equal(t.weight_x, [rounded(w) for w in wx], "WX")
    equal(t.weight_y, [rounded(w) for w in wy], "WY")


# ==============================================================================
# Record
# ==============================================================================

@check
def record_packing():
    bits = [0] * 512
    for b in (0, 127, 128, 511):
        bits[b] = 1
    record = model.pack_record(0x0123, 0x0456, 5, 0xAB, 63, 41, 0x0102, bits)
    want = ("80000000000000000000000000000000"
            "00000000000000000000000000000000"
            "00000000000000000000000000000001"
            "80000000000000000000000000000001"
            "0000000000000102293fab0504560123")
    equal(f"{record:0160x}", want, "record")
    equal(model.unpack_header(record)["oct16"], 41, "oct16")


# ==============================================================================
# Framing
# ==============================================================================

def frame_beats(width, height, base):
    image = (np.arange(height * width).reshape(height, width) + base) % 251
    return image, model.beats_from_image(image)


@check
def framing_repairs():
    width, height = 64, 32
    row = width // 4
    image, beats = frame_beats(width, height, 1)

    # beats before TUSER and after the last row
    stray = [(0, 0, 0x11111111), (0, 1, 0x22222222)]
    frames = model.frames_from_stream(stray + beats + stray, [(width, height)])
    equal(len(frames), 1, "frames")
    equal(bool((frames[0]["image"] == image).all()), True, "clean")

    # short row: TLAST on beat 5 of row 2 zeroes the rest of the row
    short = list(beats)
    short[2 * row + 5] = (0, 1, short[2 * row + 5][2])
    short = short[:2 * row + 6] + short[3 * row:]
    frames = model.frames_from_stream(short, [(width, height)])
    want = image.copy()
    want[2, 24:] = 0
    equal(bool((frames[0]["image"] == want).all()), True, "short row")
    equal(frames[0]["line_errors"], 1, "short row error")

    # long row: extra beats up to TLAST are dropped
    long = beats[:row] + [(0, 0, beats[row - 1][2]), (0, 0, 7), (0, 1, 9)]
    long[row - 1] = (0, 0, beats[row - 1][2])
    frames = model.frames_from_stream(long + beats[row:], [(width, height)])
    equal(bool((frames[0]["image"] == image).all()), True, "long row")
    equal(frames[0]["line_errors"], 1, "long row error")

    # missing TLAST: the next row is dropped with it
    missing = list(beats)
    missing[row - 1] = (0, 0, missing[row - 1][2])
    extra = model.beats_from_image(np.full((1, width), 77), tuser=False)
    frames = model.frames_from_stream(missing + extra, [(width, height)])
    want = np.vstack([image[0:1], image[2:], np.full((1, width), 77)])
    equal(bool((frames[0]["image"] == want).all()), True, "missing TLAST")

    # TUSER inside a frame completes it with zeros and opens the next
    second, next_beats = frame_beats(width, height, 5)
    cut = beats[:10 * row + 3] + next_beats
    frames = model.frames_from_stream(cut, [(width, height)] * 2)
    want = image.copy()
    want[10, 12:] = 0
    want[11:] = 0
    equal(bool((frames[0]["image"] == want).all()), True, "TUSER inside")
    equal(frames[0]["frame_errors"], 1, "frame error")
    equal(bool((frames[1]["image"] == second).all()), True, "next frame")


# ==============================================================================
# Whole frame against the direct rules
# ==============================================================================

@check
def frame_matches_direct_rules():
    rng = np.random.default_rng(11)
    ramp = np.add.outer(np.arange(96), np.arange(128)) % 48
    image = (rng.integers(0, 160, (96, 128)) // 2 + ramp).astype(np.int32)
    result = model.process_frame(image, [12, 12, 10, 10, 8, 8], 7)
    equal(result.keypoint_count > 20, True, "enough keypoints")
    for layer in range(model.LAYERS):
        scores = result.scores[layer]
        smoothed = model.smooth(result.layers[layer])
        found = {(k["x"], k["y"]): k for k in result.keypoints[layer]}
        for x, y in result.candidates[layer]:
            c = int(scores[y, x])
            adjacent = {}
            for other in model.adjacent_layers(layer):
                xo, yo = model.map_position(x, y, layer, other)
                adjacent[other] = model.neighbour_max(result.scores[other], xo, yo)
            if not all(c > m for m in adjacent.values()):
                equal((x, y) in found, False, f"L{layer} ({x},{y}) kept")
                continue
            keypoint = found[(x, y)]
            orient, bits, _, _ = model.describe(smoothed, x, y)
            equal(keypoint["orient"], orient, "orientation")
            record = model.pack_record(keypoint["x16"], keypoint["y16"], layer,
                                       c, orient, keypoint["oct16"], 7, bits)
            equal(keypoint["record"], record, f"L{layer} ({x},{y}) record")


# ==============================================================================
# Main
# ==============================================================================

def main():
    passed = failed = 0
    for function in checks:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
