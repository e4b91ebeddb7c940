import argparse
import collections
import re
import sys

UNIT_DEPTH = {"u_core.u_lane0": 3, "u_core.u_lane1": 3, "u_core.u_encoder": 3}


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return None
    unit = ".".join(parts[:2])
    depth = UNIT_DEPTH.get(unit)
    if depth and len(parts) > depth:
        unit = ".".join(parts[:depth])
    return re.sub(r"\[\d+\]", "[]", unit)


def read(path):
    # registers and clock gates keep their RTL names; the rest is grouped by cell role
    banks = collections.Counter()
    bank_count = collections.Counter()
    units = collections.Counter()
    roles = collections.Counter()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: not a power table by instance")
        total_column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, cell, power = fields[0], fields[1], float(fields[total_column]) * 1e3
            if cell.startswith("sg13g2_IOPad") or cell == "bondpad_70x70":
                roles["pads"] += power
            elif cell.startswith("RM_IHPSG13"):
                roles["macros (Liberty)"] += power
            elif "dfrbp" in cell or "slgcp" in cell:
                unit = unit_of(name)
                role = "clock gates" if "slgcp" in cell else "registers"
                roles[role] += power
                units[(unit or "other", role)] += power
                bank = re.sub(r"\$_\w+_$", "", name)
                bank = re.sub(r"\[\d+\]", "[]", bank)
                banks[bank] += power
                bank_count[bank] += 1
            elif name.startswith(("clkbuf", "clkload", "clone")) or "clock" in name:
                roles["clock tree"] += power
            else:
                roles["other cells"] += power
    return roles, units, banks, bank_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--banks", type=int, default=25, help="register banks to list")
    args = parser.parse_args()
    roles, units, banks, bank_count = read(args.table)

    print("role\tmW")
    for role, power in sorted(roles.items(), key=lambda item: -item[1]):
        print(f"{role}\t{power:.3f}")
    print(f"all\t{sum(roles.values()):.3f}")

    print("\nunit\trole\tmW")
    for (unit, role), power in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit}\t{role}\t{power:.3f}")

    print("\nbank\tinstances\tmW\tuW each")
    for bank, power in banks.most_common(args.banks):
        print(f"{bank}\t{bank_count[bank]}\t{power:.3f}\t{1e3 * power / bank_count[bank]:.2f}")


if __name__ == "__main__":
    main()
