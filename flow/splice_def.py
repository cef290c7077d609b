#!/usr/bin/env python3
"""Splice the routed nets of a scratch DEF into the patched DEF."""

import argparse
import re
import sys


def sections(path):
    """Return the file's lines and, per section name, the (start, end) line index of its body."""
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    current = None
    for index, line in enumerate(lines):
        match = re.match(r'^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s+\d+\s*;', line)
        if match:
            current = (match.group(1), index)
        elif current and line.startswith("END " + current[0]):
            found[current[0]] = (current[1], index)
            current = None
    return lines, found


def entries(lines, start, end):
    """Split a section body into entries, each a list of lines from '- name' to its ';'."""
    result = []
    entry = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            entry = [line]
            result.append(entry)
        elif entry is not None:
            entry.append(line)
        else:
            sys.exit("splice_def: FAIL text outside an entry: %s" % line.strip())
    return result


def pins_of(entry):
    text = "".join(entry).split("+ ROUTED")[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text))


def entry_name(entry):
    return entry[0].split()[1].replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets", help="file with the names of the routed nets, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.nets) as handle:
        routed = {line.strip() for line in handle if line.strip()}
    base_lines, base = sections(args.patched)
    scratch_lines, scratch = sections(args.scratch)
    for name in ("VIAS", "NETS"):
        if name not in base or name not in scratch:
            sys.exit("splice_def: FAIL no %s section in both files" % name)

    # Take the routed nets' entries from the scratch DEF
    new_entries = {}
    for entry in entries(scratch_lines, *scratch["NETS"]):
        if entry_name(entry) in routed:
            new_entries[entry_name(entry)] = entry
    missing = routed - set(new_entries)
    if missing:
        sys.exit("splice_def: FAIL routed nets missing from the scratch DEF: %s" % sorted(missing)[:5])

    # Add the scratch's via definitions that the patched DEF lacks
    base_vias = entries(base_lines, *base["VIAS"])
    known = {entry_name(entry) for entry in base_vias}
    added_vias = [entry for entry in entries(scratch_lines, *scratch["VIAS"]) if entry_name(entry) not in known]

    # Write the patched DEF with the new entries in place
    out = []
    replaced = 0
    start, end = base["VIAS"]
    out.extend(base_lines[:start])
    out.append("VIAS %d ;\n" % (len(base_vias) + len(added_vias)))
    for entry in base_vias + added_vias:
        out.extend(entry)
    out.extend(base_lines[end:base["NETS"][0] + 1])
    for entry in entries(base_lines, *base["NETS"]):
        name = entry_name(entry)
        if name in new_entries:
            if pins_of(entry) != pins_of(new_entries[name]):
                sys.exit("splice_def: FAIL %s has other pins in the scratch DEF" % name)
            out.extend(new_entries[name])
            replaced += 1
        else:
            out.extend(entry)
    out.extend(base_lines[base["NETS"][1]:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print("splice_def: %d nets replaced, %d via definitions added, wrote %s" % (replaced, len(added_vias), args.out))
    if replaced != len(routed):
        sys.exit("splice_def: FAIL %d of %d routed nets found in the patched DEF" % (replaced, len(routed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
