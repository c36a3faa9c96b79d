#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_ratios.py : idle and camera-rate power against full load
# ------------------------------------------------------------------------------
"""Usage: power_ratios.py FULL/report.json CAMERA/report.json IDLE/report.json

Each report comes from 'signoff run ... --only power' on one workload."""
import json
import sys

WORKLOADS = [("full", "test=power_full", None),
             ("camera", "test=power_camera", 40.0),
             ("idle", "test=power_idle", 15.0)]


def fail(name, message):
    print(f"FAIL  {name:<18} {message}")
    sys.exit(1)


def cell_power(name, run, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(name, f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(name, f"{path} holds no power check")
    if check.get("status") != "pass":
        missed = [f"{item.get('name')}: {item.get('text')}" for item in check.get("items", []) if item.get("status") != "pass"]
        fail(name, f"signoff's power check did not pass in {path}: {'; '.join(missed) or check.get('status')}")
    items = {item.get("name"): item for item in check.get("items", [])}
    total = items.get("total", {})
    if f"on the run {run}," not in total.get("text", ""):
        fail(name, f"{path} is not from the run {run}: '{total.get('text', 'no total item')}'")
    # Each figure of a check is an object whose 'value' is the number
    figures = check.get("figures", {})
    try:
        total_mw = float(figures["power_mw"]["value"])
        macro_mw = float(figures["macro_power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(name, f"{path} lacks the value of power_mw or macro_power_mw")
    cells_mw = total_mw - macro_mw
    if not cells_mw > 0:
        fail(name, f"standard-cell power {cells_mw:.3f} mW in {path}")
    window = next((note for note in check.get("notes", []) if note.startswith("activity is counted from")), "no window")
    print(f"PASS  {name:<18} {cells_mw:.2f} mW of cells ({total_mw:.2f} mW total, {macro_mw:.2f} mW macros), {window}")
    return cells_mw


def main():
    if len(sys.argv) != 4:
        fail("usage", "power_ratios.py FULL/report.json CAMERA/report.json IDLE/report.json")
    power = {name: cell_power(name, run, path) for (name, run, _), path in zip(WORKLOADS, sys.argv[1:])}

    failures = 0
    for name, _, limit in WORKLOADS[1:]:
        ratio = 100.0 * power[name] / power["full"]
        passed = ratio <= limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name + ' / full':<18} {ratio:.1f}% of full-load cell power "
              f"(at most {limit:.0f}%)")
    print(f"{'FAIL' if failures else 'PASS'}  {'power ratios':<18} {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
