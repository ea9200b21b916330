#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = ("*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM")
BLOCK_OFFSET = 500000
JOINT = 999999


def read_spef(path, wanted=None):
    """Name map, ports and the nets of a SPEF; with wanted, only nets that reach one of those ports."""
    names = {}
    ports = {}
    nets = {}
    header = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = {"name": names.get(words[1], words[1]), "conn": [], "cap": [], "res": []}
                section = "net"
                continue
            if section == "net":
                if line in ("*CONN", "*CAP", "*RES"):
                    part = line[1:].lower()
                elif line == "*END":
                    if wanted is None or any(entry[0] == "*P" for entry in net["conn"]):
                        nets[net["name"]] = net
                    section = None
                elif not line.startswith("*") or part != "conn" or line.startswith(("*P", "*I")):
                    net[part].append(line.split())
                continue
            if line == "*NAME_MAP":
                section = "names"
            elif line == "*PORTS":
                section = "ports"
            elif section == "names" and line.startswith("*"):
                key, value = line.split(maxsplit=1)
                names[key] = value
            elif section == "ports" and not line.startswith("*"):
                words = line.split()
                ports[words[0]] = words[1]
            else:
                header.append(line)
    for unit in UNITS:
        if unit not in header:
            sys.exit(f"ERROR: {path} is not in {unit[1:]}")
    return names, ports, nets


def node(name, names, net, prefix, joints):
    """A node name of the joined net: pins and nodes of the block take the instance path."""
    if name in joints:
        return joints[name]
    match = re.fullmatch(r"(\*?[^:]+)(?::(.+))?", name)
    owner, suffix = match.groups()
    owner = names.get(owner, owner)
    if suffix is None:
        return f"{prefix}{owner}"
    if owner == net:
        # internal nodes must stay numbers, so those of the block move up by a fixed offset
        return f"{joints['net']}:{int(suffix) + (BLOCK_OFFSET if prefix else 0)}"
    return f"{prefix}{owner}:{suffix}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("block")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_ipfb")
    args = parser.parse_args()

    top_names, _, top_nets = read_spef(args.top)
    block_names, block_ports, block_nets = read_spef(args.block, wanted=True)
    prefix = args.instance + "/"

    joined = []
    for name, net in sorted(top_nets.items()):
        pins = [top_names.get(entry[1].split(":")[0], "") + ":" + entry[1].split(":")[1]
                for entry in net["conn"] if entry[0] == "*I"]
        ports = [pin.split(":", 1)[1] for pin in pins if pin.startswith(args.instance + ":")]
        if not ports:
            continue
        if len(ports) > 1:
            sys.exit(f"ERROR: top net {name} reaches {len(ports)} block pins")
        port = ports[0]
        joint = f"{name}:{JOINT}"
        conn, caps, ress = [], {}, []

        # top side
        top_joints = {"net": name}
        for entry in net["conn"]:
            full = top_names.get(entry[1].split(":")[0], entry[1].split(":")[0])
            if entry[0] == "*I" and full == args.instance:
                top_joints[entry[1]] = joint
                continue
            if entry[0] == "*P":
                conn.append(["*P", top_names.get(entry[1], entry[1])] + entry[2:])
            else:
                conn.append(["*I", f"{full}:{entry[1].split(':')[1]}"] + entry[2:])
        # block side
        # a port that nothing in the block uses has no net in the block's SPEF
        block_net = block_nets.get(port, {"conn": [], "cap": [], "res": []})
        block_joints = {"net": name, port: joint}
        for entry in block_net["conn"]:
            if entry[0] == "*P":
                continue
            owner, pin = entry[1].split(":")
            conn.append(["*I", f"{prefix}{block_names.get(owner, owner)}:{pin}"] + entry[2:])

        # Coupling capacitors go to ground here, as read_spef would do by default, because the far node
        # belongs to a net of the other file.
        for side, net_data, names, side_prefix, joints in (
                ("top", net, top_names, "", top_joints), ("block", block_net, block_names, prefix, block_joints)):
            own_net = name if side == "top" else port
            members = {entry[1] for entry in net_data["conn"]} | set(joints)
            for entry in net_data["cap"]:
                mine = entry[1]
                if len(entry) == 4 and entry[1] not in members and names.get(entry[1].split(":")[0]) != own_net:
                    mine = entry[2]
                own = node(mine, names, own_net, side_prefix, joints)
                caps[own] = caps.get(own, 0.0) + float(entry[-1])
            for entry in net_data["res"]:
                ress.append((node(entry[1], names, name if side == "top" else port, side_prefix, joints),
                             node(entry[2], names, name if side == "top" else port, side_prefix, joints),
                             entry[3]))
        joined.append((name, conn, caps, ress))

    with open(args.output, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "ipfb_top"\n*DATE ""\n*VENDOR ""\n*PROGRAM "join_spef.py"\n'
                  '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                  '*BUS_DELIMITER []\n' + "\n".join(UNITS) + "\n*L_UNIT 1 HENRY\n\n")
        for name, conn, caps, ress in joined:
            out.write(f"*D_NET {name} {sum(caps.values()):.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for index, (own, value) in enumerate(caps.items(), 1):
                out.write(f"{index} {own} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(ress, 1):
                out.write(f"{index} {first} {second} {value}\n")
            out.write("*END\n\n")
    print(f"{len(joined)} nets joined across the block pins")


if __name__ == "__main__":
    main()
