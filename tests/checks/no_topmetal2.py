#!/usr/bin/env python3
import json
import os
import re
import sys

NAME = "no_topmetal2"


def fail(reason):
    print(f"CHECK FAIL {NAME}: {reason}")
    sys.exit(1)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    with open(path) as file:
        return file.read()


def layer_numbers(map_text, name):
    numbers = {int(fields[2]) for fields in (line.split() for line in map_text.splitlines())
               if len(fields) >= 4 and fields[0] == name}
    if len(numbers) != 1:
        fail(f"layer map gives {name} as {sorted(numbers) or 'nothing'}")
    return numbers.pop()


def main():
    if len(sys.argv) != 2:
        fail("usage: no_topmetal2.py GDS")
    gds = sys.argv[1]
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"klayout.db is not available to {sys.executable}: {error}")

    # KIT LAYERS
    map_text = read_text(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map"), "layer map")
    topmetal2 = layer_numbers(map_text, "TopMetal2")
    topvia2 = layer_numbers(map_text, "TopVia2")
    print(f"layer map: TopMetal2 {topmetal2}, TopVia2 {topvia2}")

    # TM2.bR INPUT
    # The rule is read from the kit's deck, so that a change of its input
    # layer or values shows here.
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    layers_text = read_text(os.path.join(decks, "layers_def.drc"), "DRC layer definitions")
    rule_text = read_text(os.path.join(decks, "beol/5_25_topmetal2.drc"), "TopMetal2 rule deck")
    values = json.loads(read_text(os.path.join(decks, "sg13g2_tech_default.json"), "DRC rule values"))
    drawing = re.search(r"^topmetal2_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", layers_text, re.M)
    inductor = re.search(r"^ind_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", layers_text, re.M)
    source = re.search(r"tm2_br_l1\s*=\s*(\w+)\.not\((\w+)\)", rule_text)
    if not drawing or not inductor or not source or "TM2.bR" not in rule_text:
        fail("TM2.bR or its layers are not found in the kit's deck")
    if source.groups() != ("topmetal2_drw", "ind_drw") or int(drawing.group(1)) != topmetal2:
        fail(f"TM2.bR reads {source.group(1)} on {drawing.group(1)}/{drawing.group(2)}, not TopMetal2")
    rules = values.get("drc_rules", values)
    try:
        space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    except (KeyError, TypeError, ValueError):
        fail("TM2.bR values are missing from the kit's rule file")
    print(f"TM2.bR: space {space} um where a line is over {width} um wide and runs over {run} um, "
          f"on {drawing.group(1)}/{drawing.group(2)} not {inductor.group(1)}/{inductor.group(2)}")

    # LAYOUT
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{gds} has no top cell")
    print(f"{gds}: {layout.cells()} cells, top {', '.join(cell.name for cell in tops)}")

    # SHAPES BY LAYER
    # Every top cell is walked through all its instances, which counts each
    # placed shape as flattening would. Cells that no top reaches are
    # counted on their own.
    reached = set()
    for top in tops:
        reached.add(top.cell_index())
        reached.update(top.called_cells())
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in (topmetal2, topvia2):
            continue
        placed = 0
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                placed += 1
                shapes.next()
        loose = sum(layout.cell(cell).shapes(index).size() for cell in range(layout.cells())
                    if layout.is_valid_cell_index(cell) and cell not in reached)
        found[(info.layer, info.datatype)] = placed + loose
    for number in (topmetal2, topvia2):
        keys = sorted(key for key in found if key[0] == number) or [(number, 0)]
        for key in keys:
            print(f"{key[0]}/{key[1]}: {found.get(key, 0)} shapes")

    # TM2.bR ON THE FLAT LAYOUT
    dbu = layout.dbu
    lines = db.Region()
    blocked = db.Region()
    for top in tops:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == (int(drawing.group(1)), int(drawing.group(2))):
                lines.insert(top.begin_shapes_rec(index))
            if (info.layer, info.datatype) == (int(inductor.group(1)), int(inductor.group(2))):
                blocked.insert(top.begin_shapes_rec(index))
    half = round(width / 2 / dbu)
    wide = (lines - blocked).sized(-half).sized(half)
    markers = lines.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                     round(run / dbu) + 1, None)
    print(f"TM2.bR: {lines.count()} TopMetal2 polygons, {markers.count()} markers")

    # VERDICT
    total = sum(found.values())
    if total:
        layers = ", ".join(f"{layer}/{datatype} {count}" for (layer, datatype), count in sorted(found.items())
                           if count)
        fail(f"{total} shapes on TopMetal2 or TopVia2 ({layers})")
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    main()
