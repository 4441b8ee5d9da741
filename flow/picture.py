#!/usr/bin/env python3
"""Draw a small PNG of a layout database.

Run as a script, it writes a DEF of the database with OpenROAD and hands it
to KLayout, which runs this same file again with the variables given by -rd.
"""

import argparse
import os
import subprocess
import sys
import tempfile

try:
    import pya
except ImportError:
    pya = None

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")

# Layers drawn, as GDS layer/datatype with hierarchy levels, colour and
# dither pattern (0 solid, 1 outline only). Later entries are drawn over
# earlier ones. Clock cells and wires are copied to 1000/0 before drawing.
SIGNAL_LAYERS = ["10/0", "30/0", "50/0", "67/0"]
CLOCK_LAYER = "1000/0"
MARK_COLOURS = [0x1030d0, 0xd07000, 0x008040, 0x9000b0, 0xc00060, 0x007090, 0x707000, 0x5060ff, 0x00b0b0]
LAYERS = [
    ("189/4 #1..", 0xb8c4e0, 0),    # standard cells and SRAMs
    ("50/4", 0x909090, 0),          # SRAM obstructions on Metal4
    ("10/0 #0", 0x9fd8d8, 0),       # Metal2
    ("30/0 #0", 0xa8e0a8, 0),       # Metal3
    ("50/0 #0", 0xf0d090, 0),       # Metal4
    ("67/0 #0", 0xe0a8e0, 0),       # Metal5
    ("189/4 #0", 0x000000, 1),      # die outline
    (CLOCK_LAYER, 0xd00000, 0),     # clock cells and wires
]


def mark_layer(index):
    return f"{1001 + index}/0"


def write_def(database, folder, marks):
    """Write the DEF of an OpenROAD database, the names of its clock nets and
    the cells whose names, without escapes, match each pattern of marks."""
    script = os.path.join(folder, "write_def.tcl")
    layout = os.path.join(folder, "layout.def")
    clocks = os.path.join(folder, "clock_nets.txt")
    with open(script, "w") as file:
        file.write(f"""read_db {{{os.path.abspath(database)}}}
write_def {{{layout}}}
set file [open {{{clocks}}} w]
foreach net [[ord::get_db_block] getNets] {{
    if {{[$net getSigType] ne "CLOCK"}} continue
    puts $file "net [$net getName]"
    foreach iterm [$net getITerms] {{
        if {{[$iterm isOutputSignal]}} {{
            puts $file "cell [[$iterm getInst] getName]"
        }}
    }}
}}
foreach inst [[ord::get_db_block] getInsts] {{
    set name [string map [list \\\\ {{}}] [$inst getName]]
    foreach {{index patterns}} {{{" ".join(f"{index} {{{pattern}}}" for index, pattern in enumerate(marks))}}} {{
        foreach pattern [split $patterns ,] {{
            if {{[string match $pattern $name]}} {{
                puts $file "mark$index $name"
            }}
        }}
    }}
}}
close $file
""")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)
    return layout, clocks


def copy_clock_wires(layout, clocks):
    """Copy the wires of the clock nets, and the cells that drive them, onto
    the clock layer. Cells are grown by 2 um so that they show at this scale."""
    names = {"net": set(), "cell": set()}
    if clocks:
        with open(clocks) as file:
            for line in file:
                kind, name = line.split(maxsplit=1)
                names.setdefault(kind, set()).add(name.strip().replace("\\", ""))
    top = layout.top_cell()
    target = layout.layer(pya.LayerInfo.from_string(CLOCK_LAYER))
    for source in SIGNAL_LAYERS:
        index = layout.find_layer(pya.LayerInfo.from_string(source))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.prop_id and str(shape.property(1)).replace("\\", "") in names["net"]:
                top.shapes(target).insert(shape.polygon)
    marked = [layout.layer(pya.LayerInfo.from_string(mark_layer(index))) for index in range(len(MARK_COLOURS))]
    grow = round(2.0 / layout.dbu)
    for instance in top.each_inst():
        name = str(instance.property(1)).replace("\\", "") if instance.prop_id else ""
        if name in names["cell"]:
            top.shapes(target).insert(instance.bbox().enlarged(grow, grow))
        for index, layer in enumerate(marked):
            if name in names.get(f"mark{index}", ()):
                top.shapes(layer).insert(instance.bbox())


def render(layout, clocks, picture, width, window):
    """KLayout side: load the DEF with the cells' LEFs and save the view."""
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM_DIR, "sg13g2.map")
    config.lef_files = [os.path.join(PLATFORM_DIR, "lef", "sg13g2_tech.lef"),
                        os.path.join(PLATFORM_DIR, "lef", "sg13g2_stdcell.lef"), SRAM_LEF]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "189/4"
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_pin_names = False
    config.produce_net_names = True
    config.net_property_name = 1
    config.produce_inst_names = True
    config.inst_property_name = 1

    view = pya.LayoutView()
    view.load_layout(layout, options, "", True)
    copy_clock_wires(view.cellview(0).layout(), clocks)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    marks = [(mark_layer(index), colour, 0) for index, colour in enumerate(MARK_COLOURS)]
    for source, colour, dither in LAYERS + marks:
        properties = pya.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = view.cellview(0).cell.dbbox()
    if window:
        box = pya.DBox(*[float(value) for value in window.split(",")])
    height = max(1, round(width * box.height() / box.width()))
    view.save_image_with_options(picture, width, height, 0, 2, 0, box, False)
    print(f"Wrote {picture}, {width} x {height} px")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="OpenROAD database (.odb) or DEF")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--width", type=int, default=1400, help="width in pixels")
    parser.add_argument("--window", default="", help="X0,Y0,X1,Y1 in um; the whole die by default")
    parser.add_argument("--mark", action="append", default=[],
                        help="cells whose names match one of these patterns, separated by commas, are drawn "
                        "in colour; repeat for more colours")
    arguments = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
    if len(arguments.mark) > len(MARK_COLOURS):
        sys.exit(f"at most {len(MARK_COLOURS)} --mark patterns")
    with tempfile.TemporaryDirectory() as folder:
        layout, clocks = arguments.database, ""
        if layout.endswith(".odb"):
            layout, clocks = write_def(layout, folder, arguments.mark)
        subprocess.run(["klayout", "-zz", "-r", os.path.abspath(__file__),
                        "-rd", f"layout={os.path.abspath(layout)}", "-rd", f"clocks={clocks}",
                        "-rd", f"picture={os.path.abspath(arguments.picture)}",
                        "-rd", f"width={arguments.width}", "-rd", f"window={arguments.window}"], check=True)
    if not os.path.exists(arguments.picture):
        sys.exit(f"KLayout wrote no picture to {arguments.picture}")


if "picture" in globals():
    render(globals()["layout"], globals()["clocks"], globals()["picture"], int(globals()["width"]),
           globals().get("window", ""))
elif __name__ == "__main__":
    main()
