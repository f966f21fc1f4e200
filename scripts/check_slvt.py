#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()

    count = {"R": 0, "L": 0, "SL": 0}
    for _, master in components(args.def_file):
        match = FLAVOR.search(master)
        if match is None or PHYSICAL.match(master):
            continue
        count[match.group(1)] += 1

    total = sum(count.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.def_file}")
        return 1
    share = 100.0 * count["SL"] / total
    print(f"RVT {count['R']}  LVT {count['L']}  SLVT {count['SL']}  of {total} cells")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.max_pct:
        print(f"FAIL SLVT share {share:.2f}% over {args.max_pct}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
