#!/usr/bin/env python3
# Deliberate test fault: one scan chain link broken in a copy of a netlist

import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("cut", "clock"):
    sys.exit("usage: scan_break.py cut|clock NETLIST_IN NETLIST_OUT")
mode, source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

# Pick the middle scan flop whose SI comes from another flop rather than from scan_in or a tie
flops = [found for found in re.finditer(r"\n\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S)
         if not re.search(r"\.SI\(scan_in\[", found.group(2)) and not found.group(1).lstrip("\\").startswith("spare_")]
if not flops:
    sys.exit("scan_break: no scan flop found")
flop = flops[len(flops) // 2]
pin = "SI" if mode == "cut" else "CLK"
body, count = re.subn(r"\.%s\((\\\S+\s|[^()]*)\)" % pin, ".%s(1'b0)" % pin, flop.group(2))
if count != 1:
    sys.exit("scan_break: %s has no %s pin" % (flop.group(1).strip(), pin))
text = text[:flop.start(2)] + body + text[flop.end(2):]
with open(target, "w") as handle:
    handle.write(text)
print("scan_break: %s of %s tied low in %s" % (pin, flop.group(1).strip(), target))
