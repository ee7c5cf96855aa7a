# ==============================================================================
# spare_picture.py  die plan with the spare clusters marked
# ==============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spare_picture.py DEF PNG LEF...")
    def_path, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = lef_sizes(lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("plan")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    spares = layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

    clusters = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.split(";"):
        found = pattern.search(entry)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        x, y = float(x) / units, float(y) / units
        if master.startswith("sky130_sram"):
            width, height = sizes[master]
            top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            width, height = sizes[master]
            box = db.DBox(x, y, x + width, y + height)
            clusters[spare.group(1)] = clusters.get(spare.group(1), box) + box
    if not clusters:
        sys.exit(f"spare_picture: no spare cells in {def_path}")

    # Each cluster is drawn 12 um wider than its cells so that it shows at the
    # scale of the die.
    for box in clusters.values():
        top.shapes(spares).insert(box.enlarged(12.0, 12.0))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    for layer, colour, pattern_index in ((outline, 0x808080, 1), (macros, 0x4060a0, 0), (spares, 0xff2020, 0)):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern_index
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 800, int(800 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"spare_picture: {len(clusters)} clusters marked in {picture}")


if __name__ == "__main__":
    main()
