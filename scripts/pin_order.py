#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_order.py: pin order of one die edge from a DEF, as a table
# ------------------------------------------------------------------
"""Prints the order of a DEF's pins along one edge, grouped by port, with the
span each port takes, as a reStructuredText table."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edge", required=True, choices=("S", "W"))
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = design["die"]
    entries = []
    for name, pin in design["pins"].items():
        if pin["place"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["place"][0], pin["place"][1]
        # A corner pin is told by its layer: vertical on the south edge
        vertical = pin["layer"] in ("M3", "M5", "M7")
        if arguments.edge == "S" and vertical and abs(y - die[1]) <= 2 * dbu:
            entries.append((x, name, pin["layer"]))
        elif arguments.edge == "W" and not vertical and abs(x - die[0]) <= 2 * dbu:
            entries.append((y, name, pin["layer"]))
    if not entries:
        sys.exit(f"pin_order: no pin on edge {arguments.edge} of {arguments.def_file}")
    entries.sort()

    # Runs of one port in order, each with its first and last position
    runs = []
    for position, name, layer in entries:
        port = re.sub(r"\[\d+\]$", "", name)
        bit = re.search(r"\[(\d+)\]$", name)
        bit = int(bit.group(1)) if bit else None
        if runs and runs[-1]["port"] == port:
            run = runs[-1]
            run["last"] = position
            run["count"] += 1
            run["bits"].append(bit)
        else:
            runs.append({"port": port, "first": position, "last": position, "count": 1, "bits": [bit]})

    rows = []
    for run in runs:
        bits = [b for b in run["bits"] if b is not None]
        span = f"{min(bits)} to {max(bits)}" if bits else ""
        rows.append((run["port"], span, str(run["count"]), f"{run['first'] / dbu:.3f}",
                     f"{run['last'] / dbu:.3f}"))
    header = ("Port", "Bits", "Pins", "From um", "To um")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(5)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(row[i].ljust(widths[i]) for i in range(5)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
