#!/usr/bin/env python3
"""SLVT share of the placed cells."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEFT_OUT = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP\w*)_ASAP7_75t_")


def count_cells(path):
    """Count the kit cells of each flavour in the COMPONENTS section of a DEF."""
    counts = {name: 0 for name in FLAVOURS.values()}
    other = 0
    declared = None
    listed = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*- (\S+) (\S+)", line)
            if not match:
                continue
            listed += 1
            master = match.group(2)
            if LEFT_OUT.match(master):
                continue
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                other += 1
    if declared is None:
        sys.exit(f"slvt_share: {path} has no COMPONENTS section")
    if listed != declared:
        sys.exit(f"slvt_share: {path} declares {declared} components and lists {listed}")
    return counts, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the placed or routed design")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.def_file}")
    counts, macros = count_cells(args.def_file)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: {args.def_file} places no kit cells")

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name, count in counts.items():
        print(f"{name:8} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'total':8} {total:8d}   (fill, taps and decaps left out, {macros} macros apart)")

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"slvt_share: {share:.1f}% SLVT is over the limit of {args.limit:.0f}%")
        return 1
    print(f"slvt_share: {share:.1f}% SLVT, within the limit of {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
