#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py : synthetic test cases for the keypoint engine
# ------------------------------------------------------------------------------
"""Usage: gen_cases.py [--out DIR] [NAME...]

Writes tests/cases/NAME/{meta,stream,expect}.hex for the named cases (all
when none is named) and prints per-layer counts and the sparse check. Exits
non-zero when a case that must be sparse is not, or a placement fails.
"""
import argparse
import os
import sys

import numpy as np

import mullion_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPO, "tests", "cases")

NO_CAP           = 0xFFFF
CYCLES_PER_PIXEL = 1.9
SCALE            = [1.0, 1.5, 2.0, 3.0, 4.0, 6.0]

# Blob width in c0 pixels and contrast range that peak in each layer
SIGMA     = [0.5, 1.6, 2.1, 3.2, 5.0, 8.0]
AMPLITUDE = [(40.0, 60.0)] + [(70.0, 110.0)] * 5

SPARSE_WINDOW = 16
SPARSE_COUNT  = 4
SPARSE_GAP    = 32


class CaseError(Exception):
    pass


# ==============================================================================
# Scenes
# ==============================================================================

def background(width, height, seed, level=80.0, swing=20.0, noise=3):
    rng = np.random.default_rng(seed)
    yy, xx = np.mgrid[0:height, 0:width]
    base = level + swing * np.sin(xx / 37.0) * np.cos(yy / 29.0)
    return base + rng.integers(0, noise + 1, (height, width))


def texture(width, height, seed):
    """Mid-frequency texture with pixel noise, dense in keypoints."""
    rng = np.random.default_rng(seed)
    coarse = rng.uniform(0, 160, (height // 4 + 2, width // 4 + 2))
    coarse = np.kron(coarse, np.ones((4, 4)))[:height, :width]
    return coarse + rng.uniform(0, 96, (height, width))


def dot_row(width, height, row, columns, level=60.0, amplitude=100.0):
    """Bright 6x6 squares, one d2 pixel each, on a flat field."""
    image = np.full((height, width), level)
    for column in columns:
        image[6 * row:6 * row + 6, 6 * column:6 * column + 6] += amplitude
    return image


def render(base, blobs):
    image = np.array(base, dtype=np.float64)
    height, width = image.shape
    yy, xx = np.mgrid[0:height, 0:width]
    for x, y, sigma, amplitude in blobs:
        image += amplitude * np.exp(-((xx - x) ** 2 + (yy - y) ** 2)
                                    / (2.0 * sigma ** 2))
    return np.clip(np.floor(image + 0.5), 0, 255).astype(np.int32)


# ==============================================================================
# Sparse check
# ==============================================================================

def sparse_faults(result):
    """One line per layer that breaks the sparse rule."""
    faults = []
    for layer, found in enumerate(result.candidates):
        name = model.LAYER_NAMES[layer]
        rows = sorted(y for _, y in found)
        crowded = max((sum(1 for y in rows if first <= y < first + SPARSE_WINDOW)
                       for first in rows), default=0)
        close = sum(1 for x, y in found for a, b in found
                    if b == y and 0 < a - x < SPARSE_GAP)
        if crowded > SPARSE_COUNT or close:
            faults.append(f"{name} has up to {crowded} candidates in "
                          f"{SPARSE_WINDOW} rows and {close} pairs closer "
                          f"than {SPARSE_GAP} columns")
    return faults


# ==============================================================================
# Blob placement
# ==============================================================================

def place(base, thresholds, targets, seed, blobs=None, attempts=80,
          polarity=(1.0, -1.0)):
    """Add blobs until each target layer has its keypoints, keeping sparse.

    targets holds (layer, count, rows) or (layer, count, rows, columns),
    with rows and columns the c0 ranges of the blob centres, or None for the
    whole layer. A blob is kept only when it adds a keypoint to its own layer
    and to no other, and the frame stays sparse.
    """
    rng = np.random.default_rng(seed)
    blobs = list(blobs or [])
    height, width = base.shape
    current = model.process_frame(render(base, blobs), thresholds, 0)
    if sparse_faults(current):
        raise CaseError(f"scene is not sparse before placement: "
                        f"{sparse_faults(current)}")

    for layer, count, rows, *columns in targets:
        margin = 9 * SCALE[layer] + 2
        low, high = rows if rows else (margin, height - margin)
        left, right = columns[0] if columns else (margin, width - margin)
        wanted = len(current.keypoints[layer]) + count
        for _ in range(attempts):
            if len(current.keypoints[layer]) >= wanted:
                break
            blob = (rng.uniform(max(left, margin), min(right, width - margin)),
                    rng.uniform(max(low, margin), min(high, height - margin)),
                    SIGMA[layer] * rng.uniform(0.92, 1.08),
                    rng.choice(polarity) * rng.uniform(*AMPLITUDE[layer]))
            trial = model.process_frame(render(base, blobs + [blob]),
                                        thresholds, 0)
            kept = all(len(trial.keypoints[L]) == len(current.keypoints[L])
                       for L in range(model.LAYERS) if L != layer)
            if (len(trial.keypoints[layer]) > len(current.keypoints[layer])
                    and kept and not sparse_faults(trial)):
                blobs.append(blob)
                current = trial
        if len(current.keypoints[layer]) < wanted:
            raise CaseError(f"no room for {count} keypoints in "
                            f"{model.LAYER_NAMES[layer]} rows {low:.0f}..{high:.0f}")
    return blobs


# ==============================================================================
# Case assembly
# ==============================================================================

class Case:
    def __init__(self, name, purpose, sparse=True):
        self.name = name
        self.purpose = purpose
        self.sparse = sparse
        self.configs = []
        self.beats = []
        self.scenes = []
        self.sparse_frames = []

    def add_frame(self, image, thresholds, cap=NO_CAP, beats=None, sparse=None):
        height, width = image.shape
        self.scenes.append(image if beats is not None else None)
        self.sparse_frames.append(self.sparse if sparse is None else sparse)
        self.configs.append(model.FrameConfig(width, height, thresholds, cap))
        self.beats += model.beats_from_image(image) if beats is None else beats


def thresholds_of(*values):
    return list(values) if len(values) == 6 else [values[0]] * 6


def sizes_case(seed):
    case = Case("sizes", "smallest, mid-size and largest layer sets, "
                "keypoints in every layer")
    big = thresholds_of(20, 18, 16, 16, 14, 14)
    base = background(200, 160, seed)
    targets = [(5, 1, None), (4, 1, None), (3, 1, None), (2, 2, None),
               (1, 2, None), (0, 3, None)]
    case.add_frame(render(base, place(base, big, targets, seed)), big)

    small = thresholds_of(30, 26, 22, 22, 22, 22)
    base = background(64, 32, seed + 1, level=120.0)
    blobs = place(base, small, [(1, 1, None), (0, 2, None)], seed + 1)
    case.add_frame(render(base, blobs), small)

    middle = thresholds_of(12, 12, 12, 10, 10, 10)
    base = background(132, 104, seed + 2, level=60.0, noise=2)
    targets = [(3, 1, None), (2, 1, None), (1, 2, None), (0, 3, None)]
    case.add_frame(render(base, place(base, middle, targets, seed + 2)), middle)
    return case


def wide_case(seed):
    case = Case("wide", "a tall 1280-wide frame for the rate, then a small "
                "frame that times its drain")
    thresholds = thresholds_of(20)
    base = background(1280, 112, seed)
    # c0 dots in bands clear of the coarse blobs, which already give c0
    # candidates of their own in the middle rows
    targets = [(3, 1, (52, 60)), (2, 1, (40, 72)), (1, 2, (30, 90)),
               (0, 2, (14, 30)), (0, 2, (80, 98))]
    case.add_frame(render(base, place(base, thresholds, targets, seed)),
                   thresholds)

    base = background(64, 32, seed + 1, level=120.0)
    blobs = place(base, thresholds, [(1, 1, None), (0, 2, None)], seed + 1)
    case.add_frame(render(base, blobs), thresholds)
    return case


def order_case(seed):
    case = Case("order", "coarse keypoints found ahead of finer ones, a full "
                "d2 candidate queue and a frame for a stalled port")
    thresholds = thresholds_of(20)
    base = background(200, 160, seed)
    blobs = place(base, thresholds, [(5, 1, (52, 66)), (4, 1, (52, 66))], seed)
    targets = [(0, 3, (100, 132)), (1, 2, (100, 132))]
    blobs = place(base, thresholds, targets, seed + 1, blobs)
    case.add_frame(render(base, blobs), thresholds)

    # Dots two d2 columns apart give five d2 candidates in the only d2 row
    # that can hold one, so the d2 candidate queue fills while the
    # cross-layer test serves the first
    image = render(dot_row(156, 102, 8, range(8, 25, 2)), [])
    case.add_frame(image, thresholds, sparse=False)

    # A c1 keypoint whose patch ends in c1 word 8 behind three c0 keypoints,
    # for the run that stalls the keypoint port through the whole frame
    base = background(528, 40, seed + 2)
    targets = [(2, 1, (18, 22), (496, 510)), (0, 3, (8, 13))]
    case.add_frame(render(base, place(base, thresholds, targets, seed + 2)),
                   thresholds)
    return case


def dense_case(seed):
    case = Case("dense", "random texture, queue overflow and drops",
                sparse=False)
    case.add_frame(render(texture(160, 120, seed), []), thresholds_of(15))
    return case


def drop_window_case(seed):
    # The texture seed is one whose stalls run (seed 3) sends a late drop
    # just after xscale ends an item and while the desc claim window is open
    case = Case("drop_window", "random texture for late drops that meet "
                "the guard's delay in xscale and desc", sparse=False)
    case.add_frame(render(texture(160, 120, seed), []), thresholds_of(15))
    return case


def cap_case(seed):
    case = Case("cap", "more keypoints than KP_CAP = 3")
    for frame in range(2):
        thresholds = thresholds_of(18)
        base = background(128, 96, seed + frame)
        targets = [(3, 1, None), (2, 2, None), (1, 2, None), (0, 3, None)]
        blobs = place(base, thresholds, targets, seed + frame)
        case.add_frame(render(base, blobs), thresholds, cap=3)
    return case


def power_images(seed):
    return render(texture(1280, 32, seed), []), thresholds_of(20)


def power_full_case(seed):
    case = Case("power_full", "full-load activity for power analysis",
                sparse=False)
    case.add_frame(*power_images(seed))
    return case


def power_camera_case(seed):
    case = Case("power_camera", "camera-rate activity (same frame as "
                "power_full)", sparse=False)
    case.add_frame(*power_images(seed))
    return case


def held_rows(height):
    return range(model.PATCH_BORDER, height - model.PATCH_BORDER - 5)


def held_rows_scene(width, height, seed, column, marker):
    """c0 dots in one word column from row 8 to row height - 14, and one d0 blob.

    The dots alternate between two columns four pixels apart, so that no two
    are neighbours. The last four rows stay free, so that the rows that the
    dots hold end before the frame does. marker is the d0 position of the
    blob.
    """
    base = background(width, height, seed, level=60.0, swing=6.0, noise=2)
    blobs = [(column + 4 * (row % 2), row, SIGMA[0], 50.0)
             for row in held_rows(height)]
    blobs.append((marker[0] * SCALE[1], marker[1] * SCALE[1], SIGMA[1], 90.0))
    return render(base, blobs)


def held_rows_frame(case, width, height, seed, column, marker):
    thresholds = thresholds_of(20, 30, 30, 30, 30, 30)
    image = held_rows_scene(width, height, seed, column, marker)
    result = model.process_frame(image, thresholds, 0)
    rows = held_rows(height)
    found = {k["y"]: k["x"] for k in result.keypoints[0]}
    words = {(x - model.PATCH_BORDER) // 32 for x in found.values()} | \
            {(x + model.PATCH_BORDER) // 32 for x in found.values()}
    if sorted(found) != list(rows) or len(words) != 1:
        raise CaseError(f"c0 keypoints in rows {sorted(found)} and words "
                        f"{sorted(words)}, not one in each of rows "
                        f"{rows.start}..{rows.stop - 1} in one word")
    others = [(L, k["x"], k["y"]) for L in range(1, model.LAYERS)
              for k in result.keypoints[L]]
    if others != [(1, marker[0], marker[1])]:
        raise CaseError(f"keypoints outside c0 are {others}, not the d0 "
                        f"marker at {marker}")
    case.add_frame(image, thresholds, sparse=False)


def row_period_case(seed):
    # The marker's patch ends in d0 word 22 of an even row, one c0 row before
    # the source rows of the next d0 row are complete
    case = Case("row_period", "a c0 keypoint in every row in one word, and "
                "a d0 keypoint in d0 word 22, for a stalled port",
                sparse=False)
    held_rows_frame(case, 1280, 40, seed, 200, (720, 16))
    return case


def row_period_narrow_case(seed):
    case = Case("row_period_narrow", "the row_period scene at a width whose "
                "row time is the 1,024-cycle floor (bad input: fails the rate "
                "bound)", sparse=False)
    held_rows_frame(case, 512, 40, seed, 200, (200, 16))
    return case


# ==============================================================================
# Malformed framing
# ==============================================================================

def junk_beats(count, seed, tlast_every=0):
    rng = np.random.default_rng(seed)
    beats = []
    for index in range(count):
        last = bool(tlast_every) and (index + 1) % tlast_every == 0
        beats.append((0, int(last), int(rng.integers(0, 1 << 32))))
    return beats


def clear_last(beat):
    return (beat[0], 0, beat[2])


def set_last(beat):
    return (beat[0], 1, beat[2])


def malformed_case(seed):
    case = Case("malformed", "every framing repair, then a clean frame")
    width, height = 96, 64
    row = width // model.BEAT_PIXELS
    thresholds = thresholds_of(20)

    def scene(number):
        # Dark background, so that zero fill adds no corners of its own
        base = background(width, height, seed + number, level=14.0,
                          swing=4.0, noise=3)
        targets = [(2, 1, None), (1, 2, None), (0, 3, None)]
        blobs = place(base, thresholds, targets, seed + number,
                      polarity=(1.0,))
        image = render(base, blobs)
        keypoint = model.process_frame(image, thresholds, 0).keypoints[1][-1]
        centre = (round(keypoint["x"] * SCALE[1]), round(keypoint["y"] * SCALE[1]))
        return image, model.beats_from_image(image), centre

    # Beats before TUSER
    image, beats, _ = scene(0)
    case.add_frame(image, thresholds, beats=junk_beats(37, seed, 9) + beats)

    # Short row through the last d0 keypoint, cut near it where the zero
    # fill keeps the frame sparse
    image, clean, (x, y) = scene(1)
    for shift in (-2, -1, 0, 1, 2, 3):
        cut = y * row + max(1, x // model.BEAT_PIXELS + shift)
        beats = (clean[:cut - 1] + [set_last(clean[cut - 1])]
                 + clean[(y + 1) * row:])
        frame = model.frames_from_stream(beats, [(width, height)])[0]
        if not sparse_faults(model.process_frame(frame["image"], thresholds, 0)):
            break
    case.add_frame(image, thresholds, beats=beats)

    # Long row: row 20 runs four beats past its end
    image, beats, _ = scene(2)
    end = 21 * row - 1
    extra = junk_beats(4, seed + 2)
    beats = (beats[:end] + [clear_last(beats[end])] + extra[:-1]
             + [set_last(extra[-1])] + beats[end + 1:])
    case.add_frame(image, thresholds, beats=beats)

    # Missing TLAST on row 20, so row 21 is lost; one spare row completes it
    image, beats, _ = scene(3)
    end = 21 * row - 1
    beats[end] = clear_last(beats[end])
    spare = model.beats_from_image(np.full((1, width), 16), tuser=False)
    case.add_frame(image, thresholds, beats=beats + spare)

    # TUSER inside a frame, three rows above the last d0 keypoint
    image, beats, (x, y) = scene(4)
    case.add_frame(image, thresholds, beats=beats[:(y - 3) * row + 7])

    # Beats after the last row
    image, beats, _ = scene(5)
    case.add_frame(image, thresholds,
                   beats=beats + junk_beats(2 * row + 5, seed + 5, row))

    # Clean frame
    image, beats, _ = scene(6)
    case.add_frame(image, thresholds, beats=beats)
    return case


# ==============================================================================
# Idle gaps
# ==============================================================================

def idle_gap_case(seed):
    case = Case("idle_gap", "smallest frames for idle gaps, and a cut frame "
                "whose successor's TUSER beat is held")
    width, height = 64, 32
    row = width // model.BEAT_PIXELS
    thresholds = thresholds_of(20)

    # Dark background, so that the zero fill of the cut frame adds no
    # corners of its own
    def scene(number):
        base = background(width, height, seed + number, level=14.0,
                          swing=4.0, noise=3)
        blobs = place(base, thresholds, [(1, 1, None), (0, 2, None)],
                      seed + number, polarity=(1.0,))
        image = render(base, blobs)
        return image, model.beats_from_image(image)

    image, beats = scene(0)
    case.add_frame(image, thresholds, beats=beats)

    # Cut three beats into row 28 by the TUSER beat of the next frame
    image, beats = scene(1)
    case.add_frame(image, thresholds, beats=beats[:28 * row + 3])

    image, beats = scene(2)
    case.add_frame(image, thresholds, beats=beats)
    return case


# ==============================================================================
# Short rows at the frame start
# ==============================================================================

def line_errors_case(seed):
    case = Case("line_errors", "a TUSER beat that also carries TLAST, then "
                "a frame of one-beat rows")
    width, height = 64, 32
    row = width // model.BEAT_PIXELS
    thresholds = thresholds_of(20)

    # Dark background, so that zero fill adds no corners of its own
    base = background(width, height, seed, level=14.0, swing=4.0, noise=3)
    blobs = place(base, thresholds, [(1, 1, (14, 24)), (0, 2, (12, 24))],
                  seed, polarity=(1.0,))
    image = render(base, blobs)
    beats = model.beats_from_image(image)

    # Row 0 ends after its TUSER beat
    case.add_frame(image, thresholds, beats=[set_last(beats[0])] + beats[row:])

    # Every row is its first beat alone
    case.add_frame(image, thresholds,
                   beats=[set_last(beats[y * row]) for y in range(height)])
    return case


# ==============================================================================
# Input pauses
# ==============================================================================

def pauses_case(seed):
    case = Case("pauses", "sparse frames with isolated features in c0, d0 "
                "and c1 at low thresholds, for long input pauses")
    thresholds = thresholds_of(12)
    targets = [(2, 1, None), (1, 2, None), (0, 3, None)]
    for frame in range(2):
        base = background(92, 50, seed + frame)
        blobs = place(base, thresholds, targets, seed + frame)
        case.add_frame(render(base, blobs), thresholds)
    return case


CASES = {
    "sizes":        (sizes_case, 101),
    "wide":         (wide_case, 201),
    "order":        (order_case, 301),
    "dense":        (dense_case, 401),
    "malformed":    (malformed_case, 501),
    "cap":          (cap_case, 601),
    "power_full":   (power_full_case, 701),
    "power_camera": (power_camera_case, 701),
    "row_period":   (row_period_case, 801),
    "row_period_narrow": (row_period_narrow_case, 801),
    "idle_gap":     (idle_gap_case, 901),
    "drop_window":  (drop_window_case, 1436),
    "line_errors":  (line_errors_case, 1501),
    "pauses":       (pauses_case, 1001),
}


# ==============================================================================
# Main
# ==============================================================================

def report(case, results, verbose):
    print(f"== {case.name}: {case.purpose}")
    print(f"  {len(case.configs)} frames, {len(case.beats)} beats")
    faults = []
    pixels = 0
    for number, (config, result) in enumerate(zip(case.configs, results)):
        pixels += config.width * config.height
        layers = " ".join(f"{model.LAYER_NAMES[L]} {len(result.keypoints[L])}"
                          f"/{len(result.candidates[L])}"
                          for L in range(model.LAYERS))
        print(f"  frame {number}  {config.width}x{config.height}  "
              f"keypoints/candidates {layers}  total "
              f"{result.keypoint_count}/{result.candidate_count}  "
              f"line errors {result.line_errors}  frame errors "
              f"{result.frame_errors}")
        if verbose:
            for layer in range(model.LAYERS):
                for k in result.keypoints[layer]:
                    print(f"    {model.LAYER_NAMES[layer]}  ({k['x']},{k['y']})"
                          f"  c0 ({k['x'] * SCALE[layer]:.0f},"
                          f"{k['y'] * SCALE[layer]:.0f})  score {k['score']}")
        if case.scenes[number] is not None:
            clean = model.process_frame(case.scenes[number],
                                        config.thresholds, number)
            common = len(set(clean.records) & set(result.records))
            print(f"  frame {number}  {common} of {clean.keypoint_count} "
                  "records of the unrepaired scene are kept")
        frame_faults = sparse_faults(result)
        if frame_faults:
            print(f"  frame {number}  not sparse: {'; '.join(frame_faults)}")
        elif case.sparse_frames[number]:
            print(f"  frame {number}  sparse in every layer")
        if case.sparse_frames[number]:
            faults += frame_faults
    cycles = int(CYCLES_PER_PIXEL * pixels)
    print(f"  about {cycles} engine cycles")
    return faults, cycles


def main(argv):
    parser = argparse.ArgumentParser(description="Mullion-FDE test cases")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--verbose", action="store_true",
                        help="list every keypoint")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)
    names = args.names or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        print(f"gen_cases: unknown case {', '.join(unknown)}")
        return 1

    failed = 0
    total = 0
    for name in names:
        builder, seed = CASES[name]
        try:
            case = builder(seed)
            results = model.run_case(case.configs, case.beats)
        except (CaseError, model.FramingError) as error:
            print(f"FAIL: {name}: {error}")
            failed += 1
            continue
        faults, cycles = report(case, results, args.verbose)
        total += cycles
        if faults:
            print(f"FAIL: {name} must be sparse")
            failed += 1
            continue
        model.write_case(os.path.join(args.out, name), case.configs,
                         case.beats, results)
    print(f"about {total} engine cycles in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
