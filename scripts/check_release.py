#!/usr/bin/env python3
"""Release targets from a sign-off report and the spare cell check's log.

With --change HELD_LOG, the targets of a metal-only change: frozen, equiv and rtl passed, the
spares in use named, the reach of the full groups left given, and the held wires unchanged.
"""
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


def spare_targets(path, keys):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print("check_release: FAIL cannot read the spare check's log %s: %s" % (path, error))
        return 1
    failures = 0
    for key in keys:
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


# A metal-only change: these checks must pass, not stand as not applicable
CHANGE_CHECKS = ["frozen", "equiv", "rtl"]
CHANGE_SPARE_LINES = ["spare_groups", "spare_ties", "spare_outputs", "spare_clock", "spare_used", "spare_share",
                      "decap_fill"]


def change_targets(report, spare_log, held_log):
    failures = 0
    checks = report.get("checks", {})
    for name in CHANGE_CHECKS:
        status = checks.get(name, {}).get("status", "missing")
        print("check_release: %s %s: %s" % ("PASS" if status == "pass" else "FAIL", name, status))
        failures += 0 if status == "pass" else 1
    try:
        with open(spare_log) as handle:
            notes = [line for line in handle.read().splitlines() if line.startswith("check_spares: NOTE spare_reach: ")]
    except OSError as error:
        notes = []
        print("check_release: FAIL cannot read %s: %s" % (spare_log, error))
    if notes:
        print("check_release: NOTE %s" % notes[-1][len("check_spares: NOTE "):])
    else:
        print("check_release: FAIL spare_reach: no reach of the full groups left in %s" % spare_log)
        failures += 1
    try:
        with open(held_log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        print("check_release: FAIL cannot read %s: %s" % (held_log, error))
    passed = [line for line in lines if line.startswith("check_held_wires: PASS")]
    if passed and not any(": FAIL" in line for line in lines):
        print("check_release: PASS held_wires: %s" % passed[-1][len("check_held_wires: PASS "):])
    else:
        print("check_release: FAIL held_wires: no passing line in %s" % held_log)
        failures += 1
    return failures


def main():
    args = sys.argv[1:]
    held_log = None
    if "--change" in args:
        index = args.index("--change")
        if index + 1 >= len(args):
            print("check_release: FAIL --change needs the held-wire check's log")
            return 1
        held_log = args[index + 1]
        del args[index:index + 2]
    path = args[0] if len(args) > 0 else "build/signoff/korat_shr/report.json"
    spare_log = args[1] if len(args) > 1 else "build/make_signoff/spares.log"
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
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

    if held_log is None:
        failures += spare_targets(spare_log, SPARE_LINES)
    else:
        failures += spare_targets(spare_log, CHANGE_SPARE_LINES)
        failures += change_targets(report, spare_log, held_log)
    if failures:
        print("check_release: FAIL %d target(s) missed" % failures)
        return 1
    print("check_release: PASS every release target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
