"""Figures of routed layouts that a repeated build must give exactly, written to or checked against a JSON file."""

import argparse
import hashlib
import json
import os
import struct
import sys

GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05


def gds_digest(path):
    """sha256 of a GDS with the dates of its library and structures set to zero.

    The layout writers stamp BGNLIB and BGNSTR with the time of writing, so two builds of the same
    layout differ there and nowhere else.
    """
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            sys.exit(f"{path}: broken GDS record at byte {offset}")
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.sha256(data).hexdigest()


def file_figures(path):
    if path.endswith(".gds"):
        return {"sha256": gds_digest(path), "masked": "BGNLIB and BGNSTR dates"}
    with open(path, "rb") as stream:
        return {"sha256": hashlib.file_digest(stream, "sha256").hexdigest()}


def layout_figures(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"{path}: no design in the database")
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # placement
    placement = hashlib.sha256()
    cell_area = 0
    instances = sorted(block.getInsts(), key=lambda inst: inst.getName())
    for inst in instances:
        master = inst.getMaster()
        x, y = inst.getLocation()
        placement.update(f"{inst.getName()} {master.getName()} {x} {y} {inst.getOrient()} "
                         f"{inst.getPlacementStatus()}\n".encode())
        if master.isCore() and not master.isFiller():
            cell_area += master.getWidth() * master.getHeight()

    # pins
    pins = hashlib.sha256()
    for term in sorted(block.getBTerms(), key=lambda term: term.getName()):
        for pin in term.getBPins():
            for box in pin.getBoxes():
                pins.update(f"{term.getName()} {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} "
                            f"{box.xMax()} {box.yMax()} {pin.getPlacementStatus()}\n".encode())

    # Signal wiring is hashed as odb encodes it, so that the ids of the vias and pins that a
    # wire names count too.
    wiring = hashlib.sha256()
    power = hashlib.sha256()
    wire_length = 0
    nets = sorted(block.getNets(), key=lambda net: net.getName())
    for net in nets:
        wire = net.getWire()
        if wire is not None:
            wire_length += wire.getLength()
            wiring.update(f"{net.getName()}\n".encode())
            for index in range(wire.length()):
                wiring.update(f"{wire.getOpcode(index)} {wire.getData(index)}\n".encode())
        for swire in net.getSWires():
            power.update(f"{net.getName()} {swire.getWireType()}\n".encode())
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    power.update(f"via {via.getName()} {x} {y}\n".encode())
                else:
                    power.update(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} "
                                 f"{box.yMax()} {box.getWireShapeType()}\n".encode())

    figures = {
        "instances": len(instances),
        "std_cell_area_um2": round(cell_area / micron / micron, 6),
        "placement_sha256": placement.hexdigest(),
        "pins_sha256": pins.hexdigest(),
        "nets": len(nets),
        "wire_length_um": round(wire_length / micron, 6),
        "wiring_sha256": wiring.hexdigest(),
        "power_wiring_sha256": power.hexdigest(),
    }
    odb.dbDatabase.destroy(database)
    return figures


def measure(level):
    """Figures of one level from its database and files."""
    name, paths = level[0], level[1:]
    databases = [path for path in paths if path.endswith(".odb")]
    if len(databases) > 1:
        sys.exit(f"{name}: more than one database given")
    entry = {"inputs": paths, "figures": {}, "files": {}}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"{name}: {path} is missing")
    if databases:
        entry["figures"] = layout_figures(databases[0])
    for path in paths:
        if not path.endswith(".odb"):
            entry["files"][os.path.basename(path)] = file_figures(path)
    return name, entry


def compare(name, reference, found):
    """Lines for every figure of one level that differs or was not measured."""
    misses = []
    for key in sorted(set(reference["figures"]) | set(found["figures"])):
        expected = reference["figures"].get(key, "not recorded")
        measured = found["figures"].get(key, "not measured")
        if expected != measured:
            misses.append(f"{name} {key}: expected {expected}, found {measured}")
    for key in sorted(set(reference["files"]) | set(found["files"])):
        expected = reference["files"].get(key, {}).get("sha256", "not recorded")
        measured = found["files"].get(key, {}).get("sha256", "not given")
        if expected != measured:
            misses.append(f"{name} {key} sha256: expected {expected}, found {measured}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("json")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME PATH",
                        help="a level's name, its routed database and the files to hash")
    parser.add_argument("--build", help="the build that made the layouts, recorded by write")
    arguments = parser.parse_args()

    levels = dict(measure(level) for level in arguments.level)

    if arguments.action == "write":
        if not arguments.build:
            sys.exit("write needs --build")
        record = {
            "generator": "scripts/layout_digest.py write",
            "build": arguments.build,
            "levels": levels,
        }
        with open(arguments.json, "w") as stream:
            json.dump(record, stream, indent=2)
            stream.write("\n")
        print(f"layout digest: {', '.join(levels)} written to {arguments.json}")
        return 0

    with open(arguments.json) as stream:
        record = json.load(stream)
    misses = []
    for name, found in levels.items():
        if name not in record["levels"]:
            misses.append(f"{name}: not recorded in {arguments.json}")
            continue
        level_misses = compare(name, record["levels"][name], found)
        checked = len(found["figures"]) + len(found["files"])
        print(f"{name}: {checked} figures, {len(level_misses)} differ")
        misses += level_misses
    for line in misses:
        print(f"FAIL {line}")
    print(f"layout check against {arguments.json}: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
