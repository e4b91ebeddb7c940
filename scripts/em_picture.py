import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

BANDS = [(0.0, 0x3b4cc0), (0.01, 0x5673e0), (0.02, 0x7a9df8), (0.05, 0x9ebeff), (0.1, 0xc0d4f5),
         (0.2, 0xdddcdc), (0.3, 0xf2cbb7), (0.5, 0xf49a7b), (0.7, 0xe36b53), (0.9, 0xc0282d), (1.0, 0xff00ff)]
LABEL_UM = 28.0
MINIMUM_UM = 3.0
WIDTH_PX = 2400


def band(ratio):
    return max(index for index, (low, _) in enumerate(BANDS) if ratio >= low)


def label(cell, layers, text, x, y, size=LABEL_UM, anchor="left"):
    region = db.TextGenerator.default_generator().text(text, 0.001, size)
    box = region.bbox()
    dx = {"left": 0, "right": -box.width(), "centre": -box.width() // 2}[anchor]
    region.move(db.Vector(int(x * 1000) + dx, int(y * 1000)))
    cell.shapes(layers[0]).insert(region.bbox().enlarged(int(size * 200), int(size * 200)))
    cell.shapes(layers[1]).insert(region)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True, type=Path)
    parser.add_argument("--png", required=True, type=Path)
    options = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("em_ratio")
    bands = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
    outline = layout.layer(100, 0)
    text = (layout.layer(101, 0), layout.layer(102, 0))

    # segments, rings and pads
    titles = []
    pads = []
    extent = db.DBox()
    count = 0
    try:
        with open(options.segments) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "title":
                    titles.append(fields[1])
                elif fields[0] == "ring":
                    extent += db.DBox(*map(float, fields[2:6]))
                elif fields[0] == "pad":
                    box = db.DBox(*map(float, fields[3:7]))
                    pads.append((fields[1], fields[2], box, float(fields[7])))
                    extent += box
                    top.shapes(outline).insert(box)
                elif fields[0] == "segment":
                    x0, y0, x1, y1, width, ratio = map(float, fields[4:10])
                    half = max(width, MINIMUM_UM) / 2
                    if abs(x1 - x0) >= abs(y1 - y0):
                        box = db.DBox(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        box = db.DBox(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    top.shapes(bands[band(ratio)]).insert(box)
                    extent += box
                    count += 1
                else:
                    raise ValueError(fields[0])
    except (OSError, ValueError, IndexError) as error:
        print(f"em_picture: FAIL, cannot read {options.segments}: {error}")
        return 1
    if not count or extent.empty():
        print(f"em_picture: FAIL, {options.segments} holds no segment")
        return 1

    # pad names and currents, on the core side of each pad and a row apart for the two nets
    for net, name, box, current in pads:
        words = f"{name} {current:.1f} mA"
        row = 0 if net == "VDD" else 1
        if box.bottom > extent.top - 400:
            label(top, text, words, box.center().x, box.bottom - (2.5 + 2 * row) * LABEL_UM, anchor="centre")
        elif box.top < extent.bottom + 400:
            label(top, text, words, box.center().x, box.top + (1.5 + 2 * row) * LABEL_UM, anchor="centre")
        elif box.center().x > extent.center().x:
            label(top, text, words, box.left - 60, box.center().y, anchor="right")
        else:
            label(top, text, words, box.right + 60, box.center().y)

    # title and legend
    for row, line in enumerate(titles):
        label(top, text, line, extent.left, extent.top + (1.2 + 1.6 * (len(titles) - 1 - row)) * LABEL_UM * 1.3)
    step = extent.width() / (len(BANDS) + 2)
    for index, (low, _) in enumerate(BANDS):
        x = extent.left + index * step
        y = extent.bottom - 5 * LABEL_UM
        top.shapes(bands[index]).insert(db.DBox(x, y, x + 0.8 * step, y + 1.5 * LABEL_UM))
        high = BANDS[index + 1][0] if index + 1 < len(BANDS) else None
        words = f"{low:g} to {high:g}" if high is not None else f"over {low:g}"
        label(top, text, words, x, y - 2.2 * LABEL_UM)
    label(top, text, "ratio of current to the derated limit", extent.left + len(BANDS) * step, extent.bottom - 4.6 * LABEL_UM)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (_, color) in enumerate(BANDS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for layer, fill, frame, dither in ((100, 0x000000, 0x606060, 1), (101, 0xffffff, 0xffffff, 0), (102, 0x000000, 0x000000, 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    frame = top.dbbox().enlarged(2 * LABEL_UM, 2 * LABEL_UM)
    view.zoom_box(frame)
    height = int(WIDTH_PX * frame.height() / frame.width())
    view.save_image(str(options.png), WIDTH_PX, height)
    print(f"em_picture: {count} segments drawn in {options.png}, {WIDTH_PX} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
