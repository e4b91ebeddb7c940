import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BIN_UM = 20.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 5.0
SAMPLE_UM = 0.1
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


def current_densities(lef):
    densities = {}
    layers = {}
    layer = None
    level = 0
    for line in Path(lef).read_text().splitlines():
        if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
            layer = match[1]
        elif match := re.match(r"\s*TYPE\s+(ROUTING|CUT)\b", line):
            if layer and match[1] == "ROUTING":
                level += 1
                layers[layer] = level
        elif match := re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)", line):
            densities[layer] = float(match[1])
        elif re.match(r"\s*END\s+(\S+)", line) and line.split()[1] == layer:
            layer = None
    if not densities:
        raise CannotRun(f"{lef} has no DCCURRENTDENSITY")
    return densities, layers


def workload_power(run):
    path = run / "report.json"
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        raise CannotRun(f"{path} holds no power check")
    # the check may also fail on its pending row alone, so only the measured total must pass
    for item in power.get("items", []):
        if item.get("name") == "total" and item.get("status") == "pass":
            match = re.match(r"([0-9.eE+-]+) mW on the run (.*), mode (\S+), corner (\S+)", item.get("text", ""))
            if match:
                return float(match[1]), match[3], match[4]
    raise CannotRun(f"{path} gives no measured total power")


class Shapes:
    def __init__(self, path):
        self.bins = defaultdict(list)
        self.vias = defaultdict(list)
        self.pads = defaultdict(list)
        if not path.exists():
            raise CannotRun(f"{path} is missing")
        wires = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] == "wire":
                        _, net, layer, *box, kind = fields
                        wires.append((net, layer, tuple(map(float, box)), kind))
                    elif fields[0] == "pin":
                        _, net, layer, *rest = fields
                        box, kind, inst = tuple(map(float, rest[:4])), rest[4], rest[5]
                        wires.append((net, layer, box, kind))
                        if kind == "PAD":
                            self.pads[net, layer].append(box)
                    elif fields[0] == "via":
                        _, net, bottom, top, cut, cuts, *box = fields
                        box = tuple(map(float, box))
                        reach = (box[0] - VIA_REACH_UM, box[1] - VIA_REACH_UM, box[2] + VIA_REACH_UM, box[3] + VIA_REACH_UM)
                        self.add(self.vias, (net, bottom, top), reach, (box, cut, int(cuts)))
                    else:
                        raise ValueError(fields[0])
                except ValueError:
                    raise CannotRun(f"{path}:{number} cannot be read: {line.strip()}")
        if not wires:
            raise CannotRun(f"{path} holds no supply wires")
        for net, layer, box, kind in wires:
            if kind != "PAD" and any(overlap(box, pad) for pad in self.pads[net, layer]):
                kind = "PAD"
            self.add(self.bins, (net, layer), box, (box, kind))

    @staticmethod
    def add(table, key, box, entry):
        for ix in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for iy in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                table[key, ix, iy].append(entry)

    @staticmethod
    def near(table, key, x, y):
        return table.get((key, int(x // BIN_UM), int(y // BIN_UM)), [])

    def wire(self, net, layer, start, end):
        candidates = set()
        for ix in range(int(min(start[0], end[0]) // BIN_UM), int(max(start[0], end[0]) // BIN_UM) + 1):
            for iy in range(int(min(start[1], end[1]) // BIN_UM), int(max(start[1], end[1]) // BIN_UM) + 1):
                candidates.update(self.bins.get(((net, layer), ix, iy), []))

        # the solver also meshes nodes across touching shapes (cell pins over a rail, the abutted
        # pad ring), which gives slanted segments; these are sampled along their length and held
        # to the narrowest extent across their main direction
        along = 0 if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else 1
        across = 1 - along
        if min(abs(end[0] - start[0]), abs(end[1] - start[1])) > TOLERANCE_UM:
            steps = max(1, math.ceil(math.dist(start, end) / SAMPLE_UM))
            points = [tuple(start[i] + (end[i] - start[i]) * step / steps for i in (0, 1)) for step in range(steps + 1)]
            narrowest = None
            kinds = set()
            for point in points:
                here = [(box[across + 2] - box[across], kind) for box, kind in candidates if inside(point, box)]
                if not here:
                    return None
                widest = max(here)
                kinds |= {kind for _, kind in here if kind == "PAD"} | {widest[1]}
                narrowest = widest[0] if narrowest is None else min(narrowest, widest[0])
            return narrowest, "PAD" if "PAD" in kinds else "CELL" if kinds == {"CELL"} else "wire"

        # a straight segment may run through several shapes in a row (a bond pad into a pad pin,
        # a strap into a ring), so its width is the narrowest of the widest shapes along it
        low, high = sorted((start[along], end[along]))
        level = start[across]
        cover = []
        for box, kind in candidates:
            if box[across] - TOLERANCE_UM <= level <= box[across + 2] + TOLERANCE_UM and \
                    box[along] - TOLERANCE_UM <= high and low <= box[along + 2] + TOLERANCE_UM:
                width = box[across + 2] - box[across]
                if high - low < TOLERANCE_UM:
                    width = min(width, box[along + 2] - box[along])
                cover.append((max(low, box[along]), min(high, box[along + 2]), width, kind))
        if not cover:
            return None
        if high - low < TOLERANCE_UM:
            return max((entry[2], entry[3]) for entry in cover)
        points = sorted({low, high} | {entry[0] for entry in cover} | {entry[1] for entry in cover})
        points = [point for point in points if low <= point <= high]
        narrowest = None
        kinds = set()
        for left, right in zip(points, points[1:]):
            if right - left < TOLERANCE_UM:
                continue
            middle = (left + right) / 2
            here = [entry for entry in cover if entry[0] - TOLERANCE_UM <= middle <= entry[1] + TOLERANCE_UM]
            if not here:
                return None
            widest = max(here, key=lambda entry: (entry[2], entry[3] != "CELL"))
            kinds |= {entry[3] for entry in here if entry[3] == "PAD"} | {widest[3]}
            narrowest = widest[2] if narrowest is None else min(narrowest, widest[2])
        if narrowest is None:
            return max((entry[2], entry[3]) for entry in cover)
        return narrowest, "PAD" if "PAD" in kinds else "CELL" if kinds == {"CELL"} else "wire"

    def via(self, net, bottom, top, start, end):
        # the solver ties a via array to nodes of its two layers near it, not always inside it,
        # so a segment belongs to the nearest via between its layers
        found = None
        for box, cut, cuts in set(self.near(self.vias, (net, bottom, top), *start) + self.near(self.vias, (net, bottom, top), *end)):
            score = (distance(start, box) + distance(end, box), -cuts)
            if score[0] <= VIA_REACH_UM and (found is None or score < found[0]):
                found = (score, (box, cut, cuts))
        return found and found[1]


def distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def inside(point, box):
    return box[0] - TOLERANCE_UM <= point[0] <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= point[1] <= box[3] + TOLERANCE_UM


def overlap(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def judge(net, path, shapes, densities, levels, derate, margin):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    items = []
    vias = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise CannotRun(f"{path} does not start with the expected header: {header}")
        for number, row in enumerate(rows, 2):
            try:
                layers = (row[0], row[3])
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                amperes = float(row[6])
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number} cannot be read: {','.join(row)}")
            current = 1e3 * amperes * margin
            if layers[0] == layers[1]:
                found = shapes.wire(net, layers[0], start, end)
                if found is None:
                    raise CannotRun(f"{path}:{number}: no {layers[0]} shape of {net} holds the segment {start} to {end}")
                width, kind = found
                if layers[0] not in densities:
                    raise CannotRun(f"the technology LEF gives no current limit for {layers[0]}")
                limit = derate * densities[layers[0]] * width
                what = {"PAD": "pad", "CELL": "cell"}.get(kind, "wire")
                items.append((current / limit, what, layers[0], start, end, current, limit, f"{width:g} um wide"))
            else:
                bottom, top = sorted(layers, key=lambda name: levels.get(name, 0))
                found = shapes.via(net, bottom, top, start, end)
                if found is None:
                    raise CannotRun(f"{path}:{number}: no via of {net} from {bottom} to {top} holds {start} and {end}")
                if found[1] not in densities:
                    raise CannotRun(f"the technology LEF gives no current limit for {found[1]}")
                vias[found] = vias.get(found, 0.0) + current
    # the solver splits a via array into several resistors between the nodes above and below it,
    # so the array carries their sum
    for (box, cut, cuts), current in vias.items():
        limit = derate * densities[cut] * cuts
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        items.append((current / limit, "via", cut, centre, centre, current, limit, f"{cuts} cuts"))
    if not items:
        raise CannotRun(f"{path} holds no segment")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--shapes", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--derate", type=float, default=0.7)
    parser.add_argument("--margin", type=float, default=1.25)
    parser.add_argument("--worst", type=int, default=20)
    options = parser.parse_args()

    lines = []
    try:
        densities, levels = current_densities(options.lef)
        power_mw, mode, corner = workload_power(options.run)
        shapes = Shapes(options.shapes)
        items = []
        for net in ("VDD", "VSS"):
            found = judge(net, options.run / "ir" / f"{net}.current.csv", shapes, densities, levels,
                          options.derate, options.margin)
            items += [(net, *item) for item in found]
    except (CannotRun, OSError) as error:
        print(f"em_supply: FAIL, cannot run: {error}")
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(f"cannot run: {error}\n")
        return 1

    items.sort(key=lambda item: item[1], reverse=True)
    over = [item for item in items if item[1] > 1.0]
    lines.append(f"sign-off run {options.run}, on the layout it exported there")
    lines.append(f"workload power {power_mw:g} mW (mode {mode}, corner {corner}), currents scaled by {options.margin:g}")
    lines.append(f"limits: technology LEF DCCURRENTDENSITY times {options.derate:g}")
    for kind in ("wire", "via", "pad", "cell"):
        some = [item for item in items if item[2] == kind]
        worst = some[0][1] if some else 0.0
        lines.append(f"{kind}: {len(some)} items, worst ratio {worst:.3f}, {sum(item[1] > 1.0 for item in some)} over")
    shown = items[:options.worst]
    for kind in ("via", "pad", "cell"):
        shown += [item for item in items if item[2] == kind and item not in shown][:5]
    lines.append("")
    lines.append(f"{'net':4} {'kind':5} {'layer':10} {'from (um)':>22} {'to (um)':>22} {'mA':>8} {'limit mA':>9} {'ratio':>6}  size")
    for net, ratio, kind, layer, start, end, current, limit, size in shown:
        lines.append(f"{net:4} {kind:5} {layer:10} {start[0]:10.3f},{start[1]:10.3f} {end[0]:10.3f},{end[1]:10.3f} "
                     f"{current:8.3f} {limit:9.3f} {ratio:6.3f}  {size}")
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))

    worst = items[0]
    verdict = "FAIL" if over else "pass"
    print(f"em_supply: {verdict}, worst {worst[3]} {worst[2]} of {worst[0]} at {worst[4][0]:g},{worst[4][1]:g} um carries "
          f"{worst[6]:.2f} mA at {options.margin:g}x peak against {worst[7]:.2f} mA ({100 * worst[1]:.0f}% of the derated limit), "
          f"{len(over)} of {len(items)} items over")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
