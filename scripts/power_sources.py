#!/usr/bin/env python3
"""Print the sign-off feed points where the chip's M8 straps cross the block's M7 straps."""
import re
import sys

PITCH_UM = 20.0          # M8 strap pitch of each net, and every other M7 strap of the net
OFFSET_UM = {"VDD": 10.0, "VSS": 20.0}

def main(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "SPECIALNETS" not in text:
        sys.exit("FAIL no units, die area or special nets in " + path)
    units = int(units.group(1))
    height = int(die.group(4)) / units
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    print("# Written by scripts/power_sources.py from the floorplan DEF: one feed point where an M8")
    print("# strap of the net crosses one of its M7 straps, every %.0f um both ways." % PITCH_UM)
    for net in ("VDD", "VSS"):
        start = special.find("- " + net + " ")
        if start < 0:
            sys.exit("FAIL no special net " + net)
        block = special[start:special.index(";", start)]
        straps = sorted({int(m.group(1)) / units for m in re.finditer(
            r"M7 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (?:\*|\1) \d+ \)", block)})
        if len(straps) < 2:
            sys.exit("FAIL fewer than two M7 straps on " + net)
        step = round(PITCH_UM / (straps[1] - straps[0]))
        rows = []
        y = OFFSET_UM[net]
        while y < height:
            rows.append(y)
            y += PITCH_UM
        points = ["[\"M7\", %.3f, %.1f]" % (x, y) for x in straps[::step] for y in rows]
        print("sources.%s = [%s]" % (net, ", ".join(points)))

if __name__ == "__main__":
    main(sys.argv[1])
