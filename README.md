# Korat-SHR

Korat-SHR is the shadow-highlight recovery engine of a camera processor's image pipe. It takes
a pair of 12-bit YCbCr 4:4:4 pixels every cycle over AXI4-Stream from color correction on its
west edge, measures the local brightness of each frame in a two-level grid held in SRAM, derives
a gain for every pixel from the previous frame's grid and two programmed gain curves, limits
the change of gain between neighbouring pixels, and passes the corrected pixels to noise
reduction on its east edge. It is programmed over the chip's register ring. The block is one
flat level, `korat_shr`, on ASAP7 with the metal stack cut to M7, closed at 1.0 GHz at the slow
corner, with nine SRAM macros.

![Routed layout of run 15](runs/korat_shr_routed.png)

**The block is not signed off on its current RTL and flow.** `make signoff` in a fresh clone
with an empty build folder (run 15, stage inputs of commit `6f76340`, 1 h 54 min, peak 14.8 GB)
rebuilt the fixed RTL to the ECO layout. The layout is clean, timing is met in every mode and
corner, the clock tree meets the clock-pin slew limit without help from the ECO, and every own
check passes, but sign-off fails on two targets: the static IR drop (3.03% on VDD and 3.09% on
VSS against 3%) and the skew of three port registers (81.5 ps against 50 ps). Both follow from
the deeper clock tree, and both stand in `signoff/pending` with their causes. With run 15's
views and record committed, the sign-off command gives SIGNOFF OPEN with only those two open
(run 16). The last layout that signed off is run 12's (commit `4078ba4`, frozen RTL), which the
RTL fixes below have since replaced.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle inside lines | 2.0 (bench `workload`) | 15 (`6f76340`) | met |
| Pixel latency | at most 32 cycles | 29, exact in every run | 15 (`6f76340`) | met |
| Setup at 1.0 GHz, SS 0.63 V 100 C | slack at least 0 | +20.5 ps (func), +118.2 ps (shift), TNS 0 | 15 (`6f76340`) | met |
| Hold, every mode and corner | slack at least 0 | +8.5 ps (FF), +15.8 ps (TT), +25.5 ps (SS) | 15 (`6f76340`) | met |
| Clock-pin slew at TT | at most 60 ps | 31.3 ps (36.3 ps at SS), with no ECO clock cell | 15 (`6f76340`) | met |
| Port registers from the mean clock arrival | at most 50 ps | 81.5 ps at SS, 3 of 217 registers over | 15 (`6f76340`) | **missed** |
| Port buffers | a buffer at every port | every port, placed before global placement | 15 (`6f76340`) | met |
| SLVT share | at most 25% of instances | 8.7% | 15 (`6f76340`) | met |
| Static IR drop per rail, feeds 40 um apart on M7 | at most 3% | 3.03% VDD, 3.09% VSS (21.6 mV) at 74.6 mW, an estimate | 15 (`6f76340`) | **missed** |
| Power straps on M6 and M7 | at most 20% of tracks each | 14.3% and 6.7% | 15 (`6f76340`) | met |
| Routing layers | M1 to M7, no shape above M7 | none above M7 in the GDS | 15 (`6f76340`) | met |
| DRC and LVS | no class beyond a stock block's | pass | 15 (`6f76340`) | met |
| Outline | 4:1, long edges west and east, 52% start | core 95.04 x 380.16 um, die 99.36 x 384.48 um (38,202 um2), 50.8% at the start | 15 (`6f76340`) | met |
| Placed instances | about 50,000 | 83,177 logic cells at LOG_BITS 10, the narrowest width | 15 (`6f76340`) | above the estimate |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 28 of 30, 19 of 20; 99.8% and 98.3% | 15 (`6f76340`) | met |
| log2 of luma | monotonic at every LOG_BITS from 10 to 13 | monotonic and equal to the model at 10 to 13 (`tests/log2_widths.py`) | 15 (`6f76340`) | met |

Where the sign-off command is not the judge (SLVT share, strap share, starting utilization, GDS
layers, scan shift, four-state reset, log2 at every LOG_BITS), the project's own scripts in
`scripts/` and `tests/` measure the figure, and `make signoff` runs them after the command.

## Release 1.0

Release 1.0 is not declared. It needs a commit whose `make signoff` from an empty build folder
gives SIGNOFF PASS and whose `signoff run signoff/korat_shr.toml --release` passes with nothing
pending, and run 15 leaves the IR drop and the port-register skew open. The hand-off set is
complete and builds with one command (`make handoff`), so the views of run 15 can be taken for
early integration work, marked as not signed off.

## RTL freeze and the changes after it

The RTL was frozen at commit `f18d857` (LOG_BITS 10). A later change to `rtl/` needs a reason
from a report, a review or a failing test, and its commit gives that reason. Four changes
followed, each with a failing run as its reason:

| Commit | Change | Reason |
|---|---|---|
| `1f682f1` | A pair outside a frame no longer feeds the grid or carries a frame end to it | The `commit` run of the sign-off bench fails on the frozen RTL at pair 98560 (run 13), and `+test=outside_commit` at pair 33024 |
| `5ed0bf9` | The fetch unit steps its cell windows only on pairs of a frame | A line outside a frame ahead of a frame that reads a valid bank gives that frame wrong first pairs (pair 147968 of the `commit` run, run 13) |
| `413b94d` | The log2 correction is interpolated within each sixteenth | `python3 model/shr_log2.py` and `tests/log2_widths.py` fail at LOG_BITS 11 to 13, where the log2 decreased |
| `12b2d3b` | The fetch unit's next-line prefetch of the last row stays on that row's band | The `errors` run fails at output line 1325 on clamped lines of a frame that ended early (also on the frozen RTL) |

The outline was sized from the frozen RTL's synthesized area for 52% starting utilization, on
a width step of 2.16 um, and it is kept. The specification's goals hold it:

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 95.04 um | 380.16 um | 36,130 um2 |
| Die | 99.36 um | 384.48 um | 38,202 um2 |

## What you need

The project builds from its own checkout with these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and Yosys (with
  `read_slang`).
- Verilator and Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), Python 3.

`scripts/install_tools.sh` checks them and installs the few Debian packages that the scripts
use.

## How to build and test

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, the four-state reset simulation, the log2 simulation at every LOG_BITS, synthesis and
the flow through global placement and scan stitching, the early sign-off run on the placed
database, and the floorplan and scan check. A dry run of `.ci/run` in a fresh clone of commit
`9264d9f` with an empty home folder and 6 threads passed in 20 min.

To build every view for chip integration, run `make handoff`. It builds whatever is out of date
and gathers the set in `build/korat_shr/handoff/` with a manifest. The integration notes
describe each file.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/korat_shr/1_synth.odb` |
| `make place` | port buffers, placement and scan stitching, `build/korat_shr/3_stitch.odb` |
| `make cts` | clock tree and timing repair, `build/korat_shr/4_cts.odb` |
| `make final` | routing, fill, extraction and the GDS `build/korat_shr/6_final.gds` |
| `make eco` | hold repair and a last setup repair on the routed database, `build/korat_shr/7_eco.gds` |
| `make views` | LEF, Liberty at SS and FF, SPEF, netlist and SDC of both modes (the LEF and Liberty of the signed-off layout are also committed in `views/`) |
| `make handoff` | the whole hand-off set in one folder, with the stack script, strap report and pin list |
| `make strap_tracks` | M6 and M7 strap widths, pitches, offsets, track share and M7 strap positions |
| `make unit_cells`, `make pin_table` | the synthesized cells by unit in the specification and the pin table in the integration notes |
| `make image`, `make congestion` | layout picture of the ECO layout, global-route congestion picture |
| `make faults` | each own check on a deliberately broken copy of the layout, netlist or RTL, where it must fail (15 caught, 0 missed on the build of run 15) |
| `make signoff` | every result that is out of date, the full sign-off, the own checks and the hand-off set |

A stage is redone when the content of its scripts, settings or RTL changes, or of those of an
earlier stage, not their dates, so a fresh checkout reuses the results under `build/`. Make
`build/` a link to a cache folder of your own. `NUM_CORES` sets the thread count (8 by default).
Every figure here comes from runs with 8 threads.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | self-checking testbench, model-generated vectors, own simulations and fault cases |
| `flow/` | platform set-up, synthesis settings, constraints by mode, OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks and reports that the sign-off command does not make, hand-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | abstract and timing models of the signed-off layout, generated by `make views` |

## Open items

- Static IR drop, 3.03% on VDD and 3.09% on VSS against 3% (run 15). Clock power rose from
  9.3 to 16.8 mW, because the tree built under a fanout limit of 6 holds 3,283 BUFx12 and
  BUFx12f buffers with long delay chains of the latency balancer. The fix belongs in the
  clock-tree stage: the deeper split only on the input stage's gated trees, lighter buffers on
  leaves of a few registers and shorter delay chains. It was not run.
- Port-register skew, 81.5 ps against 50 ps (run 15). `u_grid.u_finalize.a_count[1]`, the last
  flop of scan chain 7, arrives late behind the overloaded leaf buffer `clkbuf_leaf_6_clk_regs`
  (95.7 ps at SS). The same tree-stage change is to cure it.
- Three mutants survive the benches, and no legal stimulus reaches any of them: the register
  file's table-read flag on a table write (the ring holds a request at least nine core cycles
  against the two that the mutant needs, rule Clock ratio of the specification), the row
  accumulator's finalize grant during a line write (line writes are at least 64 cycles apart
  against a finalize window of four, rule Line-write spacing), and the input stage's last-row
  step, which differs only on lines outside a frame, where the frame end is masked.
- No bench run reaches the level-2 variant of the clamped-line fault (heights of 256 modulo 512
  from 768 up, with lines clamped after a frame that ended early); the fix covers it by
  construction.
- The clock ratio of the register ring is simulated only at ten. The specification derives a
  window of 5 to 16 from the RTL.
- Power, IR drop and timing through the macros rest on the fakeram macros' typical-only views,
  so they are estimates. The sign-off power adds the specification's per-macro power to the
  macro models' own (45.4 mW for the macros against the specification's 20 mW), so the IR drop
  is conservative by that difference.
- The placed count, 83,177, lies above the estimate of 50,000 at every legal LOG_BITS.
- There is no timing model for `shift`, and the fakeram macros are empty cells in the GDS.
- Antenna rules are not checked, because the kit has none.
- Tree-stage trials on run 15's placement (run 17) point to a fanout limit of 10, which takes
  29% off the clock power at the tree stage, but it was not routed, and the late leaves need
  their own repair.
- The clock insertion report of `scripts/check_targets.tcl` sets no limit and has no fault case.
  `make faults` on the build of run 15 (commit `9e6169a`) caught every other own check on its
  broken input: 15 caught, 0 missed.
