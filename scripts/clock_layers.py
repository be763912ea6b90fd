# ============================================================================
# clock_layers.py
# Routing layers of the clock trunk nets
# ============================================================================

import argparse
import os
import re
import sys

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
VIA_LAYERS = re.compile(r"^via(\d)_?(\d)", re.IGNORECASE)
ROUTE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


def metal(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.MULTILINE)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        return ""
    return text[start.end():end]


def components(text):
    masters = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    return masters


# ----------------------------------------------------------------------------
# Routing of one net
# ----------------------------------------------------------------------------

# A wire runs between two points of one path, and a via in a path moves
# the next wire to the via's other metal. A patch (RECT) counts as a
# segment on its layer. A via alone is no segment.
def segments(routing):
    found = []
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_STARTS:
            if token == "NOSHIELD" or index + 1 >= len(tokens):
                index += 1
                continue
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if len(values) < 2:
                continue
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            point = (int(x), int(y))
            if last is not None and point != last:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                found.append((layer, length))
            last = point
            continue
        if token == "RECT":
            found.append((layer, 0))
            close = tokens.index(")", index)
            index = close + 1
            continue
        match = VIA_LAYERS.match(token)
        if match and layer is not None and last is not None:
            lower, upper = f"M{match.group(1)}", f"M{match.group(2)}"
            layer = upper if layer == lower else lower
        index += 1
    return found


# ----------------------------------------------------------------------------
# Trunk nets of one level
# ----------------------------------------------------------------------------

def trunk_nets(text, masters):
    for statement in section(text, "NETS").split(";\n"):
        if "+ USE CLOCK" not in statement:
            continue
        head = statement.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        cells = [masters.get(instance, "") for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
                 if instance != "PIN"]

        # Registers, memories and partitions are leaf loads
        if not cells or not all(BUFFER.match(cell) or GATE.match(cell) for cell in cells):
            continue
        routing = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
        yield name, segments(routing)


def check_level(level, def_path, lowest, table):
    if not os.path.isfile(def_path):
        print(f"CLOCK LAYERS {level}: FAIL, no routed DEF {def_path}")
        return False
    with open(def_path) as source:
        text = source.read()
    masters = components(text)
    floor = metal(lowest)

    nets = 0
    unrouted = []
    low_nets = 0
    low_segments = 0
    low_length = 0
    longest_low = 0
    longest_net = "-"
    dbu = 1000
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        dbu = int(units.group(1))

    table.write(f"{level}, trunk nets with lengths in um by layer, lowest allowed {lowest}\n")
    table.write(f"{'net':<40} {'segments':>8} {'below':>6}  lengths by layer\n")
    for name, found in trunk_nets(text, masters):
        nets += 1
        if not found:
            unrouted.append(name)
            table.write(f"{name:<40} {0:>8} {'-':>6}  unrouted\n")
            continue
        lengths = {}
        below = 0
        for layer, length in found:
            lengths[layer] = lengths.get(layer, 0) + length
            number = metal(layer)
            if number is None or number < floor:
                below += 1
                low_length += length
                if length > longest_low:
                    longest_low = length
                    longest_net = f"{name} on {layer}"
        low_segments += below
        low_nets += 1 if below else 0
        ordered = sorted(lengths.items(), key=lambda item: -(metal(item[0]) or 0))
        layers = ", ".join(f"{layer} {length / dbu:.2f}" for layer, length in ordered)
        table.write(f"{name:<40} {len(found):>8} {below:>6}  {layers}\n")
    table.write("\n")

    if nets == 0:
        print(f"CLOCK LAYERS {level}: FAIL, no clock trunk net in {def_path}")
        return False
    passed = low_segments == 0 and not unrouted
    verdict = "PASS" if passed else "FAIL"
    print(f"CLOCK LAYERS {level}: {verdict}, {low_segments} segments below {lowest} on "
          f"{low_nets} of {nets} trunk nets, {low_length / dbu:.2f} um in all, "
          f"longest {longest_low / dbu:.3f} um ({longest_net}), {len(unrouted)} unrouted")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "DEF", "LOWEST"))
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    passed = True
    with open(args.table, "w") as table:
        for level, def_path, lowest in args.level:
            passed &= check_level(level, def_path, lowest, table)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
