#!/usr/bin/env python3
"""Table of boundary slack through the tile's view against flat timing; fails on a view more than 5 ps optimistic."""

import argparse
import sys
from pathlib import Path

# Slack through the view may exceed flat slack by this much, setup and hold alike
LIMIT = 5.0


def read_groups(path):
    if not path.is_file():
        sys.exit(f"view_table: missing {path}")
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("setup", "hold"):
            sys.exit(f"view_table: {path}:{number}: cannot read '{line}'")
        name, direction, check, slack, start, end = fields
        groups[(name, check)] = dict(direction=direction, slack=None if slack == "none" else float(slack),
                                     start=start, end=end)
    if not groups:
        sys.exit(f"view_table: {path} is empty")
    for name, _ in groups:
        if (name, "setup") not in groups or (name, "hold") not in groups:
            sys.exit(f"view_table: {path} lacks setup or hold of {name}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--folder", required=True, type=Path, help="holds view_MODE_CORNER.tsv and flat_MODE_CORNER.tsv")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="the run and inputs that the table comes from")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    rows = []
    faults = []
    for corner in arguments.corners:
        view = read_groups(arguments.folder / f"view_{arguments.mode}_{corner}.tsv")
        flat = read_groups(arguments.folder / f"flat_{arguments.mode}_{corner}.tsv")
        if set(view) != set(flat):
            faults.append(f"{corner}: the view and flat runs list different groups")
        names = []
        for name, check in flat:
            if name not in names:
                names.append(name)
        for name in names:
            cells = [name, flat[(name, "setup")]["direction"], corner]
            for check in ("setup", "hold"):
                through_view = view.get((name, check), {}).get("slack")
                through_flat = flat[(name, check)]["slack"]
                if through_view is None or through_flat is None:
                    faults.append(f"{name} {check} at {corner}: no path through the "
                                  f"{'view' if through_view is None else 'flat netlists'}")
                    cells += ["none" if through_view is None else f"{through_view:+.1f}",
                              "none" if through_flat is None else f"{through_flat:+.1f}", "--"]
                    continue
                difference = through_view - through_flat
                if difference > LIMIT:
                    faults.append(f"{name} {check} at {corner}: view {through_view:+.1f} ps, flat "
                                  f"{through_flat:+.1f} ps, {difference:+.1f} ps optimistic")
                cells += [f"{through_view:+.1f}", f"{through_flat:+.1f}", f"{difference:+.1f}"]
            rows.append(cells)

    header = ["Group", "Direction", "Corner", "Setup, view", "Setup, flat", "Difference",
              "Hold, view", "Hold, flat", "Difference"]
    widths = [max(len(str(line[column])) for line in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [arguments.title, "=" * len(arguments.title), "",
             f"Worst slack in ps of each path group across the tile's boundary in {arguments.mode} mode, "
             "with the top timed through the tile's Liberty view and flat with the tile netlist in all "
             f"sixteen places. The difference is view minus flat and may be at most {LIMIT:g} ps.", "",
             arguments.source, "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)) for line in rows]
    lines += [rule, ""]
    if faults:
        lines += ["Failed:", ""] + [f"- {fault}" for fault in faults] + [""]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines))

    for fault in faults:
        print(f"view_table: FAIL {fault}")
    if faults:
        print(f"view_table: {len(faults)} fault(s), table in {arguments.out}")
        sys.exit(1)
    print(f"view_table: {len(rows)} groups within {LIMIT:g} ps of flat, table in {arguments.out}")


if __name__ == "__main__":
    main()
