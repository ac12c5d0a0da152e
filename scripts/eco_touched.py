#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_touched.py: share of a level's cells that an ECO touched
# ------------------------------------------------------------------
"""Compares the placed cells of an ECO's DEF with those of its start and
fails when cells added, removed, resized and moved together exceed the
given share of the start's standard cells. Fill, decap and tap cells and
macros are left out of both the count and the share, as they are of the
sign-off's placed_cells."""

import argparse
import sys

from check_floorplan import read_lefs

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


class InputError(Exception):
    pass


def read_components(path):
    """Name to (master, x, y, orientation) for every component of a DEF."""
    components = {}
    declared = None
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise InputError(f"{path}: cannot read the component statement {' '.join(statement[:6])}")
            name, master = statement[1], statement[2]
            place = None
            for at, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (statement[at + 2], statement[at + 3], statement[at + 5])
            if place is None:
                raise InputError(f"{path}: {name} is not placed")
            components[name] = (master, *place)
            statement = []
    if declared is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def logic_cells(components, masters, path):
    cells = {}
    for name, body in components.items():
        if body[0] not in masters:
            raise InputError(f"{path}: no LEF for {body[0]} ({name})")
        kind = masters[body[0]]["class"]
        if kind.startswith("CORE") and not kind.startswith(PHYSICAL_CLASSES):
            cells[name] = body
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the level before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the level after the ECO")
    parser.add_argument("--lefs", required=True, help="file listing the LEFs, one a line")
    parser.add_argument("--max-pct", type=float, required=True, help="largest share of touched cells")
    args = parser.parse_args()

    try:
        with open(args.lefs) as handle:
            masters = read_lefs(handle.read().split())
        start_all = read_components(args.start)
        eco_all = read_components(args.eco)
        start = logic_cells(start_all, masters, args.start)
        eco = logic_cells(eco_all, masters, args.eco)
    except (OSError, InputError, ValueError, IndexError) as error:
        sys.exit(f"eco_touched: {error}")
    if not start:
        sys.exit(f"eco_touched: {args.start} holds no logic cells")

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    kept = sorted(set(start) & set(eco))
    resized = [name for name in kept if start[name][0] != eco[name][0]]
    moved = [name for name in kept if start[name][1:] != eco[name][1:]]
    touched = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * touched / len(start)

    others_start = len(start_all) - len(start)
    others_eco = len(eco_all) - len(eco)
    others_kept = sum(1 for name in set(start_all) - set(start)
                      if name in eco_all and eco_all[name] == start_all[name])

    print(f"FIGURE start_cells {len(start)}")
    print(f"FIGURE cells_added {len(added)}")
    print(f"FIGURE cells_removed {len(removed)}")
    print(f"FIGURE cells_resized {len(resized)}")
    print(f"FIGURE cells_moved {len(moved)}")
    print(f"FIGURE touched_pct {share:.3f}")
    print(f"FIGURE other_cells_start {others_start}")
    print(f"FIGURE other_cells_eco {others_eco}")
    print(f"FIGURE other_cells_kept {others_kept}")
    for label, names in (("ADDED", added), ("REMOVED", removed), ("RESIZED", resized), ("MOVED", moved)):
        for name in names:
            print(f"{label} {name}")
    if share > args.max_pct:
        sys.exit(f"eco_touched: {touched} of {len(start)} cells touched ({share:.3f}%), "
                 f"over the limit of {args.max_pct}%")
    print(f"eco_touched: {touched} of {len(start)} cells touched ({share:.3f}%), "
          f"within the limit of {args.max_pct}%")


if __name__ == "__main__":
    main()
