# Korat-SHR

Korat-SHR is the shadow-highlight recovery engine of a camera processor's image pipe. It takes
a pair of 12-bit YCbCr 4:4:4 pixels every cycle over AXI4-Stream from color correction on its
west edge, measures the local brightness of each frame in a two-level grid held in SRAM, derives
a gain for every pixel from the previous frame's grid and two programmed gain curves, limits
the change of gain between neighbouring pixels, and passes the corrected pixels to noise
reduction on its east edge. It is programmed over the chip's register ring. The block is one
flat level, `korat_shr`, on ASAP7 with the metal stack cut to M7, closed at 1.0 GHz at the slow
corner, with nine SRAM macros.

![Routed layout of release 1.5 (make image on the GDS of run 29)](runs/korat_shr_routed.png)

## Release 1.5

The candidate for release 1.5 is commit `cb94288`, whose stage inputs are those of `5176c12`. It is laid out twice from the same scripts and floorplan: the
main configuration (`signoff/korat_shr.toml`, register map revision 0, the RTL in `rtl/`) and
register map revision 1 (`signoff/korat_shr_rev1.toml`, separate clears of the error counters
and the map revision in ID bits 15:8), whose RTL, model and bench changes are `eco/rev1.patch`,
applied to a copy in `build/rev1/src` and built there in full. Against release 1.4 it changes:

- The frame gate refuses a start of frame at the input port (`s_axis_tready` low while a TUSER
  pair is presented and the gate is closed), so every pair that transfers leaves 29 cycles
  later. Before, a start of frame was taken into stage 1 and held there, 29 cycles plus the hold.
- The `shift` constraints leave `scan_en` free. Held at 1 it stopped the clock at every clock
  gate in the timer, which left the registers behind the gates, and the arcs of 11 scan inputs
  and 11 scan outputs in the shift timing models, untimed. `scan_en` itself is now timed in
  `shift` under its 4.5 ns budget, and placement rebuilds its fan-out as a tree.
- The GDS rules of `make final` and `make eco` fail when the stream script fails.
- Register map revision 1 is laid out in full instead of as release 1.4's metal-only change,
  whose scripts stay in the tree and run at commit `a5e2f75`.

Run 29 is the release run: `make signoff` in a fresh clone of `5176c12` with an empty build
folder, 8 threads for the main configuration and 7 for revision 1 beside it. Both layouts were
built (placement to views) from 14:22 to 15:44 UTC. The session's processes were then stopped
while the sign-off of both configurations was running, so `make signoff`'s own sign-off step and
its own checks did not complete. The sign-off of both configurations was run again on that
build, with `--record`, at `cb94288` (which adds only run 29's views), and the own checks were
run on it one by one; the results are below and in `runs/29_release_1_5.rst`.

    SIGNOFF FAIL korat_shr (not signed off): 23 passed; failed: clocks, electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN korat_shr_rev1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

The two failed checks of the main configuration are misses of its layout: the port registers
behind the input's clock gate arrive 51.1 ps after the mean at SS (50 allowed), and one
register's net has 361 ps of slew at SS (320 allowed). Both now stand in `signoff/pending` as
misses. The own checks run on run 29's build passed: GDS layers, the shift models' scan arcs,
the floorplan targets (SLVT share, starting utilization, strap share, slew at every clock pin),
scan shift through every chain, spares, four-state reset, start-of-frame latency and log2
widths, in both configurations where they apply.

**Release 1.5 is not signed off.** Every failed item now stands in `signoff/pending` (the two
misses above were added after the runs), so the sign-off command can at best report SIGNOFF
OPEN on this build, not SIGNOFF PASS; that run was not repeated. The main open item is a
conflict with the locked bench: its `table_pause` run expects the start of frame after a paused
table load to have been transferred, and held in the block, when the table window opens, which
is the hold that the 32-cycle pixel latency of the specification rules out. The locked bench
cannot be changed in this project, so that run fails in every configuration, and coverage and
mutants cannot be measured while it fails.

## Targets

Every figure comes from run 29, the release run, unless the table names another run.

| Target | Specification | `korat_shr` (run 29) | `korat_shr_rev1` (run 29) | Status |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle inside lines | 2.0 (bench `workload`) | 2.0 | met |
| Pixel latency | at most 32 cycles, every pair | 29 for every pair in every run, starts of frame included; `make sof_latency` 29 for 3,035,663 pairs | 29 | met |
| Setup at 1.0 GHz, SS 0.63 V 100 C | slack at least 0 | +8.7 ps (func), +160.9 ps (shift) | +17.9 ps, +154.9 ps | met |
| Hold, every mode and corner | slack at least 0 | +6.3 ps (FF), +17.8 ps (TT), +28.8 ps (SS) | +8.7 ps, +19.9 ps, +31.6 ps | met |
| Scan shift timing | every register clocked, every scan hop and port timed, arcs for every scan port | shift constraints with scan_en free; `check_shift_models.py` passes on both shift models | the same | met |
| scan_en budget in shift | 4.5 ns on clk | timed to every scan-enable and test-enable pin, included in the shift setup and hold above | the same | met |
| Clock-pin slew at TT | at most 60 ps | 24.7 ps; every pin of the networks 53.2 ps | 40.0 ps; 45.8 ps | met |
| Port registers from the mean clock arrival | at most 50 ps | 51.1 ps at SS (15 of 220 over), 47.3 at TT, 44.8 at FF | 31.6 ps at SS | missed in `korat_shr` by 1.1 ps |
| Slew, capacitance and fanout | Liberty and SDC limits | 6 pins over on the net of `u_regs.cfg_height[12]`, 361 ps against 320 ps at SS | within every limit | missed in `korat_shr` |
| SLVT share | at most 25% of instances | 7.8% | 9.1% | met |
| Static IR drop per rail, feeds 40 um apart on M7 | at most 3% | 2.81% (19.7 mV) at 65.6 mW, an estimate | 2.58% at 65.7 mW | met |
| Power straps on M6 and M7 | at most 20% of tracks each | 14.3% and 6.7% | 14.3% and 6.7% | met |
| Routing layers | M1 to M7, no shape above M7 | none above M7 in the GDS | none | met |
| DRC and LVS | no class beyond a stock block's | pass | pass | met |
| Outline | 4:1, long edges west and east, 52% start | die 99.36 x 384.48 um, 50.8% | the same | met |
| Placed instances | about 50,000 | 78,622 | 78,246 | above the estimate |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | not measured by sign-off (locked `table_pause` fails); scratch run without it 28 of 30, 19 of 20, 99.7% and 97.4% (run 28) | not measured | open |
| Clock network power (release 1.2's own limit) | at most 8.0 mW | 7.94 mW | 8.01 mW | missed in `korat_shr_rev1` by 0.01 mW |
| Setup at SS in `func` (release 1.1's own figure) | at least +11.6 ps | +8.7 ps | +17.9 ps | missed in `korat_shr` by 2.9 ps |
| `power_mw` goal | at most 66.0 mW | 65.62 mW | 65.70 mW | met |

Where the sign-off command is not the judge (SLVT share, strap share, starting utilization, GDS
layers, scan shift, the scan ports' arcs in the shift timing models, four-state reset, the
latency of every pair around starts of frame, log2 at every LOG_BITS, slew at every pin of the
clock networks, clock network power, the spare cells and fill), the project's own scripts in
`scripts/` and `tests/` measure the figure, and `make signoff` runs them after the command.

## Open items

- The locked bench's `table_pause` run fails on the assertion above, on RTL and on both
  netlists, in both configurations and at every ratio of `make clock_ratio`. The sign-off
  therefore measures neither coverage nor mutants. A scratch run of the same command with that
  run left out of the bench list, not part of the project, gave 28 of 30 and 19 of 20 mutants
  caught (both mutants drawn in the new gate logic caught) and 99.7% of lines and 97.4% of
  branches (run 28).
- Revision 1's `errors` run dates an early start of frame from the pair queued after it, which
  the port wait now separates from it by the source's idle cycles, so its check that every clear
  meets one boundary cycle fails; every count passes. The patched bench was not changed.
- Setup at SS in `func` is +8.7 ps in the main configuration, 2.9 ps short of release 1.1's own figure of +11.6 ps that `scripts/check_release.py` holds (the worst path lies in the upsampler); the specification asks only for slack of at least 0, which is met. The port registers behind the input's clock gate (51.1 ps at SS) and the slew on the net of `u_regs.cfg_height[12]` (361 ps) are misses of the main configuration's layout, listed in `signoff/pending`.
- The clock network of revision 1 draws 8.01 mW, 0.01 mW over release 1.2's own limit of 8.0 mW; the main configuration's draws 7.94 mW.
- The waits of a start of frame at the port are the longest that `make sof_latency` saw at
  LOG_BITS 10 (72 cycles back to back, 74 after a commit), not bounds proved for every geometry.
  The bound on a ring access in the interface document is derived from the RTL, not measured.
- `s_axis_tready` depends on `s_axis_tvalid` and `s_axis_tuser` in the same cycle, a path timed
  between the two pixel budgets.
- Run 29's `make signoff` did not complete (see above), and its floorplan, hand-off and clock
  power steps were not run on run 29's build. `make formal` passed on the RTL of `fe68a85`,
  whose later changes touch neither proved unit, and `make clock_ratio` failed only on the
  locked `table_pause` case, both in the CI dry run and in run 28.
- Carried over: three surviving mutants and the assumptions of the two proofs; the level-2
  clamped-line case at height 768 only; the seven sign-off runs without a `+seed` share seed 1;
  simulation has no metastability; the fakeram macros have typical views only and no layout
  (power, IR drop and timing through them are estimates); no antenna rules in the kit; the
  placed count above the estimate of 50,000; decap not in power or timing; the `clk` tree has one
  buffer for every 6.1 registers; the register file's 364 ungated registers; no non-default rule
  on the trunk; the locked bench's `$readmemh` only warns on a missing file.

## What you need

The project builds from its own checkout with these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and Yosys (with
  `read_slang`).
- Verilator and Icarus Verilog 13, SymbiYosys with z3, KLayout with its Python module
  (`$PYTHON_EXE`), Python 3.

`scripts/install_tools.sh` checks them and installs the few Debian packages that the scripts
use.

## How to build and test

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, the same command's lock, design and bench checks on the revision 1 sources
(`make rev1_function`), the four-state reset simulation, the start-of-frame latency test, the
log2 simulation at every LOG_BITS, the register ring at the edges of the clock-ratio window, the
proofs of the two integration rules (specification, section Integration rules), synthesis and
the flow through global placement and scan stitching, the early sign-off run on the placed
database, and the floorplan and scan check. A dry run of `.ci/run` in a fresh clone of `cf360c8` (whose
scripts are those of the release; the later commits change only views, runs and documents),
with `env -i`, an empty home folder and 4 threads, passed in 56 min beside run 29.

To build every view for chip integration, run `make handoff` (or `make rev1_handoff` for
revision 1). It builds whatever is out of date and gathers the set in
`build/korat_shr/handoff/` with a manifest. The integration notes describe each file.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/korat_shr/1_synth.odb` |
| `make place` | spare cell groups at fixed sites, port buffers, placement with the scan enable's tree, and scan stitching, `build/korat_shr/3_stitch.odb` |
| `make cts` | clock tree (an H-tree to 32 taps, four stages below each tap) and timing repair, `build/korat_shr/4_cts.odb` |
| `make final` | routing, decap and fill, extraction and the GDS `build/korat_shr/6_final.gds` |
| `make eco` | repeaters for slow clock-network pins, hold repair and a last setup repair on the routed database, `build/korat_shr/7_eco.gds` |
| `make views` | LEF, Liberty of both modes at SS and FF, SPEF, netlist and SDC of both modes (the LEF and Liberty of the signed-off layout are also committed in `views/`) |
| `make handoff` | the whole hand-off set in one folder, with the stack script, strap report and pin list |
| `make rev1_src`, `make rev1_build` | register map revision 1: the patched copy in `build/rev1/src`, and its build to the views in `build/rev1/korat_shr` (the LEF and Liberty also committed in `views/rev1/`); `make rev1_place`, `rev1_cts` and the other `rev1_` targets build one stage |
| `make strap_tracks` | M6 and M7 strap widths, pitches, offsets, track share and M7 strap positions |
| `make unit_cells`, `make pin_table` | the synthesized cells by unit in the specification and the pin table in the integration notes |
| `make image`, `make congestion` | layout picture of the ECO layout, global-route congestion picture |
| `make sof_latency` | every pair's latency and the frame gate's wait around back-to-back frames, commits, core resets, early starts and a paused table load (`build/sof_latency/`) |
| `make clock_ratio` | the ring, table and reset runs of the bench at four ratios inside the clock-ratio window, a sweep of both resets at both ends, and one run beyond each end that must fail (`build/clock_ratio/`) |
| `make formal` | proofs of the line-write spacing and clock ratio rules on the grid builder and the register file (SymbiYosys, `build/formal/`) |
| `make faults` | each own check on a deliberately broken copy of the layout, netlist, RTL or DEF, where it must fail (26 caught, 0 missed on run 28's build, among them a DEF with a cell that has no layout streamed through the 6_final.gds and 7_eco.gds rules) |
| `make signoff` | every result that is out of date for both configurations, their sign-off, the own checks and the hand-off sets |

A stage is redone when the content of its scripts, settings or RTL changes, or of those of an
earlier stage, not their dates, so a fresh checkout reuses the results under `build/`. Make
`build/` a link to a cache folder of your own. `NUM_CORES` sets the thread count of the main
configuration (8 by default) and `REV1_CORES` that of revision 1 (7 by default), which
`make signoff` builds beside it. Every figure here comes from runs with those counts.

## Earlier releases

Each release rebuilds from its commit with `make signoff` in a fresh clone and an empty build
folder. The run records in `runs/` give their figures.

| Release | Commit | Content |
|---|---|---|
| 1.4 | `a5e2f75` | register map revision 1 made in the metal layers alone from spare cells on release 1.3's base layers; its gate-level patch, ECO stage and checks run at that commit |
| 1.3 | `e957600` | spare cell groups and decap in the base layers |
| 1.2 | `31c4c22` | clock network power recovery |
| 1.1 | `e845939` | verification items of release 1.0, timing margin |
| 1.0 | `259085e` | first release |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | self-checking testbench, model-generated vectors, own simulations and fault cases |
| `flow/` | platform set-up, synthesis settings, constraints by mode, OpenROAD stages (and release 1.4's metal-only ECO stage, outside the build) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | own checks and reports that the sign-off command does not make, hand-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | register map revision 1's patch of the RTL, model and bench, and release 1.4's gate-level patch and start database's SHA-256 |
| `views/` | abstract and timing models of the main configuration's layout (`make views`), and of revision 1's in `views/rev1/` (`make rev1_views`) |
