#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_sim.py: inputs of the scan shift simulation
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
CELL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def fail(message):
    sys.exit(f"scan_sim: {message}")


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def write_cells(platform, out):
    """Writes one model file a threshold flavour from the kit's RVT models."""
    stdcell = Path(platform) / "verilog" / "stdcell"
    sources = []
    for group in CELL_FILES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            fail(f"expected one {group} model in {stdcell}, found {len(found)}")
        sources.append(found[0])
    sources.append(stdcell / "empty.v")
    text = "".join(source.read_text() for source in sources)

    # Clock buffers and gates switch in zero time here, which would leave a
    # flop's capture of its neighbour's output to the order of events. 10 ps
    # on every flop output settles it as the real cells do.
    text, flops = re.subn(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
    if flops == 0:
        fail("no flop outputs found in the kit's models")

    os.makedirs(out, exist_ok=True)
    for flavour in FLAVOURS:
        renamed = re.sub(r"\b(\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text)
        path = Path(out) / f"cells_{flavour}.v"
        path.write_text(f"// Written by scripts/scan_sim.py from {stdcell}\n" + renamed)
    print(f"scan_sim: cell models of {len(FLAVOURS)} flavours in {out}, {flops} flop outputs delayed")


# ------------------------------------------------------------------
# Chain reports
# ------------------------------------------------------------------

ROW = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")


def read_report(path):
    """Returns the design and its chains as {index: (length, inversions, through, partition)}."""
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    lines = Path(path).read_text().splitlines()
    design = None
    if lines:
        match = re.match(r"^# Scan chains of (\w+)", lines[0])
        if match:
            design = match.group(1)
    if design is None:
        fail(f"{path} does not start with its design")
    if len(lines) < 2 or lines[1].split()[:6] != ["chain", "scan_in", "scan_out", "clock", "length", "inversions"]:
        fail(f"{path} has no table header on its second line")
    chains = {}
    for line in lines[2:]:
        if not line.strip():
            break
        match = ROW.match(line.strip())
        if not match:
            fail(f"unreadable row in {path}: {line}")
        index, scan_in, scan_out = (int(match.group(number)) for number in (1, 2, 3))
        if not index == scan_in == scan_out:
            fail(f"chain {index} of {path} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
        if index in chains:
            fail(f"chain {index} is listed twice in {path}")
        chains[index] = (int(match.group(5)), int(match.group(6)), match.group(7), match.group(8))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"the chains of {path} are not numbered 0 to N-1")
    return design, chains


def write_chains(report, partitions, out):
    """Writes 'chain length inversions' lines, with the partitions' chains
    added into the chains that pass through them."""
    design, chains = read_report(report)
    parts = dict(read_report(path) for path in partitions)
    lines = []
    for index, (length, inversions, through, partition) in sorted(chains.items()):
        if through != "-":
            if partition not in parts:
                fail(f"chain {index} of {design} passes through {partition}, whose report was not given")
            part_chain = int(through.split("/")[-1])
            if part_chain not in parts[partition]:
                fail(f"{partition} has no chain {part_chain}")
            part_length, part_inversions, _, _ = parts[partition][part_chain]
            length += part_length
            inversions += part_inversions
        if length < 1:
            fail(f"chain {index} of {design} holds no flop")
        lines.append(f"{index} {length} {inversions}\n")
    Path(out).write_text("".join(lines))
    print(f"scan_sim: {len(lines)} chains of {design} in {out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="cell models of every flavour")
    cells.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    cells.add_argument("out")
    chains = commands.add_parser("chains", help="expected length and inversions of every chain")
    chains.add_argument("report")
    chains.add_argument("partitions", nargs="*")
    chains.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cells":
        write_cells(arguments.platform, arguments.out)
    else:
        write_chains(arguments.report, arguments.partitions, arguments.out)


if __name__ == "__main__":
    main()
