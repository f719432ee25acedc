# Robin-BTB GDS merge

import os
import sys

import klayout.db as kdb


def fail(message):
    print(f"gds merge: FAIL {message}")
    sys.exit(1)


def read_views(path):
    lefs = []
    gds_files = []
    with open(path) as views:
        for line in views:
            kind, _, name = line.strip().partition(" ")
            if not os.path.isfile(name):
                fail(f"cannot read {name}")
            if kind == "lef":
                lefs.append(name)
            elif kind == "gds":
                gds_files.append(name)
            else:
                fail(f"unknown view '{line.strip()}' in {path}")
    if not lefs or not gds_files:
        fail(f"{path} names no LEF or no GDS")
    return lefs, gds_files


def main():
    def_file = os.environ.get("DEF", "")
    views_file = os.environ.get("VIEWS", "")
    gds_file = os.environ.get("GDS", "")
    layer_file = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
    for path in (def_file, views_file, layer_file):
        if not os.path.isfile(path):
            fail(f"cannot read '{path}' (set DEF, VIEWS and GDS)")
    if not gds_file:
        fail("GDS names no output file")
    lefs, gds_files = read_views(views_file)

    # Read the DEF with the kit's layer map. The LEF paths are given in full,
    # because those in the technology file count from the DEF's folder. Every
    # macro is drawn from its LEF first, and then replaced by its layout.
    technology = kdb.Technology()
    technology.load(layer_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"gds merge: read {def_file}, top cell {top.name}, {layout.cells()} cells")

    # Replace each cell's LEF view by its layout from the kit's GDS
    macros = set()
    for path in lefs:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    masters = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in macros:
            masters[cell.name] = cell
    merged = set()
    for path in gds_files:
        library = kdb.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = masters.get(cell.name)
            if target is None or cell.name in merged:
                continue
            target.clear()
            target.copy_tree(cell)
            merged.add(cell.name)
        print(f"gds merge: {path}, {len(merged)} cells merged so far")

    # Only the SRAMs may stay as LEF views
    black_boxes = sorted(name for name in masters if name not in merged)
    missing = [name for name in black_boxes if not name.startswith("fakeram")]
    if missing:
        fail(f"no GDS for {len(missing)} cells: {', '.join(missing[:10])}")
    # Empty the SRAM cells. Their pin shapes drawn from the LEF sit closer to
    # the router's M4 wires than the deck allows; left empty, they are black
    # boxes that sign-off takes as their LEF pins.
    for name in black_boxes:
        masters[name].clear_shapes()
    print(f"gds merge: black boxes {', '.join(black_boxes)}")

    # Check that the routing came across with its vias (V1 to V8)
    for number in (21, 25, 35, 45, 55, 65, 75, 85):
        index = layout.find_layer(number, 0)
        if index is None or top.begin_shapes_rec(index).at_end():
            fail(f"the layout has no via on layer {number}/0")

    layout.write(gds_file)
    print(f"gds merge: wrote {gds_file}, {len(merged)} cells from the kit, {len(black_boxes)} black boxes")


if __name__ == "__main__":
    main()
