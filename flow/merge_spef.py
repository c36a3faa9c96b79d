#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# merge_spef.py : nets of one SPEF added to another
# ------------------------------------------------------------------------------
"""Usage: merge_spef.py BASE EXTRA OUT

OpenSTA keeps only the last SPEF read for a corner, so the global route's
estimate and the extracted clock wires go into one file. EXTRA's nets
replace BASE's nets of the same name. EXTRA's name map is resolved and its
values are scaled to BASE's units.
"""

import re
import sys

UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def header_units(lines):
    units = {}
    for line in lines:
        match = re.match(r"\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)", line)
        if match:
            units[match.group(1)] = float(match.group(2)) * UNIT_SCALE[match.group(3).upper()]
        if line.startswith("*D_NET"):
            break
    if set(units) != {"C_UNIT", "R_UNIT"}:
        sys.exit("merge_spef: no C_UNIT or R_UNIT in a header")
    return units


def split_nets(lines):
    """Header lines, then (name, lines) for each D_NET section"""
    header, nets, current = [], [], None
    for line in lines:
        if line.startswith("*D_NET"):
            current = [line]
            nets.append((line.split()[1], current))
        elif current is not None:
            current.append(line)
            if line.startswith("*END"):
                current = None
        elif not nets:
            header.append(line)
        elif line.strip():
            sys.exit(f"merge_spef: line outside a D_NET section: {line}")
    if current is not None:
        sys.exit("merge_spef: a D_NET section has no *END")
    return header, nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_path, extra_path, out_path = sys.argv[1:]
    with open(base_path) as handle:
        base = handle.read().splitlines()
    with open(extra_path) as handle:
        extra = handle.read().splitlines()
    base_units = header_units(base)
    extra_units = header_units(extra)
    cap_scale = extra_units["C_UNIT"] / base_units["C_UNIT"]
    res_scale = extra_units["R_UNIT"] / base_units["R_UNIT"]

    extra_header, extra_nets = split_nets(extra)
    name_map = {}
    in_map = False
    for line in extra_header:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"(\*\d+)\s+(\S+)$", line)
            if match:
                name_map[match.group(1)] = match.group(2)
            elif line.strip():
                in_map = False

    def resolve(token):
        match = re.match(r"(\*\d+)(.*)$", token)
        if not match:
            return token
        if match.group(1) not in name_map:
            sys.exit(f"merge_spef: {match.group(1)} is not in the name map")
        return name_map[match.group(1)] + match.group(2)

    converted = {}
    for name, section in extra_nets:
        out_lines, block = [], None
        for line in section:
            fields = line.split()
            if not fields:
                out_lines.append(line)
                continue
            if fields[0] == "*D_NET":
                fields = ["*D_NET", resolve(fields[1]), f"{float(fields[2]) * cap_scale:.6g}"]
            elif fields[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                block = fields[0]
            elif fields[0] in ("*I", "*P"):
                fields[1] = resolve(fields[1])
            elif fields[0] == "*END":
                pass
            elif block == "*CAP":
                nodes = [resolve(token) for token in fields[1:-1]]
                fields = [fields[0], *nodes, f"{float(fields[-1]) * cap_scale:.6g}"]
            elif block == "*RES":
                fields = [fields[0], resolve(fields[1]), resolve(fields[2]),
                          f"{float(fields[3]) * res_scale:.6g}"]
            else:
                sys.exit(f"merge_spef: line not parsed in {extra_path}: {line}")
            out_lines.append(" ".join(fields))
        converted[resolve(name)] = out_lines

    base_header, base_nets = split_nets(base)
    kept = [section for name, section in base_nets if name not in converted]
    with open(out_path, "w") as handle:
        handle.write("\n".join(base_header) + "\n")
        for section in kept:
            handle.write("\n".join(section) + "\n\n")
        for section in converted.values():
            handle.write("\n".join(section) + "\n\n")
    print(f"merge_spef: {len(kept)} nets of {base_path}, {len(converted)} of {extra_path}, "
          f"{len(base_nets) - len(kept)} replaced")


if __name__ == "__main__":
    main()
