import argparse
import csv
import json
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CannotRun(Exception):
    pass


def power_corner(run):
    path = run / "report.json"
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    checks = json.loads(path.read_text()).get("checks", {})
    power = checks.get("power")
    if not power:
        raise CannotRun(f"{path} holds no power check")
    # the check may also fail on its pending row alone, so only the measured total must pass
    for item in power.get("items", []):
        if item.get("name") == "total" and item.get("status") == "pass":
            match = re.match(r"([0-9.eE+-]+) mW on the run (.*), mode (\S+), corner (\S+)", item.get("text", ""))
            if match:
                reported = {item["name"].split("/")[-1]: item.get("text", "")
                            for item in checks.get("ir", {}).get("items", []) if item.get("name", "").startswith("drop/")}
                return float(match[1]), match[4], reported
    raise CannotRun(f"{path} gives no measured total power")


def supply_volts(liberty):
    if not liberty.exists():
        raise CannotRun(f"{liberty} is missing")
    with open(liberty) as stream:
        for line in stream:
            if match := re.search(r"\bnom_voltage\s*:\s*\"?([0-9.]+)", line):
                return float(match[1])
    raise CannotRun(f"{liberty} states no nom_voltage")


def worst_drop(path, level):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    worst = None
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise CannotRun(f"{path} does not start with the expected header: {header}")
        for number, row in enumerate(rows, 2):
            try:
                drop = abs(level - float(row[5]))
                where = (row[0].replace("\\", ""), float(row[3]), float(row[4]))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number} cannot be read: {','.join(row)}")
            if worst is None or drop > worst[0]:
                worst = (drop, *where)
    if worst is None:
        raise CannotRun(f"{path} holds no voltage")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--liberty-dir", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--margin", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    options = parser.parse_args()
    options.report.parent.mkdir(parents=True, exist_ok=True)

    try:
        power_mw, corner, reported = power_corner(options.run)
        volts = supply_volts(options.liberty_dir / f"sg13g2_stdcell_{corner}.lib")
        drops = {net: worst_drop(options.run / "ir" / f"{net}.voltage.csv", level)
                 for net, level in (("VDD", volts), ("VSS", 0.0))}
    except (CannotRun, OSError) as error:
        print(f"ir_peak: FAIL, cannot run: {error}")
        options.report.write_text(f"cannot run: {error}\n")
        return 1

    limit_mv = 10 * options.limit_pct * volts
    lines = [f"sign-off run {options.run}",
             f"workload power {power_mw:g} mW at corner {corner}, supply {volts:g} V",
             f"limit {options.limit_pct:g}% of {volts:g} V = {limit_mv:.1f} mV at {options.margin:g} times the workload's power", "",
             f"{'rail':4} {'drop mV':>8} {'x1.25 mV':>9} {'% of supply':>12}  worst instance"]
    failed = []
    for net, (drop, instance, x, y) in drops.items():
        scaled = 1e3 * drop * options.margin
        share = 100 * scaled / (1e3 * volts)
        lines.append(f"{net:4} {1e3 * drop:8.2f} {scaled:9.2f} {share:11.2f}%  {instance} ({x:g}, {y:g})")
        if scaled > limit_mv:
            failed.append(net)
    lines += ["", "sign-off's own figures at the workload's power:"] + [f"  {net}: {text}" for net, text in reported.items()]
    options.report.write_text("\n".join(lines) + "\n")

    net = max(drops, key=lambda name: drops[name][0])
    scaled = 1e3 * drops[net][0] * options.margin
    print(f"ir_peak: {'FAIL' if failed else 'pass'}, worst rail {net} drops {scaled:.1f} mV at {options.margin:g}x peak "
          f"({100 * scaled / (1e3 * volts):.2f}% of {volts:g} V at {corner}) against {limit_mv:.1f} mV ({options.limit_pct:g}%); "
          f"VDD {1e3 * drops['VDD'][0] * options.margin:.1f} mV, VSS {1e3 * drops['VSS'][0] * options.margin:.1f} mV")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
