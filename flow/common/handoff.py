#!/usr/bin/env python3
"""Collect each level's hand-off views, check what they are and list them in a manifest."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]

# Nominal voltage and temperature of the ASAP7 libraries at each corner
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
MODES = ["func", "shift"]

COLUMNS = ["level", "kind", "corner_mode", "file", "bytes", "sha256",
           "written_by", "run", "commit", "note"]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit():
    head = subprocess.run(["git", "-C", str(PROJECT), "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True)
    status = subprocess.run(["git", "-C", str(PROJECT), "status", "--porcelain"],
                            capture_output=True, text=True)
    if head.returncode or status.returncode:
        sys.exit(f"handoff: git failed: {head.stderr.strip()} {status.stderr.strip()}")
    return head.stdout.strip() + ("+" if status.stdout.strip() else "")


def extraction_models(rules):
    text = Path(rules).read_text(errors="replace")
    rate = re.search(r"^DensityRate\s+(\d+)", text, re.M)
    if not rate:
        sys.exit(f"handoff: no DensityRate line in {rules}")
    return int(rate.group(1))


# Checks of one file, each returning the fault or None

def clock_periods(path):
    text = Path(path).read_text(errors="replace")
    return {name: float(period) for name, period in
            re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text)}


def port_lists(text, command):
    """Ports named by get_ports in every line of one SDC command."""
    ports = set()
    for line in re.findall(rf"^\s*{command}\b.*$", text, re.M):
        for group in re.findall(r"\[get_ports\s+\{?([^}\]]+)\}?\]", line):
            ports.update(group.split())
    return ports


def mode_expectations(level, mode):
    """Clock pins, inputs without arcs and inputs without hold arcs, from the mode's constraints."""
    source = PROJECT / "constraints" / f"{level}_{mode}.sdc"
    text = source.read_text(errors="replace")
    clocks = port_lists(text, "create_clock")
    held = port_lists(text, r"set_case_analysis\s+[01]")
    # abstract.tcl frees scan_en in the shift views
    if mode == "shift":
        held.discard("scan_en")
    hold_cut = set()
    for line in re.findall(r"^\s*set_false_path\s+-hold\s+-from\s+\[get_ports[^\]]*\]", text, re.M):
        hold_cut |= port_lists(line, "set_false_path")
    return clocks, held, hold_cut


def lef_pins(level_folder, level):
    lef = level_folder / "views" / f"{level}.lef"
    if not lef.is_file():
        return None
    text = lef.read_text(errors="replace")
    return set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M)) - {"VDD", "VSS"}


def liberty_pins(text):
    """{name: (direction, related power, related ground, [(related pin, timing type)])} of the cell's signal pins."""
    def block(start):
        depth, at = 1, start
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        return text[start:at]

    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        body = block(match.end())
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        power = re.search(r"^\s*related_power_pin\s*:\s*\"?(\w+)", body, re.M)
        ground = re.search(r"^\s*related_ground_pin\s*:\s*\"?(\w+)", body, re.M)
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.end():timing.end() + len(block(match.end() + timing.end()))]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else "combinational"))
        pins[match.group(1)] = (direction.group(1) if direction else None, power and power.group(1),
                                ground and ground.group(1), arcs)
    return pins


def unused_inputs(netlist, pins):
    """Port bits that the routed netlist connects to no cell pin; the RTL leaves them unread."""
    if pins is None or not netlist.is_file():
        return frozenset()
    text = netlist.read_text()
    used = set()
    for name in re.findall(r"\.\w+\s*\(\s*\\?([^\s()]+)\s*\)", text):
        used.add(name)
    return frozenset(pin for pin in pins if pin not in used)


def check_lib(path, level, corner, mode, pins_expected, unused=frozenset()):
    text = path.read_text(errors="replace")
    name = f"{level}_{corner}" if mode == "func" else f"{level}_{mode}_{corner}"
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)', text, re.M)
    if not library:
        return "no library group"
    if library.group(1) != name:
        return f"library {library.group(1)}, expected {name}"
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)', text, re.M)
    if cells != [level]:
        return f"cells {' '.join(cells) or 'none'}, expected {level} alone"
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    if not voltage or not temperature:
        return "no nom_voltage or nom_temperature"
    expected_voltage, expected_temperature = CORNERS[corner]
    if (abs(float(voltage.group(1)) - expected_voltage) > 1e-3
            or abs(float(temperature.group(1)) - expected_temperature) > 1e-3):
        return (f"characterized at {voltage.group(1)} V, {temperature.group(1)} C, "
                f"which is not {corner} ({expected_voltage} V, {expected_temperature:g} C)")

    # Supplies
    maps = {net: float(value) for net, value in
            re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text, re.M)}
    if maps.get("VDD") is None or abs(maps["VDD"] - expected_voltage) > 1e-3 or maps.get("VSS") != 0:
        return f"voltage_map {maps or 'missing'}, expected VDD at {expected_voltage} V and VSS at 0"
    pg_pins = dict(re.findall(r"pg_pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?pg_type\s*:\s*(\w+)", text))
    if pg_pins != {"VDD": "primary_power", "VSS": "primary_ground"}:
        return f"pg_pin groups {pg_pins or 'none'}, expected VDD primary_power and VSS primary_ground"

    # Pins and arcs
    pins = liberty_pins(text)
    if pins_expected is None:
        return "the LEF is missing, so the pins cannot be checked"
    if set(pins) != pins_expected:
        missing = sorted(pins_expected - set(pins))[:5]
        extra = sorted(set(pins) - pins_expected)[:5]
        return f"pins differ from the LEF's (missing {missing}, extra {extra})"
    expected_clocks, held, hold_cut = mode_expectations(level, mode)
    clocks = {pin for pin, (_, _, _, arcs) in pins.items()
              if any(kind.endswith("clock_tree_path") for _, kind in arcs)}
    if clocks != expected_clocks:
        return f"clock pins {sorted(clocks)}, expected {sorted(expected_clocks)}"
    for pin, (direction, power, ground, arcs) in sorted(pins.items()):
        if (power, ground) != ("VDD", "VSS"):
            return f"pin {pin} has related_power_pin {power} and related_ground_pin {ground}"
        kinds = {kind for _, kind in arcs}
        if pin in clocks or pin in held:
            continue
        needed = {"setup_rising"} if pin in hold_cut else {"setup_rising", "hold_rising"}
        if direction == "input" and not kinds and pin in unused:
            continue
        if direction == "input" and not needed <= kinds:
            return f"input {pin} lacks {' and '.join(sorted(needed - kinds))} arcs (found {sorted(kinds) or 'none'})"
        if direction == "output" and not kinds & {"rising_edge", "combinational"}:
            return f"output {pin} has no arc"
        if direction == "output" and pin.startswith("scan_out") and "rising_edge" not in kinds:
            return f"scan output {pin} has no clock-to-output arc"

    # The tile's checks are tables over the clock and data slews at its pins
    if level == "cdr_tile":
        scalar = re.search(r"(rise|fall)_constraint\s*\(\s*scalar\s*\)", text)
        if scalar or "lu_table_template(check_slews)" not in text:
            return "setup and hold are not tables over the pins' slews"

    # write_timing_model counts a driving cell into every input arc
    constraints = path.with_suffix(".sdc")
    if not constraints.is_file():
        return f"{constraints.name}, the constraints it was written from, is missing"
    constraint_text = constraints.read_text(errors="replace")
    if re.search(r"^\s*set_driving_cell\b", constraint_text, re.M):
        return f"written from {constraints.name}, which sets a driving cell"
    source = PROJECT / "constraints" / f"{level}_{mode}.sdc"
    periods = clock_periods(constraints)
    if not periods or periods != clock_periods(source):
        return f"written from {constraints.name}, whose clocks are not those of {source.name}"

    # Shift views hold the clock gates' SE at 0 and leave scan_en free
    if mode == "shift":
        cases = re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_(pins|ports)\s+\{?([^}\]]+)\}?\]",
                           constraint_text, re.M)
        gates = [value for value, kind, name in cases if kind == "pins" and name.endswith("/SE")]
        if not gates or set(gates) != {"0"}:
            return f"{constraints.name} does not hold every clock gate's SE at 0 ({len(gates)} SE cases)"
        if any(kind == "ports" and name == "scan_en" for _, kind, name in cases):
            return f"{constraints.name} holds scan_en"
    return None


def check_lef(path, level):
    macros = re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(errors="replace"), re.M)
    if macros != [level]:
        return f"macros {' '.join(macros) or 'none'}, expected {level} alone"
    return None


def check_netlist(path, level):
    modules = re.findall(r"^\s*module\s+([\w$]+)", path.read_text(errors="replace"), re.M)
    if level not in modules:
        return f"no module {level} (modules: {' '.join(modules[:5]) or 'none'})"
    return None


def check_spef(path, level):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            design = re.match(r'\*DESIGN\s+"?([^"\s]+)', line)
            if design:
                return None if design.group(1) == level else f"*DESIGN {design.group(1)}"
            if number > 50:
                break
    return "no *DESIGN in the header"


def check_gds(path, level):
    try:
        import klayout.db
    except ImportError:
        return "the KLayout Python module is missing (run with $PYTHON_EXE)"
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return f"KLayout cannot read it: {error}"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return f"top cells {' '.join(tops) or 'none'}, expected {level} alone"
    return None


def same_as(reference, message):
    def check(path, level):
        if not reference.is_file():
            return f"{reference} is missing, so the view cannot be tied to it"
        if file_digest(reference) != file_digest(path):
            return f"differs from {reference}: {message}"
        return None
    return check


# Views of one level

def level_views(level, folder, rcx_note):
    views = folder / "views"
    results = folder / "results"
    target = "make views-" + level.removeprefix("cdr_")
    final = "make final-" + level.removeprefix("cdr_")
    copied = f"copied by do-abstract in flow/common/steps.mk ({target})"
    stale = f"rebuild with {target}"
    entries = []

    def add(kind, corner_mode, name, written_by, note, *checks):
        entries.append(dict(level=level, kind=kind, corner_mode=corner_mode,
                            path=views / name, written_by=written_by, note=note,
                            checks=checks))

    add("gds", "-", f"{level}.gds", f"ORFS do-gds ({final}), {copied}", "",
        check_gds, same_as(results / "6_final.gds", stale))
    add("lef", "-", f"{level}.lef", f"flow/common/abstract.tcl ({target})",
        "written in the SS session", check_lef)
    pins = lef_pins(folder, level)
    unused = unused_inputs(results / "6_final.v", pins)
    for mode in MODES:
        for corner, (voltage, temperature) in CORNERS.items():
            name = f"{level}_{corner}" if mode == "func" else f"{level}_{mode}_{corner}"
            add("lib", f"{corner} {mode}", f"{name}.lib",
                f"flow/common/abstract.tcl and view_tables.py ({target})",
                f"{voltage:.2f} V, {temperature:g} C; {mode} constraints without set_driving_cell",
                lambda path, level, corner=corner, mode=mode: check_lib(path, level, corner, mode, pins, unused))
    add("netlist", "-", f"{level}.v", f"ORFS final_report.tcl ({final}), {copied}", "",
        check_netlist, same_as(results / "6_final.v", stale))
    add("spef", "single", f"{level}.spef", f"ORFS final_report.tcl ({final}), {copied}",
        rcx_note, check_spef, same_as(results / "6_final.spef", stale))
    for mode in MODES:
        source = PROJECT / "constraints" / f"{level}_{mode}.sdc"
        add("sdc", mode, f"{level}_{mode}.sdc", f"constraints/{level}_{mode}.sdc, {copied}", "",
            same_as(source, f"the checkout's constraints changed since {target}"))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--commit", default="",
                        help="the commit the views were built from, when the caller "
                             "read it before the build (make signoff); default: the "
                             "checkout's commit now, with + if any file differs")
    parser.add_argument("levels", nargs="+", help="LEVEL=BUILD_FOLDER")
    arguments = parser.parse_args()

    commit = arguments.commit or checkout_commit()
    manifest = arguments.out / "MANIFEST.tsv"
    manifest.unlink(missing_ok=True)

    # The final report extracts once, with model 0 of the platform's rules, and
    # every timing corner reads that one SPEF
    models = extraction_models(arguments.rcx_rules)
    if models != 1:
        sys.exit(f"handoff: {arguments.rcx_rules} holds {models} extraction models, "
                 "but the SPEF row states one")
    rcx_note = ("one extraction corner on ASAP7 (OpenRCX model 0 of rcx_patterns.rules), "
                "used at SS, TT and FF")

    entries = []
    for pair in arguments.levels:
        level, _, folder = pair.partition("=")
        if not folder:
            sys.exit(f"handoff: expected LEVEL=FOLDER, got {pair}")
        entries += level_views(level, Path(folder), rcx_note)

    # Checks
    faults = []
    for entry in entries:
        path = entry["path"]
        if not path.is_file():
            faults.append(f"{path}: missing")
            continue
        if path.stat().st_size == 0:
            faults.append(f"{path}: empty")
            continue
        for check in entry["checks"]:
            fault = check(path, entry["level"])
            if fault:
                faults.append(f"{path}: {fault}")
        entry["bytes"] = path.stat().st_size
        entry["sha256"] = file_digest(path)
    if faults:
        for fault in faults:
            print(f"handoff: FAIL {fault}", file=sys.stderr)
        sys.exit(f"handoff: {len(faults)} fault(s), nothing collected")

    # Collect
    for level in sorted({entry["level"] for entry in entries}):
        shutil.rmtree(arguments.out / level, ignore_errors=True)
        (arguments.out / level).mkdir(parents=True)
    rows = []
    for entry in entries:
        copy = arguments.out / entry["level"] / entry["path"].name
        shutil.copyfile(entry["path"], copy)
        if file_digest(copy) != entry["sha256"]:
            sys.exit(f"handoff: {copy} differs from {entry['path']} after copying")
        entry.update(file=f"{entry['level']}/{copy.name}", run=arguments.run, commit=commit)
        rows.append("\t".join(str(entry[column]) for column in COLUMNS))

    partial = manifest.with_suffix(".tmp")
    partial.write_text("\t".join(COLUMNS) + "\n" + "\n".join(rows) + "\n")
    partial.rename(manifest)
    print(f"handoff: {len(rows)} files checked and collected in {arguments.out}, "
          f"run {arguments.run}, commit {commit}")


if __name__ == "__main__":
    main()
