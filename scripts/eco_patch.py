#!/usr/bin/env python3
"""Metal-only patch list from spare cells."""

import argparse
import glob
import gzip
import hashlib
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fakeram")


# Liberty pin directions and functions
def read_liberty(lib_dir):
    cells = {}
    paths = sorted(glob.glob(lib_dir + "/*_SS_*.lib*")) + sorted(glob.glob(lib_dir + "/fakeram*.lib"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                segment = body[pin.end():pin.end() + 4000].split("timing")[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells.setdefault(match.group(1), pins)
    if not cells:
        sys.exit("eco_patch: FAIL no Liberty cells under %s" % lib_dir)
    return cells


# Flat Verilog netlist
class Netlist:
    def __init__(self, path, lib):
        with open(path) as handle:
            text = handle.read()
        self.lib = lib
        self.ports = {}
        self.insts = {}
        for match in re.finditer(r'\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);', text):
            for name in match.group(3).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = map(int, re.findall(r'\d+', match.group(2)))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        body = text[text.find(");") + 2:]
        self.assigns = {}
        for match in re.finditer(r'\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body):
            self.assigns[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
        pattern = r'\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\]\.]+)\s*\((.*?)\);'
        for match in re.finditer(pattern, body, re.S):
            cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if cell in ("wire", "input", "output", "assign", "module"):
                continue
            pins = {}
            for bus in re.finditer(r'\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)', connections):
                items = [item.strip().lstrip("\\") for item in bus.group(2).split(",")]
                for index, item in enumerate(items):
                    pins["%s[%d]" % (bus.group(1), len(items) - 1 - index)] = item
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)', connections):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
            self.insts[name] = (cell, pins)
        self.index()

    def direction(self, cell, pin):
        if cell.startswith("fakeram"):
            return "output" if pin.startswith("rd_out") else "input"
        return self.lib.get(cell, {}).get(pin, (None, None))[0]

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return self.insts[name][0].startswith(SEQUENTIAL)


# Bit-parallel simulation of the logic between registers
def register_name(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def random_bits(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(WIDTH)


def address_patterns():
    # Every register address, the table pages, each address one bit away from the changed
    # registers, and random addresses
    draw = random.Random(11)
    near = [0, 3, 4] + [value ^ (1 << bit) for value in (0, 3, 4) for bit in range(16)]
    mapped = list(range(0x00, 0x06)) + list(range(0x10, 0x17)) + [0x1000, 0x10FF, 0x1100, 0x11FF]
    values = []
    for _ in range(WIDTH):
        pick = draw.random()
        if pick < 0.45:
            values.append(draw.choice([0, 3, 4]))
        elif pick < 0.65:
            values.append(draw.choice(near))
        elif pick < 0.85:
            values.append(draw.choice(mapped))
        else:
            values.append(draw.getrandbits(16))
    return values


ADDRESSES = address_patterns()


def state_bits(register):
    # Bias the ring request toward the registers that the patch changes
    address = re.match(r'u_ring\.req_addr\[(\d+)\]$', register)
    if address:
        bit = int(address.group(1))
        return sum(((value >> bit) & 1) << index for index, value in enumerate(ADDRESSES))
    if register in ("u_regs.execute", "u_ring.req_write"):
        return random_bits(register) | random_bits(register + "#2")
    if register == "u_core_reset.stage2":
        return random_bits(register) | random_bits(register + "#2") | random_bits(register + "#3")

    # Hold the error counters at 0xFFFF in a fifth of the patterns and at 0 in another, so that
    # saturation and the first count are reached
    counter = re.match(r'u_regs\.(short_lines|long_lines|early_starts|long_frames)\[\d+\]$', register)
    if counter:
        full = random_bits(counter.group(1) + "#full") & random_bits(counter.group(1) + "#full2")
        empty = random_bits(counter.group(1) + "#empty") & random_bits(counter.group(1) + "#empty2") & ~full
        return (random_bits(register + ".Q") | full) & ~empty & MASK
    return random_bits(register + ".Q")


def next_states(netlist):
    values = {"1'b0": 0, "1'b1": MASK}
    for name, (cell, pins) in netlist.insts.items():
        if not netlist.sequential(name):
            continue
        for pin, net in pins.items():
            if net and netlist.driver.get(net) == (name, pin):
                if pin == "QN":
                    values[net] = ~state_bits(register_name(name)) & MASK
                elif pin == "Q":
                    values[net] = state_bits(register_name(name))
                else:
                    values[net] = random_bits(register_name(name) + "." + pin)
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = 0 if port == "scan_en" else random_bits("port." + port)
    compiled = {}
    for cell, pins in netlist.lib.items():
        for pin, (direction, function) in pins.items():
            if direction == "output" and function and "IQ" not in function:
                expression = re.sub(r'([A-Za-z_][A-Za-z0-9_]*)', r'v["\1"]', function)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                compiled[(cell, pin)] = compile(expression, cell, "eval")
    combinational = [name for name in netlist.insts if not netlist.sequential(name)]
    waiting = {}
    pending = {}
    for name in combinational:
        cell, pins = netlist.insts[name]
        count = 0
        for pin, net in pins.items():
            source = netlist.driver.get(net)
            if netlist.direction(cell, pin) == "input" and source and not netlist.sequential(source[0]):
                waiting.setdefault(net, []).append(name)
                count += 1
        pending[name] = count
    ready = [name for name in combinational if pending[name] == 0]
    undriven = set()

    def value(net):
        if net not in values:
            if net in netlist.assigns:
                return value(netlist.assigns[net])
            undriven.add(net)
            values[net] = random_bits("net." + net)
        return values[net]

    while ready:
        name = ready.pop()
        cell, pins = netlist.insts[name]
        v = {pin: value(net) for pin, net in pins.items() if netlist.direction(cell, pin) == "input"}
        for pin, net in pins.items():
            if netlist.driver.get(net) != (name, pin):
                continue
            if (cell, pin) not in compiled:
                sys.exit("eco_patch: FAIL no function for %s/%s" % (cell, pin))
            values[net] = eval(compiled[(cell, pin)]) & MASK
            for load in waiting.get(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [name for name in combinational if pending[name] > 0]
    if stuck:
        sys.exit("eco_patch: FAIL %d gates in a loop or unreached, such as %s" % (len(stuck), stuck[0]))
    states = {}
    for name, (cell, pins) in netlist.insts.items():
        if netlist.sequential(name) and "D" in pins and cell.startswith(("SDF", "DFF")):
            states[register_name(name)] = value(pins["D"])
    for port, direction in netlist.ports.items():
        if direction == "output":
            states["port " + port] = value(port)
    return states


# Patch specification
def read_spec(path):
    gates, moves = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) >= 5:
                pins = dict(word.split("=", 1) for word in words[4:])
                gates.append({"name": words[1], "cell": words[2], "group": words[3], "pins": pins})
            elif words[0] == "move" and len(words) == 4:
                moves.append((words[1], words[2], words[3]))
            else:
                sys.exit("eco_patch: FAIL %s:%d cannot be read: %s" % (path, number, line.strip()))
    return gates, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spec")
    parser.add_argument("netlist", help="netlist of the database that the patch starts from")
    parser.add_argument("synthesis", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True, help="resolved patch list")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output port prefix that scan adds after synthesis")
    args = parser.parse_args()

    lib = read_liberty(args.lib_dir)
    print("eco_patch: reading %s" % args.netlist)
    design = Netlist(args.netlist, lib)
    print("eco_patch: reading %s" % args.synthesis)
    target = Netlist(args.synthesis, lib)
    gates, moves = read_spec(args.spec)

    # Resolve each gate to a spare cell of its kind in its group
    used = set()
    changes = []
    failures = []
    for gate in gates:
        kind = gate["cell"].split("_ASAP7")[0]
        choices = sorted(name for name, (cell, _) in design.insts.items()
                         if name.startswith("spare_%s_%s_" % (gate["group"], kind)) and cell == gate["cell"]
                         and name not in used)
        if not choices:
            failures.append("no free %s in group %s for %s" % (kind, gate["group"], gate["name"]))
            continue
        spare = choices[0]
        used.add(spare)
        gate["spare"] = spare
        cell, pins = design.insts[spare]
        for pin, net in gate["pins"].items():
            if pin not in pins and design.direction(cell, pin) != "output":
                failures.append("%s has no pin %s" % (spare, pin))
                continue
            changes.append((spare, pin, pins.get(pin, ""), net))
    for inst, pin, net in moves:
        if inst not in design.insts or pin not in design.insts[inst][1]:
            failures.append("no pin %s/%s to move" % (inst, pin))
            continue
        changes.append((inst, pin, design.insts[inst][1][pin], net))
    if failures:
        for failure in failures:
            print("eco_patch: FAIL %s" % failure)
        return 1

    # Check that each net a gate or move names exists or is driven by the patch
    driven_new = {net for gate in gates for pin, net in gate["pins"].items()
                  if design.direction(gate["cell"], pin) == "output"}
    for inst, pin, old, net in changes:
        if net not in design.driver and net not in driven_new and net not in design.ports:
            print("eco_patch: FAIL net %s of %s/%s has no driver" % (net, inst, pin))
            return 1
        if net in design.driver and design.direction(design.insts[inst][0], pin) == "output":
            print("eco_patch: FAIL %s/%s would drive %s, which has a driver" % (inst, pin, net))
            return 1

    # Apply the patch to the netlist
    for inst, pin, old, net in changes:
        design.insts[inst][1][pin] = net
    design.index()

    # Compare the next state of every register with the patched synthesis
    print("eco_patch: simulating %d patterns" % WIDTH)
    ours, theirs = next_states(design), next_states(target)
    common = sorted(set(ours) & set(theirs))
    missing = sorted(key for key in theirs if key not in ours)
    differ = [key for key in common if ours[key] != theirs[key]
              and not any(key.startswith("port " + prefix) for prefix in args.ignore_port)]
    print("eco_patch: %d registers and outputs compared, %d differ, %d of the synthesis missing"
          % (len(common), len(differ), len(missing)))
    for key in differ[:20] + missing[:20]:
        print("eco_patch: FAIL next state differs or is missing: %s" % key)

    # Tie cells of the spares that the patch uses
    tie_report = []
    for gate in gates:
        cell, pins = design.insts[gate["spare"]]
        for pin, net in sorted(pins.items()):
            if design.direction(cell, pin) == "input" and net.startswith("spare_"):
                tie_report.append("%s/%s stays on %s" % (gate["spare"], pin, net))

    # Write the resolved patch list
    touched = {}
    for inst, pin, old, net in changes:
        if old:
            touched.setdefault(old, "loses a pin")
        touched[net] = "new" if net in driven_new else touched.get(net, "gains a pin")
    with open(args.out, "w") as handle:
        handle.write("# Resolved patch list of register map revision 1, written by scripts/eco_patch.py\n")
        handle.write("# from %s on %s; do not edit\n" % (args.spec, args.netlist.split("/")[-1]))
        for gate in gates:
            handle.write("spare\t%s\t%s\t%s\n" % (gate["spare"], gate["cell"], gate["name"]))
        for inst, pin, old, net in changes:
            handle.write("connect\t%s\t%s\t%s\t%s\n" % (inst, pin, old or "-", net))
        for net, what in sorted(touched.items()):
            handle.write("net\t%s\t%s\n" % (net, what))
        for line in tie_report:
            handle.write("# %s\n" % line)
    print("eco_patch: %d spares, %d pin changes, %d nets touched, patch list %s"
          % (len(gates), len(changes), len(touched), args.out))
    if differ or missing:
        print("eco_patch: FAIL the patched netlist does not match the patched synthesis")
        return 1
    print("eco_patch: PASS every register's next state matches the patched synthesis")
    return 0


if __name__ == "__main__":
    sys.exit(main())
