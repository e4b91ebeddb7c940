import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)


def cell_kinds(paths):
    registers, gates = set(), set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if "clock_gating_integrated_cell" in body:
                gates.add(name)
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                registers.add(name)
    return registers, gates


def count(path, units, registers, gates):
    totals = {unit: [0, 0, 0] for unit in units + ["rest"]}
    ordered = sorted(units, key=len, reverse=True)
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            # the longest unit path wins, so a unit may be listed beside its parent
            unit = next((unit for unit in ordered if name.startswith(unit + ".")), "rest")
            totals[unit][0] += 1
            totals[unit][1] += cell in registers
            totals[unit][2] += cell in gates
    if modules != 1:
        sys.exit(f"{path}: {modules} modules, a flat netlist has one")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--unit", action="append", required=True)
    parser.add_argument("netlists", nargs="+",
                        help="one or two flat netlists whose cell names begin with their instance path")
    args = parser.parse_args()
    if len(args.netlists) > 2:
        parser.error("one or two netlists")

    registers, gates = cell_kinds(args.lib)
    runs = [count(path, args.unit, registers, gates) for path in args.netlists]

    header = ["unit"]
    for index in range(len(runs)):
        header += [f"cells_{index + 1}", f"registers_{index + 1}", f"clock_gates_{index + 1}"]
    if len(runs) == 2:
        header.append("difference")
    print("\t".join(header))

    sums = [[0, 0, 0] for _ in runs]
    for unit in args.unit + ["rest"]:
        row = [unit]
        for index, run in enumerate(runs):
            row += [str(value) for value in run[unit]]
            sums[index] = [total + value for total, value in zip(sums[index], run[unit])]
        if len(runs) == 2:
            row.append(str(runs[1][unit][0] - runs[0][unit][0]))
        print("\t".join(row))

    row = ["sum"]
    for total in sums:
        row += [str(value) for value in total]
    if len(runs) == 2:
        row.append(str(sums[1][0] - sums[0][0]))
    print("\t".join(row))


if __name__ == "__main__":
    main()
