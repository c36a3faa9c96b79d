#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# brisk_pattern.py : BRISK pattern tables and their SystemVerilog package
# ------------------------------------------------------------------------------
"""Usage: brisk_pattern.py [--out FILE] [--check-only]

Prints the table summary and writes rtl/brisk_pattern_pkg.sv unless
--check-only is given. Exits non-zero when a rounded value lies within
TIE_MARGIN of a tie.
"""
import math
import os
import sys

POINTS        = 60
ORIENTATIONS  = 64
SHORT_PAIRS   = 512
TAN_STEPS     = 8
WEIGHT_SCALE  = 64
SAMPLE_MAX    = 255
TAN_SCALE     = 4096
TIE_MARGIN    = 1e-6
LENGTH_EQUAL  = 1e-9

OUTER_RADIUS  = 7.0
RING_RADII    = [0.0, 2.9, 4.9, 7.4, 10.8]
RING_POINTS   = [1, 10, 14, 15, 20]
RING_SCALE    = 0.85
LONG_DISTANCE = 8.2
BASE_RADIUS   = 10.8

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPO, "rtl", "brisk_pattern_pkg.sv")


# ==============================================================================
# Rounding with tie check
# ==============================================================================

class TieError(Exception):
    pass


closest_tie = [1.0, ""]


def rnd(value, what):
    """Round half away from zero; refuse values near a tie."""
    magnitude = abs(value)
    fraction = magnitude - math.floor(magnitude)
    margin = abs(fraction - 0.5)
    if margin < closest_tie[0]:
        closest_tie[:] = [margin, what]
    if margin < TIE_MARGIN:
        raise TieError(f"{what} = {value!r} is within {TIE_MARGIN} of a tie")
    rounded = int(math.floor(magnitude + 0.5))
    return -rounded if value < 0 else rounded


# ==============================================================================
# Continuous pattern
# ==============================================================================

def continuous_points():
    points = []
    for radius, count in zip(RING_RADII, RING_POINTS):
        scaled = radius * OUTER_RADIUS / BASE_RADIUS
        for j in range(count):
            points.append((scaled, 2.0 * math.pi * j / count))
    assert len(points) == POINTS
    return points


def cartesian(points):
    return [(r * math.cos(a), r * math.sin(a)) for r, a in points]


# ==============================================================================
# Rotated integer offsets
# ==============================================================================

def rotated_offsets(points):
    dx = [[0] * POINTS for _ in range(ORIENTATIONS)]
    dy = [[0] * POINTS for _ in range(ORIENTATIONS)]
    for o in range(ORIENTATIONS):
        turn = 2.0 * math.pi * o / ORIENTATIONS
        for k, (r, a) in enumerate(points):
            dx[o][k] = rnd(r * math.cos(a + turn), f"P({o},{k}).x")
            dy[o][k] = rnd(r * math.sin(a + turn), f"P({o},{k}).y")
    return dx, dy


# ==============================================================================
# Pairs
# ==============================================================================

def all_pairs(xy):
    pairs = []
    for i in range(POINTS):
        for j in range(i):
            length = math.hypot(xy[i][0] - xy[j][0], xy[i][1] - xy[j][1])
            pairs.append((length, i, j))
    return pairs


closest_length = [1.0]


def length_classes(pairs):
    """Map each pair to a class of equal length.

    Lengths that are equal in exact arithmetic differ by a few ulps in double
    precision, so they are merged when closer than LENGTH_EQUAL. Distinct
    lengths must then be at least TIE_MARGIN apart, or the order is ambiguous.
    """
    lengths = sorted({round(p[0], 12) for p in pairs})
    classes = []
    for length in lengths:
        if classes and length - classes[-1][-1] < LENGTH_EQUAL:
            classes[-1].append(length)
        else:
            classes.append([length])
    for lower, upper in zip(classes, classes[1:]):
        closest_length[0] = min(closest_length[0], upper[0] - lower[-1])
        if upper[0] - lower[-1] < TIE_MARGIN:
            raise TieError(f"pair lengths {lower[-1]!r} and {upper[0]!r} "
                           "are neither equal nor distinct")
    representative = {}
    for members in classes:
        for length in members:
            representative[length] = members[0]
    return {p: representative[round(p[0], 12)] for p in pairs}


def short_pairs(pairs):
    classes = length_classes(pairs)
    ordered = sorted(pairs, key=lambda p: (classes[p], p[1], p[2]))
    chosen = ordered[:SHORT_PAIRS]
    if classes[ordered[SHORT_PAIRS - 1]] == classes[ordered[SHORT_PAIRS]]:
        print(f"note: short pair {SHORT_PAIRS - 1} and the next pair have "
              "equal length, the index order decides")
    return [(i, j) for _, i, j in chosen]


def long_pairs(pairs):
    # BRISK scales its rings by RING_SCALE but not its distance limits
    limit = LONG_DISTANCE * OUTER_RADIUS / (RING_SCALE * BASE_RADIUS)
    for length, i, j in pairs:
        if abs(length - limit) < TIE_MARGIN:
            raise TieError(f"pair ({i},{j}) length {length!r} is at the limit")
    return [(i, j) for length, i, j in pairs if length > limit], limit


# ==============================================================================
# Gradient weights and orientation steps
# ==============================================================================

def gradient_weights(xy, longs):
    wx = [0.0] * POINTS
    wy = [0.0] * POINTS
    for i, j in longs:
        ex = xy[i][0] - xy[j][0]
        ey = xy[i][1] - xy[j][1]
        norm = ex * ex + ey * ey
        wx[i] += ex / norm
        wy[i] += ey / norm
        wx[j] -= ex / norm
        wy[j] -= ey / norm
    weight_x = [rnd(WEIGHT_SCALE * w, f"WX({k})") for k, w in enumerate(wx)]
    weight_y = [rnd(WEIGHT_SCALE * w, f"WY({k})") for k, w in enumerate(wy)]
    return weight_x, weight_y


def tan_steps():
    return [rnd(TAN_SCALE * math.tan((2 * i + 1) * math.pi / ORIENTATIONS),
                f"T({i})") for i in range(TAN_STEPS)]


def signed_bits(values):
    bits = 1
    while not all(-(1 << (bits - 1)) <= v < (1 << (bits - 1)) for v in values):
        bits += 1
    return bits


def unsigned_bits(values):
    return max(1, max(values).bit_length())


def gradient_bits(*weightings):
    """Width of a weighted sum of samples and of its negation."""
    reach = []
    for weights in weightings:
        reach.append(SAMPLE_MAX * sum(w for w in weights if w > 0))
        reach.append(SAMPLE_MAX * sum(w for w in weights if w < 0))
    return signed_bits(reach + [-value for value in reach])


# ==============================================================================
# Tables
# ==============================================================================

class Tables:
    def __init__(self):
        polar = continuous_points()
        self.xy = cartesian(polar)
        self.point_dx, self.point_dy = rotated_offsets(polar)
        pairs = all_pairs(self.xy)
        self.short_pairs = short_pairs(pairs)
        self.long_pairs, self.long_limit = long_pairs(pairs)
        self.weight_x, self.weight_y = gradient_weights(self.xy, self.long_pairs)
        self.tan_step = tan_steps()
        self.weight_bits = signed_bits(self.weight_x + self.weight_y)
        self.gradient_bits = gradient_bits(self.weight_x, self.weight_y)
        self.tan_bits = max(12, unsigned_bits(self.tan_step))
        self.pair_i = [i for i, _ in self.short_pairs]
        self.pair_j = [j for _, j in self.short_pairs]


_TABLES = None


def tables():
    global _TABLES
    if _TABLES is None:
        _TABLES = Tables()
    return _TABLES


# ==============================================================================
# SystemVerilog package
# ==============================================================================

RULE = "// " + "-" * 77


def signed_literal(value, bits):
    return f"-{bits}'sd{-value}" if value < 0 else f"{bits}'sd{value}"


def unsigned_literal(value, bits):
    return f"{bits}'d{value}"


def array_lines(items, per_line, indent):
    lines = []
    for start in range(0, len(items), per_line):
        chunk = items[start:start + per_line]
        tail = "," if start + per_line < len(items) else ""
        lines.append(indent + ", ".join(chunk) + tail)
    return lines


def format_flat(name, decl, items, per_line):
    body = array_lines(items, per_line, "    ")
    head = f"  localparam {decl} {name} [{len(items)}] = '{{"
    return [head] + body + ["  };"]


def format_nested(name, decl, rows, per_line):
    lines = [f"  localparam {decl} {name} [{len(rows)}][{len(rows[0])}] = '{{"]
    for index, row in enumerate(rows):
        lines.append(f"    // o = {index}")
        lines.append("    '{")
        lines.extend(array_lines(row, per_line, "      "))
        lines.append("    }" + ("," if index + 1 < len(rows) else ""))
    lines.append("  };")
    return lines


def package_text(t):
    name = "brisk_pattern_pkg.sv"
    dx = [[signed_literal(v, 4) for v in row] for row in t.point_dx]
    dy = [[signed_literal(v, 4) for v in row] for row in t.point_dy]
    wx = [signed_literal(v, t.weight_bits) for v in t.weight_x]
    wy = [signed_literal(v, t.weight_bits) for v in t.weight_y]
    pi = [unsigned_literal(v, 6) for v in t.pair_i]
    pj = [unsigned_literal(v, 6) for v in t.pair_j]
    tn = [unsigned_literal(v, t.tan_bits) for v in t.tan_step]

    lines = [
        RULE,
        f"// {name} : BRISK sampling pattern, pairs and weights",
        RULE,
        "// Generated by model/brisk_pattern.py. Do not edit; rerun the script.",
        "",
        "package brisk_pattern_pkg;",
        "",
        f"  localparam int POINTS        = {POINTS};",
        f"  localparam int SHORT_PAIRS   = {SHORT_PAIRS};",
        f"  localparam int WEIGHT_BITS   = {t.weight_bits};",
        f"  localparam int GRADIENT_BITS = {t.gradient_bits};",
        "",
        "  // Point offsets [o][k]",
    ]
    lines += format_nested("POINT_DX", "logic signed [3:0]", dx, 15)
    lines += format_nested("POINT_DY", "logic signed [3:0]", dy, 15)
    lines += ["", "  // Gradient weights"]
    lines += format_flat("WEIGHT_X", "logic signed [WEIGHT_BITS-1:0]", wx, 10)
    lines += format_flat("WEIGHT_Y", "logic signed [WEIGHT_BITS-1:0]", wy, 10)
    lines += ["", "  // Short pairs, bit b = (s[PAIR_I[b]] > s[PAIR_J[b]])"]
    lines += format_flat("PAIR_I", "logic [5:0]", pi, 16)
    lines += format_flat("PAIR_J", "logic [5:0]", pj, 16)
    lines += ["", "  // Orientation steps"]
    lines += format_flat("TAN_STEP", f"logic [{t.tan_bits - 1}:0]", tn, 8)
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


# ==============================================================================
# Main
# ==============================================================================

def summary(t):
    lengths = sorted(
        math.hypot(t.xy[i][0] - t.xy[j][0], t.xy[i][1] - t.xy[j][1])
        for i, j in t.short_pairs)
    print(f"points            {POINTS}")
    print(f"short pairs       {len(t.short_pairs)}  "
          f"(length {lengths[0]:.4f} to {lengths[-1]:.4f})")
    print(f"long pairs        {len(t.long_pairs)}  "
          f"(longer than {t.long_limit:.4f})")
    print(f"WX range          {min(t.weight_x)} to {max(t.weight_x)}")
    print(f"WY range          {min(t.weight_y)} to {max(t.weight_y)}")
    print(f"WEIGHT_BITS       {t.weight_bits}")
    print(f"GRADIENT_BITS     {t.gradient_bits}")
    print(f"TAN_STEP          {t.tan_step}")
    offsets = [v for row in t.point_dx + t.point_dy for v in row]
    print(f"offset range      {min(offsets)} to {max(offsets)}")
    print(f"closest rounding  {closest_tie[0]:.3e} from a tie ({closest_tie[1]})")
    print(f"closest lengths   {closest_length[0]:.3e} apart")


def main(argv):
    out = DEFAULT_OUT
    write = True
    args = list(argv)
    while args:
        word = args.pop(0)
        if word == "--out" and args:
            out = args.pop(0)
        elif word == "--check-only":
            write = False
        else:
            sys.exit(__doc__)
    try:
        t = tables()
    except TieError as error:
        print(f"brisk_pattern: {error}", file=sys.stderr)
        return 1
    summary(t)
    if write:
        os.makedirs(os.path.dirname(out), exist_ok=True)
        with open(out, "w") as handle:
            handle.write(package_text(t))
        print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
