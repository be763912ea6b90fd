# ============================================================================
# partition_geometry.py
# Partition utilization, aspect and channels between partitions
# ============================================================================

import argparse
import os
import re
import sys

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TARGET = 1.30
ASPECT_TOLERANCE = 0.02
CHANNEL_MAX = 12.0
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
PHYSICAL = ("FILLER", "DECAP")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    start = re.search(r"^COMPONENTS \d+ ;", text, re.MULTILINE)
    end = text.find("\nEND COMPONENTS", start.end()) if start else -1
    placed = {}
    if start and end > 0:
        pattern = r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
        for match in re.finditer(pattern, text[start.end():end], re.DOTALL):
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    return text, dbu, placed


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def core_box(text, dbu, sizes):
    boxes = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.MULTILINE):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        width, height = sizes[site]
        x0, y0 = int(x) / dbu, int(y) / dbu
        x1 = x0 + (int(count_x) - 1) * int(step_x) / dbu + width
        y1 = y0 + (int(count_y) - 1) * int(step_y) / dbu + height
        boxes.append((x0, y0, x1, y1))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def site_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def cell_area(path, lefs):
    text, dbu, placed = read_def(path)
    sizes = lef_sizes(lefs)
    core = core_box(text, dbu, site_sizes(lefs))
    if core is None or not placed:
        return None, f"no rows or no placed cells in {path}"
    missing = sorted({master for master, *_ in placed.values() if master not in sizes})
    if missing:
        return None, f"no LEF size for {', '.join(missing[:5])}"

    # Cells, taps and memories count, fillers and decaps do not
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in placed.values()
               if not master.startswith(PHYSICAL))
    return (used, core), ""


# The outline is sized by the placed utilization: the scan-inserted netlist
# with its taps and memories. The routed figure adds the tree, hold and ECO
# cells and is reported beside it.
def check_partition(placed_path, routed_path, lefs):
    for path in (placed_path, routed_path):
        if not os.path.isfile(path):
            print(f"GEOMETRY lrp_part: FAIL, no DEF {path}")
            return False
    placed, message = cell_area(placed_path, lefs)
    routed, routed_message = cell_area(routed_path, lefs)
    if placed is None or routed is None:
        print(f"GEOMETRY lrp_part: FAIL, {message or routed_message}")
        return False
    used, core = placed
    width = core[2] - core[0]
    height = core[3] - core[1]
    utilization = 100.0 * used / (width * height)
    routed_used, routed_core = routed
    if routed_core != core:
        print(f"GEOMETRY lrp_part: FAIL, the routed core differs from the placed core")
        return False
    routed_utilization = 100.0 * routed_used / (width * height)
    aspect = height / width

    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    utilization_ok = low <= utilization <= high
    print(f"GEOMETRY lrp_part utilization: {'PASS' if utilization_ok else 'FAIL'}, placed {utilization:.2f}% "
          f"({used:.0f} um2 over a core of {width:.2f} x {height:.2f}), target {UTILIZATION_TARGET:g} "
          f"+- {UTILIZATION_TOLERANCE:g}%; routed {routed_utilization:.2f}% ({routed_used:.0f} um2), "
          f"reported only")

    aspect_ok = abs(aspect / ASPECT_TARGET - 1.0) <= ASPECT_TOLERANCE
    print(f"GEOMETRY lrp_part aspect: {'PASS' if aspect_ok else 'FAIL'}, height / width {aspect:.3f}, "
          f"target {ASPECT_TARGET:.2f} within {100 * ASPECT_TOLERANCE:g}%")
    return utilization_ok and aspect_ok


# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------

def check_channels(path, lefs):
    if not os.path.isfile(path):
        print(f"GEOMETRY lrp_top channels: FAIL, no top DEF {path}")
        return False
    text, dbu, placed = read_def(path)
    sizes = lef_sizes(lefs)

    spans = []
    for name in PARTITIONS:
        if name not in placed or placed[name][0] not in sizes:
            print(f"GEOMETRY lrp_top channels: FAIL, {name} not placed or without a LEF size")
            return False
        master, x, y, orient = placed[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width = height
        spans.append((x, x + width, name))
    spans.sort()

    channels = []
    for (_, west_end, west), (east_start, _, east) in zip(spans, spans[1:]):
        channels.append((east_start - west_end, west, east))
    widest = max(channels)
    narrowest = min(channels)
    passed = narrowest[0] > 0 and widest[0] <= CHANNEL_MAX
    listed = ", ".join(f"{west}-{east} {width:.3f}" for width, west, east in channels)
    print(f"GEOMETRY lrp_top channels: {'PASS' if passed else 'FAIL'}, widest {widest[0]:.3f} um "
          f"(at most {CHANNEL_MAX:g} um, none overlapping): {listed}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    passed = check_partition(args.placed_def, args.part_def, args.lef)
    passed &= check_channels(args.top_def, args.lef)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
