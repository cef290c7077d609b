# Korat-SHR

Korat-SHR is the shadow-highlight recovery engine of a camera processor's image pipe. It takes
a pair of 12-bit YCbCr 4:4:4 pixels every cycle over AXI4-Stream from color correction on its
west edge, measures the local brightness of each frame in a two-level grid held in SRAM, derives
a gain for every pixel from the previous frame's grid and two programmed gain curves, limits
the change of gain between neighbouring pixels, and passes the corrected pixels to noise
reduction on its east edge. It is programmed over the chip's register ring. The block is one
flat level, `korat_shr`, on ASAP7 with the metal stack cut to M7, closed at 1.0 GHz at the slow
corner, with nine SRAM macros.

![Placed layout](runs/korat_shr_placed.png)

**The design is not signed off.** The table below gives each target against the latest
measured figure, with the run record and commit that gave it.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle inside lines | 2.0 | bench `workload`, see runs | met |
| Pixel latency | at most 32 cycles | 29 | bench `workload`, see runs | met |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | see runs | see runs | open |
| SLVT share | at most 25% of instances | see runs | see runs | open |
| Static IR drop per rail | at most 3% | not yet measured | | open |
| Power straps on M6 and M7 | at most 20% of tracks each | see runs | see runs | open |
| Routing layers | M1 to M7 only, no shape above M7 in the GDS | see runs | see runs | open |
| Outline | 4:1, long edges west and east, from 52% utilization | see runs | see runs | open |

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
| `make views` | LEF, Liberty, SPEF, netlist and SDC for chip integration |
| `make signoff` | everything from a clean checkout, then the full sign-off and the own checks |

A stage is redone when the content of its inputs changes, not their dates, so a fresh checkout
reuses the results under `build/`. Make `build/` a link to a cache folder of your own.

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
