#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_models.py : ASAP7 simulation models from Liberty
# ------------------------------------------------------------------------------
"""Usage: cell_models.py OUTPUT.v

Writes the standard cells to OUTPUT.v and the SRAM model beside it."""
import glob
import gzip
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
RAM_MODEL = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "fakeram7_256x256.v")

# Scan flops are written as a mux, which is the Liberty function with its
# consensus term removed. Constant propagation then drops the D cone when SE
# is tied high.
SCAN_FLOP_STATE = "(!D * !SE) + (!D * !SI) + (SE * !SI)"
SCAN_FLOP_MODEL = """
module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @({edge} CLK)
    QN <= ~(SE ? SI : D);
endmodule
"""

# Liberty gives the clock gates no function, so Yosys leaves them out. The
# latch opens while CLK is low, as in the kit's own behavioural model.
GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    open;
  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def fail(message):
    print(f"FAIL  models             {message}")
    sys.exit(1)


def libraries():
    found = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            matches = sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not matches:
                fail(f"no TT Liberty for {group} {flavour} under {LIBERTY}")
            found.append(matches[-1])
    return found


def main():
    if len(sys.argv) != 2:
        fail("usage: cell_models.py OUTPUT.v")
    output = sys.argv[1]
    sources = libraries()
    if os.path.isfile(output) and all(os.path.getmtime(output) > os.path.getmtime(path)
                                      for path in sources + [__file__]):
        return 0
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)

    # Icarus cannot parse the SRAM model's specify block, which carries only
    # zero delays, so a copy without it is simulated.
    if not os.path.isfile(RAM_MODEL):
        fail(f"{RAM_MODEL} is missing")
    with open(RAM_MODEL) as handle:
        ram, removed = re.subn(r"\bspecify\b.*?\bendspecify\b", "", handle.read(), flags=re.S)
    if removed != 1:
        fail(f"{RAM_MODEL} has {removed} specify blocks, expected one")
    with open(os.path.join(os.path.dirname(os.path.abspath(output)), os.path.basename(RAM_MODEL)), "w") as handle:
        handle.write(ram)

    # Combinational cells, flops and latches
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in sources)
    script += f" write_verilog -noattr {output}.yosys"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    if result.returncode != 0:
        fail("yosys could not read the Liberty files:\n" + result.stderr[-2000:])

    # Clock gates and scan flops
    gates = set()
    scan_flops = {}
    for path in sources:
        if "_SEQ_" not in path:
            continue
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text))
        for name, body in re.findall(r"cell\s*\(\s*(SDF\w+)\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            clock = re.search(r'clocked_on\s*:\s*"([^"]*)"', body)
            state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
            if not clock or not state or state[1] != SCAN_FLOP_STATE or clock[1] not in ("CLK", "!CLK"):
                fail(f"{name} in {path} is not the expected scan flop")
            scan_flops[name] = "posedge" if clock[1] == "CLK" else "negedge"
    if not gates or not scan_flops:
        fail("no ICG or SDF cells in the SEQ libraries")

    # Taps, fill and decap, which a database's netlist lists without pins
    physical = set()
    for flavour in ("L", "R", "SL"):
        path = os.path.join(LEF, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            physical.update(re.findall(r"^MACRO\s+(\w+)\s*\n\s*CLASS\s+CORE\s+(?:SPACER|WELLTAP)\s*;",
                                       handle.read(), re.M))
    if not physical:
        fail("no tap or fill cells in the cell LEFs")

    with open(f"{output}.yosys") as handle:
        text = handle.read()
    for name in scan_flops:
        text, count = re.subn(rf"^module {name}\(.*?^endmodule\n", "", text, flags=re.S | re.M)
        if count != 1:
            fail(f"Yosys wrote {count} models of {name}")
    modules = len(re.findall(r"^module ", text, re.M))
    with open(output, "w") as handle:
        handle.write(text)
        for name in sorted(scan_flops):
            handle.write(SCAN_FLOP_MODEL.format(name=name, edge=scan_flops[name]))
        for name in sorted(gates):
            handle.write(GATE_MODEL.format(name=name))
        for name in sorted(physical):
            handle.write(f"\nmodule {name} ();\nendmodule\n")
    os.remove(f"{output}.yosys")
    print(f"PASS  models             {modules} cells from Liberty, {len(scan_flops)} scan flops, "
          f"{len(gates)} clock gates and {len(physical)} physical cells in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
