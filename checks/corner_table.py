#!/usr/bin/env python3
"""Table of the corner timing reports that checks/corner_timing.tcl writes."""

import argparse
import pathlib
import re
import sys

LEVELS = ("tile", "top", "flat")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
LOOPS = ("east", "west", "tile0")
SELECTS = ("carry select", "symbol select 0", "symbol select 1", "symbol select 2", "symbol select 3")

NUMBER = r"-?\d+\.\d"
REGISTERS = re.compile(r"^registers\s+(\d+) \((\d+) with no clock arrival\)$")
GATES = re.compile(r"^clock gates\s+(\d+)(?: \S+(?: \S+)*, SE (held at 0 in this session|as constrained))?$")
GROUP_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(\d+)\s+(\S.*)$")
LOOP_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(east|west|tile0)\s+\S")
SELECT_ROW = re.compile(rf"^(east|west)\s+(setup|hold)\s+(carry select|symbol select \d)\s+({NUMBER})\s+\S+$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
PATH_TITLE = re.compile(r"^(Worst (setup|hold) path of each group|Decision loop (east|west|tile0), (setup|hold): .*)$")


class ReportError(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()

    def fault(self, index, text):
        raise ReportError(f"{self.path}:{index + 1}: {text}")

    def find(self, title):
        found = [index for index, line in enumerate(self.lines) if line == title]
        if len(found) != 1:
            self.fault(len(self.lines) - 1, f"{len(found)} sections '{title}', one expected")
        return found[0]

    def table(self, title, header):
        """Rows of a summary table, up to the blank line after it."""
        start = self.find(title)
        if start + 1 >= len(self.lines) or self.lines[start + 1].split() != header:
            self.fault(start + 1, f"the header of '{title}' is not '{' '.join(header)}'")
        rows = []
        index = start + 2
        while index < len(self.lines) and self.lines[index].strip():
            rows.append((index, self.lines[index]))
            index += 1
        if not rows:
            self.fault(start, f"'{title}' has no rows")
        return rows

    def path_slacks(self):
        """Slack of each full path report, by the title of its section."""
        sections = {}
        title = None
        for index, line in enumerate(self.lines):
            if PATH_TITLE.match(line):
                title = line
                sections[title] = (index, [])
            elif title and SLACK.match(line):
                sections[title][1].append(float(SLACK.match(line).group(1)))
        for title, (index, slacks) in sections.items():
            if not slacks:
                self.fault(index, f"no slack line under '{title}'")
        return sections


def read(path, level, mode, corner):
    report = Report(path)
    if not report.lines or report.lines[-1] != "End of report":
        report.fault(len(report.lines) - 1, "the report does not end with 'End of report'")
    for key, value in (("level", level), ("mode", mode), ("corner", corner)):
        if f"{key:<12} {value}" not in report.lines:
            report.fault(0, f"no line '{key} {value}' in the header")
    matches = [REGISTERS.match(line) for line in report.lines if line.startswith("registers ")]
    if len(matches) != 1 or not matches[0]:
        report.fault(0, "no readable 'registers' line in the header")
    figures = {"registers": int(matches[0].group(1)), "unclocked": int(matches[0].group(2))}
    if figures["unclocked"]:
        report.fault(0, f"{figures['unclocked']} of {figures['registers']} registers have no clock arrival")
    matches = [GATES.match(line) for line in report.lines if line.startswith("clock gates ")]
    if len(matches) != 1 or not matches[0] or (int(matches[0].group(1)) > 0) != bool(matches[0].group(2)):
        report.fault(0, "no readable 'clock gates' line in the header")
    figures["gates held"] = matches[0].group(2) == "held at 0 in this session"
    paths = report.path_slacks()

    for check in ("setup", "hold"):
        groups = {}
        rows = report.table(f"{check.title()} by path group (ps)", ["WNS", "TNS", "failing", "group"])
        for index, line in rows:
            match = GROUP_ROW.match(line)
            if not match:
                report.fault(index, f"cannot read '{line}'")
            groups[match.group(4)] = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
        if GROUP_ROW.match(rows[-1][1]).group(4) != "all groups":
            report.fault(rows[-1][0], f"the {check} table does not end with 'all groups'")
        figures[check] = groups["all groups"]

        # The worst of the paths shown must be the WNS of the summary
        title = f"Worst {check} path of each group"
        if title not in paths:
            report.fault(len(report.lines) - 1, f"no section '{title}'")
        index, slacks = paths[title]
        if abs(min(slacks) - figures[check][0]) > 0.05:
            report.fault(index, f"worst path slack {min(slacks)} differs from the WNS {figures[check][0]}")

    loops = {}
    for index, line in report.table("Decision loop (ps)", ["setup", "hold", "loop", "path"]):
        match = LOOP_ROW.match(line)
        if not match:
            report.fault(index, f"cannot read '{line}'")
        loops[match.group(3)] = {"setup": float(match.group(1)), "hold": float(match.group(2))}
    for loop in LOOPS:
        if loop not in loops:
            report.fault(report.find("Decision loop (ps)"), f"no decision loop row '{loop}'")
        for check in ("setup", "hold"):
            title = next((name for name in paths if name.startswith(f"Decision loop {loop}, {check}: ")), None)
            if title is None:
                report.fault(len(report.lines) - 1, f"no path report of decision loop {loop} at {check}")
            index, slacks = paths[title]
            if abs(slacks[0] - loops[loop][check]) > 0.05:
                report.fault(index, f"path slack {slacks[0]} differs from the summary's {loops[loop][check]}")
    figures["loops"] = loops

    # The tile 15 selects, which only the tile and flat levels see
    if level != "top":
        rows = report.table("Select outputs on the decision loop paths (arrival in ps)",
                            ["loop", "check", "select", "arrival", "pin"])
        seen = set()
        for index, line in rows:
            match = SELECT_ROW.match(line)
            if not match:
                report.fault(index, f"cannot read '{line}'")
            seen.add(match.group(1, 2, 3))
        wanted = {(loop, check, select) for loop in ("east", "west") for check in ("setup", "hold")
                  for select in SELECTS}
        if seen != wanted:
            report.fault(report.find("Select outputs on the decision loop paths (arrival in ps)"),
                         f"select rows missing: {sorted(wanted - seen)}")
    return figures


def slack(value):
    return f"{value:+.1f}"


def total(value):
    return "0" if value == 0 else f"{value:.1f}"


def grid(header_top, spans, header_bottom, body):
    """Grid table whose first header row spans the columns given in spans."""
    columns = len(header_bottom)
    widths = [max(len(header_bottom[i]), *(len(row[i]) for row in body)) + 2 for i in range(columns)]
    for text, (first, last) in zip(header_top, spans):
        room = sum(widths[first:last + 1]) + last - first
        widths[last] += max(0, len(text) + 2 - room)

    def rule(mark):
        return "+" + "+".join(mark * width for width in widths) + "+"

    def line(cells):
        return "|" + "|".join(f" {text:<{width - 1}}" for text, width in cells) + "|"

    # Columns that the first header row does not span run down both header rows
    kept = next(index for index, (first, last) in enumerate(spans) if first != last)
    out = [rule("-")]
    out.append(line([(text, sum(widths[first:last + 1]) + last - first)
                     for text, (first, last) in zip(header_top, spans)]))
    out.append("|" + "|".join(" " * widths[i] for i in range(kept)) + "+"
               + "+".join("-" * widths[i] for i in range(kept, columns)) + "+")
    out.append(line([("" if i < kept else header_bottom[i], widths[i]) for i in range(columns)]))
    out.append(rule("="))
    for row in body:
        out.append(line(list(zip(row, widths))))
        out.append(rule("-"))
    return out


def document(results, source):
    header_top = ["Level", "Mode", "Corner", "Setup", "Hold", "Decision loop, setup", "Decision loop, hold"]
    spans = [(0, 0), (1, 1), (2, 2), (3, 5), (6, 8), (9, 11), (12, 14)]
    header_bottom = ["", "", "", "WNS", "TNS", "Failing", "WNS", "TNS", "Failing",
                     "East", "West", "Tile 0", "East", "West", "Tile 0"]
    body = []
    held = set()
    for (level, mode, corner), figures in results:
        row = [level, mode, corner]
        for check in ("setup", "hold"):
            wns, tns, failing = figures[check]
            row += [slack(wns), total(tns), str(failing)]
        for check in ("setup", "hold"):
            row += [slack(figures["loops"][loop][check]) for loop in LOOPS]
        body.append(row)
        if figures["gates held"]:
            held.add(mode)

    text = [f".. Written by checks/corner_table.py from {source}.", "",
            "=============", "Corner timing", "=============", "",
            "Slack and TNS are in ps, with extracted parasitics and 5% OCV, for each constraint mode",
            "(func, and scan shift at 100 MHz) and corner. The top is timed with the tiles as their",
            "Liberty views, and flat with the tile netlist and its SPEF in each of the sixteen places.",
            "Failing counts the endpoints with negative slack. Every register has a clock arrival",
            "in every row.", "",
            "The decision loop runs from the east copy of the word carry through tile 15's carry select",
            "and four symbol selects back to the east copy (East), and on to the west copy (West).",
            "Tile 0 is the path from the west copy into tile 0. In the tile alone, East and West are",
            "both its own word_carry to carry_out, and Tile 0 is word_carry to its registers.", ""]
    text += grid(header_top, spans, header_bottom, body)
    if held:
        text += ["", f"In {' and '.join(sorted(held))} mode the SE pins of the clock gates are held at 0 for these reports,",
                 "against scan_en at 1 in the constraints. With SE at 1 the timer passes no rising clock edge",
                 "through an ASAP7 clock gate, and the registers behind the gates would not be timed. The",
                 "gate's rising CLK to GCLK arc has no condition in the Liberty, so the clock arrives as it",
                 "does with SE at 1."]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=pathlib.Path, help="folder of LEVEL_MODE_CORNER.rpt")
    parser.add_argument("--out", type=pathlib.Path, help="table file (default REPORTS/corner_timing.rst)")
    parser.add_argument("--run", help="name of the run whose databases were timed")
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    arguments = parser.parse_args()
    if arguments.out and not arguments.run:
        parser.error("--out needs --run, so that the table names the run it came from")

    results = []
    try:
        for level in arguments.levels.split():
            for mode in arguments.modes.split():
                for corner in arguments.corners.split():
                    path = arguments.reports / f"{level}_{mode}_{corner}.rpt"
                    if not path.is_file():
                        raise ReportError(f"missing report {path}")
                    results.append(((level, mode, corner), read(path, level, mode, corner)))
    except ReportError as error:
        print(f"corner_table: {error}", file=sys.stderr)
        return 1

    source = f"run {arguments.run}" if arguments.run else f"the reports in {arguments.reports}, run not named"
    out = arguments.out or arguments.reports / "corner_timing.rst"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(document(results, source))
    print(f"corner_table: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
