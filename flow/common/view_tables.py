#!/usr/bin/env python3
"""Finish a block's Liberty view from write_timing_model's model and abstract.tcl's characterization."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path


class Group:
    def __init__(self, head, parent=None):
        self.head = head
        self.items = []
        self.parent = parent

    def name(self):
        return re.match(r"\s*([A-Za-z_0-9]+)", self.head).group(1)

    def argument(self):
        match = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", self.head)
        return match.group(1) if match else ""

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"\s*{key}\s*:\s*\"?([^\";]*)\"?\s*;", item)
                if match:
                    return match.group(1).strip()
        return None

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name() == name)]


def parse(text, source):
    root = Group("root")
    current = root
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("/*"):
            continue
        if stripped.endswith("{"):
            group = Group(stripped[:-1].strip(), current)
            current.items.append(group)
            current = group
        elif stripped == "}":
            if current.parent is None:
                sys.exit(f"view_tables: {source}:{number}: unbalanced brace")
            current = current.parent
        elif re.match(r"[A-Za-z_0-9]+\s*(:|\()", stripped):
            current.items.append(stripped)
        else:
            sys.exit(f"view_tables: {source}:{number}: cannot parse '{stripped}'")
    if current is not root:
        sys.exit(f"view_tables: {source}: a group is not closed")
    return root


def write(group, out, depth=0):
    for item in group.items:
        if isinstance(item, Group):
            out.append("  " * depth + item.head + " {")
            write(item, out, depth + 1)
            out.append("  " * depth + "}")
        else:
            out.append("  " * depth + item)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", text)]


def row(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def read_tables(path):
    settings = {}
    checks = defaultdict(dict)
    combinational = defaultdict(dict)
    clocked = defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind in ("period", "data_slews", "clock_slews", "model_slews", "references"):
                settings[kind] = [float(word) for word in words[1:]]
            elif kind == "check":
                axis, port, check, edge, data_slew, clock_slew, margin = words[1:]
                checks[(port, check, edge)][(axis, float(data_slew), float(clock_slew))] = float(margin)
            elif kind == "combinational":
                source, target, from_edge, to_edge, side, slew, arrival = words[1:]
                key = (source, target, to_edge, side)
                slew = float(slew)
                previous = combinational[key].get(slew)
                pick = max if side == "max" else min
                combinational[key][slew] = float(arrival) if previous is None else pick(previous, float(arrival))
            elif kind == "clocked":
                port, edge, side, slew, arrival = words[1:]
                clocked[(port, edge, side)][float(slew)] = float(arrival)
            else:
                raise ValueError(kind)
        except ValueError:
            sys.exit(f"view_tables: {path}:{number}: cannot read '{line}'")
    for kind in ("period", "data_slews", "clock_slews", "model_slews", "references"):
        if kind not in settings:
            sys.exit(f"view_tables: {path} has no {kind} line")
    return settings, checks, combinational, clocked


def kit_voltages(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        text = stream.read(200000)
    found = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text))
    if "VDD" not in found or "VSS" not in found:
        sys.exit(f"view_tables: no voltage_map for VDD and VSS in {path}")
    return float(found["VDD"]), float(found["VSS"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, type=Path, help="write_timing_model's Liberty")
    parser.add_argument("--tables", type=Path, help="abstract.tcl's characterization; none leaves the arcs as written")
    parser.add_argument("--kit-lib", required=True, type=Path, help="a Liberty file of the kit at this corner")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    library = parse(arguments.model.read_text(), arguments.model).groups("library")
    if len(library) != 1:
        sys.exit(f"view_tables: {arguments.model} holds {len(library)} library groups")
    library = library[0]
    cells = library.groups("cell")
    if len(cells) != 1:
        sys.exit(f"view_tables: {arguments.model} holds {len(cells)} cells")
    cell = cells[0]
    power, ground = kit_voltages(arguments.kit_lib)

    nominal = [index for index, item in enumerate(library.items)
               if isinstance(item, str) and item.startswith("nom_voltage")]
    if not nominal:
        sys.exit(f"view_tables: {arguments.model} has no nom_voltage")
    declared = numbers(library.items[nominal[0]])[0]
    if abs(declared - power) > 1e-6:
        sys.exit(f"view_tables: the model's nom_voltage {declared} is not the kit's VDD {power}")
    library.items[nominal[0] + 1:nominal[0] + 1] = [f"voltage_map (VDD, {power:g});", f"voltage_map (VSS, {ground:g});"]

    # Supplies
    supplies = [group for group in cell.groups("pin") if group.argument() in ("VDD", "VSS")]
    for group in supplies:
        cell.items.remove(group)
    first_pin = next(index for index, item in enumerate(cell.items) if isinstance(item, Group))
    for name, kind in (("VSS", "primary_ground"), ("VDD", "primary_power")):
        pg_pin = Group(f"pg_pin ({name})", cell)
        pg_pin.items = [f'voltage_name : "{name}";', f"pg_type : {kind};"]
        cell.items.insert(first_pin, pg_pin)

    pins = []
    for group in cell.groups():
        if group.name() == "pin":
            pins.append(group)
        elif group.name() == "bus":
            pins += group.groups("pin")
    for pin in pins:
        at = next((index for index, item in enumerate(pin.items) if isinstance(item, Group)), len(pin.items))
        pin.items[at:at] = ["related_power_pin : VDD;", "related_ground_pin : VSS;"]

    if arguments.tables is None:
        arguments.out.write_text(render(library))
        return

    settings, checks, combinational, clocked = read_tables(arguments.tables)
    data_slews = settings["data_slews"]
    clock_slews = settings["clock_slews"]
    data_model, clock_model = settings["model_slews"]
    data_reference, clock_reference = settings["references"]
    faults = []

    # Templates over the slews
    templates = {group.argument(): group for group in library.groups("lu_table_template")}
    last_template = max(index for index, item in enumerate(library.items)
                        if isinstance(item, Group) and item.name() == "lu_table_template")
    added = []

    def slew_template(name, slews):
        loads = templates[name].items[[i for i, item in enumerate(templates[name].items)
                                       if isinstance(item, str) and item.startswith("index_1")][0]]
        group = Group(f"lu_table_template({name}_{'clock' if slews is clock_slews else 'data'})", library)
        group.items = ["variable_1 : input_net_transition;", "variable_2 : total_output_net_capacitance;",
                       f"index_1({row(slews)});", loads.replace("index_1", "index_2")]
        if group.argument() not in [item.argument() for item in added]:
            added.append(group)
        return group.argument()

    check_template = Group("lu_table_template(check_slews)", library)
    check_template.items = ["variable_1 : related_pin_transition;", "variable_2 : constrained_pin_transition;",
                            f"index_1({row(clock_slews)});", f"index_2({row(data_slews)});"]
    added.append(check_template)

    def check_values(port, check, edge):
        measured = checks.get((port, check, edge))
        if not measured:
            return None
        try:
            by_data = [measured[("data", slew, clock_reference)] for slew in data_slews]
            by_clock = [measured[("clock", data_reference, slew)] for slew in clock_slews]
            reference = measured[("data", data_reference, clock_reference)]
        except KeyError as missing:
            faults.append(f"{port} {check} {edge}: no margin at {missing}")
            return None
        return [[data + clock - reference for data in by_data] for clock in by_clock]

    # write_timing_model leaves out the clock-to-output arc of an output that
    # an input also reaches (carry_out), so register paths through it went
    # untimed at the top. The arc is added here with the load dependence of the
    # pin's combinational arc, which has the same output driver.
    clock_pin = next((pin.argument() for pin in pins
                      if any(timing.attribute("timing_type") == "max_clock_tree_path" for timing in pin.groups("timing"))),
                     None)
    for pin in pins:
        port = pin.argument()
        timings = pin.groups("timing")
        if not (port, "rise", "max") in clocked or any(timing.attribute("timing_type") == "rising_edge" for timing in timings):
            continue
        through = next((timing for timing in timings if timing.attribute("timing_type") == "combinational"), None)
        if through is None or clock_pin is None:
            faults.append(f"{port}: clocked paths reach it, but the model has no arc to take its load dependence from")
            continue
        related = through.attribute("related_pin")
        added_arc = Group("timing()", pin)
        added_arc.items = [f'related_pin : "{clock_pin}";', "timing_type : rising_edge;"]
        for table in through.groups():
            edge = "rise" if "rise" in table.name() else "fall"
            copy = Group(table.head, added_arc)
            copy.items = list(table.items)
            if table.name().startswith("cell_"):
                through_delay = combinational.get((related, port, edge, "max"), {}).get(data_model)
                clock_delay = clocked.get((port, edge, "max"), {}).get(clock_model)
                if through_delay is None or clock_delay is None:
                    faults.append(f"{port} {edge}: no delay at the model's slews to build its clock arc from")
                    continue
                base = numbers(next(item for item in table.items if item.startswith("values")))
                copy.items = [item for item in table.items if not item.startswith("values")]
                copy.items.append(f"values({row([value - through_delay + clock_delay for value in base])});")
            added_arc.items.append(copy)
        pin.items.insert(pin.items.index(through), added_arc)

    used_checks = set()
    for pin in pins:
        port = pin.argument()
        for timing in list(pin.groups("timing")):
            kind = timing.attribute("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for table in timing.groups():
                    edge = table.name().split("_")[0]
                    values = check_values(port, check, edge)
                    if values is None:
                        faults.append(f"{port}: the model has a {check} arc on {edge}, the characterization none")
                        continue
                    used_checks.add((port, check, edge))
                    table.head = f"{table.name()}(check_slews)"
                    table.items = [f"index_1({row(clock_slews)});", f"index_2({row(data_slews)});",
                                   "values(" + ", \\\n".join(row(line) for line in values) + ");"]
            elif kind in ("combinational", "rising_edge"):
                related = timing.attribute("related_pin")
                clocked_arc = kind == "rising_edge"
                slews = clock_slews if clocked_arc else data_slews
                model_slew = clock_model if clocked_arc else data_model
                minimum = Group(timing.head, pin)
                minimum.items = [item for item in timing.items if isinstance(item, str)]
                for table in timing.groups():
                    edge = "rise" if "rise" in table.name() else "fall"
                    template = table.argument()
                    if template not in templates:
                        faults.append(f"{related} to {port} {edge}: a {template} table, not one over load")
                        continue
                    loads_line = next(item for item in table.items if item.startswith("index_1"))
                    base = numbers(next(item for item in table.items if item.startswith("values")))
                    name = slew_template(template, slews)
                    if table.name().startswith("cell_"):
                        if clocked_arc:
                            late = clocked.get((port, edge, "max"), {})
                            early = clocked.get((port, edge, "min"), {})
                        else:
                            late = combinational.get((related, port, edge, "max"), {})
                            early = combinational.get((related, port, edge, "min"), {})
                        if any(slew not in late or slew not in early for slew in slews):
                            faults.append(f"{related} to {port} {edge}: not characterized at every slew")
                            continue
                        tables = {side: [[value + measured[slew] - late[model_slew] for value in base] for slew in slews]
                                  for side, measured in (("max", late), ("min", early))}
                    else:
                        tables = {side: [base for _ in slews] for side in ("max", "min")}
                    for side, target in (("max", timing), ("min", minimum)):
                        group = Group(f"{table.name()}({name})", target)
                        group.items = [f"index_1({row(slews)});", loads_line.replace("index_1", "index_2"),
                                       "values(" + ", \\\n".join(row(line) for line in tables[side]) + ");"]
                        if side == "max":
                            table.head, table.items = group.head, group.items
                        else:
                            minimum.items.append(group)
                # The timer takes the larger of two parallel arcs for setup and the
                # smaller for hold, so the early tables go in an arc of their own.
                # OpenSTA keeps only the first of two arcs that match in pins, type
                # and conditions, and an sdf_cond that is always true tells them apart.
                minimum.items.append("sdf_cond : \"1'b1\";")
                pin.items.insert(pin.items.index(timing) + 1, minimum)

    for (port, check, edge) in checks:
        if (port, check, edge) not in used_checks:
            faults.append(f"{port}: characterized with a {check} check on {edge}, which the model lacks")
    if faults:
        for fault in faults:
            print(f"view_tables: FAIL {fault}", file=sys.stderr)
        sys.exit(f"view_tables: {len(faults)} fault(s), {arguments.out} not written")

    library.items[last_template + 1:last_template + 1] = added
    arguments.out.write_text(render(library))


def render(library):
    out = []
    root = Group("root")
    root.items = [library]
    write(root, out)
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    main()
