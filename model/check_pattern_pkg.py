#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_pattern_pkg.py : compare the pattern package with the model tables
# ------------------------------------------------------------------------------
"""Usage: check_pattern_pkg.py [PACKAGE]

Builds a small Verilator program that prints every table of the package,
parses the package with yosys read_slang, and compares the printed values
with model/brisk_pattern.py. Exits non-zero on any difference or tool failure.
"""
import os
import subprocess
import sys

import brisk_pattern

REPO = brisk_pattern.REPO
WORK = os.path.join(REPO, "build", "model", "pkg_check")

DUMP = """\
module pkg_dump;
  import brisk_pattern_pkg::*;
  initial begin
    $display("WEIGHT_BITS %0d", WEIGHT_BITS);
    $display("GRADIENT_BITS %0d", GRADIENT_BITS);
    for (int o = 0; o < 64; o++)
      for (int k = 0; k < POINTS; k++)
        $display("P %0d %0d %0d %0d", o, k, POINT_DX[o][k], POINT_DY[o][k]);
    for (int k = 0; k < POINTS; k++)
      $display("W %0d %0d %0d", k, WEIGHT_X[k], WEIGHT_Y[k]);
    for (int b = 0; b < SHORT_PAIRS; b++)
      $display("S %0d %0d %0d", b, PAIR_I[b], PAIR_J[b]);
    for (int i = 0; i < 8; i++)
      $display("T %0d %0d", i, TAN_STEP[i]);
    $finish;
  end
endmodule
"""


def expected_lines(t):
    lines = [f"WEIGHT_BITS {t.weight_bits}", f"GRADIENT_BITS {t.gradient_bits}"]
    for o in range(64):
        for k in range(brisk_pattern.POINTS):
            lines.append(f"P {o} {k} {t.point_dx[o][k]} {t.point_dy[o][k]}")
    for k in range(brisk_pattern.POINTS):
        lines.append(f"W {k} {t.weight_x[k]} {t.weight_y[k]}")
    for b in range(brisk_pattern.SHORT_PAIRS):
        lines.append(f"S {b} {t.pair_i[b]} {t.pair_j[b]}")
    for i in range(8):
        lines.append(f"T {i} {t.tan_step[i]}")
    return lines


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(f"FAIL: {' '.join(command)} returned {result.returncode}, see {log}")
        return False
    return True


def main(argv):
    package = os.path.abspath(argv[0]) if argv else brisk_pattern.DEFAULT_OUT
    os.makedirs(WORK, exist_ok=True)
    dump = os.path.join(WORK, "pkg_dump.sv")
    with open(dump, "w") as handle:
        handle.write(DUMP)

    # Parsers
    ok = run(["verilator", "--lint-only", package], os.path.join(WORK, "lint.log"))
    ok &= run(["yosys", "-q", "-p", f"read_slang {package}"],
              os.path.join(WORK, "slang.log"))
    ok &= run(["verilator", "--binary", "-Wno-fatal", "--Mdir",
               os.path.join(WORK, "obj"), "--top-module", "pkg_dump",
               package, dump], os.path.join(WORK, "build.log"))
    if not ok:
        return 1

    # Values
    result = subprocess.run([os.path.join(WORK, "obj", "Vpkg_dump")],
                            capture_output=True, text=True)
    printed = [line.strip() for line in result.stdout.splitlines()
               if line and line[0] in "GWPST"]
    wanted = expected_lines(brisk_pattern.tables())
    differences = [(a, b) for a, b in zip(printed, wanted) if a != b]
    if len(printed) != len(wanted):
        print(f"FAIL: {len(printed)} values printed, {len(wanted)} expected")
        return 1
    for got, want in differences[:10]:
        print(f"FAIL: package gives '{got}', model gives '{want}'")
    if differences:
        print(f"FAIL: {len(differences)} of {len(wanted)} values differ")
        return 1
    print(f"PASS: {len(wanted)} values agree, Verilator and read_slang parse")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
