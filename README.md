# Korat-SHR

Korat-SHR is the shadow-highlight recovery engine of a camera processor's image pipe. It takes
a pair of 12-bit YCbCr 4:4:4 pixels every cycle over AXI4-Stream from color correction on its
west edge, measures the local brightness of each frame in a two-level grid held in SRAM, derives
a gain for every pixel from the previous frame's grid and two programmed gain curves, limits
the change of gain between neighbouring pixels, and passes the corrected pixels to noise
reduction on its east edge. It is programmed over the chip's register ring. The block is one
flat level, `korat_shr`, on ASAP7 with the metal stack cut to M7, closed at 1.0 GHz at the slow
corner, with nine SRAM macros.

![Routed layout](runs/korat_shr_routed.png)

**The block is signed off.** `make signoff`, run in a checkout of commit `4078ba4` on a new
machine with an empty build folder, rebuilt the design from synthesis to the ECO layout in
1 h 27 min (peak 14.2 GB) and gave SIGNOFF PASS with every own check passing (run 12). The same
command in a fresh clone of the earlier commit `ed380d7`, whose ECO kept 5 ps of hold margin in
place of 12, also passed (run 10). One project row (`log2_order`) stays open in
`signoff/pending`, and it does not touch the built width. The table gives each target against
its measured figure, with the run record that gave it. Runs 11 and 12 give the same layout. A
functional fault that a later testbench run found, a frame passed uncorrected after a height
commit of one line, is open and outside what the sign-off bench runs (see the open items).

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle inside lines | 2.0 (bench `workload`) | 12 (`4078ba4`) | met |
| Pixel latency | at most 32 cycles | 29, exact in every run | 12 (`4078ba4`) | met |
| Setup at 1.0 GHz, SS 0.63 V 100 C | slack at least 0 | +22.5 ps (func), +105.2 ps (shift), TNS 0 | 12 (`4078ba4`) | met |
| Hold, every mode and corner | slack at least 0 | +8.4 ps (FF), +15.9 ps (TT), +19.7 ps (SS) | 12 (`4078ba4`) | met |
| Clock-pin slew at TT | at most 60 ps | 55.4 ps | 12 (`4078ba4`) | met |
| Port registers from the mean clock arrival | at most 50 ps | 31 ps | 12 (`4078ba4`) | met |
| Port buffers | a buffer at every port | every port buffered | 12 (`4078ba4`) | met |
| SLVT share | at most 25% of instances | 8.3% | 12 (`4078ba4`) | met |
| Static IR drop per rail, feeds 40 um apart on M7 | at most 3% | 2.61% (18.3 mV) at 66.9 mW, an estimate | 12 (`4078ba4`) | met |
| Power straps on M6 and M7 | at most 20% of tracks each | 14.3% and 6.7% | 12 (`4078ba4`) | met |
| Routing layers | M1 to M7, no shape above M7 | 38 layers in the GDS, none above M7 | 12 (`4078ba4`) | met |
| DRC and LVS | no class beyond a stock block's | pass | 12 (`4078ba4`) | met |
| Outline | 4:1, long edges west and east, 52% start | core 95.04 x 380.16 um, die 99.36 x 384.48 um, 50.9% | 12 (`4078ba4`) | met |
| Placed instances | about 50,000 | 79,331 cells at LOG_BITS 10, the narrowest width | 12 (`4078ba4`) | above the estimate |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 28 of 30, 19 of 20; 99.8% and 98.5% | 12 (`4078ba4`) | met |

Where the sign-off command is not the judge (SLVT share, strap share, utilization, GDS layers,
scan shift, four-state reset), the project's own scripts in `scripts/` and `tests/` measure the
figure, and `make signoff` runs them after the command.

## RTL freeze

The RTL is frozen at commit `f18d857` (LOG_BITS 10). A later change to `rtl/` needs a reason
from a report, a review or a failing test, and its commit gives that reason. The outline was
sized from the frozen RTL's synthesized area (9,092 um2 of cells and 9,290 um2 of macros) for
52% starting utilization, on a width step of 2.16 um, and it is kept from the freeze on:

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 95.04 um | 380.16 um | 36,130 um2 |
| Die | 99.36 um | 384.48 um | 38,202 um2 |

The core is 4:1 with its long edges west and east, and the frozen RTL fills 50.9% of it at the
start. `flow/2_floorplan.tcl` holds these sizes as fixed numbers.

## What you need

The project builds from its own checkout with these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and Yosys (with
  `read_slang`).
- Verilator and Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.

`scripts/install_tools.sh` checks them and installs the few Debian packages that the scripts
use.

## How to build and test

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command on the lock, the design description and the testbench (and on
mutants), the four-state reset simulation, synthesis and the flow through global placement and
scan stitching, the early sign-off run on the placed database, and the floorplan and scan check.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/korat_shr/1_synth.odb` |
| `make place` | placed, scan-stitched database `build/korat_shr/3_stitch.odb` |
| `make final` | clock tree, routing, fill and the GDS `build/korat_shr/6_final.gds` |
| `make eco` | port buffers, clock-leaf splits and hold repair on the routed database, `build/korat_shr/7_eco.gds` |
| `make views` | LEF, Liberty, SPEF, netlist and SDC for chip integration (the LEF and Liberty of the signed-off layout are also committed in `views/`) |
| `make congestion` | global-route congestion picture of the clock-tree database |
| `make faults` | each own check on a deliberately broken copy of the final layout, netlist or RTL, where it must fail (9 caught, 0 missed, run 12) |
| `make signoff` | every result that is out of date, then the full sign-off and the own checks (1 h 27 min and 14.2 GB from an empty build folder with 8 threads, run 12) |

A stage is redone when the content of its scripts, settings or RTL changes, or of those of an
earlier stage, not their dates, so a fresh checkout reuses the results under `build/`. Make
`build/` a link to a cache folder of your own. `NUM_CORES` sets the thread count (8 by default),
and the databases of runs 04, 05 and 07, built with 6 and 7 threads, equal those of run 10
with 8. Run 12 on another machine gave the ECO database of run 11 byte for byte.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | self-checking testbench, model-generated vectors, own check scripts' tests |
| `flow/` | platform set-up, synthesis settings, constraints by mode, OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks that the sign-off command does not make |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | abstract and timing models of the signed-off layout, generated by `make views` |

## Open items

- The log2 of luma is monotonic at the built width of 10 bits but not at 11 to 13
  (`python3 model/shr_log2.py` fails there), so a change of LOG_BITS needs a finer correction.
- The placed count lies above the 50,000 estimate at every legal LOG_BITS (run 02).
- A frame can pass uncorrected after a commit that raises HEIGHT by exactly one, when the next
  line arrives without TUSER and runs straight into the next start of frame. The line is
  placed on the new last row, so the grid takes its last pair as the end of the frame that
  opens next. The model corrects that frame. The testbench run `+test=outside_commit` shows it
  (first wrong pair 33024) and fails on the frozen RTL. It is not in the bench list of
  `design.json`, which holds the sign-off command's maximum of twelve runs, so sign-off does not
  see it. The fix is an RTL change after the freeze, with this failing test as its reason.
- Two mutants survive the benches, and no legal stimulus reaches either. A table write that also
  raises the register file's table-read flag differs only if the ring request falls within two
  core cycles of the write, and the ring holds it for at least nine. The row accumulator's
  finalize grant during a line write differs only if a finalize request meets a line write, and
  line writes are at least 64 cycles apart against a finalize window of four. The errors run
  now catches the third former survivor, the input stage's last-row flag.
- Power and IR drop rest on the fakeram macros' typical-only views and the per-macro power of the
  specification, so they are estimates.
