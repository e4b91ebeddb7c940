import argparse
import csv
import json
import math
import multiprocessing
import re
import sys
from collections import defaultdict
from pathlib import Path
from typing import NamedTuple

BIN_UM = 5.0
TOLERANCE_UM = 0.002
# The reach bounds the sum of both nodes' distances from a via array. The solver may tie the upper
# node to the centre of a TopVia2 landing beside the array, 4.06 um from a TopVia1 array on the
# 417-row layout, which took the sum past 5 um.
VIA_REACH_UM = 6.0
SAMPLE_UM = 0.1
BESIDE_UM = 150.0
PAD_SUM_TOLERANCE = 0.02
PICTURE_LAYERS = ("TopMetal1", "TopMetal2", "Metal5")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
CLASSES = {"wire": "wire", "via": "via", "pad": "pad connection", "cell": "cell pin"}


class CannotRun(Exception):
    pass


class Limits:
    def __init__(self, lef):
        self.layers = {}
        self.levels = {}
        layer = None
        body = []
        for line in Path(lef).read_text().splitlines():
            line = line.split("#")[0]
            if layer is None:
                if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
                    layer = match[1]
                    body = []
                continue
            if re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
                self.read_layer(layer, " ".join(body))
                layer = None
                continue
            body.append(line)
        if not any("density" in entry for entry in self.layers.values()):
            raise CannotRun(f"{lef} has no DCCURRENTDENSITY")

    def read_layer(self, layer, text):
        statements = [statement.split() for statement in text.split(";")]
        entry = {}
        for number, words in enumerate(statements):
            if words[:1] == ["TYPE"]:
                entry["type"] = words[1]
                if words[1] == "ROUTING":
                    self.levels[layer] = len(self.levels) + 1
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                if len(words) == 3:
                    entry["density"] = [(0.0, float(words[2]))]
                    continue
                following = statements[number + 1] if number + 1 < len(statements) else []
                if words[2] != "WIDTH" or following[:1] != ["TABLEENTRIES"]:
                    raise CannotRun(f"the current limit of {layer} is given as {' '.join(words[2:4])}, which this check does not read")
                widths = [float(value) for value in words[3:]]
                values = [float(value) for value in following[1:]]
                if len(widths) != len(values) or not widths:
                    raise CannotRun(f"the current limit table of {layer} has {len(widths)} widths and {len(values)} entries")
                entry["density"] = list(zip(widths, values))
        self.layers[layer] = entry

    def density(self, layer, width=0.0):
        table = self.layers.get(layer, {}).get("density")
        if table is None:
            raise CannotRun(f"the technology LEF gives no current limit for {layer}")
        # between two tabulated widths the lower of their densities is taken, since the LEF does not
        # say how to interpolate
        below = [value for step, value in table if step <= width] or [table[0][1]]
        above = [value for step, value in table if step >= width] or [table[-1][1]]
        return min(below[-1], above[0])

    def lines(self, derate):
        lines = []
        for layer, entry in self.layers.items():
            if "density" not in entry:
                continue
            unit = "mA/um of width" if entry.get("type") == "ROUTING" else "mA per cut"
            values = " ".join(f"{value:g}" if step == 0 else f"{value:g} from {step:g} um"
                              for step, value in entry["density"])
            derated = " ".join(f"{derate * value:g}" for _, value in entry["density"])
            lines.append(f"  {layer:10} {values:>12} {unit:15} derated {derated}")
        return lines


def workload_power(run):
    path = run / "report.json"
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        raise CannotRun(f"{path} holds no power check")
    figures = power.get("figures", {})
    try:
        pad_mw = float(figures["pad_power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"{path} gives no pad power figure")
    # the check may also fail on its pending row alone, so only the measured total must pass
    for item in power.get("items", []):
        if item.get("name") == "total" and item.get("status") == "pass":
            match = re.match(r"([0-9.eE+-]+) mW on the run (.*), mode (\S+), corner (\S+)", item.get("text", ""))
            if match:
                volts = re.search(r"_(\d+)p(\d+)V_", match[4])
                if not volts:
                    raise CannotRun(f"the corner {match[4]} names no supply voltage")
                return float(match[1]), pad_mw, match[3], match[4], float(f"{volts[1]}.{volts[2]}")
    raise CannotRun(f"{path} gives no measured total power")


class Shapes:
    def __init__(self, path):
        self.bins = defaultdict(list)
        self.vias = defaultdict(list)
        self.pads = defaultdict(list)
        self.instances = defaultdict(list)
        self.feeds = defaultdict(list)
        self.settings = {}
        self.counts = {}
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
                            self.add(self.pads, (net, layer), box, box)
                            self.instances[inst].append(box)
                    elif fields[0] == "via":
                        _, net, bottom, top, cut, cuts, *box = fields
                        box = tuple(map(float, box))
                        reach = (box[0] - VIA_REACH_UM, box[1] - VIA_REACH_UM, box[2] + VIA_REACH_UM, box[3] + VIA_REACH_UM)
                        self.add(self.vias, (net, bottom, top), reach, (box, cut, int(cuts)))
                    elif fields[0] == "feed":
                        _, net, layer, *box, pad = fields
                        self.feeds[net].append((tuple(map(float, box)), pad))
                    elif fields[0] == "setting":
                        self.settings[fields[1]] = float(fields[2])
                    elif fields[0] == "count":
                        self.counts[fields[1]] = int(fields[2])
                    else:
                        raise ValueError(fields[0])
                except (ValueError, IndexError):
                    raise CannotRun(f"{path}:{number} cannot be read: {line.strip()}")
        if not wires:
            raise CannotRun(f"{path} holds no supply wires")
        self.rings = {}
        for net, layer, box, kind in wires:
            if kind == "RING":
                old = self.rings.get(net, box)
                self.rings[net] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            if kind not in ("PAD", "CELL") and self.touches_pad(net, layer, box):
                kind = "PAD"
            self.add(self.bins, (net, layer), box, (box, kind))
        for net in ("VDD", "VSS"):
            if net not in self.rings:
                raise CannotRun(f"{path} holds no ring of {net}")
            if not self.feeds[net]:
                raise CannotRun(f"{path} holds no chip pin of {net} bonded to a pad")

    @staticmethod
    def add(table, key, box, entry):
        for ix in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for iy in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                table[key, ix, iy].append(entry)

    def touches_pad(self, net, layer, box):
        for ix in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for iy in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                if any(overlap(box, pad) for pad in self.pads.get(((net, layer), ix, iy), [])):
                    return True
        return False

    @staticmethod
    def near(table, key, x, y):
        return table.get((key, int(x // BIN_UM), int(y // BIN_UM)), [])

    def pad_box(self, name):
        boxes = self.instances.get(name)
        if not boxes:
            raise CannotRun(f"the pad cell {name} has no supply pin shapes")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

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
                here = [(box[across + 2] - box[across], kind, box) for box, kind in candidates if inside(point, box)]
                if not here:
                    return None
                widest = max(here, key=lambda entry: (entry[0], entry[1] != "VIA"))
                kinds |= {kind for _, kind, _ in here if kind in ("PAD", "RING")} | {widest[1]}
                if narrowest is None or (widest[0], widest[1] == "VIA") < (narrowest[0], narrowest[1] == "VIA"):
                    narrowest = widest
            return narrowest[0], kinds, narrowest[2], narrowest[1]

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
                cover.append((max(low, box[along]), min(high, box[along + 2]), width, kind, box))
        if not cover:
            return None
        if high - low < TOLERANCE_UM:
            widest = max(cover, key=lambda entry: (entry[2], entry[3]))
            return widest[2], {widest[3]}, widest[4], widest[3]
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
            widest = max(here, key=lambda entry: (entry[2], entry[3] != "CELL", entry[3] != "VIA"))
            kinds |= {entry[3] for entry in here if entry[3] in ("PAD", "RING")} | {widest[3]}
            if narrowest is None or (widest[2], widest[3] == "VIA") < (narrowest[2], narrowest[3] == "VIA"):
                narrowest = widest
        if narrowest is None:
            widest = max(cover, key=lambda entry: (entry[2], entry[3]))
            return widest[2], {widest[3]}, widest[4], widest[3]
        return narrowest[2], kinds, narrowest[4], narrowest[3]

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


class Item(NamedTuple):
    ratio: float
    net: str
    kind: str
    layer: str
    start: tuple
    end: tuple
    current: float
    limit: float
    size: str
    ring: bool
    edge: bool
    shape: tuple

    @property
    def middle(self):
        return ((self.start[0] + self.end[0]) / 2, (self.start[1] + self.end[1]) / 2)


def judge(net, path, shapes, limits, derate, margin):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    items = []
    vias = {}
    feeds = [0.0] * len(shapes.feeds[net])
    ring = shapes.rings[net]
    everywhere = any(overlap(box, ring) for box, _ in shapes.feeds[net])
    segments = 0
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
            segments += 1
            current = 1e3 * amperes * margin

            # every pad's chip pin is held at the supply by the solver, so the current that enters there
            # is what crosses the pin's edge, on any layer
            outer = not (inside(start, ring) and inside(end, ring))
            if outer or everywhere:
                for index, (box, _) in enumerate(shapes.feeds[net]):
                    if inside(start, box) != inside(end, box):
                        feeds[index] += 1e3 * amperes

            if layers[0] == layers[1]:
                found = shapes.wire(net, layers[0], start, end)
                if found is None:
                    raise CannotRun(f"{path}:{number}: no {layers[0]} shape of {net} holds the segment {start} to {end}")
                width, kinds, shape, limiting = found
                limit = derate * limits.density(layers[0], width) * width
                edge = inside(start, ring) != inside(end, ring)
                kind = "pad" if "PAD" in kinds or outer else "cell" if limiting == "CELL" else "wire"
                items.append(Item(current / limit, net, kind, layers[0], start, end, current, limit,
                                  f"{width:g} um", "RING" in kinds, edge, (layers[0], shape)))
            else:
                bottom, top = sorted(layers, key=lambda name: limits.levels.get(name, 0))
                found = shapes.via(net, bottom, top, start, end)
                if found is None:
                    raise CannotRun(f"{path}:{number}: no via of {net} from {bottom} to {top} holds {start} and {end}")
                vias[found] = vias.get(found, 0.0) + current
    if not segments:
        raise CannotRun(f"{path} holds no segment")

    # the solver splits a via array into several resistors between the nodes above and below it,
    # so the array carries their sum
    for (box, cut, cuts), current in vias.items():
        limit = derate * limits.density(cut) * cuts
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        items.append(Item(current / limit, net, "via", cut, centre, centre, current, limit, f"{cuts} cuts", False, False, (cut, box)))
    pads = [(pad, box, amperes) for (box, pad), amperes in zip(shapes.feeds[net], feeds)]
    return items, pads, segments


# both nets are judged at once in forked workers, which find the shapes here instead of receiving a copy
SHARED = ()


def judge_net(net):
    run, shapes, limits, derate, margin = SHARED
    return judge(net, run / "ir" / f"{net}.current.csv", shapes, limits, derate, margin)


def side(box, ring):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if centre[0] < ring[0]:
        return "west"
    if centre[0] > ring[2]:
        return "east"
    return "north" if centre[1] > ring[3] else "south"


def place(item):
    if item.kind == "via":
        return f"{item.start[0]:9.2f}, {item.start[1]:8.2f}  {'':19}"
    return f"{item.start[0]:9.2f}, {item.start[1]:8.2f}  {item.end[0]:9.2f}, {item.end[1]:8.2f}"


def worst_lines(items, count):
    lines = [f"{'net':4} {'layer':10} {'size':10} {'from (um)':>19}  {'to (um)':>19} {'mA':>8} {'limit mA':>9} {'ratio':>6}"]
    seen = set()
    for item in items:
        key = (item.net, item.shape)
        if key in seen:
            continue
        seen.add(key)
        lines.append(f"{item.net:4} {item.layer:10} {item.size:10} {place(item)} {item.current:8.3f} {item.limit:9.3f} {item.ratio:6.3f}")
        if len(seen) == count:
            break
    return lines


def beside(item, box):
    x, y = item.middle
    return box[0] - BESIDE_UM <= x <= box[2] + BESIDE_UM and box[1] - BESIDE_UM <= y <= box[3] + BESIDE_UM


def sizing_lines(shapes, limits, pads, margin, derate):
    settings = shapes.settings
    needed = ("PEAK_POWER_PER_CELL_UW", "PEAK_POWER_PER_MACRO_MW", "SUPPLY_LEAST_V", "POWER_MARGIN", "PAD_SHARE", "RING_WIDTH")
    missing = [name for name in needed if name not in settings] + [name for name in ("cells", "macros") if name not in shapes.counts]
    if missing:
        raise CannotRun(f"the shapes file lacks the grid settings {' '.join(missing)}")
    cells, macros = shapes.counts["cells"], shapes.counts["macros"]
    cell_mw = cells * settings["PEAK_POWER_PER_CELL_UW"] / 1000
    macro_mw = macros * settings["PEAK_POWER_PER_MACRO_MW"]
    estimate_ma = settings["POWER_MARGIN"] * (cell_mw + macro_mw) / settings["SUPPLY_LEAST_V"]
    estimate_pad_ma = estimate_ma * settings["PAD_SHARE"]
    ring_limit = derate * min(limits.density("TopMetal1"), limits.density("TopMetal2"))

    lines = [f"estimate: {cells} cells at {settings['PEAK_POWER_PER_CELL_UW']:g} uW and {macros} macros at "
             f"{settings['PEAK_POWER_PER_MACRO_MW']:g} mW give {cell_mw + macro_mw:.1f} mW, "
             f"{estimate_ma:.1f} mA at {settings['POWER_MARGIN']:g} times that and {settings['SUPPLY_LEAST_V']:g} V, "
             f"{estimate_pad_ma:.1f} mA at the worst pad ({100 * settings['PAD_SHARE']:.0f}%)",
             f"{'net':4} {'total mA':>9} {'of estimate':>12} {'worst pad':10} {'mA':>7} {'share':>6} "
             f"{'of estimate':>12} {'ring needs um':>14}"]
    verdicts = []
    for net in ("VDD", "VSS"):
        total = margin * sum(amperes for _, _, amperes in pads[net])
        pad, _, worst = max(pads[net], key=lambda entry: entry[2])
        worst *= margin
        share = worst / total
        lines.append(f"{net:4} {total:9.2f} {100 * total / estimate_ma:11.0f}% {pad:10} {worst:7.2f} {100 * share:5.1f}% "
                     f"{100 * worst / estimate_pad_ma:11.0f}% {worst / ring_limit:14.2f}")
        verdicts.append((net, total, pad, worst, share))

    net, total, pad, worst, share = max(verdicts, key=lambda entry: entry[3])
    largest = max(verdicts, key=lambda entry: entry[4])
    within = worst <= estimate_pad_ma
    lines.append("")
    if within and largest[4] <= settings["PAD_SHARE"]:
        lines.append("verdict: the grid is sized right. Every pad carries less than the assumed share, and the worst "
                     f"pad ({pad}, {worst:.1f} mA) stays within the {estimate_pad_ma:.1f} mA that the ring was sized for.")
    elif within:
        lines.append(f"verdict: the grid holds, but not for the reason assumed. {largest[2]} carries "
                     f"{100 * largest[4]:.0f}% of its rail's current against the assumed {100 * settings['PAD_SHARE']:.0f}%, "
                     f"and the worst pad ({pad}, {worst:.1f} mA) stays within the {estimate_pad_ma:.1f} mA estimate only because "
                     f"the total is {100 * total / estimate_ma:.0f}% of the estimated {estimate_ma:.1f} mA.")
    else:
        lines.append(f"verdict: the grid is undersized. {pad} carries {worst:.1f} mA against the {estimate_pad_ma:.1f} mA "
                     f"that the ring was sized for, and its rail's largest pad share is {100 * largest[4]:.0f}% against "
                     f"the assumed {100 * settings['PAD_SHARE']:.0f}%.")
    lines.append(f"The {settings['RING_WIDTH']:g} um ring would carry the worst pad's current at "
                 f"{worst / ring_limit:.2f} um. The estimate takes {settings['SUPPLY_LEAST_V']:g} V, the currents here "
                 f"are at the power check's corner.")
    return lines


def write_segments(path, items, pads, shapes, margin, titles):
    with open(path, "w") as stream:
        stream.writelines(f"title\t{title}\n" for title in titles)
        for net in ("VDD", "VSS"):
            ring = shapes.rings[net]
            stream.write("\t".join(["ring", net, *(f"{value:.3f}" for value in ring)]) + "\n")
            for pad, _, amperes in pads[net]:
                box = shapes.pad_box(pad)
                stream.write("\t".join(["pad", net, pad, *(f"{value:.3f}" for value in box), f"{margin * amperes:.3f}"]) + "\n")
        for item in items:
            if item.kind == "wire" and item.layer in PICTURE_LAYERS or item.kind == "pad":
                width = float(item.size.split()[0])
                stream.write("\t".join(["segment", item.net, item.kind, item.layer,
                                        *(f"{value:.3f}" for value in (*item.start, *item.end)),
                                        f"{width:.3f}", f"{item.ratio:.4f}"]) + "\n")


def main():
    global SHARED
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--shapes", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--segments", type=Path)
    parser.add_argument("--derate", type=float, default=0.7)
    parser.add_argument("--margin", type=float, default=1.25)
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()
    options.report.parent.mkdir(parents=True, exist_ok=True)

    try:
        limits = Limits(options.lef)
        power_mw, pad_mw, mode, corner, volts = workload_power(options.run)
        shapes = Shapes(options.shapes)
        SHARED = (options.run, shapes, limits, options.derate, options.margin)
        with multiprocessing.get_context("fork").Pool(2) as pool:
            results = dict(zip(("VDD", "VSS"), pool.map(judge_net, ("VDD", "VSS"))))
        items = results["VDD"][0] + results["VSS"][0]
        pads = {net: result[1] for net, result in results.items()}
        segments = {net: result[2] for net, result in results.items()}

        # the pads must account for the core's whole current, else the feed points were not found
        core_ma = (power_mw - pad_mw) / volts
        for net in ("VDD", "VSS"):
            total = sum(amperes for _, _, amperes in pads[net])
            if abs(total - core_ma) > PAD_SUM_TOLERANCE * core_ma:
                raise CannotRun(f"the {net} pads take in {total:.2f} mA, but the core's {power_mw - pad_mw:.1f} mW at "
                                f"{volts:g} V needs {core_ma:.2f} mA")
        sizing = sizing_lines(shapes, limits, pads, options.margin, options.derate)
    except (CannotRun, OSError) as error:
        print(f"em_supply: FAIL, cannot run: {error}")
        options.report.write_text(f"cannot run: {error}\n")
        return 1

    items.sort(key=lambda item: item.ratio, reverse=True)
    over = [item for item in items if item.ratio > 1.0]
    taken = {net: sum(amperes for _, _, amperes in pads[net]) for net in pads}
    lines = [f"sign-off run {options.run}, on the layout it exported there",
             f"workload power {power_mw:g} mW (mode {mode}, corner {corner}, {volts:g} V), of which the core takes "
             f"{power_mw - pad_mw:.1f} mW and the pads the rest; currents scaled by {options.margin:g}",
             f"limits: technology LEF DCCURRENTDENSITY AVERAGE times {options.derate:g}, cut layers per cut",
             *limits.lines(options.derate),
             f"solver segments: {segments['VDD']} on VDD and {segments['VSS']} on VSS, every one held by a layout shape",
             f"pads: {taken['VDD']:.2f} mA on VDD and {taken['VSS']:.2f} mA on VSS before scaling, against "
             f"{(power_mw - pad_mw) / volts:.2f} mA from the power (within {100 * PAD_SUM_TOLERANCE:g}%)",
             "",
             f"{'class':15} {'items':>8} {'worst ratio':>12} {'over':>5}"]
    for kind, name in CLASSES.items():
        some = [item for item in items if item.kind == kind]
        lines.append(f"{name:15} {len(some):8} {(some[0].ratio if some else 0.0):12.3f} {sum(item.ratio > 1.0 for item in some):5}")

    for kind, name in CLASSES.items():
        lines += ["", f"worst {name}s, one line for each shape"]
        lines += worst_lines([item for item in items if item.kind == kind], options.worst)

    lines += ["", f"supply pads at {options.margin:g} times peak, with the worst items within {BESIDE_UM:g} um of the pad cell",
              f"{'pad':11} {'side':5} {'mA':>6} {'share':>6} {'straps':>6}  {'ring segment':24} {'via':24} {'pad connection':24}"]
    ring_items = [item for item in items if item.ring and item.kind == "wire"]
    via_items = [item for item in items if item.kind == "via"]
    pad_items = [item for item in items if item.kind == "pad"]
    for net in ("VDD", "VSS"):
        for pad, _, amperes in sorted(pads[net], key=lambda entry: entry[0]):
            box = shapes.pad_box(pad)
            straps = len({item.shape for item in pad_items if item.edge and item.net == net and beside(item, box)})
            cells = []
            for group in (ring_items, via_items, pad_items):
                near = next((item for item in group if item.net == net and beside(item, box)), None)
                cells.append(f"{near.layer} {near.size} {near.ratio:.3f}" if near else "none")
            lines.append(f"{pad:11} {side(box, shapes.rings[net]):5} {options.margin * amperes:6.2f} "
                         f"{100 * amperes / taken[net]:5.1f}% {straps:6}  {cells[0]:24} {cells[1]:24} {cells[2]:24}")

    lines += ["", "grid sizing against the measured pad currents", *sizing]
    options.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))

    if options.segments:
        drawn = next(item for item in items if item.kind == "pad" or item.kind == "wire" and item.layer in PICTURE_LAYERS)
        worst = items[0]
        write_segments(options.segments, items, pads, shapes, options.margin, [
            f"supply EM at {options.margin:g} times {power_mw:g} mW ({mode}, {corner}), pad currents in mA at that power",
            f"{', '.join(PICTURE_LAYERS)} and pad connections drawn, worst {drawn.ratio:.3f} ({drawn.layer}); "
            f"worst of all {worst.ratio:.3f} ({worst.layer} {CLASSES[worst.kind]} at {worst.start[0]:.0f}, {worst.start[1]:.0f})"])

    worst = items[0]
    verdict = "FAIL" if over else "pass"
    print(f"em_supply: {verdict}, worst {worst.layer} {CLASSES[worst.kind]} of {worst.net} at {worst.start[0]:g},{worst.start[1]:g} um "
          f"carries {worst.current:.2f} mA at {options.margin:g}x peak against {worst.limit:.2f} mA "
          f"({100 * worst.ratio:.0f}% of the derated limit), {len(over)} of {len(items)} items over")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
