import os
import sys

import klayout.lay as lay

WIDTH = 1600

# the fill hides everything else at this scale, so its datatype is left out
HIDDEN_DATATYPES = {22}


def main(gds, png):
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    view.max_hier()
    for layer in view.each_layer():
        if layer.source_datatype in HIDDEN_DATATYPES:
            layer.visible = False
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    box = view.cellview(0).cell.dbbox()
    view.save_image_with_options(png, WIDTH, round(WIDTH * box.height() / box.width()), 0, 0, 0, box, False)


if __name__ == "__main__":
    main(*sys.argv[1:3])
