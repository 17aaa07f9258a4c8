#!/usr/bin/env python3
"""Sort the markers of a drt::check_drc report into checker tile-edge markers and real ones."""

import argparse
import collections
import re
import sys

# drt::check_drc runs one checker on each square of 7 by 7 global-routing cells,
# counted from the first cell of the database's cell grid, and loads the wiring
# of each square with a margin around it. A wire that crosses the side of that
# margin is checked as if it ended there, so the checker reports end-of-line,
# corner and spacing markers along it. We measured the margin at 4 um on the
# release 1.0 tile with four cell grids (0.5, 0.57, 2.428 and 3.042 um), and
# every marker lay within 28 nm of a margin's side (32 nm on the top). A marker
# within the band of such a line is a tile-edge marker.
CELLS_PER_TILE = 7

VIOLATION = re.compile(r"violation type: (.+)$")
SOURCES = re.compile(r"\tsrcs:(.*)$")
BOX = re.compile(
    r"\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")

Marker = collections.namedtuple("Marker", "rule layer box sources")


def read_report(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"router_markers: cannot read the report: {error}")
    markers = []
    rule = sources = None
    for number, line in enumerate(lines, 1):
        if rule is None:
            match = VIOLATION.match(line)
            if match:
                rule = match.group(1)
                continue
        elif sources is None:
            match = SOURCES.match(line)
            if match:
                sources = match.group(1).split()
                continue
        else:
            match = BOX.match(line)
            if match:
                box = tuple(float(value) for value in match.group(1, 2, 3, 4))
                markers.append(Marker(rule, match.group(5), box, sources))
                rule = sources = None
                continue
        sys.exit(f"router_markers: {path}:{number}: line not understood: {line!r}")
    if rule is not None:
        sys.exit(f"router_markers: {path}: the last marker is cut short")
    return markers


def margin_lines(origin, step, count, low, high, reach):
    """Sides of the checker's margins along one axis, in microns."""
    sides = {low, high}
    sides.update(origin + first * step for first in range(CELLS_PER_TILE, count, CELLS_PER_TILE))
    return sorted({side + offset for side in sides for offset in (-reach, reach)})


def distance(low, high, lines):
    return min(0.0 if low <= line <= high else min(abs(low - line), abs(high - line))
               for line in lines)


def classify(marker, x_lines, y_lines, band):
    x_low, y_low, x_high, y_high = marker.box
    near = min(distance(x_low, x_high, x_lines), distance(y_low, y_high, y_lines))
    return "tile edge" if near <= band else "real"


def net_names(sources):
    return sorted({source[4:] for source in sources if source.startswith("net:")})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of drt::check_drc -output_file")
    parser.add_argument("--dbu", type=int, required=True, help="database units per micron")
    parser.add_argument("--die", type=int, nargs=4, required=True,
                        metavar=("XMIN", "YMIN", "XMAX", "YMAX"), help="die area, in database units")
    parser.add_argument("--grid-x", type=int, nargs=3, required=True,
                        metavar=("ORIGIN", "STEP", "COUNT"), help="cell grid along x, in database units")
    parser.add_argument("--grid-y", type=int, nargs=3, required=True,
                        metavar=("ORIGIN", "STEP", "COUNT"), help="cell grid along y, in database units")
    parser.add_argument("--reach", type=float, default=4.0,
                        help="margin of each checker square, in microns (default 4)")
    parser.add_argument("--band", type=float, default=0.05,
                        help="distance of a tile-edge marker from a margin's side, in microns (default 0.05)")
    parser.add_argument("--markers", help="write each marker with its class to this file")
    args = parser.parse_args()

    if args.dbu <= 0 or args.grid_x[1] <= 0 or args.grid_y[1] <= 0:
        sys.exit("router_markers: the database units and cell steps must be positive")
    x_low, y_low, x_high, y_high = (value / args.dbu for value in args.die)
    x_lines = margin_lines(*(value / args.dbu for value in args.grid_x[:2]), args.grid_x[2],
                           x_low, x_high, args.reach)
    y_lines = margin_lines(*(value / args.dbu for value in args.grid_y[:2]), args.grid_y[2],
                           y_low, y_high, args.reach)
    markers = read_report(args.report)

    table = collections.Counter()
    rows = []
    for marker in markers:
        kind = classify(marker, x_lines, y_lines, args.band)
        nets = net_names(marker.sources)
        joins = "two" if len(nets) > 1 else "one"
        table[(marker.rule, marker.layer, joins, kind)] += 1
        rows.append((kind, marker.rule, marker.layer,
                     " ".join(f"{value:.4f}" for value in marker.box), " ".join(nets)))

    if args.markers:
        with open(args.markers, "w") as stream:
            for row in rows:
                stream.write("\t".join(row) + "\n")

    print(f"{'rule':<24} {'layer':<6} {'nets':<5} {'class':<10} {'markers':>7}")
    for (rule, layer, joins, kind), count in sorted(table.items()):
        print(f"{rule:<24} {layer:<6} {joins:<5} {kind:<10} {count:>7}")
    edge = sum(count for key, count in table.items() if key[3] == "tile edge")
    real = len(markers) - edge
    real_pairs = sum(count for key, count in table.items() if key[3] == "real" and key[2] == "two")
    edge_pairs = sum(count for key, count in table.items() if key[3] == "tile edge" and key[2] == "two")
    print(f"total: {len(markers)} markers, {edge} at checker tile edges ({edge_pairs} between two nets), "
          f"{real} real ({real_pairs} between two nets)")


if __name__ == "__main__":
    main()
