#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

UNITS = [
    ("lane_rx, lane_buffer and rx reset_sync, 4 lanes", r"g_lane\[\d\]\.u_(lane_rx|lane_buffer|rx_reset_sync)"),
    ("deskew", r"u_deskew"),
    ("corner_turn", r"u_corner_turn"),
    ("fft64", r"u_fft64"),
    ("bin_select", r"u_bin_select"),
    ("gain_table", r"u_gain_table"),
    ("stitch_buffer", r"u_stitch_buffer"),
    ("ifft1024", r"u_ifft1024"),
    ("stream_out", r"u_stream_out"),
    ("apb_regs and pclk reset_sync", r"u_apb_regs|u_apb_reset_sync"),
    ("core_regs", r"u_core_regs"),
    ("core_clock_control, root gate, core reset_sync", r"u_core_clock_control|u_core_root_gate|u_core_reset_sync"),
]
TOP = "ipfb (top-level glue)"

CELL = re.compile(r"\s+(\\?\S+)\s+(\\?\S+)\s*\(")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(text):
    print(f"FAIL {text}", file=sys.stderr)
    sys.exit(1)


def unit_of(path):
    for name, pattern in UNITS:
        if re.match(rf"({pattern})(\.|$)", path):
            return name
    return None


def is_flop(cell_type):
    return cell_type.startswith(("DFF", "SDF"))


def read_hierarchical(path):
    modules = {}
    module = None
    for line in path.read_text().splitlines():
        match = re.match(r"module\s+\\?(\S+?)\s*\(", line)
        if match:
            module = match.group(1)
            modules[module] = {"cells": 0, "flops": 0, "macros": 0}
            continue
        match = CELL.match(line)
        if not match or module is None:
            continue
        cell_type = match.group(1).lstrip("\\")
        if STANDARD.search(cell_type):
            modules[module]["cells"] += 1
            modules[module]["flops"] += is_flop(cell_type)
        elif cell_type.startswith("fake"):
            modules[module]["macros"] += 1
    if "ipfb" not in modules:
        fail(f"no module ipfb in {path}")
    return modules


def read_flat(path):
    cells = 0
    macros = 0
    flops = collections.Counter()
    for line in path.read_text().splitlines():
        match = CELL.match(line)
        if not match:
            continue
        cell_type = match.group(1).lstrip("\\")
        if cell_type.startswith("fake"):
            macros += 1
        if not STANDARD.search(cell_type):
            continue
        cells += 1
        if is_flop(cell_type):
            flops[unit_of(match.group(2).lstrip("\\")) or "unattributed"] += 1
    if cells == 0:
        fail(f"no standard cell in {path}")
    return cells, macros, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hierarchical", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    arguments = parser.parse_args()
    for path in (arguments.hierarchical, arguments.flat):
        if not path.is_file():
            fail(f"missing netlist {path}")

    modules = read_hierarchical(arguments.hierarchical)
    flat_cells, flat_macros, flat_flops = read_flat(arguments.flat)

    # every kept module is one instance of the top level
    rows = collections.OrderedDict((name, {"instances": 0, "cells": 0, "macros": 0}) for name, _ in UNITS)
    rows[TOP] = {"instances": 1, "cells": modules["ipfb"]["cells"], "macros": modules["ipfb"]["macros"]}
    for module, counts in modules.items():
        if module == "ipfb":
            continue
        instance = module.split("$ipfb.", 1)[-1]
        unit = unit_of(instance)
        if "$ipfb." not in module or unit is None:
            fail(f"module {module} is no instance of the top level")
        rows[unit]["instances"] += 1
        rows[unit]["cells"] += counts["cells"]
        rows[unit]["macros"] += counts["macros"]

    missing = [name for name, row in rows.items() if row["instances"] == 0]
    if missing:
        fail(f"no module kept for {', '.join(missing)}, so the netlist is not the hierarchical synthesis")

    total = sum(row["cells"] for row in rows.values())
    macros = sum(row["macros"] for row in rows.values())
    if macros != flat_macros:
        fail(f"{macros} macros kept apart, {flat_macros} in the flat netlist")

    print("written by flow/unit_cells.py (make unit-cells)")
    print(f"cells per unit, hierarchical synthesis ({arguments.hierarchical})")
    print(f"flops from the flat synthesis ({arguments.flat})")
    print()
    print(f"{'unit':50} {'inst':>4} {'srams':>5} {'cells':>7} {'share':>6} {'flops':>6}")
    for name, row in rows.items():
        print(f"{name:50} {row['instances']:4d} {row['macros']:5d} {row['cells']:7d} "
              f"{100.0 * row['cells'] / total:5.1f}% {flat_flops.get(name, 0):6d}")
    if flat_flops.get("unattributed"):
        print(f"{'flops without a unit in their name':50} {'':4} {'':5} {'':7} {'':6} {flat_flops['unattributed']:6d}")
    print(f"{'total':50} {'':4} {macros:5d} {total:7d} {100.0:5.1f}% {sum(flat_flops.values()):6d}")
    print()
    print(f"flat synthesis {flat_cells} standard cells; the hierarchical total is "
          f"{total - flat_cells:+d} ({100.0 * (total - flat_cells) / flat_cells:+.1f}%)")


if __name__ == "__main__":
    main()
