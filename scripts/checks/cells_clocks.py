#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cells_clocks.py : Vt mix, clock gating and clock tree figures
# ------------------------------------------------------------------------------
"""Usage: cells_clocks.py [--no-tree] DATABASE.odb WORK_FOLDER

--no-tree judges only the cells and the gating, for a database without a
clock tree."""
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SESSION = os.path.join(ROOT, "scripts", "checks", "cells_clocks.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
# The two corners run side by side
THREADS = str(max(1, int(os.environ.get("CHECK_CORES", "4")) // 2))

SLVT_MAX_PCT = 32.0
GATED_MIN_PCT = 90.0
RAM_OFFSET_MIN_PS = 40.0
OFFSET_CORNER = "FF"
CORNERS = ["SS", "FF"]
SRAMS = 10
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(name, message):
    print(f"FAIL  {name:<22} {message}")
    sys.exit(1)


def session(database, work, corner, tree):
    log = os.path.join(work, f"{corner}.log")
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, FIGURES_ODB=database, FIGURES_CORNER=corner,
               FIGURES_THREADS=THREADS, FIGURES_TREE="1" if tree else "0")
    command = ["openroad", "-no_init", "-no_splash", "-exit", SESSION]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=1200, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return corner, None, f"openroad timed out, see {log}"
    if result.returncode != 0:
        reason = next((line.split(None, 2)[2].strip() for line in open(log) if line.startswith("FIGURE error ")), "")
        return corner, None, f"openroad stopped with {result.returncode}{': ' + reason if reason else ''}, see {log}"
    figures = {"flop": [], "ram": [], "arrival": [], "launch": [], "launches": []}
    ended = False
    for line in open(log):
        words = line.split()
        if words[:1] != ["FIGURE"] or len(words) < 2:
            continue
        if words[1] == "end":
            ended = True
        elif words[1] in figures:
            figures[words[1]].append(words[2:])
        else:
            figures[words[1]] = words[2:]
    if not ended:
        return corner, None, f"the session ended early, see {log}"
    return corner, figures, None


def spread(values):
    return min(values), max(values), sum(values) / len(values)


def main():
    arguments = sys.argv[1:]
    tree = "--no-tree" not in arguments
    arguments = [word for word in arguments if word != "--no-tree"]
    if len(arguments) != 2:
        fail("usage", "cells_clocks.py [--no-tree] DATABASE.odb WORK_FOLDER")
    database, work = arguments
    if not os.path.isfile(database):
        fail("database", f"{database} is missing")
    os.makedirs(work, exist_ok=True)
    started = time.time()

    corners = CORNERS if tree else CORNERS[:1]
    with ThreadPoolExecutor(len(corners)) as pool:
        results = list(pool.map(lambda corner: session(database, work, corner, tree), corners))
    for corner, figures, error in results:
        if error:
            fail(f"session {corner}", error)
    figures = {corner: data for corner, data, _ in results}
    first = figures[corners[0]]
    failures = 0

    # ==========================================================================
    # Threshold voltage mix
    # ==========================================================================

    try:
        low, regular, super_low, other, physical, macros = (int(word) for word in first["cells"])
    except (KeyError, ValueError):
        fail("cells", "no cell counts in the session log")
    cells = low + regular + super_low + other
    if cells == 0 or other:
        fail("cells", f"{cells} standard cells, {other} of no known flavour")
    share = 100.0 * super_low / cells
    passed = share <= SLVT_MAX_PCT
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {'SLVT share':<22} {share:.1f}% of {cells} cells (at most {SLVT_MAX_PCT:.0f}%): "
          f"SLVT {super_low}, LVT {low}, RVT {regular}; {physical} taps and fill, {macros} macros not counted")

    # ==========================================================================
    # Clock gating
    # ==========================================================================

    flops = first["flop"]
    if not flops:
        fail("gated flops", "no flops found")
    gated = sum(1 for words in flops if words[2] != "-")
    unknown = [f"{words[0]} from {words[1]}" for words in flops if words[1] not in ("clk", "pclk")]
    share = 100.0 * gated / len(flops)
    passed = share >= GATED_MIN_PCT and not unknown
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {'gated flops':<22} {share:.1f}% of {len(flops)} flops behind a clock gate "
          f"(at least {GATED_MIN_PCT:.0f}%), {len(flops) - gated} on the free clock")
    for port in ("clk", "pclk"):
        group = [words for words in flops if words[1] == port]
        inside = sum(1 for words in group if words[2] != "-")
        print(f"INFO  {'gated flops ' + port:<22} {inside} of {len(group)}")
    if unknown:
        print(f"FAIL  {'clock sources':<22} {len(unknown)} flops reach no clock port: {', '.join(unknown[:5])}")

    rams = first["ram"]
    if len(rams) != SRAMS:
        failures += 1
        print(f"FAIL  {'SRAMs':<22} {len(rams)} found, {SRAMS} expected")

    if not tree:
        print(f"{'FAIL' if failures else 'PASS'}  {'cells and gating':<22} {failures} failures, "
              f"no clock tree judged, {time.time() - started:.0f} s")
        return 1 if failures else 0

    # ==========================================================================
    # Clock tree
    # ==========================================================================

    depths = [int(words[3]) for words in flops + rams if words[1] == "clk"]
    if not depths or min(depths) == 0:
        fail("clock tree", f"{sum(1 for depth in depths if depth == 0)} clk sinks hang on the port without a buffer, "
                           "so no tree is built")
    print(f"INFO  {'clock tree':<22} {min(depths)} to {max(depths)} buffers from clk to a sink")

    for corner in corners:
        data = figures[corner]
        print(f"INFO  {'parasitics ' + corner:<22} {' '.join(data.get('parasitics', ['none']))}")
        arrivals = {}
        for name, port, value in data["arrival"]:
            try:
                arrivals[name] = (port, float(value))
            except ValueError:
                fail(f"arrivals {corner}", f"{name} has no arrival ({value})")
        for port in ("clk", "pclk"):
            registers = [value for name, (source, value) in arrivals.items()
                         if source == port and not name.endswith("/clk")]
            if not registers:
                fail(f"arrivals {corner}", f"no register arrivals on {port}")
            low_value, high_value, mean = spread(registers)
            print(f"INFO  {f'{port} registers {corner}':<22} insertion {low_value:.1f} to {high_value:.1f} ps, "
                  f"mean {mean:.1f} ps, skew {high_value - low_value:.1f} ps over {len(registers)} registers")
        sram = [value for name, (source, value) in arrivals.items() if name.endswith("/clk")]
        if len(sram) != SRAMS:
            fail(f"arrivals {corner}", f"{len(sram)} SRAM clock pins timed, {SRAMS} expected")
        low_value, high_value, mean = spread(sram)
        print(f"INFO  {f'SRAM clocks {corner}':<22} insertion {low_value:.1f} to {high_value:.1f} ps, "
              f"mean {mean:.1f} ps, skew {high_value - low_value:.1f} ps over {SRAMS} pins")
        sinks = [value for name, (source, value) in arrivals.items() if source == "clk"]
        low_value, high_value, mean = spread(sinks)
        print(f"INFO  {f'clk sinks {corner}':<22} insertion {low_value:.1f} to {high_value:.1f} ps, "
              f"mean {mean:.1f} ps, skew {high_value - low_value:.1f} ps over {len(sinks)} registers and SRAMs")

        # SRAM offset with 5% OCV: the earliest launch against the latest SRAM edge
        launches = {name: int(count) for name, count in data["launches"]}
        worst = {}
        flavours = {}
        for name, start, early, late, master in data["launch"]:
            flavour = master.rsplit("_", 1)[-1]
            flavours[flavour] = flavours.get(flavour, 0) + 1
            try:
                offset = float(early) - float(late)
            except ValueError:
                fail(f"SRAM offset {corner}", f"{start} into {name} has no arrival ({early}, {late})")
            if name not in worst or offset < worst[name][0]:
                worst[name] = (offset, start)
        empty = [name for name in launches if launches[name] == 0]
        if len(launches) != SRAMS or empty:
            fail(f"SRAM offset {corner}", f"{len(launches)} SRAMs traced, none launching into {', '.join(empty)}")
        for name in sorted(worst):
            offset, start = worst[name]
            judged = corner == OFFSET_CORNER
            passed = offset >= RAM_OFFSET_MIN_PS
            failures += judged and not passed
            tag = ("PASS" if passed else "FAIL") if judged else "INFO"
            print(f"{tag}  {f'SRAM offset {corner}':<22} {name}: {offset:.1f} ps early against {start} "
                  f"({launches[name]} launch registers{', at least 40 ps' if judged else ''})")
        offsets = [worst[name][0] for name in worst]
        print(f"INFO  {f'SRAM offset {corner}':<22} worst {min(offsets):.1f} ps, best {max(offsets):.1f} ps, 5% OCV")
        if corner == OFFSET_CORNER:
            print(f"INFO  {'SRAM launch flops':<22} " + ", ".join(f"{count} {NAMES.get(flavour, flavour)}"
                                                                for flavour, count in sorted(flavours.items())))

    print(f"{'FAIL' if failures else 'PASS'}  {'cells and clocks':<22} {failures} failures, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
