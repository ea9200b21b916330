#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "pclk"]
HELD = ["test_mode", "scan_en"]
CHAIN_CLOCKS = ["core_clk"] * 8 + ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "pclk"]
RESET_CLOCKS = {"core_rst_n": "core_clk", "presetn": "pclk", "rx_rst_n0": "rx_clk0",
                "rx_rst_n1": "rx_clk1", "rx_rst_n2": "rx_clk2", "rx_rst_n3": "rx_clk3"}
REGISTER = "DFFHQNx1_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_R"


def port_clock(name):
    base, bit = re.fullmatch(r"([A-Za-z0-9_]+)(?:\[(\d+)\])?", name).groups()
    if base in RESET_CLOCKS:
        return RESET_CLOCKS[base]
    lane = re.fullmatch(r"lane(\d)_\w+", base)
    if lane:
        return "rx_clk" + lane.group(1)
    if base.startswith("m_axis_"):
        return "core_clk"
    if base.startswith("apb_"):
        return "pclk"
    if base in ("scan_in", "scan_out"):
        return CHAIN_CLOCKS[int(bit)]
    raise ValueError(f"no clock known for port {name}")


def read_pins(path):
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL"}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return pins


def flat_name(name):
    return re.sub(r"\[(\d+)\]", r"_\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("ports", help="table of signal ports: name, direction, clock, connection")
    args = parser.parse_args()

    pins = read_pins(args.lef)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [clock for clock in CLOCKS + HELD if clock not in signals]
    if missing:
        sys.exit(f"ERROR: the LEF has no pin {' '.join(missing)}")
    for name, pin in signals.items():
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            sys.exit(f"ERROR: LEF pin {name} has direction {pin['direction']}")

    top_ports = []
    body = []
    connections = {}
    rows = []

    # clocks
    # each clock port drives the block pin directly and the top registers through a buffer of their own, so
    # that the block's clock pin sees the port and not the load of the registers
    for clock in CLOCKS:
        top_ports.append(("input", clock))
        connections[clock] = clock
        body.append(f"  {CLOCK_BUFFER} {clock}_buffer (.A({clock}), .Y({clock}_top));")
    for pin in HELD:
        top_ports.append(("input", pin))
        connections[pin] = pin

    # one register per signal port
    for name in sorted(signals):
        if name in CLOCKS or name in HELD:
            continue
        clock = port_clock(name)
        stem = flat_name(name)
        if signals[name]["direction"] == "INPUT":
            top_ports.append(("input", f"{stem}_d"))
            body.append(f"  {REGISTER} {stem}_launch (.CLK({clock}_top), .D({stem}_d), .QN({stem}_net));")
            rows.append((name, "input", clock, f"{stem}_launch"))
        else:
            top_ports.append(("output", f"{stem}_q"))
            body.append(f"  {REGISTER} {stem}_capture (.CLK({clock}_top), .D({stem}_net), .QN({stem}_q));")
            rows.append((name, "output", clock, f"{stem}_capture"))
        connections[name] = f"{stem}_net"

    # block instance, buses as concatenations from the top bit
    buses = {}
    for name, net in connections.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            buses[name] = net
    terms = []
    for base in sorted(buses):
        net = buses[base]
        if isinstance(net, dict):
            width = max(net) + 1
            if sorted(net) != list(range(width)):
                sys.exit(f"ERROR: bus {base} has gaps in the LEF")
            net = "{" + ", ".join(net[bit] for bit in reversed(range(width))) + "}"
        terms.append(f".{base}({net})")

    wires = sorted({f"{clock}_top" for clock in CLOCKS} | {net for net in connections.values() if net.endswith("_net")})
    with open(args.netlist, "w") as out:
        out.write("module ipfb_top (" + ", ".join(name for _, name in top_ports) + ");\n")
        for direction, name in top_ports:
            out.write(f"  {direction} {name};\n")
        for wire in wires:
            out.write(f"  wire {wire};\n")
        out.write("\n")
        out.write("\n".join(body) + "\n\n")
        out.write("  ipfb u_ipfb (\n    " + ",\n    ".join(terms) + ");\n")
        out.write("endmodule\n")

    with open(args.ports, "w") as out:
        for row in rows:
            out.write(" ".join(row) + "\n")
    print(f"{len(rows)} signal ports, {len(HELD)} held by case analysis, {len(CLOCKS)} clocks")


if __name__ == "__main__":
    main()
