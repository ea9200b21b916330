#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

PORT_LOAD_FF = 4.0

GROUPS = [
    ("lane0 inputs", r"lane0_(data|ctrl|marker)"),
    ("lane1 inputs", r"lane1_(data|ctrl|marker)"),
    ("lane2 inputs", r"lane2_(data|ctrl|marker)"),
    ("lane3 inputs", r"lane3_(data|ctrl|marker)"),
    ("lane resets", r"rx_rst_n\d"),
    ("lane clocks", r"rx_clk\d"),
    ("stream outputs", r"m_axis_t(data|valid|last|user)"),
    ("stream ready", r"m_axis_tready"),
    ("core clock and reset", r"core_(clk|rst_n)"),
    ("apb inputs", r"apb_(paddr|psel|penable|pwrite|pwdata)"),
    ("apb outputs", r"apb_(prdata|pready|pslverr|irq)"),
    ("apb clock and reset", r"pclk|presetn"),
    ("test pins", r"test_mode|scan_en"),
    ("scan chains", r"scan_(in|out)"),
]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def group_of(pin):
    base = pin.split("[")[0]
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return None


# abstract lef

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin]["rects"].append((layer, rect))
    if size is None or not pins:
        fail(f"no SIZE or no PIN in {path}")
    return size, pins, obstructions


def side_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    if y0 <= 0.0:
        return "south"
    return "inside"


def report_lef(path):
    size, pins, obstructions = read_lef(path)
    print(f"outline {size[0]:.3f} x {size[1]:.3f} um, aspect {size[0] / size[1]:.3f}")
    print()

    # signal pins by side and group
    spans = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = group_of(name)
        if group is None:
            fail(f"pin {name} is in no group")
        for layer, rect in pin["rects"]:
            side = side_of(rect, size)
            along = (rect[1], rect[3]) if side in ("west", "east") else (rect[0], rect[2])
            key = (side, group)
            entry = spans.setdefault(key, {"pins": set(), "layers": set(), "low": along[0], "high": along[1]})
            entry["pins"].add(name)
            entry["layers"].add(layer)
            entry["low"] = min(entry["low"], along[0])
            entry["high"] = max(entry["high"], along[1])
    print(f"{'side':6} {'group':22} {'pins':>5} {'layer':6} {'from um':>9} {'to um':>9}")
    for (side, group), entry in sorted(spans.items()):
        layers = ",".join(sorted(entry["layers"]))
        print(f"{side:6} {group:22} {len(entry['pins']):5d} {layers:6} {entry['low']:9.3f} {entry['high']:9.3f}")
    print()

    # supply pins
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        rects = [rect for _, rect in pin["rects"]]
        layers = ",".join(sorted({layer for layer, _ in pin["rects"]}))
        xs = sorted(rect[0] for rect in rects)
        pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        widths = sorted({round(rect[2] - rect[0], 3) for rect in rects})
        print(f"supply {name} {pin['use'].lower()} on {layers}: {len(rects)} straps, width {widths} um, "
              f"pitch {pitches} um, x {xs[0]:.3f} to {max(rect[2] for rect in rects):.3f}, "
              f"y {min(rect[1] for rect in rects):.3f} to {max(rect[3] for rect in rects):.3f}")
    print()

    # obstructions
    for layer, rects in obstructions.items():
        whole = any(rect == (0.0, 0.0, size[0], size[1]) for rect in rects)
        text = "whole outline" if whole else f"{len(rects)} shapes"
        print(f"obstruction {layer}: {text}")
    print()


# liberty views

def liberty_pins(text):
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                fail(f"unbalanced braces after pin {match.group(1)}")
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        pins[match.group(1)] = text[match.end():position]
    return pins


def templates(text):
    found = {}
    for match in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", match.group(2))
        if len(variables) != 1:
            fail(f"template {match.group(1)} has {len(variables)} variables")
        found[match.group(1)] = variables[0][1]
    return found


AXES = {
    "cell_rise": "total_output_net_capacitance",
    "cell_fall": "total_output_net_capacitance",
    "rise_constraint": "constrained_pin_transition",
    "fall_constraint": "constrained_pin_transition",
}


def arcs(body, axes):
    found = []
    for chunk in body.split("timing()")[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", chunk)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', chunk)
        tables = {}
        for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", chunk):
            name, template = table.group(1), table.group(2)
            if template != "scalar" and axes.get(template) != AXES[name]:
                fail(f"{name} table over template {template}, which does not run over {AXES[name]}")
            index = re.search(r'index_1\("([^"]+)"\)', table.group(3))
            values = re.search(r'values\("([^"]+)"\)', table.group(3))
            if values is None or "index_2" in table.group(3):
                fail(f"{name} table of {template} is not a table of one axis")
            tables[name] = (
                [float(value) for value in index.group(1).split(",")] if index else None,
                [float(value) for value in values.group(1).split(",")],
            )
            if tables[name][0] is not None and len(tables[name][0]) != len(tables[name][1]):
                fail(f"{name} table of {template} has {len(tables[name][1])} values on an axis of {len(tables[name][0])}")
        if kind:
            found.append((kind.group(1), related.group(1) if related else None, tables))
    return found


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (load - low) / (high - low) * (values[position] - values[position - 1])


# a check table at its largest value over the transition at the pin, as the view check judges it
def check_value(table):
    return max(table[1])


def read_view(path):
    text = path.read_text()
    pins = liberty_pins(text)
    if not pins:
        fail(f"no pin in {path}")
    axes = templates(text)
    return {name: arcs(body, axes) for name, body in pins.items()}


def report_liberty(late_path, early_path):
    late = read_view(late_path)
    early = read_view(early_path)
    if set(late) != set(early):
        fail(f"{early_path.name} and {late_path.name} have other pins")
    print(f"{late_path.name} with {early_path.name}")

    # clock insertion
    for name, found in sorted(late.items()):
        tree = {kind: tables for kind, _, tables in found if kind.endswith("clock_tree_path")}
        if tree:
            low = tree["min_clock_tree_path"]["cell_rise"][1][0]
            high = tree["max_clock_tree_path"]["cell_rise"][1][0]
            print(f"  clock {name:10} insertion rise {low:7.1f} to {high:7.1f} ps")

    # ports by group
    # Setup and the latest clock-to-output come from the late library, hold and the earliest clock-to-output
    # from the early one, as the top reads them.
    summary = {}
    unclocked = {}
    for name in late:
        group = group_of(name)
        if group is None or group.endswith("clocks") or name in ("core_clk", "pclk"):
            continue
        if not late[name]:
            unclocked.setdefault(group, []).append(name)
        rows = []
        for kind, related, tables in late[name]:
            if kind == "rising_edge":
                value = max(at_load(tables["cell_rise"], PORT_LOAD_FF), at_load(tables["cell_fall"], PORT_LOAD_FF))
                rows.append(("clock to output", related, value))
            elif kind in ("setup_rising", "recovery_rising"):
                value = max(check_value(tables["rise_constraint"]), check_value(tables["fall_constraint"]))
                rows.append((kind.replace("_rising", ""), related, value))
        for kind, related, tables in early[name]:
            if kind == "rising_edge":
                value = min(at_load(tables["cell_rise"], PORT_LOAD_FF), at_load(tables["cell_fall"], PORT_LOAD_FF))
                rows.append(("early output", related, value))
            elif kind in ("hold_rising", "removal_rising"):
                value = max(check_value(tables["rise_constraint"]), check_value(tables["fall_constraint"]))
                rows.append((kind.replace("_rising", ""), related, value))
        for kind, related, value in rows:
            summary.setdefault((group, kind, related), []).append(value)
    for (group, kind, related), values in sorted(summary.items()):
        print(f"  {group:22} {kind:16} {related:9} {min(values):7.1f} to {max(values):7.1f} ps ({len(values)} pins)")
    for group, names in sorted(unclocked.items()):
        print(f"  {group:22} no timing arc: {' '.join(sorted(names, key=natural))}")
    print()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    arguments = parser.parse_args()

    lef = arguments.views / "ipfb.lef"
    names = [f"ipfb_{mode}_{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")]
    libs = [(arguments.views / f"{name}.lib", arguments.views / f"{name}_early.lib") for name in names]
    for path in [lef] + [path for pair in libs for path in pair]:
        if not path.is_file():
            fail(f"missing {path}")

    print("written by flow/handoff_figures.py (make handoff-figures)")
    print(f"hand-off figures from {arguments.views}, outputs at {PORT_LOAD_FF} fF")
    print("setup and latest clock-to-output from the late libraries, hold and earliest clock-to-output from the early ones")
    print("check arcs at the largest value of their tables over the transition at the pin")
    print()
    report_lef(lef)
    for late, early in libs:
        report_liberty(late, early)


if __name__ == "__main__":
    main()
