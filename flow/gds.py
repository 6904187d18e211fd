import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF AND LEF
    # The LEF files are named here in full, because the technology file's own paths count from the DEF's
    # folder and vias are silently lost when they do not resolve. Every cell comes in as an empty ghost
    # cell, to be filled from the cell layouts.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # CELL LAYOUTS
    for path in args.gds:
        layout.read(path)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or
                   (cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0))
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = [name for name in empty if name in used and not (args.allow_empty and re.fullmatch(args.allow_empty, name))]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # PINS
    # Block pins are drawn on the pin datatype alone. They are copied to the drawing datatype of the same
    # layer, so that the metal reaches as far as the pin that a wire above may land on.
    entries = [line.split(":") for line in config.layer_map.to_string().splitlines() if ":" in line]
    numbers = {name.strip(): target.strip().split("/") for name, target in entries}
    copied = 0
    for name, (layer, datatype) in numbers.items():
        if not name.endswith(".PIN") or name[:-4] not in numbers:
            continue
        drawn_layer, drawn_datatype = numbers[name[:-4]]
        source = layout.find_layer(int(layer), int(datatype))
        if source is None or drawn_layer != layer:
            continue
        target = layout.layer(int(drawn_layer), int(drawn_datatype))
        shapes = top.shapes(source)
        for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
            top.shapes(target).insert(shape)
            copied += 1
    print(f"copied {copied} pin shapes to the drawing datatype")

    # The writer stamps the library and every cell with the time of writing, so the stream would differ
    # from run to run. Without the stamps the same DEF gives the same bytes, and a GDS can be named by its
    # checksum.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: {sum(1 for _ in layout.each_cell())} cells, {len(empty)} without layout")


if __name__ == "__main__":
    main()
