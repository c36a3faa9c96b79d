#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_x.py : control outputs after reset from an unknown state
# ------------------------------------------------------------------------------
"""Usage: reset_x.py NETLIST.v WORK_FOLDER"""
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "scripts", "checks", "reset_x_tb.sv")

PORTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr"] + \
        [f"scan_out[{bit}]" for bit in range(16)]


def fail(name, message):
    print(f"FAIL  {name:<18} {message}")
    sys.exit(1)


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    if len(sys.argv) != 3:
        fail("usage", "reset_x.py NETLIST.v WORK_FOLDER")
    netlist, work = sys.argv[1:]
    started = time.time()
    for path in (netlist, BENCH):
        if not os.path.isfile(path):
            fail("inputs", f"{path} is missing")
    os.makedirs(work, exist_ok=True)

    # ==========================================================================
    # Build and run
    # ==========================================================================

    models = os.path.join(ROOT, "build", "checks", "models", "asap7_cells.v")
    ram_model = os.path.join(ROOT, "build", "checks", "models", "fakeram7_256x256.v")
    if subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "checks", "cell_models.py"), models]).returncode:
        sys.exit(1)
    program = os.path.join(work, "reset_x.vvp")
    if os.path.exists(program):
        os.remove(program)
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", program, models, ram_model, netlist, BENCH]
    status = run(command, os.path.join(work, "build.log"), 1200)
    if status != 0:
        fail("build", f"iverilog {'timed out' if status is None else f'stopped with {status}'}, see {work}/build.log")
    built = time.time()

    log = os.path.join(work, "reset.log")
    status = run(["vvp", "-n", program], log, 1200)
    if status != 0:
        fail("simulation", f"vvp {'timed out' if status is None else f'stopped with {status}'}, see {log}")

    # ==========================================================================
    # Outputs
    # ==========================================================================

    released, checked, unknown, done = {}, {}, {}, None
    for line in open(log):
        words = line.split()
        if words[:1] != ["RESET"]:
            continue
        if len(words) == 4 and words[1] in ("RELEASE", "CHECKED") and words[2] in ("rst_n", "presetn"):
            (released if words[1] == "RELEASE" else checked)[words[2]] = int(words[3])
        elif len(words) == 5 and words[1] == "UNKNOWN" and words[2] in PORTS:
            unknown[words[2]] = (int(words[3]), int(words[4]))
        elif len(words) == 3 and words[1] == "DONE":
            done = int(words[2])
        else:
            fail("simulation", f"cannot read '{line.strip()}' in {log}")
    if done is None or set(released) != {"rst_n", "presetn"} or set(checked) != {"rst_n", "presetn"}:
        fail("simulation", f"the bench did not finish, see {log}")
    print(f"PASS  {'resets':<18} rst_n released at {released['rst_n'] / 1000:g} ns, "
          f"presetn at {released['presetn'] / 1000:g} ns, outputs checked until "
          f"{checked['rst_n'] / 1000:g} and {checked['presetn'] / 1000:g} ns")

    failures = 0
    for port in PORTS:
        reset = "presetn" if port.startswith("apb_") else "rst_n"
        if port in unknown and port.startswith("scan_out"):
            first, last = unknown[port]
            print(f"NOTE  {port:<18} unknown from {first / 1000:g} ns, not judged: a test output "
                  f"that carries data only in shift mode")
        elif port in unknown:
            failures += 1
            first, last = unknown[port]
            until = "the end" if last >= checked[reset] else f"{last / 1000:g} ns"
            print(f"FAIL  {port:<18} unknown from {first / 1000:g} ns "
                  f"({(first - released[reset]) / 1000:g} ns after {reset} rose) until {until}")
        elif not port.startswith("scan_out"):
            print(f"PASS  {port:<18} known from the release of {reset} to the end")
    scan_known = [port for port in PORTS if port.startswith("scan_out") and port not in unknown]
    if len(scan_known) == 16:
        print(f"PASS  {'scan_out':<18} all 16 bits known from the release of rst_n to the end")

    seconds = time.time() - started
    print(f"{'FAIL' if failures else 'PASS'}  {'reset from X':<18} {failures} outputs unknown after reset, "
          f"build {built - started:.0f} s, total {seconds:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
