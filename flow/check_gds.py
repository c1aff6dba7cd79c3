import argparse
import re
import sys

import klayout.db as db

# DEF orientations that the partitions take, as KLayout's rotation and mirror codes
ORIENTATIONS = {"N": db.Trans.R0.rot, "S": db.Trans.R180.rot, "FN": db.Trans.M90.rot, "FS": db.Trans.M0.rot}


def def_placements(path, masters):
    # The DEF's units and the placed instances of the named masters.
    units = None
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    with open(path) as design:
        for line in design:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orientation = match.groups()
                    found.append((name, master, int(x), int(y), orientation))
    return units, found


def lef_size(path, name):
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return (float(match.group(1)), float(match.group(2))) if match else None


def cell_summary(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return cell.bbox(), cell.child_instances(), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the top's merged GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a partition and its own GDS")
    parser.add_argument("--lef", action="append", default=[], metavar="NAME=LEF", help="a partition's abstract")
    args = parser.parse_args()
    blocks = dict(entry.split("=", 1) for entry in args.block)
    lefs = dict(entry.split("=", 1) for entry in args.lef)
    failures = []

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    units, placements = def_placements(args.def_file, set(blocks))
    print(f"{args.gds}: top cells {' '.join(cell.name for cell in tops)}, {layout.cells()} cells")
    if len(tops) != 1:
        failures.append(f"{len(tops)} top cells")
    top = tops[0]
    scale = round(1.0 / layout.dbu) / units

    # PLACEMENT OF EACH PARTITION
    # Every instance in the DEF has one in the GDS, with its lower left corner and orientation.
    instances = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in blocks:
            instances.setdefault(name, []).append(instance)
    for name, master, x, y, orientation in placements:
        corner = db.Point(round(x * scale), round(y * scale))
        if orientation not in ORIENTATIONS:
            failures.append(f"{name}: orientation {orientation} is not checked")
            continue
        matches = [instance for instance in instances.get(master, [])
                   if instance.bbox().p1 == corner and instance.trans.rot == ORIENTATIONS[orientation]]
        if len(matches) != 1:
            failures.append(f"{name} ({master} at {x} {y} {orientation}) has {len(matches)} copies in the GDS")
        else:
            print(f"{name}: {master} at {corner} {orientation}")
    for name in blocks:
        expected = sum(1 for placement in placements if placement[1] == name)
        if expected == 0 or len(instances.get(name, [])) != expected:
            failures.append(f"{name}: {len(instances.get(name, []))} instances in the GDS, {expected} in the DEF")

    # CONTENT OF EACH PARTITION
    # Each cell below a partition matches the partition's own GDS in outline, instances and shapes per layer,
    # so a cell of the same name from another level can't have taken its place.
    for name, path in blocks.items():
        if not layout.has_cell(name):
            failures.append(f"{name}: no cell in the GDS")
            continue
        own = db.Layout()
        own.read(path)
        if not own.has_cell(name):
            failures.append(f"{path}: no cell {name}")
            continue
        cell = layout.cell(name)
        if cell.child_instances() == 0:
            failures.append(f"{name}: empty cell")
        checked = 0
        differing = []
        own_cell = own.cell(name)
        for index in [own_cell.cell_index()] + list(own_cell.each_child_cell()):
            own_child = own.cell(index)
            if not layout.has_cell(own_child.name):
                differing.append(f"{own_child.name} missing")
                continue
            merged_child = layout.cell(own_child.name)
            if cell_summary(layout, merged_child) != cell_summary(own, own_child):
                differing.append(own_child.name)
            checked += 1
        for index in cell.each_child_cell():
            if not own.has_cell(layout.cell(index).name):
                differing.append(f"{layout.cell(index).name} not in {path}")
        if differing:
            failures.append(f"{name}: {len(differing)} cells differ from {path}: {' '.join(differing[:10])}")
        print(f"{name}: {cell.child_instances()} instances, {checked} cells as in {path}")
        if name in lefs:
            size = lef_size(lefs[name], name)
            box = cell.dbbox()
            if size is None or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
                failures.append(f"{name}: outline {box.width():.3f} x {box.height():.3f} um, LEF size {size}")
            else:
                print(f"{name}: outline {box.width():.3f} x {box.height():.3f} um as in its LEF")

    for failure in failures:
        print(f"GDS CHECK FAIL {failure}")
    if failures:
        return 1
    print(f"GDS CHECK PASS {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
