# ============================================================================
# clock_layers.py
# Clock trunk shapes below the trunk layers
# ============================================================================

import argparse
import os
import re
import sys

TREE_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
ROUTE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER"}


def metal(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def cut(name):
    match = re.fullmatch(r"V(\d+)", name)
    return int(match.group(1)) if match else None


# A cut layer Vn lies below Mk when n < k: its lower metal is below
def below(layer, floor):
    number = metal(layer)
    if number is not None:
        return number < floor
    number = cut(layer)
    return number is not None and number < floor


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.MULTILINE)
    if not start:
        return None
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        return None
    return text[start.end():end]


# ============================================================================
# LEF: layer widths, fixed vias, cell sizes and pin directions
# ============================================================================

class Library:
    def __init__(self, paths, dbu):
        self.widths = {}
        self.vias = {}
        self.sizes = {}
        self.outputs = {}
        for path in paths:
            with open(path) as source:
                self.read(source.read(), dbu)

    def read(self, text, dbu):
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            width = re.search(r"^\s*WIDTH ([\d.]+)", match.group(2), re.MULTILINE)
            if width:
                self.widths[match.group(1)] = round(float(width.group(1)) * dbu)
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    box = [round(float(value) * dbu) for value in words[1:5]]
                    shapes.append((layer, box))
            self.vias[match.group(1)] = shapes
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.MULTILINE)
            if size:
                self.sizes[match.group(1)] = (round(float(size.group(1)) * dbu),
                                              round(float(size.group(2)) * dbu))
            outputs = set()
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.MULTILINE | re.DOTALL):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            self.outputs[match.group(1)] = outputs


# ============================================================================
# DEF: components, vias and clock nets
# ============================================================================

def def_vias(text):
    vias = {}
    body = section(text, "VIAS") or ""
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shapes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append((match.group(1), [int(match.group(value)) for value in range(2, 6)]))
        if "+ VIARULE" in statement:
            shapes = generated_via(statement)
        vias[words[1]] = shapes
    return vias


# A generated via: a centred cut array with its two metal enclosures
def generated_via(statement):
    def numbers(key, count):
        match = re.search(rf"\+ {key}" + r"\s+(-?\d+)" * count, statement)
        return [int(value) for value in match.groups()] if match else None

    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
    size = numbers("CUTSIZE", 2)
    spacing = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    rowcol = numbers("ROWCOL", 2) or [1, 1]
    if not (layers and size and spacing and enclosure):
        return None
    width = rowcol[1] * size[0] + (rowcol[1] - 1) * spacing[0]
    height = rowcol[0] * size[1] + (rowcol[0] - 1) * spacing[1]
    half_w, half_h = width // 2, height // 2
    return [
        (layers.group(1), [-half_w - enclosure[0], -half_h - enclosure[1],
                           half_w + enclosure[0], half_h + enclosure[1]]),
        (layers.group(2), [-half_w, -half_h, half_w, half_h]),
        (layers.group(3), [-half_w - enclosure[2], -half_h - enclosure[3],
                           half_w + enclosure[2], half_h + enclosure[3]]),
    ]


def components(text, library):
    cells = {}
    for statement in (section(text, "COMPONENTS") or "").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        size = library.sizes.get(words[2])
        box = None
        if place and size:
            x, y = int(place.group(1)), int(place.group(2))
            width, height = size if place.group(3) in ("N", "S", "FN", "FS") else size[::-1]
            box = (x, y, x + width, y + height)
        cells[words[1]] = (words[2], box)
    return cells


def ndr_widths(text):
    rules = {}
    body = section(text, "NONDEFAULTRULES") or ""
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        rules[words[1]] = {match.group(1): int(match.group(2))
                           for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
    return rules


# ----------------------------------------------------------------------------
# Shapes of one net's routing
# ----------------------------------------------------------------------------

# Each item is (kind, layer, length, box): a wire with its width and end
# extensions, a patch, or one shape of a via
def shapes(routing, widths, vias):
    found = []
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    width = 0
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_STARTS:
            layer = tokens[index + 1]
            width = widths(layer)
            last = None
            index += 2
            continue
        if token == "TAPER":
            width = widths(layer, default=True)
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y)
            if last is not None and point != last:
                half = width // 2
                box = [min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])]
                if box[0] == box[2]:
                    box = [box[0] - half, box[1] - extension, box[2] + half, box[3] + extension]
                else:
                    box = [box[0] - extension, box[1] - half, box[2] + extension, box[3] + half]
                length = abs(x - last[0]) + abs(y - last[1])
                found.append(("wire", layer, length, box))
            last = point
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:close]]
            box = [last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]]
            found.append(("patch", layer, max(box[2] - box[0], box[3] - box[1]), box))
            index = close + 1
            continue
        if token in vias and last is not None:
            definition = vias[token]
            if definition is None:
                raise ValueError(f"via {token} has no shapes")
            for via_layer, rect in definition:
                box = [last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]]
                found.append((f"via {token}", via_layer, 0, box))
            levels = sorted({metal(via_layer) for via_layer, _ in definition if metal(via_layer)})
            if len(levels) == 2 and metal(layer) in levels:
                layer = f"M{levels[1] if metal(layer) == levels[0] else levels[0]}"
            index += 1
            continue
        index += 1
    return found


# How far a shape reaches out of an outline, in database units
def outside(box, outline):
    return (max(outline[0] - box[0], 0) + max(box[2] - outline[2], 0)
            + max(outline[1] - box[1], 0) + max(box[3] - outline[3], 0))


def inside(box, outline):
    return (outline is not None and box[0] >= outline[0] and box[1] >= outline[1]
            and box[2] <= outline[2] and box[3] <= outline[3])


# ============================================================================
# One level
# ============================================================================

# Each net's name, its (instance, pin) pairs and its statement
def net_statements(text):
    for statement in (section(text, "NETS") or "").split(";\n"):
        head = statement.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        yield head[1], pins, statement


# A trunk net is a clock net above the leaf buffers: among its loads is a
# tree buffer, a partition's clock pin, or a clock gate whose output is a
# trunk net. A net into registers or memories alone is a leaf net.
def trunk_nets(loads, gate_outputs, cells, partitions):
    found = {}

    def trunk(name):
        if name not in found:
            found[name] = False
            for instance, _ in loads.get(name, []):
                master = cells.get(instance, ("", None))[0]
                if (TREE_BUFFER.match(master) or master in partitions
                        or CLOCK_GATE.match(master) and trunk(gate_outputs.get(instance))):
                    found[name] = True
                    break
        return found[name]

    return {name for name in loads if trunk(name)}


def check_level(level, def_path, lowest, lefs, partitions, report, offenders):
    if not os.path.isfile(def_path):
        print(f"CLOCK LAYERS {level}: FAIL, no routed DEF {def_path}")
        return False
    with open(def_path) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    library = Library(lefs, dbu)
    cells = components(text, library)
    vias = dict(library.vias)
    vias.update(def_vias(text))
    rules = ndr_widths(text)
    floor = metal(lowest)

    def output(instance, pin):
        return pin in library.outputs.get(cells.get(instance, ("", None))[0], set())

    clock = {}
    loads = {}
    gate_outputs = {}
    for name, pins, statement in net_statements(text):
        loads[name] = [(instance, pin) for instance, pin in pins
                       if instance != "PIN" and not output(instance, pin)]
        for instance, pin in pins:
            if output(instance, pin) and CLOCK_GATE.match(cells.get(instance, ("", None))[0]):
                gate_outputs[instance] = name
        if "+ USE CLOCK" in statement:
            clock[name] = (pins, statement)
    trunk = trunk_nets(loads, gate_outputs, cells, partitions) & set(clock)

    nets = 0
    unplaced = []
    unrouted = []
    access = {}
    other = {}
    other_length = 0
    longest = (0, "-")
    rows = []
    for name, (pins, statement) in clock.items():
        if name not in trunk:
            continue
        nets += 1
        outlines = []
        for instance, _ in pins:
            if instance == "PIN":
                continue
            outline = cells.get(instance, ("", None))[1]
            if outline is None:
                unplaced.append(instance)
            outlines.append((instance, outline))

        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}

        def widths(layer, default=False):
            if not default and layer in rule_widths:
                return rule_widths[layer]
            return library.widths.get(layer, 0)

        routing = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
        try:
            found = shapes(routing, widths, vias)
        except (ValueError, IndexError) as error:
            print(f"CLOCK LAYERS {level}: FAIL, routing of {name} not read ({error})")
            return False
        if not found:
            unrouted.append(name)
            continue
        for kind, layer, length, box in found:
            if not below(layer, floor):
                continue
            owner = next((instance for instance, outline in outlines if inside(box, outline)), None)
            table = access if owner else other
            table[layer] = table.get(layer, 0) + 1
            near = None
            if not owner:
                other_length += length
                if length > longest[0]:
                    longest = (length, f"{name} on {layer}")
                near = min((outside(box, outline), instance) for instance, outline in outlines
                           if outline is not None)[1]
                offenders.add(near)
            rows.append((name, layer, kind, length / dbu, box, owner, near))

    report.write(f"{level}: every shape of a clock trunk net below {lowest}\n")
    report.write(f"Routed DEF {def_path}\n")
    report.write("A shape is pin access when it lies inside the outline of a cell on its net, "
                 "a partition's included.\n\n")
    report.write(f"{'net':<34} {'layer':<5} {'shape':<22} {'length um':>9}  {'box um':<40} class\n")
    for name, layer, kind, length, box, owner, near in rows:
        where = " ".join(f"{value / dbu:.3f}" for value in box)
        verdict = f"pin access {owner}" if owner else f"OTHER near {near}"
        report.write(f"{name:<34} {layer:<5} {kind:<22} {length:>9.3f}  {where:<40} {verdict}\n")
    report.write("\n")

    def by_layer(table):
        return ", ".join(f"{layer} {count}" for layer, count in sorted(table.items())) or "none"

    if nets == 0:
        print(f"CLOCK LAYERS {level}: FAIL, no clock trunk net in {def_path}")
        return False
    others = sum(other.values())
    passed = others == 0 and not unrouted and not unplaced
    summary = (f"CLOCK LAYERS {level}: {'PASS' if passed else 'FAIL'}, {nets} trunk nets, "
               f"shapes below {lowest}: pin access {sum(access.values())} ({by_layer(access)}), "
               f"other {others} ({by_layer(other)}), {other_length / dbu:.3f} um of wire, "
               f"longest other {longest[0] / dbu:.3f} um "
               f"({longest[1]}), {len(unrouted)} unrouted, {len(unplaced)} unplaced cells")
    report.write(summary + "\n")
    print(summary)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "DEF", "LOWEST"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="cells that are partitions")
    parser.add_argument("--offenders", help="file for the cells nearest to each other shape")
    args = parser.parse_args()

    passed = True
    offenders = set()
    with open(args.report, "w") as report:
        for level, def_path, lowest in args.level:
            passed &= check_level(level, def_path, lowest, args.lef, set(args.partition), report, offenders)
    if args.offenders:
        with open(args.offenders, "w") as listing:
            listing.writelines(f"{instance}\n" for instance in sorted(offenders))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
