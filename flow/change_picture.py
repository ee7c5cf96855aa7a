# ==============================================================================
# change_picture.py  a metal change's spares and nets on the die plan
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


def change_names(path):
    cells, nets, new_nets = set(), set(), set()
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "net":
            nets.add(words[1])
            new_nets.add(words[1])
        elif words[0] in ("connect", "reset"):
            cells.add(words[1].rsplit("/", 1)[0])
            nets.add(words[2])
        elif words[0] == "disconnect":
            cells.add(words[1].rsplit("/", 1)[0])
    return cells, nets, new_nets


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: change_picture.py DEF CHANGES FULL_PNG ZOOM_PNG LEF...")
    def_path, changes, full_picture, zoom_picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    sizes = lef_sizes(lefs)
    cells, nets, new_nets = change_names(changes)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    net_text = text[text.index("\nNETS"):text.index("END NETS")]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("plan")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    clusters = layout.layer(3, 0)
    taken = layout.layer(4, 0)
    wires = layout.layer(5, 0)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

    centres = {}
    spare_boxes = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.split(";"):
        found = pattern.search(entry)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        x, y = float(x) / units, float(y) / units
        width, height = sizes.get(master, (0.0, 0.0))
        box = db.DBox(x, y, x + width, y + height)
        centres[name.replace("\\", "")] = box.center()
        if master.startswith("sky130_sram"):
            top.shapes(macros).insert(box)
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            spare_boxes[spare.group(1)] = spare_boxes.get(spare.group(1), box) + box

    for box in spare_boxes.values():
        top.shapes(clusters).insert(box.enlarged(12.0, 12.0))
    missing = sorted(cell for cell in cells if cell not in centres)
    if missing:
        sys.exit(f"change_picture: cells of {changes} not in {def_path}: {' '.join(missing)}")

    # Taken cells are drawn 4 um larger than their place. A new net is drawn
    # as a star from its driver, and a net of the base by the branch from its
    # nearest pin to each taken cell, where the router joins it.
    area = db.DBox()
    for cell in cells:
        box = db.DBox(centres[cell], centres[cell]).enlarged(4.0, 4.0)
        top.shapes(taken).insert(box)
        area += box
    drawn = 0
    for entry in net_text.split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found or found.group(1).replace("\\", "") not in nets:
            continue
        net = found.group(1).replace("\\", "")
        names = [name.replace("\\", "") for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                 if name != "PIN" and name.replace("\\", "") in centres]
        if net in new_nets:
            segments = [(centres[names[0]], centres[name]) for name in names[1:]]
        else:
            base = [centres[name] for name in names if name not in cells] or [centres[names[0]]]
            segments = []
            for name in names:
                if name in cells:
                    point = centres[name]
                    segments.append((min(base, key=lambda other: abs(other.x - point.x) + abs(other.y - point.y)), point))
        for start, end in segments:
            top.shapes(wires).insert(db.DPath([start, end], 2.0))
            area += db.DBox(start, end)
        drawn += 1
    if drawn != len(nets):
        sys.exit(f"change_picture: {drawn} of the {len(nets)} nets of {changes} found in {def_path}")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    for layer, colour, dither in ((outline, 0x808080, 1), (macros, 0x4060a0, 0), (clusters, 0xf0a0a0, 0),
                                  (wires, 0x10a010, 0), (taken, 0xff2020, 0)):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(full_picture, 800, int(800 * (die[3] - die[1]) / (die[2] - die[0])))
    area = area.enlarged(60.0, 60.0)
    view.zoom_box(area)
    view.save_image(zoom_picture, 800, int(800 * area.height() / area.width()))
    print(f"change_picture: {len(cells)} cells and {drawn} nets marked in {full_picture} and {zoom_picture}")


if __name__ == "__main__":
    main()
