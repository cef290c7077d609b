#!/usr/bin/env python3
"""Release targets from a sign-off report and the spare cell check's log."""
import json
import sys

# Figure, bound, limit, unit scale and unit for the printout.
# The setup limit is release 1.1's own figure, 0.011595 ns.
TARGETS = [
    ("clock_power_mw", "max", 8.0, 1.0, "mW"),
    ("power_mw", "max", 66.0, 1.0, "mW"),
    ("setup_slack_func_SS_ns", "min", 0.011595, 1000.0, "ps"),
]
HOLD_PREFIX = "hold_slack_"

# Lines of scripts/check_spares.tcl that release 1.3 needs
SPARE_LINES = ["spare_groups", "spare_ties", "spare_outputs", "spare_clock", "spare_reach", "spare_share",
               "decap_fill"]


def spare_targets(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print("check_release: FAIL cannot read the spare check's log %s: %s" % (path, error))
        return 1
    failures = 0
    for key in SPARE_LINES:
        found = [line for line in lines if line.startswith("check_spares: PASS %s: " % key)
                 or line.startswith("check_spares: FAIL %s: " % key)]
        if not found:
            print("check_release: FAIL %s: no line in %s" % (key, path))
            failures += 1
        elif found[-1].startswith("check_spares: FAIL"):
            print("check_release: FAIL %s" % found[-1][len("check_spares: FAIL "):])
            failures += 1
        else:
            print("check_release: PASS %s" % found[-1][len("check_spares: PASS "):])
    return failures


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/korat_shr/report.json"
    spare_log = sys.argv[2] if len(sys.argv) > 2 else "build/make_signoff/spares.log"
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print("check_release: FAIL cannot read the figures of %s: %s" % (path, error))
        return 1

    failures = 0
    targets = list(TARGETS)
    holds = sorted(name for name in figures if name.startswith(HOLD_PREFIX) and name.endswith("_ns"))
    if not holds:
        print("check_release: FAIL %s holds no hold slack figure" % path)
        failures += 1
    targets += [(name, "min", 0.0, 1000.0, "ps") for name in holds]

    for name, bound, limit, scale, unit in targets:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            print("check_release: FAIL %s: no figure in %s" % (name, path))
            failures += 1
            continue
        met = value <= limit if bound == "max" else value >= limit
        word = "at most" if bound == "max" else "at least"
        print("check_release: %s %s: %.2f %s (%s %.2f %s)" % ("PASS" if met else "FAIL", name, value * scale,
                                                            unit, word, limit * scale, unit))
        failures += 0 if met else 1

    failures += spare_targets(spare_log)
    if failures:
        print("check_release: FAIL %d target(s) missed" % failures)
        return 1
    print("check_release: PASS every release target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
