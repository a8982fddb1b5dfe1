# Base layer XOR of two revisions

import argparse
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SITE_UM = 0.48
BOX_LIMIT = 5


def tech_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("base_layers: PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech")


# Read the kit's layer table and routing stack
def kit_layers():
    """Return the layer table as {(layer, datatype): name} and the routing stack as a set of names."""
    table = {}
    for entry in ElementTree.parse(os.path.join(tech_dir(), "sg13g2.lyp")).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            table.setdefault((int(source.group(1)), int(source.group(2))), name)
    groups = {name.split(".")[0] for name in table.values()}

    # The router's map names the metals and vias from Metal1 up, besides a few markers
    stack = set()
    for line in open(os.path.join(tech_dir(), "sg13g2.map")):
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and fields[0] in groups:
            stack.add(fields[0])
    if "Metal1" not in stack or "Metal2" not in stack:
        sys.exit("base_layers: the kit's layer map has no Metal1 or Metal2")
    return table, stack


def classify(key, table, stack):
    """Return (kind, name) of a GDS layer: base, metal1, metal or unknown."""
    if key in table:
        name = table[key]
    else:
        numbers = {number for number, _ in table}
        owners = {table[other].split(".")[0] for other in table if other[0] == key[0]}
        if key[0] not in numbers or not owners <= stack:
            return "unknown", f"{key[0]}/{key[1]}"
        name = f"{owners.pop()}.{key[1]}"
    group = name.split(".")[0]
    if group == "Metal1":
        return "metal1", name
    if group in stack:
        return "metal", name
    return "base", name


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"base_layers: {path} has no cell {top}")
    return layout, cell


def used_layers(layout, cell):
    used = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def region(layout, cell, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


def um_box(box, dbu):
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"


def compare(first, second, threads):
    """Compare two (layout, cell) pairs and return the lists of differing and unknown layers."""
    (layout_a, cell_a), (layout_b, cell_b) = first, second
    if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
        print(f"BASE LAYERS FAIL: database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
        sys.exit(1)
    dbu = layout_a.dbu
    table, stack = kit_layers()
    used = used_layers(layout_a, cell_a) | used_layers(layout_b, cell_b)

    # Keep the hierarchy of both files in one deep shape store
    store = db.DeepShapeStore()
    store.threads = threads

    # Sort the used layers into their kinds
    kinds = {key: classify(key, table, stack) for key in sorted(used)}
    unknown = [(key, name) for key, (kind, name) in kinds.items() if kind == "unknown"]
    metal1 = [(key, name) for key, (kind, name) in kinds.items() if kind == "metal1"]
    upper = [name for kind, name in kinds.values() if kind == "metal"]
    base = [(key, name) for key, name in table.items() if classify(key, table, stack)[0] == "base"]
    print(f"{len(base)} base layers in the kit's table, {len(used)} layers with shapes")

    # XOR every base layer
    differ = []
    for key, name in base:
        start = time.time()
        region_a = region(layout_a, cell_a, key, store)
        region_b = region(layout_b, cell_b, key, store)
        xor = region_a ^ region_b
        count = xor.count()
        print(f"base   {name:<20} {key[0]:>3}/{key[1]:<3} A {region_a.count():>9} B {region_b.count():>9}"
              f"  XOR {count:>6}  {time.time() - start:6.1f} s")
        if count:
            boxes = [um_box(polygon.bbox(), dbu) for polygon in itertools.islice(xor.each(), BOX_LIMIT)]
            differ.append((name, key, count, boxes))

    # Report Metal1 without failing, because an ECO moves Via1 landing pads on cell pins
    for key, name in metal1:
        region_a = region(layout_a, cell_a, key, store)
        region_b = region(layout_b, cell_b, key, store)
        xor = region_a ^ region_b
        print(f"info   {name:<20} {key[0]:>3}/{key[1]:<3} A {region_a.count():>9} B {region_b.count():>9}"
              f"  XOR {xor.count():>6}  (not a base layer)")
    print(f"not compared, Via1 and above: {', '.join(upper) if upper else 'none'}")

    # Fail on layers that cannot be classified
    for key, name in unknown:
        print(f"UNKNOWN layer {name} holds shapes and is neither in the kit's table nor in the metal stack")
    return differ, unknown


def verdict(differ, unknown):
    if not differ and not unknown:
        print("BASE LAYERS PASS")
        return 0
    line = f"BASE LAYERS FAIL: {len(differ)} layers differ"
    if unknown:
        line += f", {len(unknown)} layers unclassified ({', '.join(name for _, name in unknown)})"
    print(line)
    for name, key, count, boxes in differ:
        print(f"  {name} {key[0]}/{key[1]}: {count} XOR polygons, first {' '.join(boxes)}")
    return 1


# Move one standard cell of the top by a site
def move_one_cell(layout, cell, table):
    gate = {name: key for key, name in table.items()}["GatPoly.drawing"]
    index = layout.find_layer(*gate)
    if index is None:
        return False

    # Take the first leaf cell with a gate. The kit's two-site filler holds one, so it can be taken too
    for instance in cell.each_inst():
        child = instance.cell
        if child.child_cells() or child.shapes(index).is_empty():
            continue
        before = instance.dcplx_trans.disp
        instance.transform(db.DTrans(SITE_UM, 0.0))
        print(f"moved {child.name} at ({before.x:.3f},{before.y:.3f}) um by {SITE_UM} um in x")
        return True
    return False


def self_test(path, top, threads):
    print(f"reading {path} twice")
    original = read(path, top)
    copy = read(path, top)
    table, _ = kit_layers()
    if not move_one_cell(*copy, table):
        print(f"SELF-TEST FAIL: {top} places no standard cell with a gate")
        return 1
    differ, unknown = compare(original, copy, threads)
    verdict(differ, unknown)
    if differ:
        print(f"SELF-TEST PASS: the check failed on the moved cell, layers {', '.join(name for name, *_ in differ)}")
        return 0
    print("SELF-TEST FAIL: the check found no base layer difference after moving a cell")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Compare the base layers of two GDS files by XOR.")
    parser.add_argument("first", help="GDS of revision A")
    parser.add_argument("second", nargs="?", help="GDS of revision B")
    parser.add_argument("--top", default="rpe_top", help="top cell (default rpe_top)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the deep shape store (default 4)")
    parser.add_argument("--self-test", action="store_true",
                        help="compare the first GDS with a copy in which one standard cell is moved by a site")
    args = parser.parse_args()
    start = time.time()

    if args.self_test:
        status = self_test(args.first, args.top, args.threads)
    else:
        if not args.second:
            parser.error("two GDS files are needed unless --self-test is given")
        print(f"reading {args.first}")
        first = read(args.first, args.top)
        print(f"reading {args.second}")
        second = read(args.second, args.top)
        status = verdict(*compare(first, second, args.threads))
    print(f"run time {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
