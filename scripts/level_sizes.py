#!/usr/bin/env python3
# ------------------------------------------------------------------
# level_sizes.py: generates the size tables of the specification
# ------------------------------------------------------------------

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(SRAM|SL|R|L)$")
REGISTER = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB\d)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
FILL = re.compile(r"^FILLER")
DECAP = re.compile(r"^DECAP")
TAP = re.compile(r"^TAPCELL")

# Cells that the layout adds carry the names that the router gives them
HOLD = re.compile(r"^hold\d")
CLOCK_TREE = re.compile(r"(^|_)clk(buf|load)|clock_delay|^cts")

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    current = []
    for token in TOKEN.finditer(text):
        word = token.group(0)
        if word == ";":
            yield current
            current = []
        elif word == "endmodule":
            if current:
                raise InputError(f"endmodule inside a statement: {' '.join(current[:6])}")
            yield ["endmodule"]
        else:
            current.append(word)
    if current:
        raise InputError(f"statement without an end: {' '.join(current[:6])}")


def plain_name(word):
    return word[1:] if word.startswith("\\") else word


def read_netlist(paths):
    modules = {}
    module = None
    for path in paths:
        try:
            with open(path) as handle:
                text = strip_comments(handle.read())
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for words in statements(text):
            head = words[0]
            if head == "endmodule":
                if module is None:
                    raise InputError(f"{path}: endmodule outside a module")
                module = None
            elif head == "module":
                if module is not None:
                    raise InputError(f"{path}: module {words[1]} inside {module}")
                module = plain_name(words[1])
                if module in modules:
                    raise InputError(f"{path}: module {module} given twice")
                modules[module] = []
            elif module is None:
                raise InputError(f"{path}: statement outside a module: {' '.join(words[:6])}")
            elif head in DECLARATIONS:
                continue
            else:
                modules[module].append(instance(path, words))
        if module is not None:
            raise InputError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise InputError(f"no module in {' '.join(paths)}")
    return modules


def instance(path, words):
    master = plain_name(words[0])
    position = 1
    if position < len(words) and words[position] == "#":
        depth = 0
        for position in range(position + 1, len(words)):
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            if depth == 0:
                break
        position += 1
    if position + 1 >= len(words) or words[position + 1] != "(" or words[-1] != ")":
        raise InputError(f"{path}: unparsed statement: {' '.join(words[:8])}")
    name = plain_name(words[position])
    pins = {}
    rest = words[position + 2:-1]
    index = 0
    while index < len(rest):
        if rest[index] == ",":
            index += 1
            continue
        if rest[index] != "." or index + 2 >= len(rest) or rest[index + 2] != "(":
            raise InputError(f"{path}: {name}: unparsed connection at {' '.join(rest[index:index + 4])}")
        start = index + 2
        depth = 0
        for end in range(start, len(rest)):
            depth += {"(": 1, ")": -1}.get(rest[end], 0)
            if depth == 0:
                break
        else:
            raise InputError(f"{path}: {name}: connection of {rest[index + 1]} without an end")
        pins[rest[index + 1]] = "".join(plain_name(word) for word in rest[start + 1:end]) or None
        index = end + 1
    return master, name, pins


def leaf_kind(master, boxes):
    if master in boxes or MACRO.match(master):
        return "macro"
    if not CELL.search(master):
        return None
    if REGISTER.match(master):
        return "register"
    if INVERTER.match(master):
        return "inverter"
    if BUFFER.match(master):
        return "buffer"
    return "logic"


# ------------------------------------------------------------------
# Cells of each kept module
# ------------------------------------------------------------------

KINDS = ("register", "inverter", "buffer", "logic", "macro")


def group_name(instance_name):
    return re.sub(r"\[\d+\]", "[*]", instance_name)


# Each leaf cell with its unit, the top-level instance group that holds it,
# and its pins on nets named from the top down
def flatten(modules, top, boxes):
    cells = []
    units = {}

    def walk(module, path, nets, unit):
        for master, instance_name, pins in modules[module]:
            if master in modules:
                if any(net and not re.fullmatch(r"[^{},]+", net) for net in pins.values()):
                    raise InputError(f"{path}{instance_name}: a kept module's port takes a concatenation")
                inner = {port: nets.get(net, path + net) for port, net in pins.items() if net}
                if unit is None:
                    key = group_name(instance_name)
                    base = master.split("$")[0]
                    if units.setdefault(key, [base, 0])[0] != base:
                        raise InputError(f"{key}: instances of {units[key][0]} and {base}")
                    units[key][1] += 1
                    walk(master, f"{path}{instance_name}/", inner, key)
                else:
                    walk(master, f"{path}{instance_name}/", inner, unit)
                continue
            kind = leaf_kind(master, boxes)
            if kind is None:
                raise InputError(f"{path}{instance_name}: {master} is no module, cell of the kit or macro")
            named = {pin: nets.get(net, path + net) for pin, net in pins.items() if net}
            cells.append((unit, kind, named))

    if top not in modules:
        raise InputError(f"top module {top} is not in the netlist")
    walk(top, "", {}, None)
    return cells, units


def module_rows(modules, top, boxes):
    cells, units = flatten(modules, top, boxes)
    register_outputs = {net for unit, kind, pins in cells if kind == "register"
                        for pin, net in pins.items() if pin in ("Q", "QN")}
    rows = {key: {"module": base, "instances": count, **dict.fromkeys(KINDS + ("behind",), 0)}
            for key, (base, count) in units.items()}
    rows["own logic"] = {"module": top, "instances": 1, **dict.fromkeys(KINDS + ("behind",), 0)}
    for unit, kind, pins in cells:
        row = rows[unit or "own logic"]
        row[kind] += 1
        if kind == "inverter" and pins.get("A") in register_outputs:
            row["behind"] += 1
    own = rows.pop("own logic")
    ordered = sorted(rows.items(), key=lambda item: -count_cells(item[1]))
    return ordered + [("own logic", own)]


def count_cells(row):
    return sum(row[kind] for kind in KINDS if kind != "macro")


# ------------------------------------------------------------------
# Routed layouts
# ------------------------------------------------------------------

def read_components(path):
    components = []
    declared = None
    section = False
    statement = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not section:
                    if words[0] == "COMPONENTS":
                        declared = int(words[1])
                        section = True
                    continue
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise InputError(f"{path}: unparsed component: {' '.join(statement[:6])}")
                components.append((statement[1].replace("\\", ""), statement[2]))
                statement = []
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return components


ROUTED = ("synthesis", "repair", "hold", "clock", "placed", "tap", "decap", "fill")


def routed_counts(def_path, netlist_path, top, boxes):
    modules = read_netlist([netlist_path])
    if top not in modules:
        raise InputError(f"top module {top} is not in {netlist_path}")
    synthesised = {name for master, name, pins in modules[top]
                   if leaf_kind(master, boxes) not in (None, "macro")}
    counts = dict.fromkeys(ROUTED, 0)
    for name, master in read_components(def_path):
        if FILL.match(master):
            counts["fill"] += 1
        elif DECAP.match(master):
            counts["decap"] += 1
        elif TAP.match(master):
            counts["tap"] += 1
        elif master in boxes or MACRO.match(master):
            continue
        elif not CELL.search(master):
            raise InputError(f"{def_path}: {name} is of {master}, no cell of the kit or macro")
        elif name in synthesised:
            counts["synthesis"] += 1
        elif HOLD.match(name):
            counts["hold"] += 1
        elif CLOCK_TREE.search(name):
            counts["clock"] += 1
        else:
            counts["repair"] += 1
    counts["placed"] = counts["synthesis"] + counts["repair"] + counts["hold"] + counts["clock"]
    if counts["synthesis"] == 0:
        raise InputError(f"{def_path}: no cell of {netlist_path} was found by name")
    return counts, len(synthesised)


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(word).ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(str(word).ljust(width) for word, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def modules_table(rows):
    header = ("Unit", "Module", "Instances", "Cells", "Registers", "Inverters", "Behind a register", "Buffers")
    lines = []
    total = dict.fromkeys(KINDS + ("behind",), 0)
    for key, row in rows:
        module = "" if key == "own logic" else f"``{row['module']}``"
        unit = key if key == "own logic" else f"``{key}``"
        lines.append((unit, module, row["instances"], number(count_cells(row)), number(row["register"]),
                      number(row["inverter"]), number(row["behind"]), number(row["buffer"])))
        for kind in total:
            total[kind] += row[kind]
    lines.append(("level", "", "", number(count_cells(total)), number(total["register"]),
                  number(total["inverter"]), number(total["behind"]), number(total["buffer"])))
    return table(header, lines)


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit of a level, and of each routed level")
    commands = parser.add_subparsers(dest="command", required=True)

    modules = commands.add_parser("modules", help="cells of each kept module of a netlist")
    modules.add_argument("--top", required=True)
    modules.add_argument("--box", action="append", default=[], help="module counted as a macro")
    modules.add_argument("netlists", nargs="+")

    routed = commands.add_parser("routed", help="cells of routed layouts by what made them")
    routed.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("LABEL", "TOP", "NETLIST", "DEF"),
                        help="the layout's DEF and the netlist that it was built from")
    routed.add_argument("--box", action="append", default=[], help="module counted as a macro")
    args = parser.parse_args()

    boxes = set(args.box)
    try:
        if args.command == "modules":
            text = modules_table(module_rows(read_netlist(args.netlists), args.top, boxes))
            print(text)
        else:
            header = ("Level", "Synthesis", "Kept", "Buffers and repair", "Hold", "Clock tree",
                      "Placed", "Taps", "Decap", "Fill")
            lines = []
            for label, top, netlist, def_path in args.level:
                counts, synthesised = routed_counts(def_path, netlist, top, boxes)
                lines.append((label, number(synthesised), number(counts["synthesis"]),
                              number(counts["repair"]), number(counts["hold"]), number(counts["clock"]),
                              number(counts["placed"]), number(counts["tap"]), number(counts["decap"]),
                              number(counts["fill"])))
            print(table(header, lines))
    except InputError as error:
        print(f"level_sizes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
