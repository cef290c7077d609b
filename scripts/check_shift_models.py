#!/usr/bin/env python3
"""Scan port arcs of the shift timing models

usage: check_shift_models.py VIEWS_DIR
"""
import os
import re
import sys

CHAINS = 16
RING_CHAIN = 15
MODELS = ["korat_shr_shift_slow.lib", "korat_shr_shift_fast.lib"]


def blocks(text, keyword):
    """Yield (name, body) for each 'keyword(name) { ... }' group at any depth."""
    pattern = re.compile(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword)
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError("unbalanced braces after %s(%s)" % (keyword, match.group(1)))
        yield match.group(1), text[match.end():index - 1]


def arcs(body):
    """Return the (related_pin, timing_type) pairs of a pin's timing groups."""
    found = []
    for _, timing in blocks(body, "timing"):
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
        kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', timing)
        found.append((related.group(1).strip() if related else "",
                      kind.group(1).strip() if kind else "combinational"))
    return found


def constraint_values(body, related, kind):
    """Return the largest number in the constraint tables of one arc, in the model's time unit."""
    best = None
    for _, timing in blocks(body, "timing"):
        if re.search(r'related_pin\s*:\s*"?%s"?\s*;' % re.escape(related), timing) and \
                re.search(r'timing_type\s*:\s*"?%s"?\s*;' % re.escape(kind), timing):
            for values in re.findall(r'values\s*\(([^)]*)\)', timing):
                for number in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', values):
                    value = float(number)
                    best = value if best is None else max(best, value)
    return best


def check_model(path):
    failures = 0
    try:
        with open(path) as handle:
            text = handle.read()
        pins = {name: body for name, body in blocks(text, "pin")}
    except (OSError, ValueError) as error:
        print("check_shift_models: FAIL %s: cannot read: %s" % (path, error))
        return 1
    model = os.path.basename(path)
    unit = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', text)
    unit = unit.group(1).strip() if unit else "?"

    # Scan inputs: setup and hold to the chain's clock
    missing = []
    for chain in range(CHAINS):
        clock = "rng_clk" if chain == RING_CHAIN else "clk"
        name = "scan_in[%d]" % chain
        have = set(arcs(pins[name])) if name in pins else set()
        for kind in ("setup_rising", "hold_rising"):
            if (clock, kind) not in have:
                missing.append("%s %s" % (name, kind))
    if missing:
        print("check_shift_models: FAIL %s scan_in: %d arcs missing: %s" % (model, len(missing), ", ".join(missing)))
        failures += 1
    else:
        print("check_shift_models: PASS %s scan_in: setup and hold for all %d" % (model, CHAINS))

    # Scan outputs: clock-to-output from the chain's clock
    missing = []
    for chain in range(CHAINS):
        clock = "rng_clk" if chain == RING_CHAIN else "clk"
        name = "scan_out[%d]" % chain
        have = set(arcs(pins[name])) if name in pins else set()
        if (clock, "rising_edge") not in have:
            missing.append(name)
    if missing:
        print("check_shift_models: FAIL %s scan_out: no clock-to-output arc on %d: %s" % (model, len(missing), ", ".join(missing)))
        failures += 1
    else:
        print("check_shift_models: PASS %s scan_out: clock-to-output for all %d" % (model, CHAINS))

    # Scan enable: setup and hold to both shift clocks
    have = set(arcs(pins["scan_en"])) if "scan_en" in pins else set()
    missing = ["%s %s" % (clock, kind) for clock in ("clk", "rng_clk") for kind in ("setup_rising", "hold_rising")
               if (clock, kind) not in have]
    if missing:
        print("check_shift_models: FAIL %s scan_en: arcs missing: %s" % (model, ", ".join(missing)))
        failures += 1
    else:
        values = []
        for clock in ("clk", "rng_clk"):
            for kind in ("setup_rising", "hold_rising"):
                value = constraint_values(pins["scan_en"], clock, kind)
                values.append("%s %s %s" % (clock, kind.split("_")[0], "?" if value is None else "%.1f" % value))
        print("check_shift_models: PASS %s scan_en: setup and hold to clk and rng_clk (largest constraint, %s: %s)"
              % (model, unit, ", ".join(values)))
    return failures


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    failures = 0
    for model in MODELS:
        failures += check_model(os.path.join(sys.argv[1], model))
    print("check_shift_models: %s" % ("PASS" if failures == 0 else "FAIL %d misses" % failures))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
