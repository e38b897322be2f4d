#!/usr/bin/env python3
"""Congestion map"""
import collections
import sys

PITCH_UM = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
BIN_UM = 6.0
UNDER_MACROS = {"M1", "M2", "M3", "M4"}
SHADES = " .:-=+*#%@"


def main(path):
    length = collections.defaultdict(float)
    macros = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("layer,"):
                continue
            fields = line.strip().split(",")
            if fields[0] == "macro":
                macros.append(tuple(float(value) for value in fields[1:]))
            elif fields[0] in PITCH_UM and len(fields) == 4:
                length[(fields[0], int(fields[1]), int(fields[2]))] += float(fields[3])
            else:
                sys.exit(f"congestion_map: unparsed line: {line.strip()}")
    if not length or not macros:
        sys.exit("congestion_map: no bins or no macros in " + path)

    def covered(x, y):
        left, bottom = x * BIN_UM, y * BIN_UM
        area = 0.0
        for x0, y0, x1, y1 in macros:
            width = min(x1, left + BIN_UM) - max(x0, left)
            height = min(y1, bottom + BIN_UM) - max(y0, bottom)
            if width > 0 and height > 0:
                area += width * height
        return area / (BIN_UM * BIN_UM)

    columns = max(key[1] for key in length) + 1
    rows = max(key[2] for key in length) + 1
    for direction, layers in (("horizontal", ("M2", "M4", "M6")), ("vertical", ("M1", "M3", "M5", "M7"))):
        print(f"{direction} use of the raw track length in {BIN_UM:g} um bins (. 10%, @ 90% and more)")
        used = capacity = 0.0
        for y in range(rows - 1, -1, -1):
            line = ""
            for x in range(columns):
                wire = sum(length.get((layer, x, y), 0.0) for layer in layers)
                free = 1.0 - covered(x, y)
                room = sum(BIN_UM * BIN_UM / PITCH_UM[layer] * (free if layer in UNDER_MACROS else 1.0)
                           for layer in layers)
                used += wire
                capacity += room
                line += SHADES[min(9, int(10 * wire / room))] if room > 0 else " "
            print(f"{y * BIN_UM:5.0f} |{line}|")
        print(f"{direction} use {100.0 * used / capacity:.1f}%")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_map.py congestion_bins.csv")
    main(sys.argv[1])
