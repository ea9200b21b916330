#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OPTIMISM_LIMIT = 2.0
PESSIMISM_LIMIT = 10.0
RESETS = ("core_rst_n", "presetn", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3")
CHECKS = ("setup", "hold")
LINE = re.compile(r"(slack|derated|checks) (\S+) (setup|hold) (none|-?\d+\.\d+)(?: .*)?$")


def read_case(path, ports, errors):
    slacks = {}
    unused = set()
    parasitics = []
    ended = False
    if not path.is_file():
        errors.append(f"{path.name} is missing")
        return slacks, unused
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if match:
            label, port, check, value = match.groups()
            if port not in ports:
                errors.append(f"{path.name}:{number} names an unknown port {port}")
            slacks[(label, port, check)] = None if value == "none" else float(value)
        elif line.startswith(("unannotated ", "partial ")):
            kind, pin = line.split(maxsplit=1)
            parasitics.append((kind, pin))
        elif line.startswith("unused "):
            unused.add(line.split()[1])
        elif line.startswith("missing "):
            errors.append(f"{path.name}: the top has no pin u_ipfb/{line.split()[1]}")
        elif re.fullmatch(r"end \d+ ports", line):
            ended = int(line.split()[1]) == len(ports)
        else:
            errors.append(f"{path.name}:{number} cannot be read: {line}")
    if not ended:
        errors.append(f"{path.name} is incomplete")

    # The block's own SPEF leaves out the nets of its tie cells, of buffers without loads and of the SRAM outputs
    # that nothing reads.
    # Any other driver without parasitics, and any net with some of its pins left out, is an error.
    inside = [pin for kind, pin in parasitics if kind == "unannotated" and re.fullmatch(
        r"u_ipfb/(_\d+_(_\d+)?/[HL]|_\d+_/Y|.*u_macro/rdata_out\[\d+\])", pin)]
    for kind, pin in parasitics:
        if pin not in inside:
            errors.append(f"{path.name}: {kind} parasitics at driver {pin}")
    if inside:
        print(f"{path.name}: {len(inside)} tie cell and unread SRAM outputs of the block have no parasitics")
    for port in ports:
        for check in CHECKS:
            if ("slack", port, check) not in slacks:
                errors.append(f"{path.name} has no {check} line for {port}")
    return slacks, unused


def group_of(port):
    if port.startswith("scan_"):
        return port
    return re.sub(r"\[\d+\]$", "", port)


def spread(values):
    if not values:
        return "-"
    return f"{min(values):+.1f} to {max(values):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--cases", nargs="+", required=True, help="MODE_CORNER")
    args = parser.parse_args()
    work = Path(args.work)

    errors = []
    ports = {}
    for line in (work / "ports.txt").read_text().splitlines():
        name, direction, clock, _ = line.split()
        ports[name] = (direction, clock)

    route = (work / "route.txt").read_text() if (work / "route.txt").is_file() else ""
    match = re.search(r"^ROUTE violations (\d+) unrouted (\d+)$", route, re.M)
    if not match:
        errors.append("no routing result in route.txt")
    else:
        violations, unrouted = int(match.group(1)), int(match.group(2))
        print(f"top routing: {violations} violations, {unrouted} nets without routes")
        if violations or unrouted:
            errors.append(f"routing left {violations} violations and {unrouted} nets without routes")

    # timing sessions
    print()
    print(f"{'session':18} {'runtime':>10} {'memory':>10}")
    for name in ["route"] + [f"{way}_{case}" for case in args.cases for way in ("abstract", "flat")]:
        usage = work / f"{name}.time"
        if usage.is_file() and re.match(r"^[\d.]+ s \d+ kB$", usage.read_text().strip().splitlines()[-1]):
            seconds, _, kilobytes, _ = usage.read_text().strip().splitlines()[-1].split()
            print(f"{name:18} {float(seconds):>8.0f} s {int(kilobytes) / 1e6:>7.2f} GB")
        else:
            errors.append(f"no run time for {name}")
        if name == "route":
            continue
        log = work / f"{name}.log"
        text = log.read_text() if log.is_file() else ""
        if f"TIMING DONE {name.split('_')[0]}" not in text:
            errors.append(f"{name} did not finish (see {log.name})")
        for line in text.splitlines():
            if line.startswith("Error") or (line.startswith("Warning") and " 1212:" not in line):
                errors.append(f"{log.name}: {line}")
        annotation = re.findall(r"Found (\d+) unannotated drivers", text)
        if annotation:
            print(f"{'':18} {annotation[-1]} drivers without parasitics")

    rows = []
    misses = []
    experiment = {}
    for case in args.cases:
        abstract, _ = read_case(work / f"abstract_{case}.txt", ports, errors)
        flat, unused = read_case(work / f"flat_{case}.txt", ports, errors)
        for port, (direction, clock) in sorted(ports.items()):
            for check in CHECKS:
                mine = abstract.get(("slack", port, check))
                reference = flat.get(("slack", port, check))
                if mine is None and reference is None:
                    if port in unused:
                        verdict = "unused"
                    elif check == "hold" and port in RESETS:
                        verdict = "no check"
                    else:
                        verdict = "NO PATH"
                        misses.append((case, port, check, "no path either way"))
                    rows.append((case, port, direction, clock, check, mine, reference, None, verdict))
                    continue
                if mine is None or reference is None:
                    way = "abstract" if mine is None else "flat"
                    misses.append((case, port, check, f"no path in the {way} timing"))
                    rows.append((case, port, direction, clock, check, mine, reference, None, "ONE WAY"))
                    continue
                difference = mine - reference
                verdict = "ok"
                if difference > OPTIMISM_LIMIT:
                    verdict = "OPTIMISTIC"
                elif -difference > PESSIMISM_LIMIT:
                    verdict = "PESSIMISTIC"
                if verdict != "ok":
                    misses.append((case, port, check, f"abstract {mine:.2f} flat {reference:.2f} ps ({difference:+.2f})"))
                rows.append((case, port, direction, clock, check, mine, reference, difference, verdict))
                for label in ("derated", "checks"):
                    other = abstract.get((label, port, check))
                    if other is not None:
                        key = (case, direction, check, label)
                        experiment.setdefault(key, []).append(other - reference)
                experiment.setdefault((case, direction, check, "slack"), []).append(difference)

    def show(value):
        return "-" if value is None else f"{value:.2f}"

    with open(work / "top_table.txt", "w") as table:
        table.write(f"{'case':12} {'port':18} {'dir':6} {'clock':8} {'check':5} {'abstract':>9} {'flat':>9} {'diff':>8}  verdict\n")
        for case, port, direction, clock, check, mine, reference, difference, verdict in rows:
            table.write(f"{case:12} {port:18} {direction:6} {clock:8} {check:5} {show(mine):>9} {show(reference):>9} "
                        f"{'-' if difference is None else f'{difference:+.2f}':>8}  {verdict}\n")

    # worst port of each group and case
    print()
    print("abstract - flat slack (ps), worst of each port group; limit +2.0 optimistic, -10.0 pessimistic")
    print(f"{'case':12} {'group':18} {'setup':>24} {'hold':>24}  misses")
    groups = {}
    for case, port, direction, clock, check, mine, reference, difference, verdict in rows:
        entry = groups.setdefault((case, group_of(port)), {"setup": [], "hold": [], "misses": 0})
        if difference is not None:
            entry[check].append(difference)
        if verdict not in ("ok", "unused", "no check"):
            entry["misses"] += 1
    for (case, group), entry in groups.items():
        print(f"{case:12} {group:18} {spread(entry['setup']):>24} {spread(entry['hold']):>24}  {entry['misses'] or ''}")

    print()
    print("derates: abstract - flat (ps) with the block's arcs as written (slack), with the top derate on them")
    print("as well (derated), and with the derate also on the block's timing checks (checks)")
    print(f"{'case':12} {'dir':6} {'check':5} {'slack':>18} {'derated':>18} {'checks':>18}")
    for case in args.cases:
        for direction in ("input", "output"):
            for check in CHECKS:
                cells = [spread(experiment.get((case, direction, check, label), [])) for label in ("slack", "derated", "checks")]
                print(f"{case:12} {direction:6} {check:5} {cells[0]:>18} {cells[1]:>18} {cells[2]:>18}")

    print()
    for error in errors:
        print(f"ERROR: {error}")
    for case, port, check, text in misses[:40]:
        print(f"MISS {case} {port} {check}: {text}")
    if len(misses) > 40:
        print(f"... {len(misses) - 40} more misses in top_table.txt")
    if errors or misses:
        print(f"TOP FAIL: {len(misses)} misses, {len(errors)} errors")
        sys.exit(1)
    print(f"TOP PASS: {len(ports)} ports, {len(args.cases)} cases")


if __name__ == "__main__":
    main()
