#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_share.py: count netlist cells by threshold flavour
# ------------------------------------------------------------------------------

import argparse
import re
import sys

FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt", "SRAM": "sram"}
CELL = re.compile(r"^\s*(?P<master>[A-Za-z]\w*_ASAP7_75t_(?P<flavour>SRAM|SL|R|L))\s+\S+\s*\(")
KEYWORDS = ("module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply")
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(")


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    others = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                counts[FLAVOURS[match.group("flavour")]] += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group("master") not in KEYWORDS:
                master = match.group("master")
                others[master] = others.get(master, 0) + 1
    return counts, others


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        counts, others = count(args.netlist)
    except OSError as error:
        print(f"vt_share: {error}", file=sys.stderr)
        return 2

    # Macros and other cells without a flavour are left out of the share
    cells = counts["rvt"] + counts["lvt"] + counts["slvt"] + counts["sram"]
    if cells == 0:
        print(f"vt_share: no standard cell found in {args.netlist}", file=sys.stderr)
        return 2

    share = 100.0 * counts["slvt"] / cells
    for flavour in ("rvt", "lvt", "slvt", "sram"):
        print(f"FIGURE {flavour}_cells {counts[flavour]}")
    print(f"FIGURE other_instances {sum(others.values())}")
    print(f"FIGURE slvt_share_pct {share:.1f}")

    if share > args.limit:
        print(f"vt_share: SLVT share {share:.1f}% is over the limit of {args.limit:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
