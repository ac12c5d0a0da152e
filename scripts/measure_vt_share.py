#!/usr/bin/env python3
# ------------------------------------------------------------------
# measure_vt_share.py: SLVT share of a flow netlist or DEF
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

from check_floorplan import read_def, read_lefs
from vt_share import FLAVOURS, INSTANCE, KEYWORDS

FLAVOUR = re.compile(r"_ASAP7_75t_(SRAM|SL|R|L)$")

# Cells with no logic, left out of the share: taps, fillers, decaps and
# antenna diodes, by LEF class or, without LEFs, by name
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def netlist_masters(path):
    masters = []
    modules = 0
    try:
        with open(path) as netlist:
            for line in netlist:
                if re.match(r"^\s*module\s", line):
                    modules += 1
                match = INSTANCE.match(line)
                if match and match.group("master") not in KEYWORDS:
                    masters.append(match.group("master"))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if modules != 1:
        raise InputError(f"{path} holds {modules} modules; a flow netlist of one level holds one")
    return masters


def def_masters(path):
    try:
        design = read_def(path)
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not design["components"]:
        raise InputError(f"{path} has no components")
    return [master for master, _ in design["components"].values()]


def lef_classes(list_path):
    try:
        folder = os.path.dirname(os.path.abspath(list_path))
        with open(list_path) as handle:
            paths = [os.path.join(folder, name) for name in handle.read().split()]
        if not paths:
            raise InputError(f"{list_path} names no LEF")
        return {name: master["class"] for name, master in read_lefs(paths).items()}
    except OSError as error:
        raise InputError(f"cannot read the LEFs of {list_path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a flow netlist or DEF, without "
                                                 "physical cells")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist of one level, from synthesis or the flow")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF; needs --lefs")
    parser.add_argument("--lefs", help="file listing the LEFs, one a line, as check_floorplan.py takes it")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        if arguments.def_file and not arguments.lefs:
            raise InputError("a DEF needs --lefs to tell physical cells from logic")
        masters = def_masters(arguments.def_file) if arguments.def_file else netlist_masters(arguments.netlist)
        classes = lef_classes(arguments.lefs) if arguments.lefs else None
        counts = {name: 0 for name in FLAVOURS.values()}
        physical = 0
        others = 0
        unknown = set()
        for master in masters:
            if classes is not None:
                if master not in classes:
                    unknown.add(master)
                    continue
                is_physical = any(kind in classes[master] for kind in PHYSICAL_CLASSES)
            else:
                is_physical = bool(PHYSICAL_NAMES.match(master))
            flavour = FLAVOUR.search(master)
            if is_physical:
                physical += 1
            elif flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                others += 1
        if unknown:
            raise InputError(f"{len(unknown)} masters are in no LEF of {arguments.lefs}, such as "
                             f"{sorted(unknown)[0]}")
    except InputError as error:
        print(f"measure_vt_share: {error}", file=sys.stderr)
        return 2

    cells = sum(counts.values())
    if cells == 0:
        print(f"measure_vt_share: no standard logic cell in {arguments.netlist or arguments.def_file}",
              file=sys.stderr)
        return 2
    share = 100.0 * counts["slvt"] / cells
    for flavour in ("rvt", "lvt", "slvt", "sram"):
        print(f"FIGURE {flavour}_cells {counts[flavour]}")
    print(f"FIGURE physical_cells {physical}")
    print(f"FIGURE other_instances {others}")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    print(f"FIGURE slvt_share_with_physical_pct {100.0 * counts['slvt'] / (cells + physical):.1f}")

    if share > arguments.limit:
        print(f"measure_vt_share: SLVT share {share:.1f}% of the logic cells is over the limit of "
              f"{arguments.limit:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
