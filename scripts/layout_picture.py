"""Draws a placed or routed itp database as a PNG, from its DEF and the platform LEFs."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DESIGN.def OUT.png")
    def_file, png_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_128x64.lef",
    )]
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit(f"missing LEF {lef}")

    # LEF AND DEF
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()

    # LAYERS
    # Cell and macro outlines, macro pins on M4 and the M9 supply pins. Rails
    # and lower straps would cover the cells.
    shown = {"OUTLINE": "#2e7d32", "M4": "#1565c0", "M9.PIN": "#ef6c00"}
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        layer_name = node.source_name if node.has_source_name() else node.name
        node.visible = layer_name in shown
        if node.visible:
            node.fill_color = int(shown[layer_name][1:], 16)
            node.frame_color = int(shown[layer_name][1:], 16)
            node.dither_pattern = {"OUTLINE": 1, "M4": 2, "M9.PIN": 1}[layer_name]
        iterator.next()
    view.zoom_fit()
    view.save_image(png_file, 900, 620)
    if not os.path.exists(png_file) or os.path.getsize(png_file) == 0:
        sys.exit(f"no picture written to {png_file}")

if __name__ == "__main__":
    main()
