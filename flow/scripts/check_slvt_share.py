#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one level's DEF."""

import argparse
import re
import sys

from check_def import LayoutError, read_def, read_lefs

# fillers, decaps and taps carry no logic
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="percent of the cells")
    options = parser.parse_args()

    try:
        masters = read_lefs(options.lef)
        design = read_def(options.def_file)
        counts = {"L": 0, "SL": 0, "R": 0}
        areas = {"L": 0.0, "SL": 0.0, "R": 0.0}
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None:
                raise LayoutError(f"no LEF for {component['master']} ({name})")
            kind = master["class"]
            if kind.startswith(("BLOCK", "PAD", "RING", "COVER")) or kind.startswith(PHYSICAL_CLASSES):
                continue
            flavour = re.search(r"_ASAP7_75t_(L|SL|R)$", component["master"])
            if flavour is None:
                raise LayoutError(f"cannot tell the threshold voltage of {component['master']} ({name})")
            counts[flavour.group(1)] += 1
            areas[flavour.group(1)] += master["size"][0] * master["size"][1]
        cells = sum(counts.values())
        if cells == 0:
            raise LayoutError(f"{options.def_file} holds no standard cells")
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"SLVT FAIL: {options.level}: {error}")
        return 1

    share = 100.0 * counts["SL"] / cells
    area_share = 100.0 * areas["SL"] / sum(areas.values())
    print(f"slvt: {options.level}: {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {cells} cells; "
          f"{share:.1f}% of the cells, {area_share:.1f}% of their area")
    if share > options.limit:
        print(f"SLVT FAIL: {options.level}: {share:.1f}% of the cells, limit {options.limit:g}%")
        return 1
    print(f"SLVT PASS: {options.level}: {share:.1f}% of the cells, limit {options.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
