
import argparse
import os
import sys

import odb

SLVT_LIMIT_PCT = 35.0
UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_LIMIT_UM = 12.0
PARTITION_MASTER = "jc_subcarrier"
PARTITION_COUNT = 4


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def load_block(path, lefs):
    if not os.path.isfile(path):
        raise SystemExit(f"floorplan figures: FAIL (cannot read {path})")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
        for flavor in ("L", "R", "SL"):
            odb.read_lef(db, os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"floorplan figures: FAIL (no design in {path})")
    return db, chip.getBlock()


def is_logic_cell(master):
    # taps, fill and decaps carry no logic and come in the first Vt only
    name = master.getName()
    return (master.getType() == "CORE" and not master.isFiller()
            and not name.startswith(("TAPCELL", "FILLER", "DECAP")))


def unplaced(block):
    return [inst.getName() for inst in block.getInsts()
            if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER")]


def slvt_share(report, level, block):
    cells = [inst for inst in block.getInsts() if is_logic_cell(inst.getMaster())]
    if not cells:
        report.result(f"SLVT share {level}", False, "no logic cell found")
        return
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    percent = 100.0 * slvt / len(cells)
    report.result(f"SLVT share {level}", percent <= SLVT_LIMIT_PCT,
                  f"{slvt} of {len(cells)} logic cells, {percent:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%)")


def filled_percent(block):
    core = block.getCoreArea()
    cells = [inst.getMaster() for inst in block.getInsts()
             if inst.getMaster().getType().startswith("CORE") and not inst.getMaster().isFiller()
             and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
    area = sum(master.getWidth() * master.getHeight() for master in cells)
    return 100.0 * area / (core.dx() * core.dy())


# The target sizes the core from the netlist at the floorplan. The tree, the scan flops and the
# repairs fill more of it later, and that figure is printed beside the verdict.
def utilization(report, block, floorplan):
    percent = filled_percent(floorplan)
    report.result("partition utilization",
                  abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"cells and taps fill {percent:.1f}% of the core at the floorplan "
                  f"(target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}%)")
    if floorplan is not block:
        print(f"INFO partition utilization: {filled_percent(block):.1f}% of the core in the given layout")


def channels(report, block):
    units = block.getDbUnitsPerMicron()
    found = {inst.getName(): inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().getName() == PARTITION_MASTER}
    partitions = sorted(found)
    if len(partitions) != PARTITION_COUNT:
        report.result("channels", False,
                      f"{len(partitions)} instances of {PARTITION_MASTER}, expected {PARTITION_COUNT}")
        return

    # the partitions stand in a column, the first by name at the north
    order = sorted(partitions, key=lambda name: -found[name].yMin())
    if order != partitions:
        report.result("partition order", False, f"north to south: {', '.join(order)}")
    for upper, lower in zip(order, order[1:]):
        above, below = found[upper], found[lower]
        overlap_x = min(above.xMax(), below.xMax()) - max(above.xMin(), below.xMin())
        width = (above.yMin() - below.yMax()) / units
        if overlap_x <= 0:
            report.result(f"channel {upper} to {lower}", False, "the partitions do not face each other")
            continue
        report.result(f"channel {upper} to {lower}", 0 <= width <= CHANNEL_LIMIT_UM,
                      f"{width:.3f} um (at most {CHANNEL_LIMIT_UM:.0f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's placed or routed .odb or .def")
    parser.add_argument("--top", required=True, help="the top's placed or routed .odb or .def")
    parser.add_argument("--partition-floorplan",
                        help="the partition's floorplan .odb, where the utilization is judged; "
                             "by default the partition's layout itself")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF for a .def, such as the partition's abstract")
    arguments = parser.parse_args()

    report = Report()
    for level, path in (("jc_subcarrier", arguments.partition), ("jc_top", arguments.top)):
        db, block = load_block(path, arguments.lef)
        print(f"INFO {level}: {block.getName()} from {path}")
        if block.getName() != level:
            report.result(f"design {level}", False, f"{path} holds {block.getName()}")
            continue
        missing = unplaced(block)
        if missing:
            report.result(f"input {level}", False, f"{len(missing)} instances unplaced, such as {missing[0]}")
            continue
        slvt_share(report, level, block)
        if level == "jc_subcarrier":
            floorplan = block
            if arguments.partition_floorplan:
                floorplan_db, floorplan = load_block(arguments.partition_floorplan, arguments.lef)
            utilization(report, block, floorplan)
        else:
            channels(report, block)

    print(f"floorplan figures: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
