#!/usr/bin/env python3
# Port timing arcs of two block views

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
INTERNAL = ("minimum_period", "min_pulse_width")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        for group in self.groups:
            if group.kind == kind:
                return group
        return None


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(words, path):
    # Read groups, simple attributes (name : value ;) and complex ones (name (args) ;)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise SystemExit(f"FAIL parse: {path} closes a group too many")
            position += 1
            continue
        if position + 1 >= len(words):
            raise SystemExit(f"FAIL parse: {path} ends inside a statement at '{word}'")
        after = words[position + 1]
        if after == ":":
            end = words.index(";", position + 2)
            stack[-1].attributes[word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
        elif after == "(":
            close = words.index(")", position + 2)
            args = [item.strip('"') for item in words[position + 2:close] if item != ","]
            following = words[close + 1] if close + 1 < len(words) else ";"
            if following == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                position = close + 2 if following == ";" else close + 1
        else:
            raise SystemExit(f"FAIL parse: {path} has an unread statement at '{word} {after}'")
    if len(stack) != 1:
        raise SystemExit(f"FAIL parse: {path} leaves {len(stack) - 1} groups open")
    return root


def numbers(args):
    return [float(value) for item in args for value in item.split(",") if value.strip()]


def read_library(path):
    print(f"reading {path}")
    with open(path) as source:
        root = parse(tokens(source.read()), path)
    library = root.first("library")
    if library is None:
        raise SystemExit(f"FAIL parse: {path} holds no library")
    unit = UNITS.get(library.attributes.get("time_unit", "").strip('"'))
    if unit is None:
        raise SystemExit(f"FAIL parse: {path} has an unknown time unit")
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = group
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"FAIL parse: {path} holds {len(cells)} cells, not one")
    arcs = {}
    for pin in pins(cells[0]):
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = arc_key(pin.args[0], timing)
            if key in arcs:
                raise SystemExit(f"FAIL parse: {path} holds the arc {label(key)} twice")
            arcs[key] = {table.kind: read_table(table, templates, unit, path)
                         for table in timing.groups if table.kind in TABLES}
    print(f"  {len(arcs)} arcs on the ports of {cells[0].args[0]}")
    return arcs


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def arc_key(pin, timing):
    # Early delays stand in the groups with an sdf_cond, late ones in those without
    attributes = timing.attributes
    kind = attributes.get("timing_type", "combinational")
    if re.match(r"(setup|hold|recovery|removal|skew|non_seq|nochange)", kind):
        bound = ""
    else:
        bound = "early" if "sdf_cond" in attributes else "late"
    return (pin, attributes.get("related_pin", "-"), kind, attributes.get("timing_sense", "-"), bound)


def label(key):
    pin, related, kind, sense, bound = key
    words = [f"{related} to {pin}", kind] + [word for word in (sense, bound) if word not in ("-", "")]
    return " ".join(words)


def read_table(table, templates, unit, path):
    template = templates.get(table.args[0]) if table.args else None
    axes = []
    for number in (1, 2):
        index = table.attributes.get(f"index_{number}") or (template and template.attributes.get(f"index_{number}"))
        variable = template.attributes.get(f"variable_{number}") if template else None
        if index is None:
            break
        axes.append((variable or f"variable_{number}", numbers(index)))
    values = numbers(table.attributes.get("values", []))
    size = 1
    for _, index in axes:
        size *= len(index)
    if len(values) != size:
        raise SystemExit(f"FAIL parse: {path} has a {table.kind} table of {len(values)} values for {size} points")
    return axes, [value * unit for value in values]


def locate(index, point):
    if len(index) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    return lower, upper, (point - index[lower]) / (index[upper] - index[lower])


def evaluate(table, point):
    # Interpolate, and extrapolate at the edges, as a timer does
    axes, values = table
    if not axes:
        return values[0]
    if len(axes) == 1:
        index = axes[0][1]
        lower, upper, share = locate(index, point[axes[0][0]])
        return values[lower] + share * (values[upper] - values[lower])
    (first, rows), (second, columns) = axes
    row_low, row_high, row_share = locate(rows, point[first])
    column_low, column_high, column_share = locate(columns, point[second])
    width = len(columns)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def grid(table):
    axes, _ = table
    points = [{}]
    for variable, index in axes:
        points = [dict(point, **{variable: value}) for point in points for value in index]
    return points


def move(base, revised):
    # Largest move of the revised table over the base table's points
    if sorted(variable for variable, _ in base[0]) != sorted(variable for variable, _ in revised[0]):
        return None
    return max(abs(evaluate(revised, point) - evaluate(base, point)) for point in grid(base))


def compare(name, base, revised, limit, faults):
    print(f"comparing {len(base)} arcs at {name}")
    worst = (0.0, None, None)
    over = []
    for key in sorted(base):
        # Report the clock pin's period and pulse figures without holding them to the limit
        # They follow the block's worst inner path, which an ECO changes, and no port path.
        if key[2] in INTERNAL:
            if key in revised:
                amount = max((move(table, revised[key][kind]) or 0.0) for kind, table in base[key].items()
                             if kind in revised[key])
                print(f"  note: {label(key)} moved by {amount:.2f} ps, an inner figure")
            continue
        if key not in revised:
            faults.append(f"{name}: arc {label(key)} is missing from the revised view")
            continue
        for kind, table in base[key].items():
            other = revised[key].get(kind)
            if other is None:
                faults.append(f"{name}: arc {label(key)} lost its {kind} table")
                continue
            amount = move(table, other)
            if amount is None:
                faults.append(f"{name}: arc {label(key)} {kind} has other table axes")
                continue
            if amount > worst[0]:
                worst = (amount, key, kind)
            if amount > limit:
                over.append((amount, key, kind))
    for key in sorted(set(revised) - set(base)):
        faults.append(f"{name}: arc {label(key)} is new in the revised view")
    amount, key, kind = worst
    where = f", {label(key)} {kind}" if key else ""
    print(f"  worst move {amount:.2f} ps{where}")
    print(f"  {len(over)} tables moved by more than {limit:g} ps")
    for amount, key, kind in sorted(over, reverse=True):
        faults.append(f"{name}: arc {label(key)} {kind} moved by {amount:.2f} ps")
    return worst[0]


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing arcs of a block's views before and after an ECO.")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "BASE", "REVISED"),
                        help="a corner's name, the base view and the revised view")
    parser.add_argument("--limit", type=float, default=1.0, help="largest move of an untouched arc, in ps")
    parser.add_argument("--expect", help="file of the faults that a bad case must show")
    options = parser.parse_args()

    faults = []
    worst = {}
    for name, base, revised in options.pair:
        worst[name] = compare(name, read_library(base), read_library(revised), options.limit, faults)
    print("worst moves: " + ", ".join(f"{name} {amount:.2f} ps" for name, amount in worst.items()))

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if options.expect:
        with open(options.expect) as source:
            wanted = [line.strip() for line in source if line.strip()]
        missing = [item for item in wanted if not any(item in fault for fault in faults)]
        if missing or not faults:
            print(f"FAIL the bad case did not show: {', '.join(missing) or 'any fault'}")
            return 1
        print("the bad case failed as expected")
        return 0
    if faults:
        return 1
    print(f"every port arc within {options.limit:g} ps of the base view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
