#!/usr/bin/env python3
"""Share of register clock edges at which D equals Q, by unit, from the sign-off activity."""
import re
import sys
from collections import defaultdict

CLOCK_HZ = 1e9
LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/korat_shr/activity/activity.tcl"
    activity = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line)
                if match:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        print("register_idle: FAIL cannot read %s: %s" % (path, error))
        return 1

    # A register is an instance with both a CLK and a QN pin. One whose clock pin toggles as
    # often as its clock port is ungated.
    units = defaultdict(lambda: {"registers": 0, "gated": 0, "edges": 0.0, "changes": 0.0,
                                 "ungated_edges": 0.0, "ungated_changes": 0.0})
    for pin, (density, _) in activity.items():
        if not pin.endswith(".CLK"):
            continue
        name = pin[:-4]
        if name + ".QN" not in activity:
            continue
        if activity.get("clk", (0.0, 0.0))[0] == 0.0:
            print("register_idle: FAIL no activity for the clk port in %s" % path)
            return 1
        edges = density / 2
        changes = min(activity[name + ".QN"][0], edges)
        unit = name.split(".")[0] if name.startswith("u_") else "(top)"
        entry = units[unit]
        entry["registers"] += 1
        entry["edges"] += edges
        entry["changes"] += changes
        if any(abs(density - activity.get(port, (0.0, 0.0))[0]) <= 0.001 * density for port in ("clk", "rng_clk")):
            entry["ungated_edges"] += edges
            entry["ungated_changes"] += changes
        else:
            entry["gated"] += 1
    if not units:
        print("register_idle: FAIL no register found in %s" % path)
        return 1

    print("%-20s %9s %7s %12s %10s %16s" % ("unit", "registers", "gated", "edges (%)", "D=Q (%)", "ungated D=Q (%)"))
    total = defaultdict(float)
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["registers"]):
        idle = 100 * (1 - entry["changes"] / entry["edges"]) if entry["edges"] else 0.0
        ungated = ("%16.1f" % (100 * (1 - entry["ungated_changes"] / entry["ungated_edges"]))
                   if entry["ungated_edges"] else "%16s" % "-")
        print("%-20s %9d %7d %12.1f %10.1f %s" % (unit, entry["registers"], entry["gated"],
                                                  100 * entry["edges"] / (entry["registers"] * CLOCK_HZ), idle, ungated))
        for key, value in entry.items():
            total[key] += value
    print("register_idle: %d registers, %d gated; the clock reaches them at %.1f%% of the clk edges, and D equals Q "
          "at %.1f%% of the edges that reach them; %d ungated registers hold at %.1f%% of their edges"
          % (total["registers"], total["gated"], 100 * total["edges"] / (total["registers"] * CLOCK_HZ),
             100 * (1 - total["changes"] / total["edges"]), total["registers"] - total["gated"],
             100 * (1 - total["ungated_changes"] / total["ungated_edges"]) if total["ungated_edges"] else 0.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
