#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import time

CLASSES = ("logic", "flops", "clock", "fanout", "hold", "ports", "taps", "ties")
HOLD_CLASSES = ("scan SI", "functional D", "SRAM input", "other", "mixed")
HISTOGRAM = ((-math.inf, 0, "< 0"), (0, 10, "0-10"), (10, 20, "10-20"), (20, 30, "20-30"), (30, 40, "30-40"),
             (40, math.inf, "> 40"))
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
MACRO = re.compile(r"^fake(ram|regfile)")
REPAIR = ("place", "rebuffer", "split", "wire", "repair", "clone", "load_slew")
PORT = re.compile(r"^(input\d|output\d|scan_in_buffer_|scan_out_buffer_)|_port_buffer$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_dump(path):
    if not os.path.exists(path):
        raise Failure(f"no dump {path}")
    instances, pins, ports, arrivals = {}, collections.defaultdict(list), [], {}
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind, size = fields[0], len(fields)
            try:
                if kind == "I" and size == 7:
                    instances[plain(fields[1])] = (fields[2], fields[3], float(fields[4]), float(fields[5]),
                                                   float(fields[6]))
                elif kind == "P" and size == 5:
                    pins[plain(fields[1])].append((fields[2], fields[3], plain(fields[4])))
                elif kind == "B" and size == 4:
                    ports.append((fields[1], fields[2], plain(fields[3])))
                elif kind == "A" and size == 4:
                    arrivals[plain(fields[1])] = float(fields[3])
                elif kind == "END" and size == 3:
                    end = (int(fields[1]), int(fields[2]))
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number}: cannot parse {line.strip()[:80]!r}")
    if end is None:
        raise Failure(f"{path} has no END line; the OpenROAD dump did not finish")
    if end != (len(instances), len(arrivals)):
        raise Failure(f"{path}: END says {end}, read {len(instances)} instances and {len(arrivals)} arrivals")
    if not arrivals:
        raise Failure(f"{path}: no clock arrival at the fast corner")
    return instances, pins, ports, arrivals


def read_power(path):
    if not os.path.exists(path):
        raise Failure(f"no power table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: cannot parse {line.strip()[:80]!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path} line {number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def report_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["checks"]["power"]["figures"]
        values = {}
        for group in ("clock", "sequential", "combinational", "macro"):
            value = figures[f"{group}_power_mw"]
            values[group] = float(value["value"] if isinstance(value, dict) else value)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power figures ({error!r})")
    return values["clock"] + values["sequential"] + values["combinational"], values["macro"]


def main():
    parser = argparse.ArgumentParser(description="cells by class: hold buffers, area and power")
    parser.add_argument("--run", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--full", help="instances.tsv of the full-load power run")
    parser.add_argument("--idle", help="instances.tsv of the idle power run")
    parser.add_argument("--no-power", action="store_true", help="leave power out, for a layout not yet signed off")
    parser.add_argument("--work", required=True, help="folder for the OpenROAD dump, its log and the hop list")
    parser.add_argument("--reuse-dump", action="store_true", help="read the dump of an earlier call")
    arguments = parser.parse_args()
    tables = [] if arguments.no_power else [arguments.full, arguments.idle]
    if None in tables:
        raise Failure("--full and --idle are needed unless --no-power is given")
    reports = [os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), "report.json")
               for path in tables]
    for path in [arguments.db, arguments.spef] + tables + reports:
        if not os.path.exists(path):
            raise Failure(f"missing input {path}")

    # database and clock arrivals through OpenROAD
    os.makedirs(arguments.work, exist_ok=True)
    dump = os.path.join(arguments.work, "dump.tsv")
    started = time.time()
    if not arguments.reuse_dump:
        log = os.path.join(arguments.work, "openroad.log")
        environment = dict(os.environ, CHECK_DB=arguments.db, CHECK_SPEF=arguments.spef, CLASSES_DUMP=dump)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_classes.tcl")
        command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", "4", script]
        if os.path.exists(dump):
            os.remove(dump)
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=1800).returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                raise Failure(f"OpenROAD did not finish: {error}")
        if status:
            raise Failure(f"OpenROAD exited with {status}, see {log}")
    instances, pins, ports, arrivals = read_dump(dump)

    # nets
    drivers, loads = {}, collections.defaultdict(list)
    for name, terms in pins.items():
        for pin, direction, net in terms:
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction, net in ports:
        if direction == "INPUT":
            drivers[net] = (None, port)
        else:
            loads[net].append((None, port))

    def master(name):
        return instances[name][0]

    def output_net(name):
        nets = [net for pin, direction, net in pins[name] if direction == "OUTPUT"]
        return nets[0] if len(nets) == 1 else None

    def is_clock_pin(name, pin):
        cell = master(name)
        return (pin == "CLK" and (FLOP.match(cell) or cell.startswith("ICG"))) or \
            (MACRO.match(cell) and pin.lower().endswith("clk"))

    # clock cone
    # Work back from every flop, ICG and SRAM clock pin through buffers, inverters and the ICG clock input. A cell
    # that drives a net of the cone is a clock cell; the walk stops at any other cell, which is listed.
    cone = [net for name, terms in pins.items() for pin, direction, net in terms if is_clock_pin(name, pin)]
    seen_nets, clock_cells, clock_gates = set(), set(), collections.Counter()
    while cone:
        net = cone.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        name, pin = drivers.get(net, (None, None))
        if name is None or MACRO.match(master(name)) or FLOP.match(master(name)):
            continue
        clock_cells.add(name)
        cell = master(name)
        if BUFFER.match(cell):
            cone += [net for pin, direction, net in pins[name] if direction == "INPUT"]
        elif cell.startswith("ICG"):
            cone += [net for pin, direction, net in pins[name] if pin == "CLK"]
        else:
            clock_gates[cell] += 1

    # class of every instance
    classes, repair, fillers, macros = {}, set(), set(), set()
    for name, (cell, kind, area, x, y) in instances.items():
        if kind == "CORE_SPACER" or cell.startswith("FILLER"):
            fillers.add(name)
        elif kind == "BLOCK" or MACRO.match(cell):
            macros.add(name)
        elif kind == "CORE_WELLTAP" or cell.startswith("TAPCELL") or re.match(r"^(PHY_|TAP_)", name):
            classes[name] = "taps"
        elif cell.startswith("TIE"):
            classes[name] = "ties"
        elif name.startswith("hold"):
            classes[name] = "hold"
        elif FLOP.match(cell):
            classes[name] = "flops"
        elif name in clock_cells or cell.startswith("ICG") or re.match(r"^(clkbuf|clkinv)", name):
            classes[name] = "clock"
        elif name.startswith("fanout"):
            classes[name] = "fanout"
        elif PORT.search(name):
            classes[name] = "ports"
        else:
            classes[name] = "logic"
            if name.startswith(REPAIR) and BUFFER.match(cell):
                repair.add(name)
    clock_by_name = {name for name in classes if re.match(r"^(clkbuf|clkinv)|trunk", name)}
    clock_by_cone = {name for name in clock_cells if name in classes}
    out_of_class = {name for name in clock_by_cone if classes[name] != "clock"}

    # hold buffers and the sinks behind them
    def sink_class(name, pin):
        if name is None:
            return "other"
        cell = master(name)
        if MACRO.match(cell):
            return "SRAM input"
        if FLOP.match(cell) and pin == "SI":
            return "scan SI"
        if FLOP.match(cell) and pin == "D":
            return "functional D"
        return "other"

    holds = {name for name, kind in classes.items() if kind == "hold"}
    below = {}

    def sinks_of(name):
        if name not in below:
            found, stack = set(), [name]
            while stack:
                buffer = stack.pop()
                net = output_net(buffer)
                if net is None:
                    raise Failure(f"hold buffer {buffer} has no single output net")
                for load in loads[net]:
                    if load[0] in holds:
                        stack.append(load[0])
                    else:
                        found.add(load)
            below[name] = found
        return below[name]

    hold_table, mixes = collections.defaultdict(lambda: [0, 0]), collections.Counter()
    roots = []
    for name in holds:
        kinds = {sink_class(*sink) for sink in sinks_of(name)}
        kind = kinds.pop() if len(kinds) == 1 else "mixed"
        hold_table[kind][0] += 1
        if kind == "mixed":
            mixes[" + ".join(sorted({sink_class(*sink) for sink in sinks_of(name)}))] += 1
        input_nets = [net for pin, direction, net in pins[name] if direction == "INPUT"]
        if len(input_nets) != 1:
            raise Failure(f"hold buffer {name} has {len(input_nets)} input nets")
        if drivers.get(input_nets[0], (None, None))[0] not in holds:
            roots.append((name, input_nets[0]))
            hold_table[kind][1] += 1

    # scan-only hops
    # A hop is a flop QN to flop SI connection whose hold buffers reach that SI pin and no other load. The QN net
    # itself may feed logic as well, since a scan flop has one output; hops whose QN net feeds only these
    # buffers are counted apart.
    hop_roots = collections.defaultdict(list)
    for root, net in roots:
        name, pin = drivers.get(net, (None, None))
        sinks = sinks_of(root)
        if name is not None and FLOP.match(master(name)) and pin == "QN" and len(sinks) == 1 \
                and sink_class(*next(iter(sinks))) == "scan SI":
            hop_roots[(name, next(iter(sinks))[0], net)].append(root)
    hops, dedicated = [], 0
    for (launch, capture, net), hop_buffers in hop_roots.items():
        if all(load[0] in hop_buffers for load in loads[net]):
            dedicated += 1
        chain, stack = set(), list(hop_buffers)
        while stack:
            buffer = stack.pop()
            chain.add(buffer)
            stack += [load[0] for load in loads[output_net(buffer)] if load[0] in holds]
        leaves = []
        for flop in (launch, capture):
            clock_net = [net for pin, direction, net in pins[flop] if pin == "CLK"][0]
            leaves.append(drivers.get(clock_net, (None, clock_net))[0] or clock_net)
            if f"{flop}/CLK" not in arrivals:
                raise Failure(f"no fast-corner clock arrival at {flop}/CLK")
        skew = arrivals[f"{capture}/CLK"] - arrivals[f"{launch}/CLK"]
        hops.append((launch, capture, len(chain), leaves[0], leaves[1], skew))

    # scan hop length
    # Centre to centre, Manhattan, from the flop or port buffer that launches each hop to the flop whose SI it
    # reaches, through any hold buffers between.
    hop_lengths = []
    for name, terms in pins.items():
        if not FLOP.match(master(name)):
            continue
        for pin, direction, net in terms:
            if pin != "SI":
                continue
            source, _ = drivers.get(net, (None, None))
            while source is not None and source in holds:
                source = drivers.get([net for pin, direction, net in pins[source] if direction == "INPUT"][0],
                                     (None, None))[0]
            if source is None:
                raise Failure(f"{name}/SI is driven by no cell")
            hop_lengths.append(abs(instances[source][3] - instances[name][3]) +
                               abs(instances[source][4] - instances[name][4]))

    # area and count
    area = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in classes.items():
        area[kind][0] += 1
        area[kind][1] += instances[name][2]
    for name in repair:
        area["repair"][0] += 1
        area["repair"][1] += instances[name][2]
    for name in macros:
        area["macros"][0] += 1
        area["macros"][1] += instances[name][2]

    # power tables against the design
    power = {}
    for label, path, report in zip(("full load", "idle"), tables, reports):
        rows = read_power(path)
        missing = [name for name in instances if name not in rows and name not in fillers]
        unknown = [name for name in rows if name not in instances]
        if missing or unknown:
            raise Failure(f"{path}: {len(unknown)} rows not in the design (first {unknown[:1]}), "
                          f"{len(missing)} design instances without a row (first {missing[:1]})")
        # fillers may be left out of a table, but all of them or none; a table cut short often loses only fillers
        filler_rows = sum(name in rows for name in fillers)
        if 0 < filler_rows < len(fillers):
            raise Failure(f"{path}: {filler_rows} of the design's {len(fillers)} fillers have a row")
        wrong = [name for name, (cell, values) in rows.items() if cell != master(name)]
        if wrong:
            raise Failure(f"{path}: {len(wrong)} rows name another cell than the design (first {wrong[0]})")
        sums = collections.defaultdict(lambda: [0.0] * 4)
        for name, (cell, values) in rows.items():
            kind = "fillers" if name in fillers else "macros" if name in macros else classes[name]
            keys = [kind] + (["repair"] if name in repair else []) + (["cells"] if kind in CLASSES else [])
            for key in keys:
                sums[key] = [total + value for total, value in zip(sums[key], values)]
        table_total = math.fsum(values[3] for cell, values in rows.values())
        class_total = math.fsum(sums[kind][3] for kind in CLASSES + ("macros", "fillers"))
        if abs(class_total - table_total) > 1e-9 * table_total:
            raise Failure(f"{path}: classes add up to {class_total} W, the table to {table_total} W")
        # the sign-off report's cell groups, which the power-ratio check adds up, must be these rows
        cells, macro = report_figures(report)
        if abs(cells - sums["cells"][3] * 1e3) > 1e-4 * cells:
            raise Failure(f"{report}: cell groups {cells:.4f} mW, the table's standard cells "
                          f"{sums['cells'][3] * 1e3:.4f} mW")
        power[label] = (sums, table_total, filler_rows, len(rows), report, cells, macro)

    # report
    print(f"cells by class, run {arguments.run}, generated by flow/cell_classes.py")
    print(f"database  {arguments.db}")
    print(f"parasitics {arguments.spef} (fast corner, clock arrivals only)")
    if tables:
        print(f"power     {arguments.full} (full load, TT)")
        print(f"          {arguments.idle} (idle, TT)")
    else:
        print("power     not read (--no-power)")
    print("not read: the DEF and Verilog netlist, which the database holds as well")
    print()

    print("hold buffers by the pins behind them")
    print("a buffer takes the class of the non-hold loads it reaches through hold buffers, 'mixed' if they differ;")
    print("a chain is a hold buffer driven by a non-hold cell or port, with every hold buffer behind it, and takes")
    print("the class of its first buffer")
    print(f"{'class':28}{'buffers':>9}{'chains':>9}")
    for kind in HOLD_CLASSES:
        print(f"{kind:28}{hold_table[kind][0]:9d}{hold_table[kind][1]:9d}")
        if kind == "mixed":
            for mix, count in mixes.most_common():
                print(f"{'  ' + mix:28}{count:9d}")
    print(f"{'total':28}{len(holds):9d}{len(roots):9d}")
    print()

    print("scan-only hops: flop QN to flop SI through hold buffers that reach no other load")
    print(f"hops {len(hops)}, buffers on hops {sum(hop[2] for hop in hops)}, "
          f"same leaf clock buffer {sum(hop[3] == hop[4] for hop in hops)}, "
          f"different leaf {sum(hop[3] != hop[4] for hop in hops)}")
    print(f"hops whose QN net feeds nothing but their hold buffers: {dedicated}; the others' QN net feeds logic too")
    print("capture minus launch clock arrival, fast corner, final SPEF, propagated clocks")
    print(f"{'ps':8}{'hops':>6}{'buffers':>9}{'same leaf':>11}")
    for low, high, label in HISTOGRAM:
        group = [hop for hop in hops if low <= hop[5] < high]
        print(f"{label:8}{len(group):6d}{sum(hop[2] for hop in group):9d}{sum(hop[3] == hop[4] for hop in group):11d}")
    print(f"scan inputs {len(hop_lengths)}, launch to SI {sum(hop_lengths) / 1000:.2f} mm in all, "
          f"{sum(hop_lengths) / len(hop_lengths):.1f} um mean, {max(hop_lengths):.1f} um longest "
          f"(cell centres, Manhattan)")
    hop_list = os.path.join(arguments.work, "scan_hops.txt")
    with open(hop_list, "w") as handle:
        handle.write(f"scan-only hops, run {arguments.run}, generated by flow/cell_classes.py\n")
        handle.write("launch\tcapture\tbuffers\tlaunch leaf\tcapture leaf\tcapture minus launch ps\n")
        for hop in sorted(hops, key=lambda hop: -hop[5]):
            handle.write("\t".join(str(field) for field in hop[:5]) + f"\t{hop[5]:.1f}\n")
    print(f"hop list: {hop_list}")
    print()

    print("standard cells by class (fillers and macros apart)")
    print(f"{'class':12}{'cells':>8}{'area um2':>12}")
    labels = {"clock": "clock tree", "ports": "port buffers", "ties": "tie cells"}
    for kind in CLASSES:
        print(f"{labels.get(kind, kind):12}{area[kind][0]:8d}{area[kind][1]:12.2f}")
        if kind == "logic":
            print(f"{'  repair':12}{area['repair'][0]:8d}{area['repair'][1]:12.2f}")
    print(f"{'total':12}{sum(area[kind][0] for kind in CLASSES):8d}{sum(area[kind][1] for kind in CLASSES):12.2f}")
    print(f"{'macros':12}{area['macros'][0]:8d}{area['macros'][1]:12.2f}")
    print(f"fillers excluded: {len(fillers)} cells")
    print("clock tree: a cell that drives a net reaching a flop, ICG or SRAM clock pin through buffers, inverters and")
    print(f"ICG clock inputs ({len(clock_by_cone)}), plus ICGs and clkbuf/clkinv names; named clkbuf/clkinv/trunk "
          f"but off the cone: {len(clock_by_name - clock_by_cone)}; on the cone but in another class: "
          f"{len(out_of_class)}")
    if clock_gates:
        print("logic cells driving a clock net: " + ", ".join(f"{cell} {count}" for cell, count in clock_gates.items()))
    print("repair: buffers and inverters named " + ", ".join(f"{prefix}*" for prefix in REPAIR))
    print("precedence: taps, ties, hold, flops, clock tree, fanout, port buffers, logic; so the rx_clk port buffers")
    print("count as clock tree")
    print()

    for label, (sums, table_total, filler_rows, row_count, report, cells, macro) in power.items():
        print(f"power at TT, {label}, mW")
        print(f"{'class':12}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}")
        for kind in CLASSES + ("cells", "macros", "fillers"):
            name = {"cells": "std cells"}.get(kind, labels.get(kind, kind))
            print(f"{name:12}" + "".join(f"{value * 1e3:11.4f}" for value in sums[kind]))
            if kind == "logic":
                print(f"{'  repair':12}" + "".join(f"{value * 1e3:11.4f}" for value in sums["repair"]))
        print(f"{'all rows':12}{'':33}{table_total * 1e3:11.4f}")
        print(f"{row_count} rows, of which {filler_rows} fillers; the classes add up to the table total")
        print(f"{report}: clock + sequential + combinational {cells:.4f} mW, equal to std cells; "
              f"macro {macro:.4f} mW, not from these rows")
        print()
    print(f"CELL CLASSES PASS (OpenROAD and tables read in {time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}")
        print("CELL CLASSES FAIL")
        sys.exit(1)
