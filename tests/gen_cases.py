#!/usr/bin/env python3
"""Korat-SHR testbench vectors."""

import argparse
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 tests/gen_cases.py"
MASK32 = 0xFFFFFFFF

# Log-luma width of the design, the default LOG_BITS of korat_shr
LOG_BITS = 10

# Register addresses
CONTROL = 0x0001
LINE_ERRORS = 0x0003
FRAME_ERRORS = 0x0004
FRAME_COUNT = 0x0005
WIDTH = 0x0010
HEIGHT = 0x0011
SIMILARITY = 0x0012
LEVEL2 = 0x0013
SHADOW = 0x0014
HIGHLIGHT = 0x0015
STEP = 0x0016
SHADOW_CURVE = 0x1000
HIGHLIGHT_CURVE = 0x1100

# Output checks
CHECK_WORD = 2
CHECK_LINE = 3

FNV_BASIS = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3


def mix32(value):
    v = value & MASK32
    v ^= v >> 16
    v = (v * 0x7FEB352D) & MASK32
    v ^= v >> 15
    v = (v * 0x846CA68B) & MASK32
    v ^= v >> 16
    return v


def pattern_pixel(kind, seed, x, y):
    """Return (y, cb, cr) of one test pixel, as the testbench makes it."""
    seed &= MASK32
    if kind == 1:
        return seed & 0xFFF, 2048, 2048
    if kind == 2:
        return (x * 5 + y * 3) % 4096, 1920 + x % 256, 1920 + y % 256
    if kind == 4:
        return (0 if y < 512 else 4095), 2048, 2048
    region = mix32(seed * 0x9E3779B9 + (y // 48) * 0x85EBCA6B + (x // 80) * 0xC2B2AE35)
    level = region & 0xFFF
    level = (level * level) >> 12
    if region & 0x1000:
        level = 4095 - level
    noise = mix32(seed ^ ((y * 8192 + x) & MASK32))
    luma = level + (noise & 0xFF) - 128
    cb = 1536 + ((noise >> 8) & 0x3FF)
    cr = 1536 + ((noise >> 18) & 0x3FF)
    top = noise >> 26
    if top == 0:
        luma = 0
    elif top == 1:
        luma = 4095
    elif top == 2:
        cb = 0
        cr = 4095
    elif top == 3 and kind == 3:
        cb = 4095
        cr = 0
    luma = min(max(luma, 0), 4095)
    return luma, cb, cr


def pair_word(kind, seed, pair, y):
    low = pattern_pixel(kind, seed, 2 * pair, y)
    high = pattern_pixel(kind, seed, 2 * pair + 1, y)
    word = 0
    for lane, (luma, cb, cr) in enumerate((low, high)):
        word |= (luma | (cb << 12) | (cr << 24)) << (36 * lane)
    return word


def signature_add(signature, word):
    for i in range(9):
        signature ^= (word >> (8 * i)) & 0xFF
        signature = (signature * FNV_PRIME) & 0xFFFFFFFFFFFFFFFF
    return signature


def entry(value, slope):
    return (value & 0xFFFF) | ((slope & 0xFFFF) << 16)


def curve(values):
    return [entry(values[i], (values[i + 1] - values[i]) if i < 255 else 0) for i in range(256)]


def table_sets():
    """Return three sets of 512 entries: shadow curve, then highlight curve."""
    shadow_a = curve([(255 - i) * 12 for i in range(256)])
    highlight_a = curve([-8 * i for i in range(256)])
    shadow_b = curve([((255 - i) ** 2) >> 4 for i in range(256)])
    highlight_b = curve([-((i * i) >> 5) for i in range(256)])

    # Drive the interpolated curves past the Q4.12 range at both ends, so the gain saturates
    shadow_c = [entry(-0x8000, -0x8000) if i < 40 else entry(0x7F00, 0x7F00) if i < 96 else entry(0, 0)
                for i in range(256)]
    highlight_c = [entry(-0x8000, -0x8000) if i >= 150 else entry(0, 0) for i in range(256)]
    return [shadow_a + highlight_a, shadow_b + highlight_b, shadow_c + highlight_c]


def settings_a(width_cells, height):
    return {WIDTH: width_cells, HEIGHT: height, SIMILARITY: 1, LEVEL2: 0x1040,
            SHADOW: 0x00400500, HIGHLIGHT: 0x00300A00, STEP: 0x100}


def settings_b(width_cells, height):
    return {WIDTH: width_cells, HEIGHT: height, SIMILARITY: 2, LEVEL2: 0x2030,
            SHADOW: 0x00800600, HIGHLIGHT: 0x00600900, STEP: 0x40}


def settings_c(width_cells, height):
    return {WIDTH: width_cells, HEIGHT: height, SIMILARITY: 3, LEVEL2: 0x0490,
            SHADOW: 0x00800800, HIGHLIGHT: 0x00600500, STEP: 0x005}


class Frame:
    def __init__(self, pairs, lines, kind, seed, check=CHECK_WORD):
        self.pairs = pairs
        self.lines = lines
        self.kind = kind
        self.seed = seed
        self.check = check
        self.short_line = -1
        self.short_pairs = 0
        self.long_line = -1
        self.long_pairs = 0

    def count(self, y):
        if y == self.short_line:
            return self.short_pairs
        if y == self.long_line:
            return self.long_pairs
        return self.pairs


class Case:
    """One testbench run replayed on the model, collecting what the testbench compares."""

    def __init__(self, name):
        import korat_shr
        self.name = name
        self.model = korat_shr.KoratShr(LOG_BITS)
        self.tables = table_sets()
        self.words = []
        self.lines = []
        self.regs = []

    def write(self, address, data):
        return self.model.write(address, data)

    def configure(self, settings):
        for address, data in settings.items():
            self.write(address, data)
        self.write(CONTROL, 2)

    def load_tables(self, number):
        for i in range(256):
            self.write(SHADOW_CURVE + i, self.tables[number][i])
        for i in range(256):
            self.write(HIGHLIGHT_CURVE + i, self.tables[number][256 + i])

    def read(self, address):
        self.regs.append(self.model.read(address))

    def frame(self, frame, first_line=0, end_line=None):
        end_line = frame.lines if end_line is None else end_line
        for y in range(first_line, end_line):
            count = frame.count(y)
            signature = FNV_BASIS
            words = frame.check == CHECK_WORD and y in (0, frame.lines - 1)
            for p in range(count):
                self.model.push(pair_word(frame.kind, frame.seed, p, y), y == 0 and p == 0, p == count - 1)
                tdata, _, _ = self.model.pop()
                if words:
                    self.words.append(tdata)
                else:
                    signature = signature_add(signature, tdata)
            if not words:
                self.lines.append(signature)

    def save(self):
        header = f"// Generated by {COMMAND} {self.name} from the reference model; do not edit\n"
        for suffix, values, digits in ((".words.hex", self.words, 18), (".lines.hex", self.lines, 16),
                                       (".regs.hex", self.regs, 8)):
            with open(os.path.join(CASES, self.name + suffix), "w") as out:
                out.write(header)
                for value in values:
                    out.write(f"{value:0{digits}x}\n")
        print(f"{self.name}: {len(self.words)} words, {len(self.lines)} line signatures, {len(self.regs)} registers")


def case_workload():
    case = Case("workload")
    case.configure(settings_a(2, 128))
    case.load_tables(0)
    for f in range(4):
        case.frame(Frame(128, 128, 0, 11 + f))
    return case


def case_backpressure():
    case = Case("backpressure")
    case.configure(settings_a(2, 128))
    case.load_tables(0)
    for f in range(3):
        case.frame(Frame(128, 128, 0, 21 + f))
    return case


def case_grid():
    case = Case("grid")
    case.configure(settings_a(2, 128))
    case.load_tables(0)
    case.frame(Frame(128, 128, 0, 31))
    case.frame(Frame(128, 128, 0, 32))
    case.configure(settings_a(5, 136))
    case.frame(Frame(320, 136, 1, 1500))
    case.frame(Frame(320, 136, 1, 1500))
    case.frame(Frame(320, 136, 2, 0))
    case.frame(Frame(320, 136, 0, 33))
    return case


def case_wide():
    case = Case("wide")
    case.configure(settings_a(60, 128))
    case.load_tables(0)
    case.frame(Frame(3840, 128, 0, 41, CHECK_LINE))
    case.frame(Frame(3840, 4, 0, 42, CHECK_LINE))
    return case


def case_commit():
    case = Case("commit")
    case.configure(settings_a(2, 128))
    case.load_tables(0)
    case.frame(Frame(128, 128, 0, 51))
    second = Frame(128, 128, 0, 52)
    case.frame(second, 0, 64)
    case.configure(settings_b(2, 128))
    case.frame(second, 64)
    case.frame(Frame(128, 128, 0, 53))
    case.frame(Frame(128, 128, 0, 54))

    # Height commit of one line ahead of a line outside a frame
    outside_commit(case)

    # Line outside a frame ahead of a frame that reads a valid bank
    outside_fetch(case)
    return case


def case_table_pause():
    case = Case("table_pause")
    case.configure(settings_a(2, 128))
    case.load_tables(0)
    case.frame(Frame(128, 128, 0, 61))
    case.frame(Frame(128, 128, 0, 62))
    case.load_tables(2)
    case.frame(Frame(128, 128, 0, 63))
    case.frame(Frame(128, 128, 0, 64))
    case.write(HIGHLIGHT_CURVE + 7, case.tables[2][256 + 7] ^ 0x00010001)
    case.frame(Frame(128, 128, 0, 65))
    return case


def case_tall():
    case = Case("tall")
    case.configure(settings_c(2, 520))
    case.load_tables(1)
    first = Frame(128, 520, 3, 101)
    case.frame(first, 0, 100)
    case.write(SIMILARITY, 0)
    case.write(CONTROL, 2)
    case.frame(first, 100)
    case.frame(Frame(128, 520, 3, 102))
    return case


def case_errors():
    case = Case("errors")
    for address, data in ((WIDTH, 1), (WIDTH, 63), (HEIGHT, 5), (HEIGHT, 8191), (WIDTH, 64), (HEIGHT, 8192 + 200)):
        case.write(address, data)
    case.configure(settings_a(0, 100))
    case.load_tables(0)
    case.frame(Frame(128, 128, 0, 71))
    second = Frame(128, 128, 0, 72)
    second.short_line = 5
    second.short_pairs = 100
    second.long_line = 9
    second.long_pairs = 140
    case.frame(second)
    case.frame(Frame(128, 60, 0, 73))
    case.frame(Frame(128, 130, 0, 74))
    case.frame(Frame(128, 128, 0, 75))
    case.frame(Frame(128, 128, 0, 76))
    for address in (LINE_ERRORS, FRAME_ERRORS, FRAME_COUNT):
        case.read(address)
    case.write(LINE_ERRORS, 0)
    case.write(FRAME_ERRORS, 0)

    # Line after the frame, then a commit that adds one line
    case.frame(Frame(128, 2, 0, 77), 1)
    case.write(HEIGHT, 129)
    case.write(CONTROL, 2)

    # Line outside a frame directly followed by two frames of the new height
    case.frame(Frame(128, 2, 0, 78), 1)
    case.frame(Frame(128, 129, 0, 79))
    case.frame(Frame(128, 129, 0, 80))
    for address in (LINE_ERRORS, FRAME_ERRORS, FRAME_COUNT):
        case.read(address)

    # Frame with a short last line and two lines after it, reading a valid bank
    case.configure(settings_a(2, 192))
    case.frame(Frame(128, 192, 0, 171))
    early = Frame(128, 194, 0, 172)
    early.short_line = 191
    early.short_pairs = 100
    case.frame(early)
    case.frame(Frame(128, 192, 0, 173))
    for address in (LINE_ERRORS, FRAME_ERRORS, FRAME_COUNT):
        case.read(address)

    # Same at level 2, whose last band at height 768 ends half way down a cell row
    case.configure(settings_a(2, 768))
    case.frame(Frame(128, 768, 4, 174))
    early = Frame(128, 770, 4, 175)
    early.short_line = 767
    early.short_pairs = 100
    case.frame(early)
    for address in (LINE_ERRORS, FRAME_ERRORS, FRAME_COUNT):
        case.read(address)
    return case


def outside_commit(case):
    case.configure(settings_a(2, 128))
    case.load_tables(0)
    case.frame(Frame(128, 128, 0, 211))
    case.write(HEIGHT, 129)
    case.write(CONTROL, 2)
    case.frame(Frame(128, 2, 0, 212), 1)
    case.frame(Frame(128, 129, 0, 213))
    case.frame(Frame(128, 129, 0, 214))
    for address in (LINE_ERRORS, FRAME_ERRORS, FRAME_COUNT):
        case.read(address)


def case_outside_commit():
    case = Case("outside_commit")
    outside_commit(case)
    return case


def outside_fetch(case):
    case.configure(settings_a(2, 256))
    case.load_tables(0)
    case.frame(Frame(128, 256, 0, 215))
    case.frame(Frame(128, 2, 0, 216), 1)
    case.frame(Frame(128, 256, 0, 217))
    case.frame(Frame(128, 256, 0, 218))
    for address in (LINE_ERRORS, FRAME_ERRORS, FRAME_COUNT):
        case.read(address)


def case_outside_fetch():
    case = Case("outside_fetch")
    outside_fetch(case)
    return case


def case_reset_core():
    case = Case("reset_core")
    case.configure(settings_a(2, 128))
    case.load_tables(0)
    case.frame(Frame(128, 128, 0, 81))
    case.frame(Frame(128, 128, 0, 82))

    # Pairs after the reset and before the next start of frame are compared with their input
    case.model.reset()
    case.configure(settings_a(2, 128))
    case.frame(Frame(128, 128, 0, 83))
    case.frame(Frame(128, 128, 0, 84))
    return case


def case_reset_ring():
    case = Case("reset_ring")
    case.configure(settings_a(2, 128))
    case.load_tables(0)
    case.frame(Frame(128, 128, 0, 91))
    case.frame(Frame(128, 128, 0, 92))
    return case


BUILDERS = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "grid": case_grid,
    "wide": case_wide,
    "commit": case_commit,
    "table_pause": case_table_pause,
    "tall": case_tall,
    "errors": case_errors,
    "outside_commit": case_outside_commit,
    "outside_fetch": case_outside_fetch,
    "reset_core": case_reset_core,
    "reset_ring": case_reset_ring,
}


def write_tables():
    with open(os.path.join(CASES, "tables.hex"), "w") as out:
        out.write(f"// Generated by {COMMAND} tables; do not edit\n")
        for table in table_sets():
            for value in table:
                out.write(f"{value:08x}\n")
    print("tables: 1536 entries")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all); 'tables' writes the curve tables")
    args = parser.parse_args()
    names = args.cases or ["tables"] + list(BUILDERS)
    os.makedirs(CASES, exist_ok=True)
    for name in names:
        start = time.time()
        if name == "tables":
            write_tables()
            continue
        if name not in BUILDERS:
            parser.error(f"unknown case {name}")
        BUILDERS[name]().save()
        print(f"{name}: {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
