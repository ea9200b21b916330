#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RESETS = r"core_rst_n|rx_rst_n[0-3]|presetn"
SIGNOFF_GROUPS = [
    ("lanes", r"lane[0-3]_(data|ctrl|marker)"),
    ("stream outputs", r"m_axis_t(data|user|last|valid)"),
    ("m_axis_tready", r"m_axis_tready"),
    ("APB inputs", r"apb_(paddr|psel|penable|pwrite|pwdata)"),
    ("APB outputs", r"apb_(prdata|pready|pslverr|irq)"),
    ("scan_in, scan_out", r"scan_(in|out)"),
    ("raw resets", RESETS),
]
TOP_GROUPS = [
    ("lane inputs", r"lane[0-3]_(data|ctrl|marker)"),
    ("m_axis_tready", r"m_axis_tready"),
    ("stream outputs", r"m_axis_t(data|user|last|valid)"),
    ("APB inputs", r"apb_(paddr|psel|penable|pwrite|pwdata)"),
    ("APB outputs", r"apb_(prdata|pready|pslverr|irq)"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
    ("raw resets", RESETS),
    ("test pins", r"test_mode|scan_en"),
]
OPTIONAL = ("raw resets", "test pins")
COLUMNS = [("setup", "slow"), ("hold", "slow"), ("setup", "fast"), ("hold", "fast")]
CORNER = {"slow": "SS", "fast": "FF"}
TOP_LINE = re.compile(r"((?:func|shift)_(?:slow|fast))\s+(\S+)\s+(input|output)\s+(\S+)\s+(setup|hold)\s+"
                      r"(-?\d+\.\d+|-)\s+(-?\d+\.\d+|-)\s+([-+]\d+\.\d+|-)\s+(\S.*)$")


def fail(text):
    print(f"interface_slack: {text}", file=sys.stderr)
    sys.exit(1)


def group_of(port, groups, where):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, pattern in groups:
        if re.fullmatch(pattern, base):
            return name
    fail(f"port {port} ({where}) falls in no interface group")


def read_signoff(path):
    ports, slacks, worst, ended = set(), [], {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "port":
                    ports.add(fields[1])
                elif fields[0] == "slack":
                    side, role, at_port, slack, end, start = fields[1:]
                    if side not in ("max", "min") or at_port not in ("0", "1") or not end or not start:
                        raise ValueError
                    slacks.append((side, at_port == "1", float(slack), end, start))
                elif fields[0] == "worst":
                    side, slack = fields[1:]
                    worst[side] = float(slack)
                elif fields[0] == "end":
                    ended = True
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line.strip()[:100]!r}")
    if not ended:
        fail(f"{path} has no end record; the sign-off timing did not finish")
    if not ports or not slacks:
        fail(f"{path} lists no ports or no slacks")

    # worst of each interface and side, over paths that start or end at one of its ports. Sign-off keeps only the
    # worst path of each endpoint, so a port path behind a worse one to the same endpoint is not seen
    found = {}
    for side, at_port, slack, end, start in slacks:
        names = []
        if start in ports:
            names.append(start)
        elif "/" not in start:
            fail(f"{path}: startpoint {start} is neither a port nor a pin")
        if at_port:
            if end not in ports:
                fail(f"{path}: endpoint {end} is marked as a port but is not one")
            names.append(end)
        for name in names:
            key = (group_of(name, SIGNOFF_GROUPS, f"{path.parent.name} {side} path {start} -> {end}"), side)
            if key not in found or slack < found[key][0]:
                found[key] = (slack, name)
    return found, worst


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, type=Path, help="the run's signoff/ipfb folder")
parser.add_argument("--top", required=True, type=Path, help="the run's checks/top folder")
parser.add_argument("--run", required=True)
args = parser.parse_args()

timing = args.signoff / "timing" / "func"
setup_file = timing / "SS" / "sta.tsv"
hold_file = timing / "FF" / "sta.tsv"
sdc_file = timing / "SS" / "effective.sdc"
table_file = args.top / "top_table.txt"
summary_file = args.top / "top.txt"
for path in (setup_file, hold_file, sdc_file, table_file, summary_file):
    if not path.is_file():
        fail(f"missing file {path}")

# sign-off slacks
setup, setup_worst = read_signoff(setup_file)
hold, hold_worst = read_signoff(hold_file)
if "max" not in setup_worst or "min" not in hold_worst:
    fail("a sign-off slack file has no worst record")

# reset bound
bounds = set()
bounded = set()
for command in sdc_file.read_text().replace("\\\n", " ").splitlines():
    match = re.match(r"set_max_delay\s.*-from\s+(.*\S)\s+(-?\d+(?:\.\d+)?)\s*$", command)
    if not match or " -to " in command:
        continue
    names = re.findall(r"get_ports \{([^}]*)\}", match.group(1))
    if names and all(re.fullmatch(RESETS, name) for name in names):
        bounds.add(float(match.group(2)))
        bounded.update(names)
if len(bounds) != 1:
    fail(f"{sdc_file}: expected one set_max_delay bound on the raw resets, found {sorted(bounds) or 'none'}")
if setup.get(("raw resets", "max")) and setup[("raw resets", "max")][1] not in bounded:
    fail(f"{sdc_file}: raw reset {setup[('raw resets', 'max')][1]} has no set_max_delay bound")
bound = bounds.pop() * 1000

# top check table
diffs = {}
present = set()
rows = {}
with open(table_file) as handle:
    lines = handle.read().splitlines()
if not lines or not lines[0].startswith("case "):
    fail(f"{table_file}: no header line")
for number, line in enumerate(lines[1:], 2):
    match = TOP_LINE.fullmatch(line.strip())
    if not match:
        fail(f"{table_file} line {number}: cannot parse {line.strip()[:100]!r}")
    case, port, _, _, check, _, _, diff, verdict = match.groups()
    group = group_of(port, TOP_GROUPS, f"{table_file.name} line {number}")
    present.add(group)
    rows[case] = rows.get(case, 0) + 1
    mode, corner = case.split("_")
    if diff == "-":
        if verdict not in ("unused", "no check"):
            fail(f"{table_file} line {number}: no figure for {port} {check} in {case} ({verdict})")
        continue
    # the ranges round the two-decimal diff column as read, the way the integration notes of run r6 were made.
    # top.txt rounds the full difference, so a tie such as -0.35 can print a tenth apart there
    diffs.setdefault((mode, group, check, corner), []).append(float(diff))
if "func_slow" not in rows or "func_fast" not in rows or len(set(rows.values())) != 1:
    fail(f"{table_file} is incomplete: rows per case {rows}")
verdicts = [line for line in summary_file.read_text().splitlines() if re.match(r"TOP (PASS|FAIL)", line)]
if not verdicts:
    fail(f"{summary_file} has no TOP PASS or TOP FAIL line; the top check did not finish")


def spread(values):
    return f"{min(values):+.1f} to {max(values):+.1f}" if values else "-"


report = [
    f"interface slack of run {args.run}, generated by flow/interface_slack.py",
    f"read: {setup_file}",
    f"      {hold_file}",
    f"      {sdc_file} (raw reset bound)",
    f"      {table_file}",
    f"      {summary_file}",
    "not read: the sign-off .rpt files, which hold only the five worst paths of each group, and sign-off's "
    "TT corner and shift mode",
    "",
]

report.append("worst slack per interface at sign-off, functional mode (ps)")
report.append(f"{'interface':34} {'setup SS':>10} {'hold FF':>12}   worst ports, setup / hold")
for group, _ in SIGNOFF_GROUPS:
    late = setup.get((group, "max"))
    early = hold.get((group, "min"))
    if late is None or (early is None and group != "raw resets"):
        fail(f"no {'setup path at SS' if late is None else 'hold path at FF'} from or to the {group}")
    label = f"{group}, bound {bound:,.0f} ps" if group == "raw resets" else group
    shown = f"{early[0] * 1000:,.1f}" if early else "not checked"
    report.append(f"{label:34} {late[0] * 1000:>10,.1f} {shown:>12}   {late[1]} / {early[1] if early else '-'}")
report.append(f"{'worst over all paths':34} {setup_worst['max'] * 1000:>10,.1f} {hold_worst['min'] * 1000:>12,.1f}")
report.append("")

report.append("abstract less flat slack per interface at the top check, functional mode (ps, positive is optimistic)")
report.append(f"{'ports':16}" + "".join(f"{f'{check} {CORNER[corner]}':>16}" for check, corner in COLUMNS))
for group, _ in TOP_GROUPS:
    if group not in present:
        if group not in OPTIONAL:
            fail(f"{table_file} has no {group} ports")
        report.append(f"{group:16} not in the table")
        continue
    cells = [spread(diffs.get(("func", group, check, corner), [])) for check, corner in COLUMNS]
    if "-" in cells and group not in OPTIONAL:
        fail(f"{table_file}: no figure for the {group} in some functional case")
    report.append(f"{group:16}" + "".join(f"{cell:>16}" for cell in cells))

differences = []
for group, _ in TOP_GROUPS:
    for check, corner in COLUMNS:
        functional = spread(diffs.get(("func", group, check, corner), []))
        shift = spread(diffs.get(("shift", group, check, corner), []))
        if functional != shift:
            differences.append(f"  {group}, {check} {CORNER[corner]}: shift {shift}, functional {functional}")
if not any(key[0] == "shift" for key in diffs):
    report.append("shift mode: not in the table")
elif differences:
    report.append("shift mode differs:")
    report.extend(differences)
else:
    report.append("shift mode: the same ranges in every cell")
everything = [value for values in diffs.values() for value in values]
report.append(f"overall, all ports and all cases of the table: {spread(everything)}")
report.append(f"top check: {verdicts[-1]}")
print("\n".join(report))
