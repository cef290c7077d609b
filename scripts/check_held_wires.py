#!/usr/bin/env python3
"""Held wires of a metal-only change: untouched nets, cells and grid equal the start's."""

import argparse
import re
import sys

HIGH_LAYERS = ("M5", "M6", "M7", "M8", "M9")
HIGH_VIAS = re.compile(r'\b(VIA45|VIA56|VIA67|VIA78|VIA89|via4|via5|via6|V4|V5|V6)\w*', re.I)


def read_def(path):
    """Return the DEF's sections as dicts of entry name to entry text."""
    with open(path) as handle:
        lines = handle.readlines()
    result = {}
    current = None
    entry = None
    for line in lines:
        match = re.match(r'^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|BLOCKAGES)\s+\d+\s*;', line)
        if match:
            current = result.setdefault(match.group(1), {})
            entry = None
            continue
        if current is not None and re.match(r'^END (VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|BLOCKAGES)', line):
            current = None
            continue
        if current is None:
            continue
        if line.lstrip().startswith("- "):
            entry = line.split()[1].replace("\\", "")
            current[entry] = line
        elif entry is not None:
            current[entry] += line
    for name in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS"):
        if name not in result:
            sys.exit("check_held_wires: FAIL no %s section in %s" % (name, path))
    return result


def layers_of(text):
    return set(re.findall(r'(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)', text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("patch_list")
    args = parser.parse_args()

    touched = set()
    with open(args.patch_list) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                touched.add(fields[1])
    print("check_held_wires: reading %s and %s" % (args.start, args.final))
    start, final = read_def(args.start), read_def(args.final)
    failures = []

    # Cells, places, fill, pins and the power grid
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if start[section] != final[section]:
            changed = sorted(name for name in set(start[section]) | set(final[section])
                             if start[section].get(name) != final[section].get(name))
            failures.append("%s differ in %d entries, such as %s" % (section, len(changed), changed[:3]))
        else:
            print("check_held_wires: %s equal, %d entries" % (section, len(start[section])))

    # Every via definition of the start stays as it was
    for name, text in start["VIAS"].items():
        if final["VIAS"].get(name) != text:
            failures.append("via definition %s changed" % name)

    # Wires of every net whose pins the change does not touch
    # Supply nets are judged in SPECIALNETS above: a DEF read back joins the spares' supply pins
    # to them by the wildcard there, so their lines in NETS go
    held = rerouted = 0
    supplies = [name for name, text in start["NETS"].items() if re.search(r'\+ USE (POWER|GROUND)', text)]
    if supplies:
        print("check_held_wires: supply nets %s compared in SPECIALNETS only" % ", ".join(sorted(supplies)))
    for name, text in start["NETS"].items():
        if name in touched or name in supplies:
            continue
        if final["NETS"].get(name) != text:
            failures.append("net %s changed, though the patch does not touch it" % name)
        else:
            held += 1
    for name in final["NETS"]:
        if name not in start["NETS"] and name not in touched:
            failures.append("net %s is new, though the patch list does not name it" % name)

    # Touched nets stay below M5 and use no via above M4
    for name in sorted(touched):
        text = final["NETS"].get(name, "")
        high = layers_of(text) & set(HIGH_LAYERS)
        vias = {via for via in HIGH_VIAS.findall(text)}
        if high or vias:
            failures.append("rerouted net %s uses %s" % (name, sorted(high | vias)))
        if text != start["NETS"].get(name):
            rerouted += 1
    print("check_held_wires: %d nets held unchanged, %d of %d touched nets rerouted on M1 to M4"
          % (held, rerouted, len(touched)))
    for failure in failures[:20]:
        print("check_held_wires: FAIL %s" % failure)
    if failures:
        print("check_held_wires: FAIL %d differences" % len(failures))
        return 1
    print("check_held_wires: PASS cells, pins, grid and every untouched net's wires equal the start's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
