#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py : shift a pattern through every scan chain
# ------------------------------------------------------------------------------
"""Usage: scan_shift.py NETLIST.v CHAINS.txt WORK_FOLDER

CHAINS.txt is the table that the stitching stage writes, one row a chain and
'#' starting a comment:

    # chain  clock  length  first  last  inversions  parity
    0        clk    1886    FLOP   FLOP  1886        even

The chain number is the bit of scan_in and scan_out, the clock a top port,
and the inversions those from scan_in to scan_out.
"""
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CORES = os.environ.get("CHECK_CORES", "4")

CHAINS = 16
CLOCKS = {"clk": 15, "pclk": 1}
PATTERN = 256
ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(even|odd)$")

# ==============================================================================
# Bench
# ==============================================================================

# Shift-mode ports are tied here, so that Yosys can fold each scan mux onto SI
# and drop the functional logic before Verilator sees the netlist.
CORE = """module scan_shift_core (input clk, input pclk, input [15:0] scan_in, output [15:0] scan_out);
  mullion_fde dut (
    .clk (clk), .rst_n (1'b1), .pclk (pclk), .presetn (1'b1),
    .s_axis_tdata (32'h0), .s_axis_tvalid (1'b0), .s_axis_tready (),
    .s_axis_tuser (1'b0), .s_axis_tlast (1'b0),
    .m_axis_tdata (), .m_axis_tvalid (), .m_axis_tready (1'b0), .m_axis_tlast (),
    .apb_paddr (12'h0), .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0),
    .apb_pwdata (32'h0), .apb_pstrb (4'h0), .apb_pprot (3'h0), .apb_prdata (),
    .apb_pready (), .apb_pslverr (),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
endmodule
"""

BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [31:0]  lfsr [16];
  wire  [15:0]  scan_out;

  scan_shift_core core (.clk (clk), .pclk (pclk), .scan_in (scan_in), .scan_out (scan_out));

  // The output is sampled before each edge, so out[k] belongs to in[k - length].
  initial begin
    for (int c = 0; c < 16; c++) lfsr[c] = 32'h1234_5678 ^ (32'(c + 1) * 32'h9E37_79B9);
    for (int k = 0; k < SHIFTS; k++) begin
      for (int c = 0; c < 16; c++) begin
        lfsr[c]    = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
      end
      #4;
      $display("SHIFT %0d %h %h", k, scan_in, scan_out);
      #1 clk = 1'b1;
      #1 pclk = 1'b1;
      #4 clk = 1'b0;
      #1 pclk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def fail(name, message):
    print(f"FAIL  {name:<18} {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("chain table", f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = ROW.match(text)
        if not match:
            fail("chain table", f"{path}:{number}: cannot read '{line.strip()}'")
        chain, clock, length, inversions, parity = int(match[1]), match[2], int(match[3]), int(match[6]), match[7]
        if chain in chains:
            fail("chain table", f"{path}:{number}: chain {chain} given twice")
        if inversions % 2 != (parity == "odd"):
            fail("chain table", f"{path}:{number}: {inversions} inversions, but parity {parity}")
        chains[chain] = dict(clock=clock, length=length, parity=inversions % 2, first=match[4], last=match[5])
    return chains


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=ROOT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    if len(sys.argv) != 4:
        fail("usage", "scan_shift.py NETLIST.v CHAINS.txt WORK_FOLDER")
    netlist, table, work = sys.argv[1:]
    started = time.time()
    if not os.path.isfile(netlist):
        fail("inputs", f"{netlist} is missing")
    os.makedirs(work, exist_ok=True)
    failures = 0

    # ==========================================================================
    # Chain table
    # ==========================================================================

    chains = read_chains(table)
    counts = {clock: sum(1 for chain in chains.values() if chain["clock"] == clock) for clock in CLOCKS}
    complete = sorted(chains) == list(range(CHAINS)) and counts == CLOCKS and \
        all(chain["clock"] in CLOCKS and chain["length"] > 0 for chain in chains.values())
    print(f"{'PASS' if complete else 'FAIL'}  {'chain table':<18} {len(chains)} chains, "
          + ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCKS)
          + f", {sum(chain['length'] for chain in chains.values())} flops, lengths "
          + f"{min((c['length'] for c in chains.values()), default=0)} to {max((c['length'] for c in chains.values()), default=0)}")
    if not complete:
        sys.exit(1)

    with open(netlist) as handle:
        flops = len(re.findall(r"^\s*SDF\w+\s", handle.read(), re.M))
    listed = sum(chain["length"] for chain in chains.values())
    if flops != listed:
        failures += 1
    print(f"{'PASS' if flops == listed else 'FAIL'}  {'flops in chains':<18} {listed} in the table, {flops} scan flops in the netlist")

    # ==========================================================================
    # Build
    # ==========================================================================

    models = os.path.join(ROOT, "build", "checks", "models", "asap7_cells.v")
    ram_model = os.path.join(ROOT, "build", "checks", "models", "fakeram7_256x256.v")
    if subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "checks", "cell_models.py"), models]).returncode:
        sys.exit(1)
    shifts = max(chain["length"] for chain in chains.values()) + PATTERN
    core = os.path.join(work, "scan_shift_core.v")
    with open(core, "w") as handle:
        handle.write(CORE)
    reduced = os.path.join(work, "scan_shift_reduced.v")
    objects = os.path.join(work, "obj")
    program = os.path.join(objects, "scan_shift")
    for path in (reduced, program):
        if os.path.exists(path):
            os.remove(path)
    script = (f"read_verilog {models}; read_verilog -lib {ram_model}; read_verilog {netlist}; "
              f"read_verilog {core}; hierarchy -top scan_shift_core; proc; flatten; opt -purge; stat; "
              f"write_verilog -noattr {reduced}")
    log = os.path.join(work, "reduce.log")
    status = run(["yosys", "-l", log, "-q", "-p", script], os.devnull, 1800)
    if status != 0 or not os.path.isfile(reduced):
        fail("reduce", f"yosys {'timed out' if status is None else f'stopped with {status}'}, see {log}")
    with open(log) as handle:
        counts = dict((kind, int(number)) for number, kind in re.findall(r"^\s+(\d+)\s+(\$\w+)$", handle.read(), re.M))
    print(f"PASS  {'reduce':<18} shift mode leaves {counts.get('$dff', 0)} flops and "
          f"{sum(counts.values()) - counts.get('$dff', 0)} other cells, {time.time() - started:.0f} s")

    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(BENCH.replace("SHIFTS", str(shifts)))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", "scan_shift_tb", "-j", CORES, "--build-jobs", CORES,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", objects, "-o", "scan_shift", ram_model, reduced, bench]
    status = run(command, os.path.join(work, "build.log"), 1800)
    if status != 0:
        fail("build", f"verilator {'timed out' if status is None else f'stopped with {status}'}, see {work}/build.log")
    built = time.time()

    # ==========================================================================
    # Shift
    # ==========================================================================

    log = os.path.join(work, "shift.log")
    status = run([program], log, 1200)
    if status != 0:
        fail("shift", f"the simulation {'timed out' if status is None else f'stopped with {status}'}, see {log}")
    inputs, outputs = [], []
    done = False
    for line in open(log):
        words = line.split()
        if words[:1] != ["SHIFT"]:
            continue
        if words[1] == "DONE":
            done = True
        elif len(words) == 4 and words[1] == str(len(inputs)) and \
                all(re.fullmatch(r"[0-9a-f]{4}", word) for word in words[2:]):
            inputs.append(int(words[2], 16))
            outputs.append(int(words[3], 16))
        else:
            fail("shift", f"cannot read '{line.strip()}' in {log}")
    if not done or len(inputs) != shifts:
        fail("shift", f"{len(inputs)} of {shifts} shifts in {log}")

    # ==========================================================================
    # Chains
    # ==========================================================================

    for number in range(CHAINS):
        chain = chains[number]
        sent = [(word >> number) & 1 for word in inputs]
        seen = [(word >> number) & 1 for word in outputs]

        def wrong(delay, parity):
            return sum(1 for k in range(delay, shifts) if seen[k] != sent[k - delay] ^ parity)

        length, parity = chain["length"], chain["parity"]
        errors = wrong(length, parity)
        checked = shifts - length
        name = f"chain {number}"
        polarity = "inverted" if parity else "true"
        if errors == 0:
            print(f"PASS  {name:<18} {checked} bits through {length} flops on {chain['clock']}, {polarity}")
            continue
        failures += 1
        found = [(delay, flip) for delay in range(0, shifts - PATTERN + 1) for flip in (0, 1)
                 if wrong(delay, flip) == 0]
        if found:
            delay, flip = found[0]
            print(f"FAIL  {name:<18} bits arrive after {delay} shifts {'inverted' if flip else 'true'}, "
                  f"the table gives {length} {polarity} ({chain['first']} to {chain['last']})")
        else:
            print(f"FAIL  {name:<18} {errors} of {checked} bits wrong at {length} shifts {polarity}, "
                  f"and no length up to {shifts - PATTERN} fits ({chain['first']} to {chain['last']})")

    seconds = time.time() - started
    print(f"{'FAIL' if failures else 'PASS'}  {'scan shift':<18} {failures} failures, {shifts} shifts, "
          f"build {built - started:.0f} s, total {seconds:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
