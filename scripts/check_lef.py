"""Compare a LEF abstract with the GDS and the routed database of its block."""

import argparse
import os
import re
import sys
import traceback

import klayout.db as kdb
import odb


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_layer_map(path):
    with open(path) as stream:
        text = stream.read()
    layers = {}
    for body in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", body):
            layers[name] = (int(layer), int(datatype))
    if not layers:
        raise ValueError(f"{path}: no layer map found")
    return layers


def example(items):
    items = sorted(items)
    return f", e.g. {items[0]}" if items else ""


def box_nm(box, scale):
    return (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))


def read_lef_macro(odb_path, lef_path, name):
    # the routed database carries the technology that the LEF's layers refer to
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    if block is None:
        raise ValueError(f"{odb_path}: no block")
    if db.findMaster(name) is not None:
        raise ValueError(f"{odb_path}: already holds a master {name}, so the LEF cannot be read beside it")
    if odb.read_lef(db, lef_path) is None:
        raise ValueError(f"{lef_path}: not read")
    master = db.findMaster(name)
    if master is None:
        raise ValueError(f"{lef_path}: no macro {name}")
    return db, block, master


def lef_view(master, scale):
    pins = {}
    for mterm in master.getMTerms():
        shapes = set()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.add((box.getTechLayer().getName(),
                            (box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale)))
        pins[mterm.getName()] = shapes
    obstructed = {box.getTechLayer().getName() for box in master.getObstructions()}
    origin = tuple(master.getOrigin())
    return (master.getWidth() * scale, master.getHeight() * scale), origin, pins, obstructed


def database_view(block, scale):
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(),
                            ((box.xMin() - die.xMin()) * scale, (box.yMin() - die.yMin()) * scale,
                             (box.xMax() - die.xMin()) * scale, (box.yMax() - die.yMin()) * scale)))
        pins[bterm.getName()] = shapes
    return (die.dx() * scale, die.dy() * scale), pins


def gds_view(path, name, layers):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        raise ValueError(f"{path}: no cell {name}")
    scale = layout.dbu * 1000.0
    bbox = box_nm(cell.bbox(), scale)

    labelled = {}
    unlabelled = {}
    for metal in [name for name in layers if re.fullmatch(r"M\d+", name)]:
        if f"{metal}.PIN" not in layers or f"{metal}.LABEL" not in layers:
            continue
        pin_layer = layout.find_layer(*layers[f"{metal}.PIN"])
        label_layer = layout.find_layer(*layers[f"{metal}.LABEL"])
        boxes = []
        if pin_layer is not None:
            boxes = [shape.box for shape in cell.shapes(pin_layer).each() if shape.is_box()]
        claimed = set()
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each(kdb.Shapes.STexts):
                text = shape.text
                point = kdb.Point(text.x, text.y)
                found = [box for box in boxes if box.contains(point)]
                labelled.setdefault(text.string, set()).update(
                    (metal, box_nm(box, scale)) for box in found)
                if not found:
                    labelled.setdefault(text.string, set()).add((metal, None))
                claimed.update(box_nm(box, scale) for box in found)
        unlabelled[metal] = {box_nm(box, scale) for box in boxes} - claimed

    drawn = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for metal in [name for name in layers if re.fullmatch(r"M\d+", name)]:
            if (info.layer, info.datatype) == layers[metal] and not cell.bbox_per_layer(index).empty():
                drawn.add(metal)
    return bbox, labelled, unlabelled, drawn


def check(arguments):
    report = Report()
    name = arguments.macro
    layers = read_layer_map(arguments.layer_map)
    db, block, master = read_lef_macro(arguments.odb, arguments.lef, name)
    if block.getName() != name:
        report.result("design", False, f"the database holds {block.getName()}, not {name}")
    scale = 1000.0 / db.getTech().getDbUnitsPerMicron()

    lef_size, lef_origin, lef_pins, obstructed = lef_view(master, scale)
    die_size, db_pins = database_view(block, scale)
    gds_box, gds_pins, gds_unlabelled, drawn = gds_view(arguments.gds, name, layers)
    gds_size = (gds_box[2] - gds_box[0], gds_box[3] - gds_box[1])

    # size and origin
    report.result("size", lef_size == die_size == gds_size and lef_origin == (0, 0) and gds_box[:2] == (0, 0),
                  f"LEF {lef_size[0] / 1000:.3f} x {lef_size[1] / 1000:.3f} um at {lef_origin}, "
                  f"die {die_size[0] / 1000:.3f} x {die_size[1] / 1000:.3f} um, "
                  f"GDS cell {gds_size[0] / 1000:.3f} x {gds_size[1] / 1000:.3f} um at "
                  f"({gds_box[0]}, {gds_box[1]}) nm")

    # pin names
    lef_names, db_names, gds_names = set(lef_pins), set(db_pins), set(gds_pins)
    report.result("pin names", lef_names == db_names == gds_names,
                  f"{len(lef_names)} in the LEF, {len(db_names)} in the database, {len(gds_names)} labelled in the GDS; "
                  f"{len(db_names - lef_names)} missing from the LEF{example(db_names - lef_names)}, "
                  f"{len(lef_names - db_names)} not in the database{example(lef_names - db_names)}, "
                  f"{len(lef_names ^ gds_names)} differ from the GDS{example(lef_names ^ gds_names)}")

    # pin layers
    common = lef_names & db_names & gds_names
    wrong_layers = []
    for pin in sorted(common):
        lef_layers = {layer for layer, _ in lef_pins[pin]}
        if lef_layers != {layer for layer, _ in db_pins[pin]} or lef_layers != {layer for layer, _ in gds_pins[pin]}:
            wrong_layers.append(f"{pin} on {','.join(sorted(lef_layers))}")
    report.result("pin layers", not wrong_layers and bool(common),
                  f"{len(common)} pins compared, {len(wrong_layers)} on other layers than the database or GDS"
                  f"{example(wrong_layers)}")

    # pin places, exact in nm
    moved_database = [pin for pin in common if lef_pins[pin] != db_pins[pin]]
    moved_gds = []
    gds_shapes = {(layer, box) for shapes in gds_pins.values() for layer, box in shapes}
    gds_shapes |= {(layer, box) for layer, boxes in gds_unlabelled.items() for box in boxes}
    for pin in common:
        # a supply pin carries one label for many shapes
        if not gds_pins[pin] <= lef_pins[pin] or not lef_pins[pin] <= gds_shapes:
            moved_gds.append(pin)
    stray = {(layer, box) for layer, boxes in gds_unlabelled.items() for box in boxes}
    stray -= {shape for shapes in lef_pins.values() for shape in shapes}
    report.result("pin places", not moved_database and not moved_gds and not stray and bool(common),
                  f"{len(common)} pins compared, {len(moved_database)} differ from the database"
                  f"{example(moved_database)}, {len(moved_gds)} differ from the GDS{example(moved_gds)}, "
                  f"{len(stray)} GDS pin shapes in no LEF pin{example(stray)}")

    # obstructions on every metal that the layout draws
    covered = obstructed | {layer for shapes in lef_pins.values() for layer, _ in shapes}
    bare = drawn - covered
    report.result("obstructions", bool(drawn) and not bare,
                  f"the GDS draws on {','.join(sorted(drawn))}; obstructions on {','.join(sorted(obstructed & drawn))}"
                  + (f"; none on {','.join(sorted(bare))}" if bare else ""))

    print(f"lef check {name}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--odb", required=True, help="the routed database that the LEF was written from")
    parser.add_argument("--macro", required=True, help="the block's name in all three")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                            "platforms", "asap7", "KLayout", "asap7.lyt"))
    arguments = parser.parse_args(sys.argv[1:])
    for path in (arguments.lef, arguments.gds, arguments.odb, arguments.layer_map):
        if not os.path.isfile(path):
            print(f"FAIL input: cannot read {path}")
            return 1
    try:
        return check(arguments)
    except Exception:
        traceback.print_exc()
        print(f"lef check {arguments.macro}: FAIL (the check did not finish)")
        return 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
