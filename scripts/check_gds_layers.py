#!/usr/bin/env python3
# GDS layer check

import os
import re
import sys

import klayout.db as kdb

REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")


def fail(message):
    print("check_gds_layers: FAIL %s" % message)
    sys.exit(1)


def recognised_layers(platform):
    known = {}
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        known[(int(layer), int(datatype))] = name
    with open(os.path.join(platform, "KLayout", "asap7.lyp")) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>(.*?)</name>", block)
        if source:
            key = (int(source.group(1)), int(source.group(2)))
            label = " ".join(name.group(1).split()[3:]) if name and name.group(1) else ""
            known.setdefault(key, label or "%d/%d" % key)
    return known


# The stack script drops the removed layers from the layer map, so their numbers are
# read from the kit's rule deck, which the platform links unchanged.
def removed_layers(platform):
    with open(os.path.join(platform, "drc", "asap7.lydrc")) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*\d+\)", text, re.M):
        for removed in REMOVED:
            if name.lower() == removed.lower():
                numbers[int(layer)] = removed
    missing = set(REMOVED) - set(numbers.values())
    if missing:
        fail("no GDS layer number found for %s in the rule deck" % ", ".join(sorted(missing)))
    return numbers


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_gds_layers.py GDS [PLATFORM_DIR]")
    gds = sys.argv[1]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    default_platform = os.environ.get("PLATFORM_DIR", os.path.join(root, "build", "platform", "asap7_m7"))
    platform = sys.argv[2] if len(sys.argv) == 3 else default_platform
    if not os.path.isfile(gds):
        fail("no GDS at %s" % gds)

    # Read the layer names of the seven-layer platform
    try:
        known = recognised_layers(platform)
        removed = removed_layers(platform)
    except OSError as error:
        fail("cannot read the platform's layer map: %s" % error)
    print("check_gds_layers: %d layers in the map of %s, removed layer numbers %s" % (
        len(known), platform, ", ".join("%s %d" % (name, number) for number, name in sorted(removed.items()))))
    stale = sorted(key for key in known if key[0] in removed)
    if stale:
        fail("the platform's layer map still names %s" % ", ".join("%d/%d" % key for key in stale))

    # Count the shapes of every layer in every cell
    print("check_gds_layers: reading %s" % gds)
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (gds, error))
    tops = [cell.name for cell in layout.top_cells()]
    print("check_gds_layers: %d cells, top %s" % (layout.cells(), " ".join(tops)))
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        for cell in layout.each_cell():
            total += cell.shapes(index).size()
        if total:
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + total

    # Sort each layer as allowed, removed or unknown
    above = []
    unknown = []
    for key in sorted(counts):
        if key[0] in removed:
            status = "above M7"
            above.append(key)
        elif key in known:
            status = known[key]
        else:
            status = "not in the layer map"
            unknown.append(key)
        print("check_gds_layers:   %3d/%-3d %10d shapes  %s" % (key[0], key[1], counts[key], status))

    failures = []
    if above:
        failures.append("shapes above M7 on %s" % ", ".join(
            "%s %d/%d (%d)" % (removed[key[0]], key[0], key[1], counts[key]) for key in above))
    if unknown:
        failures.append("shapes on unknown layers %s" % ", ".join(
            "%d/%d (%d)" % (key[0], key[1], counts[key]) for key in unknown))
    if not counts:
        failures.append("no shapes at all")
    if failures:
        fail("; ".join(failures))
    print("check_gds_layers: PASS %d layers with shapes, none above M7 and none unknown" % len(counts))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("%s: %s" % (type(error).__name__, error))
