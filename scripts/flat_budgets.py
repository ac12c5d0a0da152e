#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_budgets.py: flat port timing against the partition budgets
# ------------------------------------------------------------------

import argparse
import csv
import fnmatch
import math
import os
import sys
import tomllib

PORT_COLUMNS = ["mode", "corner", "instance", "module", "port", "direction", "group", "pins", "latency_ps",
                "clk_period_ps", "arrival_max_ps", "required_max_ps", "slack_max_ps", "arrival_min_ps",
                "required_min_ps", "slack_min_ps"]
DESIGN_COLUMNS = ["mode", "corner", "clk_period_ps", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
BUDGET_TITLE = "Port budgets"
SUMMARY_COLUMNS = ["record", "mode", "corner", "instance", "group", "ports", "direction", "check", "bits",
                   "untimed_bits", "worst_slack_ps", "tns_ps", "arrival_ps", "budget_ps", "required_ps",
                   "outside_margin_ps", "inside_margin_ps", "verdict"]


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_toml(path, seen=None):
    seen = seen or set()
    if path in seen:
        raise InputError(f"{path} includes itself")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    included = data.get("include", [])
    if isinstance(included, str):
        included = [included]
    ports = list(data.get("timing", {}).get("port", []))
    clocks = list(data.get("timing", {}).get("clock", []))
    # Paths in a sign-off configuration count from the project's root,
    # the folder above the configuration's own
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for name in included:
        more_ports, more_clocks = read_toml(name if os.path.isabs(name) else os.path.join(root, name), seen)
        ports = more_ports + ports
        clocks = more_clocks + clocks
    return ports, clocks


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
            header = rows[0].keys() if rows else None
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not rows:
        raise InputError(f"{path} holds no rows")
    if list(header) != columns:
        raise InputError(f"{path} has columns {list(header)}, expected {columns}")
    return rows


def number(text, path):
    if text is None or text == "":
        return None
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}: '{text}' is not a number")
    if not math.isfinite(value) or abs(value) > 1e20:
        raise InputError(f"{path}: {text} is not a finite time")
    return value


def needed(text, path, name):
    value = number(text, path)
    if value is None:
        raise InputError(f"{path}: {name} is empty")
    return value


# ------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------

def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def budget_of(entries, port, direction, mode):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if key in entry and applies(entry, mode) and fnmatch.fnmatchcase(port, entry["name"]):
            return entry["name"], [1000.0 * value for value in entry[key]]
    return None, None


def uncertainty_of(clocks, clock, mode, source):
    for entry in clocks:
        if fnmatch.fnmatchcase(clock, entry.get("name", "*")) and applies(entry, mode) \
                and "uncertainty_ns" in entry:
            hold, setup = entry["uncertainty_ns"]
            return 1000.0 * hold, 1000.0 * setup
    raise InputError(f"{source} gives no uncertainty for clock {clock} in mode {mode}")


# Times relative to the instance's mean clock arrival. For an input the
# budget is the latest (setup) or earliest (hold) arrival at the pin; for
# an output it is the time left inside before the outside's share.
def judge(row, bounds, uncertainty, path):
    where = f"{row['instance']}/{row['port']}"
    latency = needed(row["latency_ps"], path, f"latency_ps of {where}")
    period = needed(row["clk_period_ps"], path, f"clk_period_ps of {where}")
    low, high = bounds
    hold_uncertainty, setup_uncertainty = uncertainty
    results = {}
    for check in ("setup", "hold"):
        side = "max" if check == "setup" else "min"
        arrival = number(row[f"arrival_{side}_ps"], path)
        required = number(row[f"required_{side}_ps"], path)
        slack = number(row[f"slack_{side}_ps"], path)

        # The timer leaves all three empty where no path arrives, and the
        # required time and slack empty where a path arrives but nothing
        # captures it (an output bit that the top leaves unread). Both are
        # untimed bits. Any other mix is not a row that it wrote.
        if required is None and slack is None:
            results[check] = None
            continue
        if arrival is None or required is None or slack is None:
            raise InputError(f"{path}: {where} has only some of its {check} times")
        arrival -= latency
        required -= latency
        if row["direction"] == "input":
            budget = high if check == "setup" else low
        else:
            budget = period - setup_uncertainty - high if check == "setup" else hold_uncertainty - low
        if check == "setup":
            inside, outside = (required - budget, budget - arrival) if row["direction"] == "input" \
                else (budget - arrival, required - budget)
        else:
            inside, outside = (budget - required, arrival - budget) if row["direction"] == "input" \
                else (arrival - budget, budget - required)
        results[check] = {"arrival": arrival, "required": required, "slack": slack, "budget": budget,
                          "inside": inside, "outside": outside}
    return results


def verdict(outside, inside):
    if outside >= 0 and inside >= 0:
        return "met"
    if outside < 0 and inside < 0:
        return "both over"
    return "outside over" if outside < 0 else "inside over"


def gather(rows, path, budgets, clocks, mode, used, unbudgeted):
    groups = {}
    for row in rows:
        module = row["module"]
        if module not in budgets:
            raise InputError(f"{path}: no budget file was given for module {module}")
        if row["direction"] not in ("input", "output"):
            raise InputError(f"{path}: {row['instance']}/{row['port']} has direction '{row['direction']}', "
                             "not input or output")
        base = row["port"].split("[")[0]
        entry, bounds = budget_of(budgets[module], base, row["direction"], mode)
        if entry is None:
            unbudgeted.add(f"{row['instance']}/{base} ({row['direction']})")
            continue
        used.setdefault(module, set()).add(entry)
        uncertainty = uncertainty_of(clocks[module], "clk", mode, f"the budget file of {module}")
        for check, result in judge(row, bounds, uncertainty, path).items():
            key = (row["instance"], entry, row["direction"], check)
            group = groups.setdefault(key, {"module": module, "group": set(), "bits": 0, "untimed": 0,
                                            "results": []})
            group["group"].add(row["group"])
            group["bits"] += 1
            if result is None:
                group["untimed"] += 1
            else:
                group["results"].append(result)
                group.setdefault("by_port", {}).setdefault(base, []).append(result)
    return groups


# Every instance of a module, in every mode and corner, shares one budget
# for each port group and check. Giving the outside share d ps more adds d
# to each outside margin and takes d from each inside one, so one budget
# fits every bit only if d can be at least the worst outside shortfall and
# at most the worst inside margin.
def add_share(shares, key, results):
    share = shares.setdefault(key, {"outside": [], "inside": [], "over": False})
    share["outside"].extend(result["outside"] for result in results)
    share["inside"].extend(result["inside"] for result in results)
    share["over"] |= any(verdict(result["outside"], result["inside"]) != "met" for result in results)


# The same reading for each port of a group alone (its base name, all its
# bits), as if each port had a budget of its own
def resplit(groups, shares, port_shares):
    for (instance, entry, direction, check), group in groups.items():
        if group["results"]:
            add_share(shares, (group["module"], entry, direction, check), group["results"])
            for base, results in group["by_port"].items():
                add_share(port_shares, (group["module"], base, direction, check), results)


def worst(results, key, pick):
    return pick(result[key] for result in results) if results else None


def summarise(groups, mode, corner):
    records = []
    for (instance, entry, direction, check), group in sorted(groups.items()):
        results = group["results"]
        record = {"record": "budget", "mode": mode, "corner": corner, "instance": instance,
                  "group": "+".join(sorted(group["group"])), "ports": entry, "direction": direction,
                  "check": check, "bits": group["bits"], "untimed_bits": group["untimed"], "tns_ps": ""}
        if not results:
            record.update({"worst_slack_ps": "", "arrival_ps": "", "budget_ps": "", "required_ps": "",
                           "outside_margin_ps": "", "inside_margin_ps": "", "verdict": "untimed"})
        else:
            late = check == "setup"
            outside = worst(results, "outside", min)
            inside = worst(results, "inside", min)
            record.update({
                "worst_slack_ps": f"{worst(results, 'slack', min):.1f}",
                "arrival_ps": f"{worst(results, 'arrival', max if late else min):.1f}",
                "budget_ps": f"{results[0]['budget']:.1f}",
                "required_ps": f"{worst(results, 'required', min if late else max):.1f}",
                "outside_margin_ps": f"{outside:.1f}",
                "inside_margin_ps": f"{inside:.1f}",
                "verdict": verdict(outside, inside)})
        records.append(record)
    return records


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare flat port timing with the partition budgets.")
    parser.add_argument("--results", nargs="+", required=True, help="folders written by the flat timing, one a corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--budget", action="append", required=True, metavar="MODULE=TOML",
                        help="sign-off configuration that holds a module's [[timing.port]] budgets")
    parser.add_argument("--summary", required=True, help="CSV file to write")
    arguments = parser.parse_args()

    try:
        budgets, clocks = {}, {}
        for item in arguments.budget:
            module, _, path = item.partition("=")
            if not path:
                raise InputError(f"--budget {item} is not MODULE=TOML")
            ports, clock_entries = read_toml(path)
            budgets[module] = [entry for entry in ports if "name" in entry]
            clocks[module] = clock_entries

        records = []
        shares = {}
        port_shares = {}
        used = {}
        unbudgeted = set()
        reports = []
        for corner in arguments.corners:
            for mode in arguments.modes:
                name = f"{mode}_{corner}"
                folders = [folder for folder in arguments.results
                           if os.path.exists(os.path.join(folder, f"ports_{name}.tsv"))]
                if len(folders) != 1:
                    raise InputError(f"ports_{name}.tsv is in {len(folders)} of the result folders, not one")
                folder = folders[0]
                design_path = os.path.join(folder, f"design_{name}.tsv")
                design = read_table(design_path, DESIGN_COLUMNS)
                if len(design) != 1 or design[0]["mode"] != mode or design[0]["corner"] != corner:
                    raise InputError(f"{design_path} does not hold exactly the row of {name}")
                for check in ("setup", "hold"):
                    wns = needed(design[0][f"{check}_wns_ps"], design_path, f"{check}_wns_ps")
                    tns = needed(design[0][f"{check}_tns_ps"], design_path, f"{check}_tns_ps")
                    records.append({"record": "design", "mode": mode, "corner": corner, "instance": "top",
                                    "group": "all", "ports": "", "direction": "", "check": check, "bits": "",
                                    "untimed_bits": "", "worst_slack_ps": f"{wns:.1f}", "tns_ps": f"{tns:.1f}",
                                    "arrival_ps": "", "budget_ps": "", "required_ps": "", "outside_margin_ps": "",
                                    "inside_margin_ps": "", "verdict": "met" if wns >= 0 else "missed"})
                ports_path = os.path.join(folder, f"ports_{name}.tsv")
                rows = read_table(ports_path, PORT_COLUMNS)
                if any(row["mode"] != mode or row["corner"] != corner for row in rows):
                    raise InputError(f"{ports_path} holds rows of another mode or corner")
                groups = gather(rows, ports_path, budgets, clocks, mode, used, unbudgeted)
                resplit(groups, shares, port_shares)
                found = summarise(groups, mode, corner)
                if not found:
                    raise InputError(f"{ports_path} has no port with a budget")
                records.extend(found)
                reports.append((os.path.join(folder, f"{name}.rpt"), found))

        for module, entries in budgets.items():
            budgeted = {entry["name"] for entry in entries if "input_ns" in entry or "output_ns" in entry}
            unused = sorted(budgeted - used.get(module, set()))
            if unused:
                raise InputError(f"budgets of {module} that match no measured port: {', '.join(unused)}")
    except InputError as error:
        print(f"flat_budgets: {error}", file=sys.stderr)
        return 1

    # Budget tables behind each report, then the summary
    for path, found in reports:
        if not os.path.exists(path):
            print(f"flat_budgets: report {path} is missing", file=sys.stderr)
            return 1
        # A second run replaces the table of the first
        with open(path) as report:
            text = report.read().split(BUDGET_TITLE)[0].rstrip("\n") + "\n"
        with open(path, "w") as report:
            report.write(text)
            report.write(f"\n{BUDGET_TITLE} (ps, from each instance's mean clock arrival; the margin outside "
                         "is the\nneighbours' share left, the margin inside the partition's)\n\n")
            report.write(f"{'instance':<16} {'ports':<12} {'dir':<6} {'check':<5} {'bits':>5} {'arrival':>8} "
                         f"{'budget':>8} {'required':>8} {'outside':>8} {'inside':>8}  verdict\n")
            for record in found:
                report.write(f"{record['instance']:<16} {record['ports']:<12} {record['direction']:<6} "
                             f"{record['check']:<5} {record['bits']:>5} {record['arrival_ps']:>8} "
                             f"{record['budget_ps']:>8} {record['required_ps']:>8} "
                             f"{record['outside_margin_ps']:>8} {record['inside_margin_ps']:>8}  "
                             f"{record['verdict']}\n")

    folder = os.path.dirname(os.path.abspath(arguments.summary))
    os.makedirs(folder, exist_ok=True)
    with open(arguments.summary + ".part", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SUMMARY_COLUMNS)
        writer.writeheader()
        writer.writerows(records)
    os.replace(arguments.summary + ".part", arguments.summary)

    for record in records:
        if record["record"] == "design":
            print(f"FIGURE {record['check']}_wns_{record['mode']}_{record['corner']}_ps {record['worst_slack_ps']}")
            print(f"FIGURE {record['check']}_tns_{record['mode']}_{record['corner']}_ps {record['tns_ps']}")
    over = [record for record in records if record["record"] == "budget" and record["verdict"] not in ("met",)]
    print(f"FIGURE budget_rows {sum(1 for record in records if record['record'] == 'budget')}")
    print(f"FIGURE budget_rows_over {sum(1 for record in over if record['verdict'] != 'untimed')}")
    print(f"FIGURE budget_rows_untimed {sum(1 for record in over if record['verdict'] == 'untimed')}")
    for record in over:
        print(f"OVER {record['mode']} {record['corner']} {record['instance']} {record['ports']} "
              f"{record['direction']} {record['check']}: {record['verdict']} (outside "
              f"{record['outside_margin_ps'] or '-'}, inside {record['inside_margin_ps'] or '-'})")
    if unbudgeted:
        print(f"NOTE ports without a budget, not compared: {', '.join(sorted(unbudgeted))}")

    # Budgets over somewhere, and whether moving them alone would serve
    fitting = 0
    over_shares = {key: share for key, share in shares.items() if share["over"]}
    for (module, entry, direction, check), share in sorted(over_shares.items()):
        least = -min(share["outside"])
        most = min(share["inside"])
        if least <= most:
            fitting += 1
            print(f"RESPLIT {module} {entry} {direction} {check}: one budget fits, the outside share "
                  f"changed by {least:+.1f} to {most:+.1f} ps")
        else:
            print(f"RESPLIT {module} {entry} {direction} {check}: no one budget fits, {least - most:.1f} ps "
                  f"short (outside needs {least:.1f}, inside has {most:.1f})")
    print(f"FIGURE budget_shares_over {len(over_shares)}")
    print(f"FIGURE budget_shares_over_that_fit {fitting}")
    port_fitting = 0
    over_ports = {key: share for key, share in port_shares.items() if share["over"]}
    for (module, base, direction, check), share in sorted(over_ports.items()):
        least = -min(share["outside"])
        most = min(share["inside"])
        if least <= most:
            port_fitting += 1
        else:
            print(f"RESPLIT-PORT {module} {base} {direction} {check}: no one budget fits, {least - most:.1f} ps "
                  f"short (outside needs {least:.1f}, inside has {most:.1f})")
    print(f"FIGURE budget_port_shares_over {len(over_ports)}")
    print(f"FIGURE budget_port_shares_over_that_fit {port_fitting}")
    print(f"flat_budgets: summary in {arguments.summary}")

    # Misses and verdict
    misses = []
    for record in records:
        if record["verdict"] == "met":
            continue
        if record["record"] == "design":
            misses.append(f"{record['mode']} {record['corner']} {record['check']} WNS "
                          f"{record['worst_slack_ps']} ps (TNS {record['tns_ps']} ps)")
        elif record["verdict"] == "untimed":
            misses.append(f"{record['mode']} {record['corner']} {record['instance']} {record['ports']} "
                          f"{record['direction']} {record['check']}: untimed, no path through its "
                          f"{record['bits']} bits to judge the budget")
        else:
            misses.append(f"{record['mode']} {record['corner']} {record['instance']} {record['ports']} "
                          f"{record['direction']} {record['check']}: {record['verdict']} (outside "
                          f"{record['outside_margin_ps']}, inside {record['inside_margin_ps']} ps)")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print(f"flat_budgets: FAIL, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
        return 1
    designs = sum(1 for record in records if record["record"] == "design")
    print(f"flat_budgets: PASS, {designs} WNS figures at or above 0 and {len(records) - designs} budget rows met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
