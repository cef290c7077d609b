#!/usr/bin/env python3
"""Log2 of luma in the RTL at LOG_BITS 10 to 13 against the model."""

import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

from shr_log2 import log2_luma  # noqa: E402

WIDTHS = range(10, 14)
INPUTS = 4096
SHOWN = 5
LOG_LINE = re.compile(r"LOG (\d+) (\d+) (\d+) (\d+)$")
WIDTH_LINE = re.compile(r"WIDTH (\d+)$")
END_LINE = re.compile(r"END (\d+) (\d+)$")
FINISH_LINE = re.compile(r"\S+:\d+: \$finish called at \d+ \(\d+ps\)$")


def fail(message):
    print(f"log2_widths: FAIL {message}")
    sys.exit(1)


def judge(width, values):
    """Print the mismatches and drops of one width, and return whether it passed."""
    errors = 0
    for lane in (0, 1):
        wrong = [y for y in range(INPUTS) if values[lane][y] != log2_luma(y, width)]
        for y in wrong[:SHOWN]:
            print(f"log2_widths: LOG_BITS {width}: FAIL lane {lane} at y = {y}: "
                  f"RTL {values[lane][y]}, model {log2_luma(y, width)}")
        drops = [y for y in range(1, INPUTS) if values[lane][y] < values[lane][y - 1]]
        for y in drops[:SHOWN]:
            print(f"log2_widths: LOG_BITS {width}: FAIL lane {lane} drops at y = {y}: "
                  f"{values[lane][y - 1]} to {values[lane][y]}")
        if wrong or drops:
            print(f"log2_widths: LOG_BITS {width}: FAIL lane {lane}: {len(wrong)} inputs differ from the model, "
                  f"{len(drops)} decreasing steps")
        errors += len(wrong) + len(drops)
    if errors == 0:
        print(f"log2_widths: LOG_BITS {width}: pass, {INPUTS} inputs on both lanes equal the model "
              f"and rise monotonically to {max(values[0])}")
    return errors == 0


def main():
    out = os.environ.get("LOG2_WIDTHS_DIR", os.path.join(ROOT, "build", "log2_widths"))
    rtl = sys.argv[1:] or sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    os.makedirs(out, exist_ok=True)

    # Check the tools and the kit's clock gate model
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in rtl + [cells]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Compile the input stage at each width
    print(f"log2_widths: compiling {len(rtl)} RTL files")
    image = os.path.join(out, "log2_widths.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "log2_widths", "-o", image,
                                  os.path.join(ROOT, "tests", "log2_widths.sv")] + rtl + [cells],
                                 capture_output=True, text=True)
    with open(os.path.join(out, "compile.log"), "w") as log:
        log.write(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0 or not os.path.isfile(image):
        print(compile_run.stdout + compile_run.stderr, end="")
        fail("compile")

    # Simulate, and judge each width as its lines arrive
    print(f"log2_widths: simulating LOG_BITS {WIDTHS[0]} to {WIDTHS[-1]}, {INPUTS} inputs on two lanes")
    simulation = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    judged = []
    passed = []
    width = None
    values = None
    with open(os.path.join(out, "simulation.log"), "w") as log:
        for line in simulation.stdout:
            log.write(line)
            line = line.rstrip("\n")
            match = LOG_LINE.match(line)
            if match and width is not None and int(match.group(1)) == width:
                y = int(match.group(2))
                values[0][y] = int(match.group(3))
                values[1][y] = int(match.group(4))
                continue
            match = WIDTH_LINE.match(line)
            if match and width is None:
                width = int(match.group(1))
                values = [[None] * INPUTS, [None] * INPUTS]
                continue
            match = END_LINE.match(line)
            if match and width is not None and int(match.group(1)) == width:
                if int(match.group(2)) != INPUTS or None in values[0] or None in values[1]:
                    simulation.kill()
                    fail(f"LOG_BITS {width}: {match.group(2)} of {INPUTS} outputs")
                judged.append(width)
                if judge(width, values):
                    passed.append(width)
                width = None
                continue
            if FINISH_LINE.match(line):
                continue
            simulation.kill()
            fail(f"unparsed simulation line: {line}")
    if simulation.wait() != 0:
        fail(f"vvp exited with {simulation.returncode}")
    if width is not None or judged != list(WIDTHS):
        fail(f"widths judged {judged}, expected {list(WIDTHS)}")

    if len(passed) != len(judged):
        fail(f"{len(judged) - len(passed)} of {len(judged)} widths differ from the model or decrease")
    print(f"log2_widths: PASS at LOG_BITS {WIDTHS[0]} to {WIDTHS[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
