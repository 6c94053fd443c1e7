"""Final layout stream: the routed DEF with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


# DEF orientation as rotation in degrees after a mirror about the x axis
ORIENTS = {"N": (0, False), "S": (180, False), "FN": (180, True), "FS": (0, True)}


def block_sizes(lefs):
    """Size of each macro of class BLOCK."""
    sizes = {}
    for name in lefs:
        text = open(name).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"CLASS\s+BLOCK", body) and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def block_places(def_file, sizes):
    """Master, lower left corner in um and orientation of every placed block in the DEF."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        name, master, x, y, orient = match.groups()
        if master in sizes:
            places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells or blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Read the DEF with the LEF views, whose paths the technology file would count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.instance_property_name = "def_instance"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: {args.def_file} holds no cell {args.top}")
    print(f"merge: read {args.def_file}")

    # Place the blocks again from the DEF
    # The reader puts a flipped block's origin at the DEF location instead of shifting it by the block's size.
    sizes = block_sizes(args.lef)
    places = block_places(args.def_file, sizes)
    placed = 0
    for instance in top.each_inst():
        name = instance.property("def_instance")
        if name not in places:
            continue
        master, x, y, orient = places.pop(name)
        if instance.cell.name != master:
            sys.exit(f"merge: {name} is {instance.cell.name} in the layout and {master} in the DEF")
        width, height = sizes[master]
        if orient not in ORIENTS:
            sys.exit(f"merge: {name} has orientation {orient}, which blocks may not take")
        turn = db.DCplxTrans(1.0, *ORIENTS[orient], db.DVector())
        box = db.DBox(0, 0, width, height).transformed(turn)
        shift = db.DVector(x - box.left, y - box.bottom)
        instance.dcplx_trans = db.DCplxTrans(shift) * turn
        placed += 1
    if places:
        sys.exit(f"merge: {len(places)} blocks of the DEF not found in the layout, first {next(iter(places))}")
    print(f"merge: placed {placed} blocks from the DEF")

    # Empty every cell but the vias, which the DEF defines, so that the cells' own layouts take their place
    # A block's layout holds the kit's cells too, so a cell read again replaces the one before rather than doubling it.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name in args.gds:
        layout.read(name, cell_options)
        print(f"merge: read {name}")

    # Keep the design's own tree and check that every cell in it has a layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge: {len(missing)} cells have no layout, first {missing[0]}")

    merged.write(args.out)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
