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

    # Clock gates
    gates = set()
    for path in sources:
        if "_SEQ_" in path:
            with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
                gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", handle.read()))
    if not gates:
        fail("no ICG cells in the SEQ libraries")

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
    modules = len(re.findall(r"^module ", text, re.M))
    with open(output, "w") as handle:
        handle.write(text)
        for name in sorted(gates):
            handle.write(GATE_MODEL.format(name=name))
        for name in sorted(physical):
            handle.write(f"\nmodule {name} ();\nendmodule\n")
    os.remove(f"{output}.yosys")
    print(f"PASS  models             {modules} cells from Liberty and {len(gates)} clock gates and "
          f"{len(physical)} physical cells in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
