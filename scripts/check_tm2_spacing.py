import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--space", type=float, default=5.0)
    parser.add_argument("--width", type=float, default=5.0)
    parser.add_argument("--run", type=float, default=50.0)
    parser.add_argument("--worst", type=int, default=20)
    options = parser.parse_args()
    options.report.parent.mkdir(parents=True, exist_ok=True)

    def cannot_run(text):
        print(f"tm2_spacing: FAIL, cannot run: {text}")
        options.report.write_text(f"cannot run: {text}\n")
        return 1

    if not options.gds.exists():
        return cannot_run(f"{options.gds} is missing")
    layout = db.Layout()
    layout.read(str(options.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        return cannot_run(f"{options.gds} has {len(tops)} top cells")
    top = tops[0]
    number, datatype = map(int, options.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        return cannot_run(f"{options.gds} has no layer {options.layer}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        return cannot_run(f"layer {options.layer} of {top.name} is empty")

    def dbu(um):
        return int(round(um / layout.dbu))

    # the wide parts are what survives an opening by half the width, so exactly 5 um does not count
    half = dbu(options.width / 2)
    wide = metal.sized(-half).sized(half) & metal
    near_wide = wide.sized(1)

    # pairs of facing edges that run side by side for longer than the limit, searched up to twice
    # the space so that a passing layout still shows its closest pair
    pairs = metal.space_check(dbu(2 * options.space), False, db.Region.Projection, None, dbu(options.run) + 1)
    found = []
    for pair in pairs.each():
        beside = max(db.Edges([edge]).inside_part(near_wide).length() for edge in (pair.first, pair.second))
        if beside <= dbu(options.run):
            continue
        box = pair.bbox()
        found.append((pair.distance() * layout.dbu, beside * layout.dbu, box.center().x * layout.dbu, box.center().y * layout.dbu))
    found.sort()
    over = [entry for entry in found if entry[0] < options.space - layout.dbu / 2]

    lines = [f"{top.name} layer {options.layer}: {metal.count()} shapes, {wide.count()} wider than {options.width:g} um",
             f"rule: {options.space:g} um beside a part wider than {options.width:g} um over more than {options.run:g} um",
             f"{len(over)} pairs closer than {options.space:g} um, {len(found)} closer than {2 * options.space:g} um", "",
             f"{'space um':>9} {'run um':>9} {'x um':>10} {'y um':>10}"]
    lines += [f"{space:9.3f} {run:9.1f} {x:10.2f} {y:10.2f}" for space, run, x, y in found[:options.worst]]
    options.report.write_text("\n".join(lines) + "\n")

    closest = f"closest {found[0][0]:.3f} um at {found[0][2]:.1f},{found[0][3]:.1f} um over {found[0][1]:.0f} um" if found \
        else f"no such pair within {2 * options.space:g} um"
    print(f"tm2_spacing: {'FAIL' if over else 'pass'}, {len(over)} wide TopMetal2 runs closer than {options.space:g} um "
          f"(limit {options.space:g} um where one side is wider than {options.width:g} um over {options.run:g} um), {closest}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
