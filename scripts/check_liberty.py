"""Compare a block's timing view with the timing of its routed netlist in OpenSTA."""

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(SCRIPTS)

# Both sides come from the same timer, so only the output tables differ, where write_timing_model
# leaves out the block's own wire between its last cell and the pin. With every port buffer at its
# pin that is 0.03 ps at most on the partition; 15 um of it cost 10 ps. 1 ps stays well below what a
# changed database shows, such as one hold buffer (about 10 ps).
TOLERANCE_PS = 1.0

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        string, word, mark = match.groups()
        if string is not None:
            tokens.append(("string", string))
        elif word is not None:
            tokens.append(("word", word))
        elif mark is not None:
            tokens.append(("mark", mark))
    return tokens


def parse_body(tokens, position, group):
    while position < len(tokens):
        kind, value = tokens[position]
        if (kind, value) == ("mark", "}"):
            return position + 1
        if kind == "mark":
            raise ValueError(f"unexpected '{value}' in {group.kind}({', '.join(group.args)})")
        name = value
        kind, value = tokens[position + 1]
        if value == ":" and kind == "mark":
            # write_timing_model leaves the semicolon off some values (area), so one token is taken
            group.attributes[name] = tokens[position + 2][1]
            position += 3
            if tokens[position] == ("mark", ";"):
                position += 1
        elif value == "(" and kind == "mark":
            args = []
            position += 2
            while tokens[position] != ("mark", ")"):
                if tokens[position] != ("mark", ","):
                    args.append(tokens[position][1])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == ("mark", "{"):
                child = Group(name, args)
                position = parse_body(tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if position < len(tokens) and tokens[position] == ("mark", ";"):
                    position += 1
        else:
            raise ValueError(f"cannot read '{name} {value}' in {group.kind}({', '.join(group.args)})")
    if group.kind != "file":
        raise ValueError(f"{group.kind}({', '.join(group.args)}) is not closed")
    return position


def read_liberty(path):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    top = Group("file", [])
    parse_body(tokens, 0, top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table(group, templates):
    """Index and values of a one-dimensional or scalar table."""
    values = [number for row in group.attributes.get("values", []) for number in numbers(row)]
    if "index_1" in group.attributes:
        index = numbers(group.attributes["index_1"][0])
    else:
        template = templates.get(group.args[0] if group.args else "scalar")
        index = template["index_1"] if template else []
    if "index_2" in group.attributes or (index and len(index) != len(values)) or (not index and len(values) != 1):
        raise ValueError(f"{group.kind}({group.args[0] if group.args else ''}) is not a scalar or a table on one axis")
    variable = templates.get(group.args[0], {}).get("variable_1") if group.args else None
    return index, values, variable


def model_pins(library, design):
    cells = [cell for cell in library.find("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise ValueError(f"the view has no cell {design}")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    return pins


def templates_of(library):
    templates = {}
    for template in library.find("lu_table_template"):
        entry = {"variable_1": template.attributes.get("variable_1")}
        if "index_1" in template.attributes:
            entry["index_1"] = numbers(template.attributes["index_1"][0])
        templates[template.args[0]] = entry
    return templates


def run_sta(arguments, loads, result, log):
    environment = dict(os.environ,
                       LIBERTY_RESULT=result,
                       LIBERTY_CORNER=arguments.corner,
                       LIBERTY_MACROS=" ".join(os.path.abspath(path) for path in arguments.macro_lib),
                       LIBERTY_NETLIST=os.path.abspath(arguments.netlist),
                       LIBERTY_DESIGN=arguments.design,
                       LIBERTY_SPEF=os.path.abspath(arguments.spef),
                       LIBERTY_SDC=os.path.abspath(arguments.sdc),
                       LIBERTY_LOADS=" ".join(f"{load:.3f}" for load in loads))
    if os.path.exists(result):
        os.remove(result)
    with open(log, "w") as stream:
        process = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                  os.path.join(SCRIPTS, "liberty_timing.tcl")],
                                 cwd=PROJECT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    rows = []
    if os.path.exists(result):
        with open(result) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if process.returncode != 0 or not rows or rows[-1] != ["done"]:
        raise RuntimeError(f"the timing session did not finish (exit {process.returncode}), see {log}")
    return rows[:-1]


def value(text):
    return None if text == "untimed" else float(text)


class Findings:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def result(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok

    def info(self, detail):
        self.lines.append(f"INFO {detail}")


class Deltas:
    def __init__(self):
        self.count = 0
        self.worst = (0.0, "")
        self.missed = []

    def add(self, model, timed, where):
        self.count += 1
        delta = model - timed
        if abs(delta) > abs(self.worst[0]) or not self.worst[1]:
            self.worst = (delta, where)
        if abs(delta) > TOLERANCE_PS:
            self.missed.append(f"{where} view {model:.2f} timed {timed:.2f}")

    def text(self, what):
        text = f"{self.count} {what}, worst difference {self.worst[0]:+.3f} ps at {self.worst[1] or '-'}"
        if self.missed:
            text += f"; {len(self.missed)} beyond {TOLERANCE_PS} ps, e.g. {self.missed[0]}"
        return text


def compare(arguments, library, rows):
    findings = Findings()
    design = arguments.design
    templates = templates_of(library)
    pins = model_pins(library, design)

    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        raise ValueError(f"the view's units are {units}, the check reads ps and fF")

    clock_rows = [row for row in rows if row[0] == "clock"]
    if len(clock_rows) != 1:
        raise ValueError("the timing session reported no clock")
    _, clock, clock_port, period, rise_edge, fall_edge = clock_rows[0]
    latency = {(row[1], row[2]): (float(row[3]), float(row[4])) for row in rows if row[0] == "latency"}
    inputs = {}
    for row in rows:
        if row[0] == "input":
            inputs.setdefault(row[1], {})[(row[2], row[3])] = value(row[4])
    outputs = {}
    for row in rows:
        if row[0] == "output":
            outputs.setdefault(row[1], {})[(row[2], round(float(row[3]), 3))] = (value(row[4]), value(row[5]))

    tree = Deltas()
    checks = {"setup": Deltas(), "hold": Deltas()}
    clock_to_output = Deltas()
    unknown = []
    missing = []
    modelled = set()
    for name, pin in sorted(pins.items()):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if name != clock_port:
                    unknown.append(f"{name} {kind}")
                    continue
                side = 0 if kind.startswith("min") else 1
                inverted = timing.attributes.get("timing_sense") == "negative_unate"
                for group in timing.groups:
                    sink = {"cell_rise": "rise", "cell_fall": "fall"}.get(group.kind)
                    if sink is None:
                        continue
                    source = {"rise": "fall", "fall": "rise"}[sink] if inverted else sink
                    _, values, _ = table(group, templates)
                    timed = latency.get((source, sink))
                    if timed is None:
                        missing.append(f"{name} {kind} {source} to {sink} has no clock latency")
                        continue
                    tree.add(values[0], timed[side], f"{name} {kind} {source} to {sink}")
                continue
            if related != clock_port or kind not in ("setup_rising", "hold_rising", "rising_edge"):
                unknown.append(f"{name} {kind} from {related}")
                continue
            modelled.add(name)
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for group in timing.groups:
                    edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(group.kind)
                    if edge is None:
                        continue
                    index, values, _ = table(group, templates)
                    if index:
                        raise ValueError(f"{name} {kind} is a table; the views are written with an input slew of 0, "
                                         "so a single value is expected")
                    timed = inputs.get(name, {}).get((edge, check))
                    if timed is None:
                        missing.append(f"{name} {check} {edge} has no timed path")
                        continue
                    checks[check].add(values[0], timed, f"{name} {edge}")
            else:
                for group in timing.groups:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(group.kind)
                    if edge is None:
                        continue
                    index, values, variable = table(group, templates)
                    if variable not in (None, "total_output_net_capacitance"):
                        raise ValueError(f"{name} {group.kind} is indexed by {variable}")
                    for load, model in zip(index or [0.0], values):
                        timed = outputs.get(name, {}).get((edge, round(load, 3)), (None, None))[0]
                        if timed is None:
                            missing.append(f"{name} {edge} at {load:g} fF has no timed path")
                            continue
                        clock_to_output.add(model, timed - float(rise_edge), f"{name} {edge} at {load:g} fF")

    # ports that the routed netlist times but the view leaves without arcs
    for name, timed in inputs.items():
        if name not in modelled and any(delay is not None for delay in timed.values()):
            missing.append(f"{name} is timed but has no arc in the view")
    for name, timed in outputs.items():
        if name not in modelled and any(pair[0] is not None for pair in timed.values()):
            missing.append(f"{name} is timed but has no arc in the view")

    findings.result("clock tree", tree.count >= 4 and not tree.missed,
                    tree.text(f"insertion values of {clock_port}"))
    for check, deltas in checks.items():
        findings.result(check, deltas.count > 0 and not deltas.missed, deltas.text(f"{check} values"))
    findings.result("clock to output", clock_to_output.count > 0 and not clock_to_output.missed,
                    clock_to_output.text("table points"))
    findings.result("arcs", not unknown and not missing,
                    f"{len(modelled)} ports with arcs; {len(unknown)} arcs of a kind the check does not read"
                    + (f" ({unknown[0]})" if unknown else "")
                    + f"; {len(missing)} disagreements" + (f" ({missing[0]})" if missing else ""))

    # ports on one side only
    ports = set(inputs) | set(outputs) | {clock_port}
    supplies = {name for name in pins if name not in ports and name in arguments.supply}
    unmatched = sorted((set(pins) - ports - supplies) | (ports - set(pins)))
    findings.result("ports", not unmatched,
                    f"{len(ports)} ports in the netlist, {len(pins)} pins in the view of which "
                    f"{len(supplies)} are supplies; {len(unmatched)} on one side only"
                    + (f" ({summary(unmatched)})" if unmatched else ""))

    without = sorted(name for name in pins if name in ports and name != clock_port and name not in modelled)
    if without:
        findings.info(f"{len(without)} ports have neither an arc in the view nor a path in the routed netlist "
                      f"under {os.path.basename(arguments.sdc)}: {summary(without)}")

    # the view keeps the latest path to each output, so its clock to output also stands for the earliest
    spread = (0.0, "")
    for name, timed in outputs.items():
        for (edge, load), (late, early) in timed.items():
            if late is not None and early is not None and late - early > spread[0]:
                spread = (late - early, f"{name} {edge} at {load:g} fF")
    findings.info(f"the earliest path to an output is up to {spread[0]:.1f} ps ahead of the latest ({spread[1]}), "
                  "which a hold check through the view does not see")
    return findings


def summary(names):
    groups = {}
    for name in names:
        groups.setdefault(re.sub(r"\[\d+\]$", "[*]", name), []).append(name)
    return ", ".join(f"{key} ({len(items)})" if len(items) > 1 else key for key, items in sorted(groups.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--design", required=True, help="the cell in the view and the netlist's top module")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the view's corner")
    parser.add_argument("--corner", required=True, choices=("SS", "FF", "TT"), help="the kit's Liberty corner")
    parser.add_argument("--sdc", required=True, help="the constraints that the view was written from")
    parser.add_argument("--macro-lib", action="append", default=[],
                        help="view of a block that the netlist instantiates, of the same corner")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"], help="supply pins of the view")
    parser.add_argument("--out", required=True, help="folder for the timing session's result and log")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    stem = os.path.splitext(os.path.basename(arguments.liberty))[0]
    header = [f"liberty check {stem}",
              f"view: {arguments.liberty}",
              f"timed: {arguments.netlist} with {arguments.spef} at {arguments.corner}, "
              f"{os.path.basename(arguments.sdc)}" + "".join(f", {path}" for path in arguments.macro_lib),
              f"tolerance: {TOLERANCE_PS} ps on every value"]
    print("\n".join(header))
    try:
        for path in [arguments.liberty, arguments.netlist, arguments.spef, arguments.sdc] + arguments.macro_lib:
            if not os.path.isfile(path):
                raise FileNotFoundError(f"cannot read {path}")
        library = read_liberty(arguments.liberty)
        loads = sorted({load for pin in model_pins(library, arguments.design).values()
                        for timing in pin.find("timing") if timing.attributes.get("timing_type") == "rising_edge"
                        for group in timing.groups if group.kind in ("cell_rise", "cell_fall")
                        for load in table(group, templates_of(library))[0]})
        os.makedirs(arguments.out, exist_ok=True)
        rows = run_sta(arguments, loads or [0.0], os.path.join(arguments.out, stem + ".tsv"),
                       os.path.join(arguments.out, stem + ".log"))
        findings = compare(arguments, library, rows)
    except (OSError, ValueError, RuntimeError, IndexError, KeyError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print(f"liberty check {stem}: FAIL (the check did not finish)")
        return 1
    print("\n".join(findings.lines))
    print(f"liberty check {stem}: {'FAIL' if findings.failed else 'PASS'} ({findings.failed} failed)")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
