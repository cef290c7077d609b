#!/usr/bin/env python3
# Scan chain trace of a flat netlist

import re
import sys

CHAINS = 16

# Cells that may sit on a chain between two flops, with their input and output pins
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


def fail(message):
    print("scan_chains: FAIL %s" % message)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        fail("%s holds %d modules, expected one flat module" % (path, len(modules)))
    body = modules[0][1]

    cells = {}
    aliases = []
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign"):
            found = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not found:
                fail("cannot read '%s'" % statement[:80])
            aliases.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        if re.match(r"(input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            fail("cannot read '%s'" % statement[:80])
        pins = {name: net_name(net) for name, net in pin.findall(found.group(3))}
        if len(pins) != len(re.findall(r"\.\w+\s*\(", found.group(3))):
            fail("cannot read the pins of %s" % net_name(found.group(2)))
        cells[net_name(found.group(2))] = (found.group(1), pins)
    return cells, aliases


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_chains.py NETLIST CHAIN_TABLE")
    print("scan_chains: reading %s" % sys.argv[1])
    cells, aliases = parse(sys.argv[1])

    # Index the loads of every net, merging nets joined by assign
    merged = {}
    def root(net):
        while net in merged:
            net = merged[net]
        return net
    for left, right in aliases:
        if root(left) != root(right):
            merged[root(left)] = root(right)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin_name, net in pins.items():
            loads.setdefault(root(net), []).append((name, pin_name))
    # Spare flip-flops stay off the chains until a metal-only change uses them
    spares = [name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master) and name.startswith("spare_")]
    flops = sorted(name for name, (master, pins) in cells.items()
                   if SCAN_FLOP.match(master) and not name.startswith("spare_"))
    print("scan_chains: %d cells, %d scan flops, %d spare flip-flops left out" % (len(cells), len(flops), len(spares)))

    # Follow each chain through buffers and inverters from scan_in to scan_out
    seen = {}
    table = []
    failures = []
    for chain in range(CHAINS):
        net = root("scan_in[%d]" % chain)
        target = root("scan_out[%d]" % chain)
        length = 0
        inversions = 0
        last = "scan_in"
        while True:
            if net == target:
                break
            frontier = [(net, 0)]
            found = []
            for depth in range(32):
                following = []
                for current, parity in frontier:
                    if current == target and current != net:
                        found.append(("scan_out", parity))
                    for name, pin_name in loads.get(current, []):
                        master = cells[name][0]
                        if SCAN_FLOP.match(master) and pin_name == "SI":
                            found.append((name, parity))
                        elif pin_name == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                            output = cells[name][1].get("Y")
                            if output:
                                following.append((root(output), parity ^ bool(INVERTER.match(master))))
                frontier = following
                if not frontier:
                    break
            if len(found) != 1:
                failures.append("chain %d: after %s the chain reaches %s" % (
                    chain, last, ", ".join(name for name, parity in found) or "no scan flop and not scan_out"))
                length = None
                break
            name, parity = found[0]
            inversions += parity
            if name == "scan_out":
                break
            if name in seen:
                failures.append("chain %d: %s is already in chain %d" % (chain, name, seen[name]))
                length = None
                break
            seen[name] = chain
            length += 1
            inversions += 1
            last = name
            net = root(cells[name][1].get("QN", ""))
        if length is None:
            continue
        print("scan_chains: chain %2d: %4d flops, %4d inversions, last %s" % (chain, length, inversions, last))
        table.append((chain, length, inversions % 2))

    # Every scan flop must lie on exactly one chain
    left_out = [name for name in flops if name not in seen]
    if left_out:
        failures.append("%d scan flops on no chain, for example %s" % (len(left_out), left_out[0]))
    if failures:
        for failure in failures:
            print("scan_chains: %s" % failure)
        fail("%d fault(s) in the chains" % len(failures))
    with open(sys.argv[2], "w") as handle:
        for chain, length, parity in table:
            handle.write("%d %d %d\n" % (chain, length, parity))
    print("scan_chains: PASS %d chains hold all %d scan flops" % (len(table), len(flops)))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("%s: %s" % (type(error).__name__, error))
