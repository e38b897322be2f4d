#!/usr/bin/env python3
"""Starting utilization by the plan's count"""

import argparse
import sys

BASE_TARGET_PCT = 50.0
BASE_TOLERANCE_PCT = 0.5
SHORT_RANGE_PCT = (54.0, 55.0)
ROW_GROUP_UM = 25 * 0.27
FIELDS = ["outline", "cell_area_um2", "macro_area_um2", "core_width_um", "core_height_um", "strip_um",
          "utilization_base_pct", "utilization_short_pct"]


class CheckError(Exception):
    pass


def read_report(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 2:
                raise CheckError(f"unparsed line in {path}: {line}")
            figures[parts[0]] = parts[1] if parts[0] == "outline" else float(parts[1])
    missing = [name for name in FIELDS if name not in figures]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="floorplan report of the base outline")
    parser.add_argument("--fault", action="store_true", help="take one row group off the core height")
    args = parser.parse_args()

    print(f"check_utilization: reading {args.report}", flush=True)
    figures = read_report(args.report)
    if figures["outline"] != "base":
        raise CheckError(f"{args.report} is the {figures['outline']} outline's report, the count starts from the base")

    # Shrink the core on request, as a floorplan that lost a row group would
    if args.fault:
        figures["core_height_um"] -= ROW_GROUP_UM
        print(f"Fault: core height cut by one row group to {figures['core_height_um']:.3f} um")

    cells = figures["cell_area_um2"]
    macros = figures["macro_area_um2"]
    width = figures["core_width_um"]
    height = figures["core_height_um"]
    free_base = width * height - macros
    free_short = width * (height - figures["strip_um"]) - macros
    if free_base <= 0 or free_short <= 0:
        raise CheckError("the macros fill the core")
    base = 100.0 * cells / free_base
    short = 100.0 * cells / free_short
    print(f"check_utilization: C {cells:.1f} um2, macros {macros:.1f} um2, core {width:.3f} x {height:.3f} um, "
          f"strip {figures['strip_um']:.3f} um", flush=True)

    # Check the report against its own figures, then against the plan
    failures = []
    for name, value in (("utilization_base_pct", base), ("utilization_short_pct", short)):
        if not args.fault and abs(figures[name] - value) > 0.01:
            failures.append(f"{name} {figures[name]:.2f} in the report, {value:.2f} from its figures")
    if abs(base - BASE_TARGET_PCT) > BASE_TOLERANCE_PCT:
        failures.append(f"base utilization {base:.2f}%, planned {BASE_TARGET_PCT:.1f} +/- {BASE_TOLERANCE_PCT}%")
    if not SHORT_RANGE_PCT[0] <= short <= SHORT_RANGE_PCT[1]:
        failures.append(f"short utilization {short:.2f}%, planned {SHORT_RANGE_PCT[0]:.0f} to {SHORT_RANGE_PCT[1]:.0f}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    result = "FAIL" if failures else "PASS"
    print(f"check_utilization: {result}, starting utilization {base:.2f}% base, {short:.2f}% short")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"check_utilization: FAIL, cannot run: {error}")
        sys.exit(2)
