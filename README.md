# Korat-SHR

Korat-SHR is the shadow-highlight recovery engine of a camera processor's image pipe. It takes
a pair of 12-bit YCbCr 4:4:4 pixels every cycle over AXI4-Stream from color correction on its
west edge, measures the local brightness of each frame in a two-level grid held in SRAM, derives
a gain for every pixel from the previous frame's grid and two programmed gain curves, limits
the change of gain between neighbouring pixels, and passes the corrected pixels to noise
reduction on its east edge. It is programmed over the chip's register ring. The block is one
flat level, `korat_shr`, on ASAP7 with the metal stack cut to M7, closed at 1.0 GHz at the slow
corner, with nine SRAM macros.

![Routed layout of release 1.5 (make image on the GDS of run 31)](runs/korat_shr_routed.png)

## Release 1.5

Release 1.5 is commit `146c284`, which run 31 signed off. It is laid out twice from the same
scripts and floorplan: the main configuration (`signoff/korat_shr.toml`, register map revision
0, the RTL in `rtl/`) and register map revision 1 (`signoff/korat_shr_rev1.toml`, separate
clears of the error counters and the map revision in ID bits 15:8), whose RTL, model and bench
changes are `eco/rev1.patch`, applied to a copy in `build/rev1/src` and built there in full.
Against release 1.4 it changes:

- The frame gate refuses a start of frame at the input port (`s_axis_tready` low while a TUSER
  pair is presented and the gate is closed), so every pair that transfers leaves 29 cycles
  later. Before, a start of frame was taken into stage 1 and held there, 29 cycles plus the hold.
- The `shift` constraints leave `scan_en` free. Held at 1 it stopped the clock at every clock
  gate in the timer, which left the registers behind the gates, and the arcs of 11 scan inputs
  and 11 scan outputs in the shift timing models, untimed. `scan_en` itself is now timed in
  `shift` under its 4.5 ns budget, and placement rebuilds its fan-out as a tree.
- The timing ECO copies a clock gate whose port registers lie far from it and feeds the copy
  from the tree near them, gives lightly loaded clock buffers the next smaller size, and, where
  the extracted layout breaks a slew or capacitance limit, buffers the net and routes again. It
  times its result in a session of its own.
- The GDS rules of `make final` and `make eco` fail when the stream script fails.
- Register map revision 1 is laid out in full instead of as release 1.4's metal-only change,
  whose scripts stay in the tree and run at commit `a5e2f75`.

Run 31 is the release run: `make signoff` in a fresh clone of `146c284` with an empty build
folder, 8 threads for the main configuration and 7 for revision 1, from 01:00 to 03:34 UTC. The
record is `runs/31_release_1_5.rst`.

    SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS korat_shr_rev1: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed in both configurations, the floorplan, hand-off and clock power steps
included, and `make signoff` ended with PASS. **Both configurations are signed off by run 31.**
Run 31 rebuilt the layouts of run 30 (`runs/30_release_1_5_eco.rst`), which made the ECO: the
DEF and netlists of both configurations, their 5_route and 6_final databases and revision 1's
7_eco.odb equal run 30's byte for byte. The main configuration's 7_eco.odb differs only in the
path of the extraction rules that it records, and the GDS files only in their date stamps.
Every figure of both sign-off reports equals run 30's. The two commits after `146c284` change only how the hand-off manifest, pin
list and strap report name their inputs (from the build folder on, not by the checkout's
path); `make handoff` and `make rev1_handoff` at `8ff8d49` gathered both sets again on run 31's
build and passed.

## Targets

Every figure comes from run 31, the release run, unless the table names another run.

| Target | Specification | `korat_shr` | `korat_shr_rev1` | Status |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle inside lines | 2.0 (bench `workload`) | 2.0 | met |
| Pixel latency | at most 32 cycles, every pair | 29 for every pair in every run, starts of frame included | 29 | met |
| Setup at 1.0 GHz, SS 0.63 V 100 C | slack at least 0 | +12.1 ps (func), +159.3 ps (shift) | +21.2 ps, +160.3 ps | met |
| Hold, every mode and corner | slack at least 0 | +3.9 ps (FF), +18.7 ps (TT), +31.3 ps (SS) | +8.9 ps, +18.9 ps, +29.2 ps | met |
| Scan shift timing | every register clocked, every scan hop and port timed, arcs for every scan port | shift constraints with `scan_en` free; `check_shift_models.py` passes on both shift models | the same | met |
| `scan_en` budget in shift | 4.5 ns on clk | timed to every scan-enable and test-enable pin, included in the shift setup and hold above | the same | met |
| Clock-pin slew at TT | at most 60 ps | 25.1 ps; every pin of the networks 44.2 ps | 40.9 ps; 46.0 ps | met |
| Port registers from the mean clock arrival | at most 50 ps | 27.2 ps at SS, 22.4 at TT, 19.8 at FF | 30.4 ps at SS, 24.4 at TT, 22.0 at FF | met |
| Slew, capacitance and fanout | Liberty and SDC limits | within every limit (worst slew 253 ps at SS) | within every limit (262 ps) | met |
| SLVT share | at most 25% of instances | 7.8% | 9.1% | met |
| Static IR drop per rail, feeds 40 um apart on M7 | at most 3% | 2.80% (19.6 mV) at 65.4 mW, an estimate | 2.57% (18.0 mV) at 65.5 mW | met |
| Power straps on M6 and M7 | at most 20% of tracks each | 14.3% and 6.7% | 14.3% and 6.7% | met |
| Routing layers | M1 to M7, no shape above M7 | none above M7 in the GDS | none | met |
| DRC and LVS | no class beyond a stock block's | pass | pass | met |
| Outline | 4:1, long edges west and east, 52% start | die 99.36 x 384.48 um, 50.8% start | the same die, 51.0% start | met |
| Placed instances | about 50,000 | 78,677 | 78,247 | above the estimate |
| Mutants caught | at least 85% | 28 of 30 (93.3%), control 19 of 20 (95%) | the same | met |
| Coverage | at least 90% of lines and branches | 99.8% of lines, 98.5% of branches | 99.8%, 98.5% | met |
| Clock network power (release 1.2's own limit) | at most 8.0 mW | 7.71 mW | 7.82 mW | met |
| Setup at SS in `func` (release 1.1's own figure) | at least +11.6 ps | +12.05 ps | +21.21 ps | met |
| `power_mw` goal | at most 66.0 mW | 65.39 mW | 65.51 mW | met |

Where the sign-off command is not the judge (SLVT share, strap share, starting utilization, GDS
layers, scan shift, the scan ports' arcs in the shift timing models, four-state reset, the
latency of every pair around starts of frame, log2 at every LOG_BITS, slew at every pin of the
clock networks, clock network power, the spare cells and fill), the project's own scripts in
`scripts/` and `tests/` measure the figure, and `make signoff` runs them after the command.

## Open items

- The main configuration's 7_eco.odb records the absolute path of the kit's extraction rules,
  which the ECO's own extraction leaves in the database when a second repair and route follows
  it. Its SHA-256, and the hand-off manifest that names it, therefore depend on the folder of
  the checkout: runs 30 and 31, built in clones at two paths, differ in that path alone (a
  byte comparison). Revision 1's databases of the two runs, with no second round, are equal.
- Setup at SS in `func` meets release 1.1's own figure of +11.6 ps by 0.45 ps in the
  main configuration. A swap of the late paths' cells to their SLVT flavors on the routed
  database was tried to widen it and dropped, because `replace_cell` there stopped OpenROAD on
  an assertion in its timing graph.
- The ECO picks the tree net that feeds a copied clock gate from routed arrivals with the
  gate's and the far stages' delays kept, without the new wires. For `u_input`'s gate it
  predicted 4.2 ps from the mean, and its 28 registers read +8.6 to +10.6 ps at SS on the layout.
- The idle cycles after which the frame gate never refuses a start of frame are derived from
  the RTL and were reached in simulation at the geometries listed in the specification's Frame
  gate section, not at every geometry. The bound on a ring access in the interface document is
  derived from the RTL, not measured.
- `s_axis_tready` depends on `s_axis_tvalid` and `s_axis_tuser` in the same cycle, a path timed
  between the two pixel budgets.
- `.ci/run` was run once in a fresh clone of `146c284`, with an empty build folder and an
  empty `HOME`, beside run 31 with `NUM_CORES=4`: it passed in 34 minutes 49 seconds.
  `make faults` on run 30's build at `92ab197` (the same scripts and checks as `146c284`)
  caught 26 of 26 faults, and was not run on run 31's.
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
database, and the floorplan and scan check.

To build every view for chip integration, run `make handoff` (or `make rev1_handoff` for
revision 1). It builds whatever is out of date and gathers the set in
`build/korat_shr/handoff/` with a manifest. The integration notes describe each file.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/korat_shr/1_synth.odb` |
| `make place` | spare cell groups at fixed sites, port buffers, placement with the scan enable's tree, and scan stitching, `build/korat_shr/3_stitch.odb` |
| `make cts` | clock tree (an H-tree to 32 taps, four stages below each tap) and timing repair, `build/korat_shr/4_cts.odb` |
| `make final` | routing, decap and fill, extraction and the GDS `build/korat_shr/6_final.gds` |
| `make eco` | on the routed database: copies of clock gates whose port registers lie far from them, repeaters for slow clock-network pins, smaller clock buffers where they are lightly loaded, hold repair and a last setup repair, routing, and where the extracted layout breaks a slew or capacitance limit a second repair and route; then extraction and timing in a session of their own, `build/korat_shr/7_eco.gds` |
| `make views` | LEF, Liberty of both modes at SS and FF, SPEF, netlist and SDC of both modes (the LEF and Liberty of the signed-off layout are also committed in `views/`) |
| `make handoff` | the whole hand-off set in one folder, with the stack script, strap report and pin list |
| `make rev1_src`, `make rev1_build` | register map revision 1: the patched copy in `build/rev1/src`, and its build to the views in `build/rev1/korat_shr` (the LEF and Liberty also committed in `views/rev1/`); `make rev1_place`, `rev1_cts` and the other `rev1_` targets build one stage |
| `make strap_tracks` | M6 and M7 strap widths, pitches, offsets, track share and M7 strap positions |
| `make unit_cells`, `make pin_table` | the synthesized cells by unit in the specification and the pin table in the integration notes |
| `make image`, `make congestion` | layout picture of the ECO layout, global-route congestion picture |
| `make sof_latency` | every pair's latency and the frame gate's wait around back-to-back frames, commits, core resets, early starts and a paused table load (`build/sof_latency/`) |
| `make clock_ratio` | the ring, table and reset runs of the bench at four ratios inside the clock-ratio window, a sweep of both resets at both ends, and one run beyond each end that must fail (`build/clock_ratio/`) |
| `make formal` | proofs of the line-write spacing and clock ratio rules on the grid builder and the register file (SymbiYosys, `build/formal/`) |
| `make faults` | each own check on a deliberately broken copy of the layout, netlist, RTL or DEF, where it must fail (26 caught, 0 missed on run 30's build, among them a DEF with a cell that has no layout streamed through the 6_final.gds and 7_eco.gds rules) |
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
