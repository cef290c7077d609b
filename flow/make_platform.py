#!/usr/bin/env python3
# Seven-layer ASAP7 platform

import os
import re
import shutil
import sys

REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")
NAMED = re.compile(r"(?<![A-Za-z0-9])(%s)(?![A-Za-z0-9])" % "|".join(REMOVED))

# The sign-off rule deck is linked unchanged, so the kit's own DRC still applies to the cut stack
KEPT_AS_IS = {os.path.join("drc", "asap7.lydrc")}

# The LibreLane set-up is not used by this flow and is left out
LEFT_OUT = {"openlane"}


def names_removed(text):
    return sorted(set(NAMED.findall(text)))


def filter_lef(text):
    kept = []
    block = None
    block_end = None
    for line in text.splitlines(keepends=True):
        if block is None:
            start = re.match(r"\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$", line)
            if start and not line.rstrip().endswith(";"):
                block = [line]
                block_end = re.compile(r"\s*END\s+%s\s*$" % re.escape(start.group(2)))
                block_name = start.group(2)
                continue
            kept.append(line)
            continue
        block.append(line)
        if not block_end.match(line):
            continue
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M))
        if block_name not in REMOVED and not layers & set(REMOVED):
            kept.extend(block)
        block = None
    if block is not None:
        sys.exit("make_platform: unterminated block %s in the technology LEF" % block_name)
    return "".join(kept)


def check_lef(text):
    defined = set(re.findall(r"^LAYER\s+(\S+)\s*$", text, re.M))
    used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))
    missing = used - defined
    if missing:
        sys.exit("make_platform: technology LEF uses undefined layers %s" % sorted(missing))
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "V6"):
        if layer not in defined:
            sys.exit("make_platform: technology LEF lost layer %s" % layer)


def filter_lines(text, pattern):
    return "".join(line for line in text.splitlines(keepends=True) if not pattern.search(line))


def gds_layers(lyt_text):
    numbers = set()
    for name, layer in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/\d+'", lyt_text):
        if name in REMOVED:
            numbers.add(layer)
    return numbers


def filter_lyt(text):
    def trim_map(match):
        entries = match.group(1).split("';'")
        entries = [entry for entry in entries if not names_removed(entry.split(":")[0])]
        return "layer_map('%s')" % "';'".join(entries)

    text = re.sub(r"layer_map\('(.*?)'\)", trim_map, text)
    element = re.compile(r"^\s*<(connection|symbols)>.*(?<![A-Za-z0-9])(%s)(?![A-Za-z0-9])" % "|".join(REMOVED))
    return filter_lines(text, element)


def filter_lyp(text, numbers):
    source = re.compile(r"<source>(\d+)/\d+@")
    kept = []
    block = None
    for line in text.splitlines(keepends=True):
        if line.strip() == "<properties>":
            block = [line]
            continue
        if block is None:
            kept.append(line)
            continue
        block.append(line)
        if line.strip() != "</properties>":
            continue
        body = "".join(block)
        found = source.search(body)
        if not (found and found.group(1) in numbers) and not names_removed(body):
            kept.extend(block)
        block = None
    return "".join(kept)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_platform.py OUTPUT_DIR")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    output = os.path.abspath(sys.argv[1])

    # Start from an empty folder
    if os.path.lexists(output):
        shutil.rmtree(output)
    os.makedirs(output)

    with open(os.path.join(kit, "KLayout", "asap7.lyt")) as handle:
        numbers = gds_layers(handle.read())
    if not numbers:
        sys.exit("make_platform: no GDS layers found for %s in asap7.lyt" % ", ".join(REMOVED))

    filters = {
        os.path.join("lef", "asap7_tech_1x_201209.lef"): filter_lef,
        os.path.join("openRoad", "make_tracks.tcl"): lambda text: filter_lines(
            text, re.compile(r"^\s*make_tracks\s+(%s)\s" % "|".join(REMOVED))),
        "setRC.tcl": lambda text: filter_lines(
            text, re.compile(r"-(layer|via)\s+(%s)\s" % "|".join(REMOVED))),
        os.path.join("KLayout", "asap7.lyt"): filter_lyt,
        os.path.join("KLayout", "asap7.lyp"): lambda text: filter_lyp(text, numbers),
    }

    written = []
    linked = []
    for folder, subfolders, files in os.walk(kit):
        relative = os.path.relpath(folder, kit)
        if relative.split(os.sep)[0] in LEFT_OUT:
            continue
        os.makedirs(os.path.join(output, relative), exist_ok=True)
        for name in sorted(files):
            path = os.path.normpath(os.path.join(relative, name))
            source = os.path.join(kit, path)
            target = os.path.join(output, path)
            if path in filters:
                with open(source) as handle:
                    text = filters[path](handle.read())
                with open(target, "w") as handle:
                    handle.write(text)
                written.append(path)
            else:
                os.symlink(source, target)
                linked.append(path)

    # Fail on any removed layer still named
    missing = sorted(set(filters) - set(written))
    if missing:
        sys.exit("make_platform: kit files not found: %s" % ", ".join(missing))
    failures = []
    for path in written:
        with open(os.path.join(output, path)) as handle:
            text = handle.read()
        found = names_removed(text)
        if path.endswith(".lyp"):
            found += ["GDS layer %s" % number for number in sorted(numbers)
                      if re.search(r"<source>%s/" % number, text)]
        if found:
            failures.append("%s still names %s" % (path, ", ".join(found)))
        if path.endswith(".lef"):
            check_lef(text)
    for path in linked:
        if path in KEPT_AS_IS or path.endswith((".gz", ".gds", ".lib")):
            continue
        try:
            with open(os.path.join(output, path)) as handle:
                found = names_removed(handle.read())
        except UnicodeDecodeError:
            continue
        if found:
            failures.append("%s (linked from the kit) names %s" % (path, ", ".join(found)))
    if failures:
        for failure in failures:
            print("make_platform: ERROR: " + failure, file=sys.stderr)
        sys.exit(1)

    print("make_platform: wrote %d filtered files and linked %d into %s" % (len(written), len(linked), output))
    for path in written:
        print("make_platform:   filtered %s" % path)


if __name__ == "__main__":
    main()
