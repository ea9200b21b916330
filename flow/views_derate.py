#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_TABLE = re.compile(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?\bvalues\s*\()([^)]*)(\))", re.S)
TRIPLE = re.compile(r"\((-?[\d.]+)?:(-?[\d.]+)?:(-?[\d.]+)?\)")
SCALAR_CHECK = re.compile(r'((?:rise|fall)_constraint)\(scalar\) \{\s*values\("([^"]*)"\);\s*\}')
OUTPUT_TABLE = re.compile(r'((?:cell_(?:rise|fall)|(?:rise|fall)_transition)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)(")')


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def scale(args):
    # cell delays only, so slews and timing checks keep their library values
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in args.libs:
        text = read_text(path)

        def scaled(match):
            values = NUMBER.sub(lambda number: f"{float(number.group(0)) * args.factor:.6g}", match.group(2))
            return match.group(1) + values + match.group(3)

        text, count = DELAY_TABLE.subn(scaled, text)
        text, named = re.subn(r"^(\s*library\s*\(\s*\"?)([\w.]+)", rf"\g<1>\g<2>_{args.suffix}", text, count=1, flags=re.M)
        if count == 0 or named == 0:
            sys.exit(f"ERROR: no delay table in {path}")
        name = Path(path).name.removesuffix(".gz")
        target = out_dir / name
        scratch = out_dir / f"{name}.part"
        scratch.write_text(text)
        scratch.replace(target)
        print(target)


def fold(triple, early, late):
    low, typical, high = triple.groups()
    low = "" if low is None else f"{float(low) * early:.4f}"
    high = "" if high is None else f"{float(high) * late:.4f}"
    return f"({low}::{high})"


def nets(args):
    # The wire delays of the block go in with their derates folded in. Cell delays stay with the delay
    # calculator, which reads libraries that carry the cell derates.
    lines = Path(args.sdf).read_text().splitlines()
    out = []
    cells = 0
    count = 0
    for line in lines:
        if line.startswith(" (CELL"):
            cells += 1
            if cells > 1:
                break
        if "(INTERCONNECT" in line:
            line = TRIPLE.sub(lambda triple: fold(triple, args.early, args.late), line)
            count += 1
        elif "(IOPATH" in line or "(COND" in line:
            sys.exit(f"ERROR: cell delay in the top cell of {args.sdf}: {line.strip()}")
        out.append(line)
    if cells == 0 or count == 0:
        sys.exit(f"ERROR: no wire delays in {args.sdf}")
    out.append(")")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{count} wire delays derated {args.early}/{args.late}")


def early(args):
    # every delay at its early value, for the clock-to-output arcs that hold at the top reads
    out = []
    depth = 0
    count = 0
    for line in Path(args.sdf).read_text().splitlines():
        if depth:
            depth += line.count("(") - line.count(")")
            continue
        if line.strip().startswith("(TIMINGCHECK"):
            depth = line.count("(") - line.count(")")
            continue
        if "(IOPATH" in line or "(INTERCONNECT" in line:
            line = TRIPLE.sub(lambda triple: "()" if triple.group(1) is None else f"({triple.group(1)}::{triple.group(1)})", line)
            count += 1
        out.append(line)
    if count == 0:
        sys.exit(f"ERROR: no delays in {args.sdf}")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{count} delays set to their early value")


def skeleton(text, pattern, group):
    parts = []
    last = 0
    for match in pattern.finditer(text):
        parts.append(text[last:match.start(group)])
        last = match.end(group)
    parts.append(text[last:])
    return parts


def merge(args):
    slews = [float(slew) for slew in args.slews]
    if len(slews) != len(args.libs) or sorted(slews) != slews or len(slews) < 2:
        sys.exit("ERROR: one model for each input transition, in rising order")
    models = [Path(path).read_text() for path in args.libs]

    # The check arcs of each model are scalars taken at one input transition. They are joined into tables
    # over the transition at the input pin, so the first stage follows the driver of the top.
    frames = [skeleton(text, SCALAR_CHECK, 2) for text in models]
    if any(frame != frames[0] for frame in frames[1:]):
        sys.exit("ERROR: the models differ in more than their check values")
    columns = [[match.group(2) for match in SCALAR_CHECK.finditer(text)] for text in models]
    index = ", ".join(f"{slew:g}" for slew in slews)
    template = "check_transition"
    base = models[0]
    pieces = []
    last = 0
    for number, match in enumerate(SCALAR_CHECK.finditer(base)):
        values = ", ".join(column[number] for column in columns)
        pieces.append(base[last:match.start()])
        pieces.append(f'{match.group(1)}({template}) {{\n          index_1("{index}");\n          values("{values}");\n        }}')
        last = match.end()
    pieces.append(base[last:])
    late = "".join(pieces)
    if not columns[0]:
        sys.exit("ERROR: the models have no check arcs")
    anchor = re.search(r"\n  lu_table_template\(", late)
    if not anchor:
        sys.exit("ERROR: no table template in the model")
    late = (late[:anchor.start()] + f"\n  lu_table_template({template}) {{\n    variable_1 : constrained_pin_transition;\n"
            f'    index_1("{index}");\n  }}' + late[anchor.start():])
    late = re.sub(r"library \((\w+)\)", rf"library ({args.name})", late, count=1)

    # the early copy takes the clock-to-output tables of the early model
    early_model = Path(args.early).read_text()
    def outline(text):
        return [match.group(1) for match in OUTPUT_TABLE.finditer(text)], re.findall(r'pin\("([^"]+)"\)', text)

    if outline(early_model) != outline(models[0]):
        sys.exit("ERROR: the early model differs from the late one in more than its output tables")
    early_values = iter([match.group(2) for match in OUTPUT_TABLE.finditer(early_model)])
    early_lib = OUTPUT_TABLE.sub(lambda match: match.group(1) + next(early_values) + match.group(3), late)
    early_lib = re.sub(r"library \((\w+)\)", rf"library ({args.name}_early)", early_lib, count=1)

    # the early copy takes the smaller pin capacitance of each port, as the min analysis of the block does
    caps = dict(line.split() for line in Path(args.caps).read_text().splitlines() if line.strip())
    changed = 0

    def low_cap(match):
        nonlocal changed
        if match.group(2) not in caps:
            # a port without a net has no load in either copy
            if float(match.group(3)) != 0.0:
                sys.exit(f"ERROR: no minimum capacitance for pin {match.group(2)}")
            return match.group(0)
        changed += 1
        return f"{match.group(1)}{float(caps[match.group(2)]):.4f};"

    early_lib = re.sub(r'(pin\("([^"]+)"\) \{\s*direction : \w+;\s*(?:clock : true;\s*)?capacitance : )([\d.]+);', low_cap, early_lib)
    if changed == 0:
        sys.exit("ERROR: no pin capacitance in the model")

    for path, text in ((args.out, late), (args.out_early, early_lib)):
        scratch = Path(f"{path}.part")
        scratch.write_text(text)
        scratch.replace(path)
    print(f"{len(columns[0])} check tables over {index} ps, "
          f"{len(OUTPUT_TABLE.findall(early_model))} early output tables")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("scale")
    step.add_argument("--factor", type=float, required=True)
    step.add_argument("--suffix", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("libs", nargs="+")
    step.set_defaults(run=scale)
    step = steps.add_parser("nets")
    step.add_argument("--early", type=float, required=True)
    step.add_argument("--late", type=float, required=True)
    step.add_argument("sdf")
    step.add_argument("out")
    step.set_defaults(run=nets)
    step = steps.add_parser("early")
    step.add_argument("sdf")
    step.add_argument("out")
    step.set_defaults(run=early)
    step = steps.add_parser("merge")
    step.add_argument("--name", required=True)
    step.add_argument("--slews", nargs="+", required=True)
    step.add_argument("--libs", nargs="+", required=True)
    step.add_argument("--early", required=True)
    step.add_argument("--caps", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--out-early", required=True)
    step.set_defaults(run=merge)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
