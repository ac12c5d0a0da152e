#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py: placed layout against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

# ------------------------------------------------------------------
# Targets per level
# ------------------------------------------------------------------

# Utilisation targets hold on the routed design, within one point. An
# earlier stage is held to the target less the growth still to come:
# repair and the clock tree after global placement (measured), and the
# repair after global routing (an allowance, not yet measured).
UTILISATION_TARGET = {"bank_group": 54.0, "copy_engine": 52.0}
UTILISATION_TOLERANCE = 1.0
GROWTH_TO_ROUTED = {
    "placed": {"bank_group": 2.7, "copy_engine": 2.9},
    "cts": {"bank_group": 0.5, "copy_engine": 0.5},
    "routed": {"bank_group": 0.0, "copy_engine": 0.0},
}

SIDE_LAYERS = {
    "bank_group": {"N": {"M3", "M5"}, "S": {"M5"}, "E": {"M4", "M6"}, "W": {"M4", "M6"}},
    "copy_engine": {"N": {"M3", "M5"}, "S": {"M3", "M5"}, "E": {"M4", "M6"}, "W": {"M4", "M6"}},
    "acb": {"N": {"M3", "M5", "M7"}, "S": {"M3", "M5", "M7"}, "E": {"M4", "M6"}, "W": {"M4", "M6"}},
}

# Port name patterns and the edge each must sit on; first match wins
PORT_SIDES = {
    "bank_group": [
        (r"lane_(req_\w+|ret_\w+)", lambda match, bit: lane_side(match, bit)),
        (r"(sector|update)_\w+|lane_(kill|stall)", "E"),
        (r"(event_\w+|clk|rst_n|scan_\w+|group_mirror|far_req_in_\w+|far_ret_out_\w+)", "S"),
        (r"(far_req_out_\w+|far_ret_in_\w+)", "E"),
    ],
    "copy_engine": [
        (r"fab_\w+|lane_(cancel|kill)|cmd_\w+|ce_\w+|\w+_pulse|clk|rst_n|scan_\w+|store_\w+|applied_\w+|wake_\w+", "S"),
        (r"event_\w+", lambda match, bit: engine_event_side(match, bit)),
        (r"(sector|update)_\w+|group_(stall|kill)", lambda match, bit: engine_group_side(match, bit)),
        (r"(xreq|xret)_\w+", lambda match, bit: engine_lane_side(match, bit)),
        (r"(xin_req|xout_ret)_\w+", lambda match, bit: engine_far_side(match, bit)),
    ],
    "acb": [
        (r"(ls_\w+|cmd_\w+|fab_\w+|wake_\w+|clk)", "S"),
        (r"(cfg_\w+|scan_\w+|rst_n)", "W"),
    ],
}

# Macro masters, the orientations each may take, and how many
MACROS = {
    "bank_group": {"fakeram_256x64": ({"N", "FN"}, 8)},
    "copy_engine": {"fakeram7_64x256": ({"N", "FN"}, 1), "fakeregfile_128x64": ({"N", "FN"}, 2)},
    "acb": {"acb_bank_group": ({"N", "FN"}, 4), "acb_copy_engine": ({"N"}, 1)},
}

TOP_LAYER = {"bank_group": 6, "copy_engine": 6, "acb": 7}
SUPPLY_TOP_LAYER = {"bank_group": 6, "copy_engine": 6, "acb": 9}
CHANNEL_MAX_UM = 12.0


def lane_side(match, bit):
    name = match.group(1)
    widths = {"req_valid": 1, "req_op": 3, "req_warp": 6, "req_row": 8, "req_bank": 3,
              "req_data": 64, "req_mask": 8, "ret_valid": 1, "ret_data": 64}
    port = bit // widths[name]
    return "S" if port < 4 else "E"


def engine_group_side(match, bit):
    widths = {"sector_valid": 1, "sector_row": 8, "sector_mask": 8, "sector_data": 512,
              "update_valid": 1, "update_bank": 3, "update_row": 8, "update_bytes": 16,
              "update_full": 1, "group_stall": 8, "group_kill": 8}
    group = bit // widths[match.group(0)]
    return "W" if group < 2 else "E"


def engine_event_side(match, bit):
    widths = {"event_kind": 4, "event_bank": 6, "event_row": 16, "event_phase": 2, "event_warp": 12}
    group = bit // widths[match.group(0)]
    return "W" if group < 2 else "E"


def engine_lane_side(match, bit):
    widths = {"xreq_valid": 1, "xreq_op": 3, "xreq_warp": 6, "xreq_row": 8, "xreq_bank": 3,
              "xreq_data": 64, "xreq_mask": 8, "xret_valid": 1, "xret_data": 64}
    group = bit // widths[match.group(0)] // 4
    return "W" if group < 2 else "E"


# A crossing set enters on the edge that faces away from its group
def engine_far_side(match, bit):
    widths = {"xin_req_valid": 1, "xin_req_op": 3, "xin_req_warp": 6, "xin_req_row": 8,
              "xin_req_bank": 3, "xin_req_data": 64, "xin_req_mask": 8, "xout_ret_valid": 1,
              "xout_ret_data": 64}
    group = bit // widths[match.group(0)] // 4
    return "E" if group < 2 else "W"


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_config(path):
    values = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            values[found.group(1)] = found.group(2).strip()
    return values


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "tracks": {}, "rows": [], "nets": {},
              "special_layers": {}, "wired_layers": set(), "blockages": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                     max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "TRACKS":
                    axis, start, count, step, layer = words[1], float(words[2]), int(words[4]), float(words[6]), words[8]
                    design["tracks"].setdefault((layer, axis), []).append((start, count, step))
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = float(words[11]), float(words[12])
                    design["rows"].append((x, y, x + count_x * step_x, y + count_y * step_y, words[2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            take_statement(design, section, statement)
            statement = []
    return design


def take_statement(design, section, words):
    if words[0] != "-":
        return
    if section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            numbers = [float(w) for w in words[at + 1:at + 9] if re.match(r"^-?\d+$", w)]
            design["blockages"].append(tuple(numbers[:4]))
        return
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[i + 2]), float(words[i + 3]), words[i + 5], word)
        design["components"][name] = (master, place)
    elif section == "PINS":
        name = words[1]
        pin = {"net": words[4] if words[3] == "NET" else None, "layer": None, "rect": None, "place": None,
               "use": None}
        for i, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[i + 1]
                numbers = [float(w) for w in words[i + 2:i + 12] if re.match(r"^-?\d+$", w)]
                pin["rect"] = tuple(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[i + 2]), float(words[i + 3]), words[i + 5])
            elif word == "USE":
                pin["use"] = words[i + 1]
        design["pins"][name] = pin
    elif section == "NETS":
        name = words[1]
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        design["nets"][name] = connections
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                design["wired_layers"].add(words[j + 1])
    elif section == "SPECIALNETS":
        name = words[1]
        layers = design["special_layers"].setdefault(name, set())
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and j + 1 < len(words):
                if re.match(r"^M\d+$", words[j + 1]):
                    layers.add(words[j + 1])


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = []

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS {text}")


def placed_box(component, masters, dbu):
    master, place = component
    if place is None:
        return None
    width, height = masters[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0] / dbu, place[1] / dbu
    return (x, y, x + width, y + height)


def check_utilisation(level, design, masters, stage, report):
    dbu = design["dbu"]
    rows = design["rows"]
    if not rows:
        report.miss("no rows in the DEF, so no core to measure against")
        return
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[3] for r in rows) / dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for name, component in design["components"].items():
        master = masters.get(component[0])
        if master is None:
            report.miss(f"component {name} has master {component[0]}, which no LEF gives")
            continue
        kind = master["class"]
        if "SPACER" in kind:
            continue
        width, height = master["size"]
        if component[1] is None:
            unplaced += 1
        if kind.startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    report.figure("core_area_um2", f"{core_area:.1f}")
    report.figure("cell_area_um2", f"{cell_area:.1f}")
    report.figure("macro_area_um2", f"{macro_area:.1f}")
    report.figure("utilisation_pct", f"{utilisation:.2f}")
    if unplaced:
        report.miss(f"{unplaced} components are not placed")
    target = UTILISATION_TARGET.get(level)
    if target is None:
        print(f"NOTE {level} has no utilisation target; the figure is for the record")
        return
    centre = target - GROWTH_TO_ROUTED[stage][level]
    low, high = centre - UTILISATION_TOLERANCE, centre + UTILISATION_TOLERANCE
    report.figure("utilisation_window_pct", f"{low:.1f}..{high:.1f}")
    if not low <= utilisation <= high:
        report.miss(f"utilisation {utilisation:.2f}% outside {low:.1f}..{high:.1f}% for a {stage} design "
                    f"(target {target}% on the routed design)")


def check_keepouts(design, masters, config, stage, report):
    dbu = design["dbu"]
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    report.figure("macro_halo_um", f"{halo_x}x{halo_y}")
    macros = []
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component[0])
        box = placed_box(component, masters, dbu) if master else None
        if box is None:
            continue
        if master["class"].startswith("BLOCK"):
            macros.append((name, box))
        elif "SPACER" not in master["class"]:
            cells.append((name, box))
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if overlap(box, other_box, 0.0, 0.0):
                report.miss(f"macros {name} and {other} overlap")
    tolerance = 1e-3

    # Before legalisation the keep-out is the blockage and the cut rows
    rows = []
    for row in design["rows"]:
        height = masters.get(row[4], {"size": (0.0, 0.0)})["size"][1]
        rows.append((row[0] / dbu, row[1] / dbu, row[2] / dbu, max(row[3] / dbu, row[1] / dbu + height)))
    blockages = [tuple(v / dbu for v in b) for b in design["blockages"]]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    unguarded = []
    rowed = []
    for name, box in macros:
        zone = (max(box[0] - halo_x, core[0]), max(box[1] - halo_y, core[1]),
                min(box[2] + halo_x, core[2]), min(box[3] + halo_y, core[3]))
        if not any(covers(blockage, zone, tolerance) for blockage in blockages):
            unguarded.append(name)
        if any(overlap(row, zone, -tolerance, -tolerance) for row in rows):
            rowed.append(name)
    report.figure("macros_without_blockage", len(unguarded))
    report.figure("macros_with_rows_in_keepout", len(rowed))
    if unguarded:
        report.miss(f"{len(unguarded)} macros have no placement blockage over their keep-out, such as {unguarded[0]}")
    if rowed:
        report.miss(f"{len(rowed)} macros have rows inside their keep-out, such as {rowed[0]}")

    # Legal cells stay out of the keep-out; global placement is not legal yet
    intruders = []
    for name, box in cells:
        for macro, macro_box in macros:
            if overlap(box, macro_box, halo_x - tolerance, halo_y - tolerance):
                intruders.append((name, macro))
                break
    report.figure("cells_in_keepouts", len(intruders))
    if stage == "routed" and intruders:
        first = intruders[0]
        report.miss(f"{len(intruders)} cells inside a macro keep-out, such as {first[0]} at {first[1]}")
    elif intruders:
        print("NOTE cells in keep-outs are counted, not judged, before legalisation")


def covers(outer, inner, tolerance):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance and
            outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def overlap(box, other, grow_x, grow_y):
    return (box[0] < other[2] + grow_x and box[2] > other[0] - grow_x and
            box[1] < other[3] + grow_y and box[3] > other[1] - grow_y)


def pin_side(pin, die, dbu):
    x, y, _ = pin["place"]
    distances = {"W": abs(x - die[0]), "E": abs(die[2] - x), "S": abs(y - die[1]), "N": abs(die[3] - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 2.0 * dbu else None


def expected_side(level, name):
    base, bit = name, None
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    if found:
        base, bit = found.group(1), int(found.group(2))
    for pattern, side in PORT_SIDES[level]:
        match = re.fullmatch(pattern, base)
        if match:
            return side(match, bit) if callable(side) else side
    return None


def on_track(design, layer, axis, value):
    for start, count, step in design["tracks"].get((layer, axis), []):
        index = (value - start) / step
        if abs(index - round(index)) < 1e-6 and 0 <= round(index) < count:
            return True
    return False


def check_pins(level, design, report):
    dbu = design["dbu"]
    die = design["die"]
    counts = {}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or pin["layer"] is None:
            wrong.append(f"{name} is not placed")
            continue
        side = pin_side(pin, die, dbu)
        counts[side] = counts.get(side, 0) + 1
        if side is None:
            wrong.append(f"{name} is off the die edge")
            continue
        if pin["layer"] not in SIDE_LAYERS[level][side]:
            wrong.append(f"{name} on {pin['layer']} at edge {side}")
        want = expected_side(level, name)
        if want is None:
            wrong.append(f"{name} belongs to no group of the pin plan")
        elif want != side:
            wrong.append(f"{name} on edge {side}, planned {want}")
        x, y, _ = pin["place"]
        rect = pin["rect"]
        centre_x = x + (rect[0] + rect[2]) / 2.0
        centre_y = y + (rect[1] + rect[3]) / 2.0
        if side in ("N", "S"):
            if not on_track(design, pin["layer"], "X", centre_x):
                wrong.append(f"{name} off the {pin['layer']} tracks")
        elif not on_track(design, pin["layer"], "Y", centre_y):
            wrong.append(f"{name} off the {pin['layer']} tracks")
    for side in "NSEW":
        report.figure(f"pins_{side}", counts.get(side, 0))
    report.figure("pins_misplaced", len(wrong))
    for text in wrong[:10]:
        report.miss(f"pin {text}")
    if len(wrong) > 10:
        report.miss(f"{len(wrong) - 10} more pin misses")


def check_macros(level, design, report):
    found = {}
    for name, (master, place) in design["components"].items():
        if master not in MACROS[level]:
            continue
        orientations, _ = MACROS[level][master]
        found[master] = found.get(master, 0) + 1
        if place is None:
            report.miss(f"macro {name} is not placed")
        elif place[2] not in orientations:
            report.miss(f"macro {name} is {place[2]}, planned {'/'.join(sorted(orientations))}")
        elif place[3] != "FIXED":
            report.miss(f"macro {name} is {place[3]}, not fixed")
    for master, (_, count) in MACROS[level].items():
        report.figure(f"macros_{master}", found.get(master, 0))
        if found.get(master, 0) != count:
            report.miss(f"{found.get(master, 0)} of {master}, planned {count}")


def layer_number(layer):
    found = re.match(r"^M(\d+)$", layer)
    return int(found.group(1)) if found else 0


def check_layers(level, design, config, report):
    limit = TOP_LAYER[level]
    configured = config.get("MAX_ROUTING_LAYER", "")
    report.figure("max_routing_layer", configured)
    if layer_number(configured) != limit:
        report.miss(f"MAX_ROUTING_LAYER is {configured}, planned M{limit}")
    high = [layer for layer in design["wired_layers"] if layer_number(layer) > limit]
    if high:
        report.miss(f"signal wiring on {', '.join(sorted(high))}, above M{limit}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_number(pin["layer"]) > limit:
            report.miss(f"pin {name} on {pin['layer']}, above M{limit}")
    supply_limit = SUPPLY_TOP_LAYER[level]
    for net, layers in design["special_layers"].items():
        high = [layer for layer in layers if layer_number(layer) > supply_limit]
        if high:
            report.miss(f"supply {net} on {', '.join(sorted(high))}, above M{supply_limit}")
        if net not in ("VDD", "VSS") and any(layer_number(layer) > limit for layer in layers):
            report.miss(f"special net {net} above M{limit} is not a supply")


def check_channels(design, masters, report):
    dbu = design["dbu"]
    die = design["die"][0] / dbu, design["die"][1] / dbu, design["die"][2] / dbu, design["die"][3] / dbu
    boxes = []
    for name, component in design["components"].items():
        master = masters.get(component[0])
        if master and master["class"].startswith("BLOCK") and component[1]:
            boxes.append((name, placed_box(component, masters, dbu)))
    # A channel is open space between two facing partitions, or between a
    # partition and the die edge, with no third partition across it
    widths = []
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            for first, second in ((box, other_box), (other_box, box)):
                for axis in (0, 1):
                    low, high = (1, 3) if axis == 0 else (0, 2)
                    if first[2 + axis] > second[axis] + 1e-6:
                        continue
                    span = (max(first[low], second[low]), min(first[high], second[high]))
                    if span[1] <= span[0]:
                        continue
                    gap = ((first[2], span[0], second[0], span[1]) if axis == 0
                           else (span[0], first[3], span[1], second[1]))
                    if not blocked(gap, boxes, (name, other)):
                        widths.append((second[axis] - first[2 + axis], f"{name} to {other}"))
        edges = {"S": (box[0], die[1], box[2], box[1]), "W": (die[0], box[1], box[0], box[3]),
                 "N": (box[0], box[3], box[2], die[3]), "E": (box[2], box[1], die[2], box[3])}
        for side, gap in edges.items():
            size = gap[3] - gap[1] if side in "SN" else gap[2] - gap[0]
            if size > 1e-6 and not blocked(gap, boxes, (name,)):
                widths.append((size, f"{name} to the {side} edge"))
    widest = max(widths) if widths else (0.0, "none")
    report.figure("channel_widest_um", f"{widest[0]:.3f}")
    for gap, where in widths:
        if gap > CHANNEL_MAX_UM + 1e-6:
            report.miss(f"channel {where} is {gap:.3f} um, over {CHANNEL_MAX_UM} um")


def blocked(gap, boxes, own):
    return any(name not in own and overlap(box, gap, -1e-6, -1e-6) for name, box in boxes)


def check_scan(level, design, masters, config, report):
    flops = {name: c[0] for name, c in design["components"].items() if re.match(r"^(DFF|SDF)", c[0])}
    plain = [name for name, master in flops.items() if master.startswith("DFF")]
    report.figure("flops", len(flops))
    report.figure("flops_without_scan", len(plain))
    if plain:
        report.miss(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    enable = [name for name in flops if pin_net.get((name, "SE")) is None]
    report.figure("scan_enable_open", len(enable))
    if enable:
        report.miss(f"{len(enable)} scan flops have no scan enable, such as {enable[0]}")
    stitched = any("scan_stitch" in config.get(hook, "")
                   for hook in ("POST_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_TCL"))
    if not stitched:
        print("NOTE chains are not stitched in this flow (no stitch step after global placement); "
              "chain order and lengths are not checked")
        report.figure("scan_chains", "unstitched")
        return
    chains = check_chains(design, flops, pin_net, report)
    report.figure("scan_chains", chains)


def check_chains(design, flops, pin_net, report):
    components = design["components"]

    # Scan inputs reached from a net, through the buffers and inverters that
    # repair puts on long chain links
    def scan_inputs(net):
        found, nets, visited = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in design["nets"].get(current, []):
                if pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", components.get(inst, ("",))[0]):
                    nets.append(pin_net.get((inst, "Y")))
        return found

    inputs = sorted(n for n in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", n) or n == "scan_in")
    seen = set()
    chains = 0
    for port in inputs:
        following = scan_inputs(design["pins"][port]["net"])
        length = 0
        current = following[0] if len(following) == 1 else None
        if len(following) > 1:
            report.miss(f"{port} feeds {len(following)} scan inputs")
        while current is not None and current not in seen:
            seen.add(current)
            length += 1
            nxt = scan_inputs(pin_net.get((current, "QN")))
            if len(nxt) > 1:
                report.miss(f"{current} feeds {len(nxt)} scan inputs")
            current = nxt[0] if len(nxt) == 1 else None
        chains += 1
        report.figure(f"scan_chain_{port}_length", length)
    missed = len(flops) - len(seen)
    report.figure("flops_off_chains", missed)
    if missed:
        report.miss(f"{missed} scan flops are on no chain")
    return chains


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(SIDE_LAYERS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", required=True, help="file listing the LEFs, one a line")
    parser.add_argument("--stage", default="placed", choices=("placed", "cts", "routed"))
    arguments = parser.parse_args()

    report = Report()
    try:
        config = read_config(arguments.config)
        folder = os.path.dirname(os.path.abspath(arguments.lefs))
        with open(arguments.lefs) as handle:
            masters = read_lefs([os.path.join(folder, name) for name in handle.read().split()])
        design = read_def(arguments.def_file)
        if "die" not in design or "dbu" not in design:
            raise ValueError("DEF has no DIEAREA or UNITS")
    except (OSError, ValueError, IndexError) as error:
        print(f"MISS cannot read the inputs: {error}")
        return 1

    print(f"check_floorplan: {arguments.level}, {arguments.stage}, {arguments.def_file}")
    check_utilisation(arguments.level, design, masters, arguments.stage, report)
    check_keepouts(design, masters, config, arguments.stage, report)
    check_pins(arguments.level, design, report)
    check_macros(arguments.level, design, report)
    check_layers(arguments.level, design, config, report)
    if arguments.level == "acb":
        check_channels(design, masters, report)
    check_scan(arguments.level, design, masters, config, report)

    print(f"check_floorplan: {len(report.misses)} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
