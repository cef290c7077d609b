#!/usr/bin/env python3
"""Release 1.2 targets against the figures of a sign-off report."""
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


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/korat_shr/report.json"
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

    if failures:
        print("check_release: FAIL %d target(s) missed" % failures)
        return 1
    print("check_release: PASS every release target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
