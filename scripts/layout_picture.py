"""Draws a routed itp database as a PNG, from its DEF and the platform LEFs, without fill."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FILL_PREFIXES = ("FILLER", "DECAP")
SUPPLY_NETS = {"VDD", "VSS"}


def clock_nets(def_file):
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"no NETS section in {def_file}")
    names = set()
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match and "+ USE CLOCK" in statement:
            names.add(match.group(1).replace("\\", ""))
    if not names:
        sys.exit(f"no clock net in {def_file}")
    return names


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
    config.net_property_name = "net"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # FILL
    fill = [instance for instance in top.each_inst() if instance.cell.name.startswith(FILL_PREFIXES)]
    if not fill:
        sys.exit(f"no filler cells in {def_file}")
    for instance in fill:
        instance.delete()

    # CLOCK WIRING
    # Shapes of clock nets move to a layer of their own, so that the tree
    # shows above the signal wiring. The supply straps are left out, since
    # they would cover everything.
    clocks = clock_nets(def_file)
    clock_layer = layout.layer(db.LayerInfo(1000, 0, "CLOCK"))
    moved = 0
    for name in ROUTING_LAYERS:
        index = layout.find_layer(name)
        if index is None:
            sys.exit(f"no layer {name} in {def_file}")
        shapes = top.shapes(index)
        for shape in list(shapes.each()):
            net = shape.property("net")
            if net in clocks:
                top.shapes(clock_layer).insert(shape)
                shapes.erase(shape)
                moved += 1
            elif net in SUPPLY_NETS:
                shapes.erase(shape)
    if not moved:
        sys.exit("no clock wiring found")

    # LAYERS
    # Cell and macro outlines, macro pins on M4, signal wiring and the clock
    # tree. Rails and straps would cover the cells.
    shown = {"OUTLINE": ("#2e7d32", 1), "M4.PIN": ("#1565c0", 2), "CLOCK": ("#d32f2f", 0)}
    for name in ROUTING_LAYERS:
        shown[name] = ("#cfd8dc", 1)
    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        layer_name = node.source_name if node.has_source_name() else node.name
        node.visible = layer_name in shown
        if node.visible:
            color, pattern = shown[layer_name]
            node.fill_color = int(color[1:], 16)
            node.frame_color = int(color[1:], 16)
            node.dither_pattern = pattern
        iterator.next()
    view.zoom_fit()
    view.save_image(png_file, 900, 620)
    if not os.path.exists(png_file) or os.path.getsize(png_file) == 0:
        sys.exit(f"no picture written to {png_file}")


if __name__ == "__main__":
    main()
