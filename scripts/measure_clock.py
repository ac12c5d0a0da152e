#!/usr/bin/env python3
# ------------------------------------------------------------------
# measure_clock.py: insertion delay and skew at the partition ports
# ------------------------------------------------------------------

import argparse
import csv
import math
import sys

COLUMNS = ["kind", "owner", "pin", "early_ps", "late_ps"]
KINDS = ("register", "port_clock", "talker_in", "talker_out", "talker_both")
TABLE = ["corner", "instance", "port_ps", "registers", "register_min_ps", "register_mean_ps", "register_max_ps",
         "insertion_ps", "top_registers", "top_min_ps", "top_mean_ps", "top_max_ps", "skew_ps", "spread_ps"]


class InputError(Exception):
    pass


def read_dump(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            rows = list(reader)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if header != COLUMNS:
        raise InputError(f"{path} has columns {header}, expected {COLUMNS}")
    found = {kind: {} for kind in KINDS}
    for number, row in enumerate(rows, start=2):
        if len(row) != len(COLUMNS):
            raise InputError(f"{path} line {number} has {len(row)} fields")
        kind, owner, pin, early, late = row
        if kind not in KINDS:
            raise InputError(f"{path} line {number}: unknown kind {kind}")
        try:
            times = (float(early), float(late))
        except ValueError:
            raise InputError(f"{path} line {number}: arrival '{early}' or '{late}' is not a number")
        if not all(math.isfinite(time) and abs(time) < 1e20 for time in times):
            raise InputError(f"{path} line {number}: {pin} has no clock arrival")
        found[kind].setdefault(owner, []).append(sum(times) / 2.0)
    if not found["register"]:
        raise InputError(f"{path} holds no register")
    return found


def spread(values):
    return min(values), sum(values) / len(values), max(values)


def measure(corner, found, path):
    instances = sorted(set(found["port_clock"]) | {owner for owner in found["register"] if owner != "top"})
    if not instances:
        raise InputError(f"{path} names no partition instance")
    if "top" not in found["register"]:
        raise InputError(f"{path} holds no register of the top")
    rows = []
    for instance in instances:
        port = found["port_clock"].get(instance)
        registers = found["register"].get(instance)
        talkers = [time for kind in ("talker_in", "talker_out", "talker_both")
                   for time in found[kind].get(instance, [])]
        if not port:
            raise InputError(f"{path}: {instance} has no clock pin inside its clock port")
        if not registers:
            raise InputError(f"{path}: {instance} has no register")
        if not talkers:
            raise InputError(f"{path}: no top register talks to {instance}")
        port_time = sum(port) / len(port)
        low, mean, high = spread(registers)
        top_low, top_mean, top_high = spread(talkers)
        rows.append({"corner": corner, "instance": instance, "port_ps": port_time, "registers": len(registers),
                     "register_min_ps": low, "register_mean_ps": mean, "register_max_ps": high,
                     "insertion_ps": mean - port_time, "top_registers": len(talkers), "top_min_ps": top_low,
                     "top_mean_ps": top_mean, "top_max_ps": top_high, "skew_ps": mean - top_mean,
                     "spread_ps": max(abs(high - top_low), abs(top_high - low))})
    low, mean, high = spread(found["register"]["top"])
    rows.append({"corner": corner, "instance": "top (all)", "port_ps": "", "registers": len(found["register"]["top"]),
                 "register_min_ps": low, "register_mean_ps": mean, "register_max_ps": high, "insertion_ps": "",
                 "top_registers": "", "top_min_ps": "", "top_mean_ps": "", "top_max_ps": "", "skew_ps": "",
                 "spread_ps": ""})
    return rows


def cell(value):
    return f"{value:.1f}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay of each partition against the top "
                                                 "registers at its ports, from a flat clock dump.")
    parser.add_argument("--dump", action="append", required=True, metavar="CORNER=TSV",
                        help="clock dump of one corner, written by flow/common/measure_clock.tcl")
    parser.add_argument("--csv", help="also write the table to this CSV file")
    arguments = parser.parse_args()

    rows = []
    try:
        corners = set()
        for item in arguments.dump:
            corner, _, path = item.partition("=")
            if not path:
                raise InputError(f"--dump {item} is not CORNER=TSV")
            if corner in corners:
                raise InputError(f"corner {corner} is given twice")
            corners.add(corner)
            rows.extend(measure(corner, read_dump(path), path))
    except InputError as error:
        print(f"measure_clock: {error}", file=sys.stderr)
        return 1

    print("Clock arrival (ps), midway between early and late; port is the first clock pin inside the partition,")
    print("insertion runs from there to the partition's registers, and skew is their mean less the mean of the")
    print("top registers that launch into or capture from the partition's ports.")
    print()
    widths = [7, 16, 7, 9, 8, 8, 8, 9, 8, 8, 8, 8, 8, 8]
    titles = ["corner", "instance", "port", "regs", "reg min", "reg mean", "reg max", "insertion", "top regs",
              "top min", "top mean", "top max", "skew", "spread"]
    print("  ".join(f"{title:>{width}}" if index > 1 else f"{title:<{width}}"
                    for index, (title, width) in enumerate(zip(titles, widths))))
    for row in rows:
        print("  ".join(f"{cell(row[key]):>{width}}" if index > 1 else f"{cell(row[key]):<{width}}"
                        for index, (key, width) in enumerate(zip(TABLE, widths))))
    for row in rows:
        if row["skew_ps"] != "":
            print(f"FIGURE skew_{row['instance']}_{row['corner']}_ps {row['skew_ps']:.1f}")
            print(f"FIGURE insertion_{row['instance']}_{row['corner']}_ps {row['insertion_ps']:.1f}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=TABLE)
            writer.writeheader()
            for row in rows:
                writer.writerow({key: cell(value) for key, value in row.items()})
    return 0


if __name__ == "__main__":
    sys.exit(main())
