import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

LABEL = 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
BOUNDARY = (189, 0)


def flow_setting(*names):
    script = "source flow/settings.tcl\n" + "".join(f"puts [set {name}]\n" for name in names)
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return [line.split() for line in lines]


def kit_views(macros):
    kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    views = [kit / "sg13g2_stdcell/gds/sg13g2_stdcell.gds", kit / "sg13g2_io/gds/sg13g2_io.gds"]
    views += [kit / f"sg13g2_sram/gds/{name}.gds" for name in macros]
    # the kit ships its bond pad as a generator only, so take the copy that goes with the platform's LEF
    views.append(platform / "gds/bondpad_70x70.gds")
    return views


def via_references(def_text):
    # any word after a point that is no keyword names a via, whether or not a LEF defines it
    counts = {}
    for section in ("NETS", "SPECIALNETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.S | re.M)
        words = re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", body[1]) if body else []
        counts[section] = sum(1 for word in words if word not in ("NEW", "RECT", "MASK", "VIRTUAL"))
    return counts


def main(def_path, gds_path):
    (tech_lef,), (cell_lef,), extra_lefs, macros = flow_setting("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MACRO_CELLS")
    lefs = [str(Path(path).resolve()) for path in [tech_lef, cell_lef, *extra_lefs]]
    platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # read the DEF with absolute LEF paths, so the vias are found wherever the DEF lies
    technology = db.Technology()
    technology.load(str(platform / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = str(platform / "sg13g2.map")
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # kit layouts into the empty macro cells
    libraries = []
    for path in kit_views(macros):
        library = db.Layout()
        library.read(str(path))
        libraries.append(library)
    missing = []
    for cell in [cell for cell in layout.each_cell() if cell.is_ghost_cell()]:
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        if source is None:
            missing.append(cell.name)
            continue
        cell.ghost_cell = False
        cell.copy_tree(source)
    if missing:
        sys.exit(f"no kit layout for {', '.join(sorted(missing))}")

    # only numbered layers go to the mask
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            layout.delete_layer(index)

    # signal and supply vias must all arrive
    text = Path(def_path).read_text()
    via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    wanted = via_references(text)
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index in via_cells)
    print(f"vias: {wanted['NETS']} on signal nets and {wanted['SPECIALNETS']} on supply nets in the DEF, {placed} in the GDS")
    if placed < sum(wanted.values()):
        sys.exit("vias were lost in the stream")

    # every port labelled where DRC and LVS read the labels
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    ports = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) \+ NET", pins, re.M)}
    labelled = set()
    for number in METALS.values():
        index = layout.find_layer(number, LABEL)
        if index is not None:
            labelled |= {text.string for text in db.Texts(top.shapes(index)).each()}
    print(f"ports: {len(ports)} in the DEF, {len(ports & labelled)} labelled in the GDS")
    if ports - labelled:
        sys.exit(f"ports without a label: {' '.join(sorted(ports - labelled)[:10])}")

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    scale = layout.dbu * float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    boundary = layout.layer(*BOUNDARY)
    top.shapes(boundary).clear()
    top.shapes(boundary).insert(db.Box(*(round(int(value) / scale) for value in die.groups())))

    layout.write(gds_path)


if __name__ == "__main__":
    main(*sys.argv[1:3])
