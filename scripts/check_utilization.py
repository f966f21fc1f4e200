#!/usr/bin/env python3
"""Utilization of a placed or routed DEF: cells, taps and macros over the core."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    units, rows, cells = 1000.0, [], []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y = float(words[3]), float(words[4])
                nx, ny = int(words[7]), int(words[9])
                sx, sy = float(words[11]), float(words[12])
                rows.append((x, y, nx, ny, sx, sy))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-":
                cells.append(words[2])
    return units, rows, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--min-pct", type=float, default=0.0)
    parser.add_argument("--max-pct", type=float, default=70.0)
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(PLATFORM, name) for name in os.listdir(PLATFORM)
                        if name.startswith(("asap7sc7p5t_28_", "fakeregfile_"))]
    sizes = macro_sizes(lefs)
    units, rows, cells = read_def(args.def_file)
    if not rows or not cells:
        print(f"FAIL no rows or cells in {args.def_file}")
        return 1

    # The core is the box around the rows, the top row counted by its height.
    left = min(row[0] for row in rows) / units
    bottom = min(row[1] for row in rows) / units
    right = max(row[0] + row[2] * row[4] for row in rows) / units
    top = max(row[1] for row in rows) / units + site_height(lefs)
    core = (right - left) * (top - bottom)

    missing = sorted({cell for cell in cells if cell not in sizes})
    if missing:
        print(f"FAIL no LEF size for {', '.join(missing[:5])}")
        return 1
    used = sum(sizes[cell] for cell in cells if not NOT_COUNTED.match(cell))
    share = 100.0 * used / core
    print(f"core {core:.1f} um2, cells taps and macros {used:.1f} um2")
    print(f"FIGURE utilization_pct {share:.2f}")
    if not args.min_pct <= share <= args.max_pct:
        print(f"FAIL utilization {share:.2f}% outside {args.min_pct}% to {args.max_pct}%")
        return 1
    return 0


def site_height(paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"SITE asap7sc7p5t.*?SIZE\s+\S+\s+BY\s+(\S+)", text, re.S)
        if match:
            return float(match.group(1))
    return 0.27


if __name__ == "__main__":
    sys.exit(main())
