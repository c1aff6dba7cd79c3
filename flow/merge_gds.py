import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


# DEF orientation as KLayout's rotation in quarter turns and mirror at the x axis.
ORIENTATIONS = {"N": (0, False), "S": (2, False), "FS": (0, True), "FN": (2, True)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def def_blocks(path, blocks):
    # Components of the named macros, in microns.
    units = 1000.0
    placements = []
    pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
                continue
            match = pattern.match(line)
            if match and match.group(2) in blocks:
                name, macro, x, y, orientation = match.groups()
                placements.append((name, macro, int(x) / units, int(y) / units, orientation))
    return placements


def copy_cell(target_layout, target, source_layout, source, pending):
    # Shapes layer by layer, then the instances, whose cells are made where the target lacks them.
    for index in source_layout.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(target_layout.layer(source_layout.get_info(index))).insert(shapes)
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        if target_layout.has_cell(child.name):
            child_index = target_layout.cell_by_name(child.name)
        else:
            child_index = target_layout.add_cell(child.name)
            pending.add(child.name)
        array = instance.cell_inst.dup()
        array.cell_index = child_index
        target.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--empty", default="^$", help="cells that may stay without a layout")
    parser.add_argument("--block", action="append", default=[], help="a hardened block placed in the DEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF WITH ITS LEF VIEWS
    # The LEF list is given in full, because the technology file's own list counts from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # LAYOUTS OF THE CELLS
    # Each LEF view is emptied and filled from the first GDS file that holds the cell.
    macros = lef_macros(args.lef)
    pending = {cell.name for cell in layout.each_cell() if cell.name in macros and cell.cell_index() != top.cell_index()}
    for name in pending:
        layout.cell(name).clear()
    for path in args.gds:
        source_layout = db.Layout()
        source_layout.read(path)
        if abs(source_layout.dbu - layout.dbu) > 1e-9:
            print(f"{path}: database unit {source_layout.dbu} differs from {layout.dbu}", file=sys.stderr)
            return 1
        for source in source_layout.each_cell_top_down():
            source = source_layout.cell(source)
            if source.name in pending:
                copy_cell(layout, layout.cell(source.name), source_layout, source, pending)
                pending.discard(source.name)
        print(f"{path}: {len(pending)} cells still without a layout")

    # HARDENED BLOCKS
    # The DEF reader places a block by its LEF view where it finds one, and where it does not (a
    # relative LEF path counts from the DEF's folder) it puts an FS block with its origin at the DEF
    # location. Each block instance is therefore placed again from the DEF's own location and
    # orientation, with the block's size from its LEF.
    sizes = lef_sizes(args.lef)
    placements = def_blocks(args.def_file, args.block)
    found = 0
    for instance in list(top.each_inst()):
        if layout.cell(instance.cell_index).name in args.block:
            instance.delete()
            found += 1
    if found != len(placements):
        print(f"{found} block instances in the layout, {len(placements)} in the DEF's components", file=sys.stderr)
        return 1
    for name, macro, x, y, orientation in placements:
        if macro not in sizes:
            print(f"{name}: no SIZE for {macro} in the LEF files", file=sys.stderr)
            return 1
        if orientation not in ORIENTATIONS:
            print(f"{name}: orientation {orientation} not handled", file=sys.stderr)
            return 1
        width, height = sizes[macro]
        rotation, mirror = ORIENTATIONS[orientation]
        turn = db.DTrans(rotation, mirror, 0, 0)
        corner = (turn * db.DBox(0, 0, width, height)).p1
        trans = db.DTrans(rotation, mirror, x - corner.x, y - corner.y)
        top.insert(db.DCellInstArray(layout.cell_by_name(macro), trans))
        print(f"placed {name} ({macro}) at {x:g} {y:g} {orientation}")

    allowed = re.compile(args.empty)
    missing = sorted(name for name in pending if not allowed.search(name))
    if missing:
        print("no layout for: " + " ".join(missing), file=sys.stderr)
        return 1
    for name in sorted(pending):
        print(f"left empty: {name}")

    # No timestamps, so that a rebuild of the same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"wrote {args.output} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
