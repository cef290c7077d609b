"""Korat-SHR frame-level reference model."""

import argparse
import collections
import sys

from shr_log2 import log2_luma
from shr_grid import build_grid
from shr_upsample import position_values, base_luma
from shr_gain import log_gain, limit_pair, apply_pixel

CELL = 128
PAIRS_PER_CELL = CELL // 2

# Core response status
DONE = 0
NOT_DONE = 1
ERROR = 2

# Register addresses
ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
LINE_ERRORS = 0x0003
FRAME_ERRORS = 0x0004
FRAME_COUNT = 0x0005
SHADOW_CURVE = 0x1000
HIGHLIGHT_CURVE = 0x1100
TABLE_SIZE = 256

# Staging registers: address, then (setting, low bit, width) per field
SETTINGS = {
    0x0010: (("width_cells", 0, 6),),
    0x0011: (("height", 0, 13),),
    0x0012: (("sim_shift", 0, 2),),
    0x0013: (("beta_base", 0, 8), ("beta_slope", 8, 8)),
    0x0014: (("shadow_knee", 0, 12), ("shadow_slope", 16, 8)),
    0x0015: (("highlight_knee", 0, 12), ("highlight_slope", 16, 8)),
    0x0016: (("step", 0, 12),),
}

SATURATION = {
    "width_cells": (2, 60),
    "height": (128, 4352),
}

DEFAULTS = {
    "width_cells": 60,
    "height": 4320,
    "sim_shift": 0,
    "beta_base": 64,
    "beta_slope": 0,
    "shadow_knee": 0x400,
    "shadow_slope": 0,
    "highlight_knee": 0xA00,
    "highlight_slope": 0,
    "step": 0xFFF,
}

COUNTER_MAX = 0xFFFF


def split_pair(tdata):
    """Return ((y, cb, cr), (y, cb, cr)) of a 72-bit TDATA word."""
    pixels = []
    for lane in range(2):
        word = tdata >> (36 * lane)
        pixels.append((word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFFF))
    return tuple(pixels)


def join_pair(pixels):
    """Return the 72-bit TDATA word of two (y, cb, cr) pixels."""
    tdata = 0
    for lane, (y, cb, cr) in enumerate(pixels):
        tdata |= (y | (cb << 12) | (cr << 24)) << (36 * lane)
    return tdata


class KoratShr:
    """One Korat-SHR block seen at its pixel ports and core registers."""

    def __init__(self, log_bits=12):
        if not 10 <= log_bits <= 13:
            raise ValueError(f"log_bits {log_bits} is outside 10 to 13")
        self.log_bits = log_bits

        # Tables keep their contents through a core reset
        self.shadow = [[0] * TABLE_SIZE for _ in range(2)]
        self.highlight = [[0] * TABLE_SIZE for _ in range(2)]

        self.outputs = collections.deque()
        self.last_status = DONE
        self.reset()

    def reset(self):
        """Apply a core reset (rst_n); queued output pairs are kept."""
        self.staging = dict(DEFAULTS)
        self.active = dict(DEFAULTS)
        self.pause = 0
        self.commit_pending = False

        self.short_lines = 0
        self.long_lines = 0
        self.early_sofs = 0
        self.long_frames = 0
        self.frame_count = 0

        # Banks: grid words, write bank index and the read bank's validity
        self.banks = [None, None]
        self.write_bank = 1
        self.read_valid = False

        # Frame and line state, as after the last line of a frame
        self.in_frame = False
        self.long_frame_seen = False
        self.frame_error = False
        self.frame_cfg = None
        self.frame_grid = None
        self.frame_logs = None
        self.column = 0
        self.line = 0
        self.row_over = True
        self.last_tlast = True
        self.g_prev = 0

    # Register access

    def write(self, address, data):
        """Write one register or table entry; return the core status."""
        data &= 0xFFFFFFFF
        self.last_status = self._write(address, data)
        return self.last_status

    def read(self, address):
        """Read one register or table entry; the status is left in last_status."""
        self.last_status, data = self._read(address)
        return data

    def _write(self, address, data):
        if address == CONTROL:
            self.pause = data & 1
            if data & 2:
                self.commit_pending = True
                if not self.in_frame:
                    self._apply_commit()
            return DONE

        if address == LINE_ERRORS:
            self.short_lines = 0
            self.long_lines = 0
            return DONE

        if address == FRAME_ERRORS:
            self.early_sofs = 0
            self.long_frames = 0
            return DONE

        if address in SETTINGS:
            for name, low, width in SETTINGS[address]:
                value = (data >> low) & ((1 << width) - 1)
                if name in SATURATION:
                    lowest, highest = SATURATION[name]
                    value = min(max(value, lowest), highest)
                self.staging[name] = value
            return DONE

        table = self._table(address)
        if table is not None:
            if not self.window_open():
                return NOT_DONE
            for lane in range(2):
                table[lane][address & 0xFF] = data
            return DONE

        # Unmapped or read-only
        return ERROR

    def _read(self, address):
        if address == ID:
            return DONE, 0x4B530000 | self.log_bits
        if address == CONTROL:
            return DONE, self.pause | (int(self.commit_pending) << 1)
        if address == STATUS:
            return DONE, self.status()
        if address == LINE_ERRORS:
            return DONE, self.short_lines | (self.long_lines << 16)
        if address == FRAME_ERRORS:
            return DONE, self.early_sofs | (self.long_frames << 16)
        if address == FRAME_COUNT:
            return DONE, self.frame_count

        if address in SETTINGS:
            data = 0
            for name, low, _ in SETTINGS[address]:
                data |= self.staging[name] << low
            return DONE, data

        table = self._table(address)
        if table is not None:
            if not self.window_open():
                return NOT_DONE, 0
            return DONE, table[0][address & 0xFF]
        return ERROR, 0

    def _table(self, address):
        if SHADOW_CURVE <= address < SHADOW_CURVE + TABLE_SIZE:
            return self.shadow
        if HIGHLIGHT_CURVE <= address < HIGHLIGHT_CURVE + TABLE_SIZE:
            return self.highlight
        return None

    def window_open(self):
        """Table window as seen between pushes, when the pipe has drained."""
        return not self.in_frame

    def status(self):
        """STATUS as read between pushes, with the pipe drained and no start of frame held."""
        bits = (int(self.in_frame),
                0,
                1,
                int(self.window_open()),
                int(self.read_valid),
                1 - self.write_bank,
                int(not self.in_frame),
                int(self.commit_pending))
        return sum(bit << index for index, bit in enumerate(bits))

    # Frame control

    def _apply_commit(self):
        changed = any(self.active[name] != self.staging[name] for name in ("width_cells", "height"))
        self.active = dict(self.staging)
        self.commit_pending = False
        if changed:
            self.read_valid = False

    def _end_frame(self, good):
        # Store the grid of a good frame and swap banks
        if good:
            l1, l2 = build_grid(self.frame_logs, self.frame_cfg, self.log_bits)
            self._check_words(l1, l2)
            self.banks[self.write_bank] = (l1, l2)
            self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        else:
            self.banks[self.write_bank] = None
        self.read_valid = good
        self.write_bank ^= 1

        self.in_frame = False
        self.frame_logs = None
        if self.commit_pending:
            self._apply_commit()

    def _check_words(self, l1, l2):
        cfg = self.frame_cfg
        rows = (cfg["height"] + CELL - 1) // CELL
        for j in range(rows):
            for i in range(cfg["width_cells"]):
                word = l1[j * 60 + i]
                if not 0 <= word < 1 << 39:
                    raise ValueError(f"level-1 word {j * 60 + i} does not fit 39 bits")
        for address, word in l2.items():
            if not 0 <= word < 1 << (2 * self.log_bits):
                raise ValueError(f"level-2 word {address} does not fit {2 * self.log_bits} bits")

    def _start_frame(self):
        if self.in_frame:
            self.early_sofs = min(self.early_sofs + 1, COUNTER_MAX)
            self._end_frame(good=False)
        if self.commit_pending:
            self._apply_commit()

        # Latch the settings and the read bank for the whole frame
        cfg = dict(self.active)
        self.frame_cfg = cfg
        read_bank = self.banks[1 - self.write_bank]
        self.frame_grid = read_bank if self.read_valid else None
        width = CELL * cfg["width_cells"]
        self.frame_logs = [[0] * width for _ in range(cfg["height"])]
        self.in_frame = True

    # Pixel stream

    def push(self, tdata, tuser, tlast):
        """Process one accepted input pair and queue its output pair."""
        tdata &= (1 << 72) - 1
        tuser = int(bool(tuser))
        tlast = int(bool(tlast))
        pixels = split_pair(tdata)

        # Step the position, clamped to the last column and row
        if tuser:
            self._start_frame()
            self.column = 0
            self.line = 0
            self.row_over = False
            first = True
        elif self.last_tlast:
            self.column = 0
            if self.row_over or self.line + 1 >= self.active["height"]:
                self.line = self.active["height"] - 1
                self.row_over = True
            else:
                self.line += 1
            first = True
        else:
            self.column += 1
            first = False
        self.last_tlast = tlast
        in_frame = self.in_frame

        cfg = self.active
        last_pair = PAIRS_PER_CELL * cfg["width_cells"] - 1
        last_line = cfg["height"] - 1
        column = min(self.column, last_pair)

        # Raise the line and frame events
        short_line = tlast and self.column < last_pair
        long_line = self.column == last_pair and not tlast
        long_frame = self.row_over and not self.long_frame_seen
        at_last = self.column == last_pair and self.line == last_line and not self.row_over
        frame_last = in_frame and at_last
        frame_good = frame_last and tlast and not self.frame_error
        if short_line:
            self.short_lines = min(self.short_lines + 1, COUNTER_MAX)
        if long_line:
            self.long_lines = min(self.long_lines + 1, COUNTER_MAX)
        if long_frame:
            self.long_frames = min(self.long_frames + 1, COUNTER_MAX)
        self.frame_error = (self.frame_error and not tuser) or short_line or long_line or long_frame
        self.long_frame_seen = (self.long_frame_seen and not tuser) or long_frame
        feeds_grid = in_frame and self.column <= last_pair and not self.row_over

        # Log luma, grid contribution and target gain of each lane
        L = self.log_bits
        logs = []
        targets = []
        for lane, (y, cb, cr) in enumerate(pixels):
            x = 2 * column + lane
            log = log2_luma(y, L)
            logs.append(log)
            if feeds_grid:
                self.frame_logs[self.line][x] = log
            if not in_frame or self.frame_grid is None:
                targets.append(0)
            else:
                l1, l2 = self.frame_grid
                position = position_values(x, self.line, l1, l2, cfg, L)
                b = base_luma(log, position, cfg, L)
                targets.append(log_gain(b, self.shadow[lane], self.highlight[lane], cfg, L))

        # Limit the gain step along the line and apply it
        g0, g1 = limit_pair(self.g_prev, targets[0], targets[1], cfg["step"], first)
        self.g_prev = g1
        result = [apply_pixel(y, cb, cr, g, log, L)
                  for (y, cb, cr), g, log in zip(pixels, (g0, g1), logs)]
        self.outputs.append((join_pair(result), tuser, tlast))

        # Close the frame at its last programmed pair
        # A pair outside a frame can stand on that position after a commit that raised the
        # height, and it closes nothing.
        if frame_last:
            self._end_frame(good=frame_good)

    def pop(self):
        """Return the next output pair (tdata, tuser, tlast), or None."""
        return self.outputs.popleft() if self.outputs else None


# Command line

def make_frame(width, height, seed):
    """Return the pairs of one test frame: a gradient with a bright window and noise."""
    state = seed & 0xFFFFFFFF
    pairs = []
    for line in range(height):
        for pair in range(width // 2):
            pixels = []
            for lane in range(2):
                x = 2 * pair + lane
                state = (1103515245 * state + 12345) & 0x7FFFFFFF
                noise = (state >> 16) & 0x3F
                y = 64 + (x * 2400) // width + (line * 600) // height + noise
                if width // 4 <= x < width // 2 and height // 4 <= line < height // 2:
                    y += 1000
                y = min(y, 4095)
                cb = 2048 + ((x - width // 2) * 512) // width
                cr = 2048 - ((line - height // 2) * 512) // height
                pixels.append((y, cb, cr))
            tuser = int(line == 0 and pair == 0)
            tlast = int(pair == width // 2 - 1)
            pairs.append((join_pair(pixels), tuser, tlast))
    return pairs


def flat_frame(width, height, luma):
    """Return the pairs of one frame of constant luma and neutral chroma."""
    tdata = join_pair(((luma, 2048, 2048), (luma, 2048, 2048)))
    pairs = []
    for line in range(height):
        for pair in range(width // 2):
            pairs.append((tdata, int(line == 0 and pair == 0), int(pair == width // 2 - 1)))
    return pairs


def self_check(log_bits):
    width = 256
    height = 128
    pairs_per_line = width // 2
    failures = []
    model = KoratShr(log_bits)

    def expect(condition, text):
        print(f"  {'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            failures.append(text)

    def run(frame):
        for tdata, tuser, tlast in frame:
            model.push(tdata, tuser, tlast)
        return [model.pop() for _ in frame]

    print(f"LOG_BITS {log_bits}, {width} x {height}")

    # Program geometry, settings and curves
    print("registers")
    expect(model.read(ID) == 0x4B530000 | log_bits, "ID holds LOG_BITS")
    settings = {0x0010: width // CELL, 0x0011: height, 0x0013: 64,
                0x0014: 0x900 | (64 << 16), 0x0015: 0xA00 | (64 << 16), 0x0016: 0x100}
    for address, data in settings.items():
        expect(model.write(address, data) == DONE and model.read(address) == data,
               f"write and read back {address:#06x} = {data:#x}")
    model.write(0x0010, 63)
    expect(model.read(0x0010) == 60, "width saturates at 60 columns")
    model.write(0x0010, width // CELL)
    for index in range(TABLE_SIZE):
        shadow = 4096 - 16 * index
        highlight = -8 * index
        model.write(SHADOW_CURVE + index, (shadow & 0xFFFF) | ((-16 & 0xFFFF) << 16))
        model.write(HIGHLIGHT_CURVE + index, (highlight & 0xFFFF) | ((-8 & 0xFFFF) << 16))
    expect(model.read(SHADOW_CURVE + 3) == 4048 | (0xFFF0 << 16), "shadow entry 3 reads back")
    expect(model.write(CONTROL, 2) == DONE and model.read(CONTROL) == 0, "commit applied while idle")
    expect(model.write(ID, 0) == ERROR and model.write(0x0100, 0) == ERROR,
           "read-only and unmapped writes answer error")

    # Run the two-frame case
    frames = [make_frame(width, height, seed) for seed in (1, 2)]
    for number, frame in enumerate(frames):
        print(f"frame {number}: {len(frame)} pairs")
        model.push(*frame[0])
        expect(model.write(SHADOW_CURVE, 0) == NOT_DONE, "table write in a frame answers not done")
        for tdata, tuser, tlast in frame[1:]:
            model.push(tdata, tuser, tlast)
        outputs = [model.pop() for _ in frame]
        expect(model.pop() is None, "one output pair for each input pair")
        expect(all(out[1:] == inp[1:] for out, inp in zip(outputs, frame)), "TUSER and TLAST pass unchanged")
        changed = sum(out[0] != inp[0] for out, inp in zip(outputs, frame))
        status = model.read(STATUS)
        print(f"  {changed} of {len(frame)} pairs changed, STATUS {status:#04x}")
        if number == 0:
            expect(changed == 0, "frame after reset passes unchanged")
        else:
            expect(changed > len(frame) // 2, "second frame is corrected from the first frame's grid")
        expect(status & 0x10 != 0 and (status >> 5) & 1 == (number + 1) & 1, "read bank valid and swapped")
        expect(model.read(FRAME_COUNT) == number + 1, "good frame counted")
        expect(model.read(LINE_ERRORS) == 0 and model.read(FRAME_ERRORS) == 0, "no error counted")

    # Check the gain of a flat frame against the curves
    print("flat frames: luma 256, twice")
    run(flat_frame(width, height, 256))
    outputs = run(flat_frame(width, height, 256))
    log = log2_luma(256, log_bits)
    fraction_bits = log_bits - 8
    index = log >> fraction_bits
    curve = 4096 - 16 * index + ((-16 * (log & ((1 << fraction_bits) - 1))) >> fraction_bits)
    mask = min(255, max(0, 0x900 - ((log << 4) >> fraction_bits)))
    target = (mask * curve) >> 8
    expected = 256 * 2 ** (target / 4096)
    lumas = {out[0] & 0xFFF for out in outputs}
    print(f"  log luma {log}, mask {mask}, log gain {target / 4096:+.4f}, output luma {sorted(lumas)}")
    expect(len(lumas) == 1 and abs(lumas.pop() - expected) <= 1, f"flat output luma within 1 of {expected:.2f}")
    expect({out[0] >> 12 & 0xFFFFFF for out in outputs} == {0x800800}, "neutral chroma stays neutral")

    # Check the error events
    print("error events")
    model.write(LINE_ERRORS, 0)
    model.write(FRAME_ERRORS, 0)
    frame = frames[0]
    extra = frame[1][0]
    run(frame[:pairs_per_line - 2] + [(extra, 0, 1)] + frame[pairs_per_line:])
    expect(model.read(LINE_ERRORS) == 1, "short line counted")
    expect(model.read(STATUS) & 0x11 == 0x00, "frame closed at its last pair, read bank invalid")
    run(frame)
    expect(model.read(STATUS) & 0x11 == 0x10, "good frame makes the read bank valid")
    run(frame[:len(frame) // 2])
    expect(model.read(STATUS) & 0x11 == 0x11, "frame in progress, read bank unchanged")
    outputs = run(frame)
    expect(model.read(FRAME_ERRORS) == 1, "early start of frame counted")
    expect(all(out == inp for out, inp in zip(outputs, frame)), "frame after an early end passes unchanged")
    tail = [(extra, 0, 0), (extra, 0, 1), (extra, 0, 0), (extra, 0, 1)]
    outputs = run(frame[:-1] + [(frame[-1][0], 0, 0)] + tail)
    expect(model.read(LINE_ERRORS) == (1 << 16) | 2, "long line counted once, short line outside the frame too")
    expect(model.read(FRAME_ERRORS) == (1 << 16) | 1, "pair after the last line counted as a long frame")
    expect(model.read(STATUS) & 0x11 == 0x00, "frame closed at its last pair, read bank invalid")
    expect(outputs[-2:] == tail[-2:], "pairs on a line outside the frame pass unchanged")

    # Check lines outside a frame ahead of a start of frame
    print("lines outside a frame")
    run(frame)
    line = frame[pairs_per_line:2 * pairs_per_line]
    count = model.read(FRAME_COUNT)
    outputs = run(line + frames[1])
    changed = sum(out[0] != inp[0] for out, inp in zip(outputs[pairs_per_line:], frames[1]))
    expect(outputs[:pairs_per_line] == line, "line outside a frame passes unchanged")
    expect(changed > len(frame) // 2, "next frame is corrected from the grid before the line")
    expect(model.read(FRAME_COUNT) == count + 1, "only the frame is counted")
    model.write(0x0011, height + 1)
    model.write(CONTROL, 2)
    taller = [make_frame(width, height + 1, seed) for seed in (3, 4)]
    outputs = run(line + taller[0] + taller[1])
    changed = sum(out[0] != inp[0] for out, inp in zip(outputs[-len(taller[1]):], taller[1]))
    expect(outputs[:pairs_per_line] == line, "line on the new last row passes unchanged")
    expect(model.read(FRAME_COUNT) == count + 3, "line on the new last row closes no frame")
    expect(changed > len(taller[1]) // 2, "second frame of the new height is corrected")
    model.write(0x0011, height)
    model.write(CONTROL, 2)

    # Check commit and reset rules
    print("commit and reset")
    run(frame)
    model.write(0x0011, height + 128)
    expect(model.read(STATUS) & 0x10 != 0 and model.read(CONTROL) == 0, "staging write leaves bank valid")
    model.write(CONTROL, 2)
    expect(model.read(STATUS) & 0x10 == 0, "geometry commit makes the read bank invalid")
    model.reset()
    expect(model.read(0x0011) == 4320 and model.read(SHADOW_CURVE + 3) == 4048 | (0xFFF0 << 16),
           "core reset restores settings and keeps tables")
    outputs = run(frame[1:4])
    expect(all(out == inp for out, inp in zip(outputs, frame[1:4])), "pairs before the first start of frame pass")
    expect(model.read(FRAME_ERRORS) == 1 << 16, "and count one long frame")

    print(f"summary: LOG_BITS {log_bits}, {'PASS' if not failures else 'FAIL'}, {len(failures)} failures")
    return not failures


def run_commands(path, log_bits, out):
    """Run a command file and write the expected output pairs and read data."""
    model = KoratShr(log_bits)
    with open(path) as commands:
        for text in commands:
            fields = text.split("#")[0].split()
            if not fields:
                continue
            kind, values = fields[0], [int(field, 16) for field in fields[1:]]
            if kind == "w":
                model.write(values[0], values[1])
            elif kind == "r":
                data = model.read(values[0])
                out.write(f"r {values[0]:04x} {model.last_status} {data:08x}\n")
            elif kind == "p":
                model.push(values[0], values[1], values[2])
            elif kind == "reset":
                model.reset()
            else:
                raise ValueError(f"unknown command {kind!r}")
            while model.outputs:
                tdata, tuser, tlast = model.pop()
                out.write(f"o {tdata:018x} {tuser} {tlast}\n")


def main():
    parser = argparse.ArgumentParser(description="Korat-SHR reference model")
    parser.add_argument("--self-check", action="store_true", help="run the built-in two-frame check")
    parser.add_argument("--log-bits", type=int, default=12, help="LOG_BITS, 10 to 13")
    parser.add_argument("--run", metavar="FILE", help="command file (w, r, p, reset lines in hex)")
    args = parser.parse_args()

    if args.self_check:
        return 0 if self_check(args.log_bits) else 1
    if args.run:
        run_commands(args.run, args.log_bits, sys.stdout)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
