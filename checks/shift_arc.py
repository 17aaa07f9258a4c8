#!/usr/bin/env python3
"""Copy a tile view with the delay tables of some arcs made faster, for the comparison that must fail."""

import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--pin", default="carry_out[[]*[]]", help="output pins, as a glob")
    parser.add_argument("--related", default="*", help="related pins, as a glob")
    parser.add_argument("--by", type=float, default=-20.0, help="ps added to every delay value")
    arguments = parser.parse_args()

    lines = arguments.view.read_text().splitlines()
    inside_pin = inside_arc = inside_delay = False
    arcs = set()
    changed = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        name = re.match(r'pin\("([^"]+)"\)', stripped)
        if name:
            inside_pin = fnmatchcase(name.group(1), arguments.pin)
            pin = name.group(1)
        related = re.match(r'related_pin : "([^"]+)";', stripped)
        if related:
            inside_arc = inside_pin and fnmatchcase(related.group(1), arguments.related)
            if inside_arc:
                arcs.add((related.group(1), pin))
        if inside_arc and re.match(r"cell_(rise|fall)\(", stripped):
            inside_delay = True
        if inside_delay and ("values(" in stripped or stripped.startswith('"')):
            lines[number] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) + arguments.by:.5f}", line)
            changed += 1
            if stripped.endswith(");"):
                inside_delay = False
    if changed == 0:
        sys.exit(f"shift_arc: no delay table of {arguments.related} to {arguments.pin} in {arguments.view}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"shift_arc: {changed} lines of {len(arcs)} arcs into {arguments.pin} moved by {arguments.by:+g} ps "
          f"in {arguments.out}")


if __name__ == "__main__":
    main()
