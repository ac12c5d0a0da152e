#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_drop_port.py: turn one output port of a netlist into a wire
# ------------------------------------------------------------------
"""Copies a flat netlist with one output port taken off its module's port
list and kept as a wire, so that a stitched scan output can be left out of an
equivalence check on both sides."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if ");" not in text:
        sys.exit(f"drop port: no module header in {args.netlist}")
    head, rest = text.split(");", 1)
    port = re.escape(args.port)
    head, in_list = re.subn(rf",\s*{port}\b", "", head)
    rest, declared = re.subn(rf"\boutput\s+(\[[0-9]+:[0-9]+\]\s*)?{port}\s*;", r"wire \1" + args.port + ";",
                             rest, count=1)
    if in_list != 1 or declared != 1:
        sys.exit(f"drop port: {args.port} found {in_list} times in the port list and "
                 f"{declared} times as an output in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(head + ");" + rest)


if __name__ == "__main__":
    main()
