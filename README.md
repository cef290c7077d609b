# Korat-SHR

Korat-SHR is the shadow-highlight recovery engine of a camera processor's image pipe. It takes
a pair of 12-bit YCbCr 4:4:4 pixels every cycle over AXI4-Stream from color correction on its
west edge, measures the local brightness of each frame in a two-level grid held in SRAM, derives
a gain for every pixel from the previous frame's grid and two programmed gain curves, limits
the change of gain between neighbouring pixels, and passes the corrected pixels to noise
reduction on its east edge. It is programmed over the chip's register ring. The block is one
flat level, `korat_shr`, on ASAP7 with the metal stack cut to M7, closed at 1.0 GHz at the slow
corner, with nine SRAM macros.

![Routed layout of release 1.4 (make rev1_image on the GDS of run 26c, equal to run 27's)](runs/korat_shr_rev1_routed.png)

**Release 1.4 is signed off at commit `a5e2f75`.** It is release 1.3 with revision 1 of the
register map (separate clears of the error counters, and the map revision in ID bits 15:8), made
in the metal layers alone on release 1.3's base layers. `make signoff` in a fresh clone of that
commit with an empty build folder (run 27, 8 threads, 2 h 6 min 49 s, peak 14.1 GB) gives `SIGNOFF PASS
korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults` for release 1.3's
configuration, `SIGNOFF PASS korat_shr_rev1: 31 passed; not applicable: antenna, levels, faults`
for the change's, and `make_signoff: PASS signed off, and every own check passed`. `signoff run
--release` on each configuration, each with an `--out` folder of its own and nothing pending,
gives the same verdict line. Every figure of release 1.4 below comes from that run; run 26c, the
build in which the change was closed, gave the same figures and the same ECO database byte for
byte.

## Release 1.4

Release 1.4 starts from `build/korat_shr/7_eco.odb` as `make eco` rebuilds it from the sources
of release 1.3 (SHA-256 `a4119612f991...`, checked by the ECO stage against `eco/start.sha256`),
and ends in `build/rev1/korat_shr/8_metal.odb`. The RTL, model and bench changes are
`eco/rev1.patch`, which `make rev1_src` applies to a copy in `build/rev1/src`; `rtl/`, `tb/`,
`tests/` and the stage scripts that build release 1.3 are unchanged, and the locked bench still
passes on them. The specification, section Metal-only change: register map revision 1, gives
the gate-level patch, every spare with its connections and slack, and the five steps of the ECO
stage; the design review gives its findings (rows E1 to E10); the integration notes give
revision 1 and the masks that change. Run records: `runs/26_metal_change.rst` (the builds that
decided the patch and the flow) and `runs/27_release_1_4.rst` (the release run).

| Target of release 1.4 | Release 1.3 (run 25) | Release 1.4 (run 27) | Status |
|---|---|---|---|
| SIGNOFF PASS of `signoff/korat_shr_rev1.toml` with `frozen`, `equiv` and `rtl` passed | not applicable (nothing frozen) | frozen 12 of 12, equiv 6 of 6, rtl passed | met |
| Metal only: no cell added, removed, moved or resized, fill included | - | 0, 0, 0, 0 (`[[goal]]`s), `base_layers` unchanged | met |
| M5 to M7 and V4 to V6 unchanged, and the wires of every untouched net | - | `frozen` layers 0 changes; 77,350 untouched nets equal (`scripts/check_held_wires.py`) | met |
| Setup and hold at least 0 in every mode and corner | +21.7 / +9.9 ps | +21.7 / +9.9 ps | met |
| Clock network at most 8.0 mW | 7.95 mW | 7.95 mW | met |
| `power_mw` at most 66.0 mW | 65.62 mW | 65.62 mW | met |
| Setup at SS in `func` at least +11.6 ps | +21.7 ps | +21.7 ps | met |
| Every own check of release 1.3 on the changed layout, the spare reach aside | all passed | all passed; the spare check names 27 spares in use | met |
| Reach of the full spare groups (given, not judged on a changed layout) | 21.60 um (62 groups) | 39.39 um (55 groups) | given |

| Figure | Release 1.3 (run 25) | Release 1.4 (run 27) |
|---|---|---|
| Placed logic cells, cell area | 78,066, 10,691 um2 | 78,066, 10,691 um2 |
| Spares used and left | none; 62 full groups, 1,302 cells | 27 in groups g24, g25, g29, g34, g39, g50, g58; 55 full groups, 1,275 spare cells unused |
| Nets rerouted (sign-off `nets_rerouted`) | - | 61: 27 new, 21 of the design, 13 tie nets |
| Masks changed | - | M1, V1, M2, V2, M3, V3, M4 |
| Signal wire length | 333,907 um | 334,898 um (+991 um) |
| Setup at SS, TT, FF in `func` | +21.7, +239.4, +334.3 ps | +21.7, +239.4, +334.0 ps |
| Setup at SS, TT, FF in `shift` | +125.9, +384.0, +523.4 ps | +97.7, +364.3, +507.6 ps |
| Hold at FF, TT, SS (both modes) | +9.9, +17.8, +30.4 ps | +9.9, +17.8, +30.3 ps |
| Worst slack through the changed logic at SS, `func` and `shift` | - | +97.7 ps (ID bit 8 from the request address, 1,000 ps maximum delay); +344.6 ps from `execute` |
| Worst hold through the changed logic | - | +71.0 ps at FF, +153.0 ps at SS |
| Power: total, clock network, registers, other logic, macros | 65.62, 7.95, 8.31, 4.00, 45.37 mW | 65.62, 7.95, 8.31, 4.00, 45.37 mW |
| Static IR drop, VDD and VSS | 2.59% and 2.27% | 2.59% and 2.27% |

The worst `shift` setup falls from +125.9 to +97.7 ps because the ID path from the ring's
request address is also timed in `shift`, under the same 1,000 ps maximum delay; the worst
`func` setup path is release 1.3's.

Run 27:

- Build and sign-off: `make signoff` in a fresh clone of `a5e2f75` with an empty build folder,
  8 threads, from 00:19 to 02:26 UTC. It rebuilt release 1.3's database, whose `7_eco.odb` has
  release 1.3's SHA-256 (the ECO stage checked it), signed it off, built the change beside that
  sign-off and signed it off. Every own check of both passed, among them the change's held-wire
  check ("77350 nets held unchanged, 61 of 61 touched nets rerouted on M1 to M4") and its
  release targets (`scripts/check_release.py --change`).
- Release bars: `signoff run signoff/korat_shr.toml --release` beside `make signoff` (14 min) and
  `signoff run signoff/korat_shr_rev1.toml --release` after it (12 min 31 s), each with an
  `--out` folder of its own, gave the verdict lines above, with `"release": true` in each report.
- Two builds: run 27's `8_metal.odb` and `8_metal.def` equal those of the run 26c build folder
  (rebuilt at `28c02bb` with 4 threads) byte for byte, and its release 1.3 `7_eco.odb` equals
  release 1.3's (SHA-256 `a4119612f991...`).
- CI: a dry run of `.ci/run` in a fresh clone of `a5e2f75`, as below, passed in 28 min 25 s.
- Faults: `make faults` on run 26's build: 26 caught, 0 missed.
- Not checked: antenna rules (the kit has none), and the sign-off command's fault cases (the
  configurations list none).

To rebuild release 1.3, check out commit `e957600` in a fresh clone and run `make signoff` with
an empty build folder (run 25, 1 h 39 min 47 s with 8 threads). `make signoff` at release 1.4
rebuilds release 1.3's database from the same sources, signs it off with
`signoff/korat_shr.toml`, and then builds and signs off the change.

## Targets of the specification

The table gives the specification's targets as release 1.3 (commit `e957600`) met them. Release
1.4 changes none of these figures but the setup in `shift`, as the tables above show. `views/`
holds release 1.3's abstract and Liberty, and `views/rev1/` release 1.4's.

![Routed layout of release 1.3 (make image on the GDS of run 25)](runs/korat_shr_routed.png)

Release 1.3 was signed off at commit `e957600`. `make signoff` in a fresh clone of that
commit with an empty build folder (run 25, 8 threads, 1 h 39 min 47 s, peak 13.5 GB) gives `SIGNOFF PASS
korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults` and `make_signoff:
PASS signed off, and every own check passed`, and `signoff run signoff/korat_shr.toml --release`
gives the same verdict with nothing pending. Every figure in the table below comes from that
run.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Throughput | 2 pixels per cycle inside lines | 2.0 (bench `workload`) | 25 (`e957600`) | met |
| Pixel latency | at most 32 cycles | 29, exact in every run | 25 (`e957600`) | met |
| Setup at 1.0 GHz, SS 0.63 V 100 C | slack at least 0 | +21.7 ps (func), +125.9 ps (shift), TNS 0 | 25 (`e957600`) | met |
| Hold, every mode and corner | slack at least 0 | +9.9 ps (FF), +17.8 ps (TT), +30.4 ps (SS) | 25 (`e957600`) | met |
| Clock-pin slew at TT | at most 60 ps | 21.9 ps (30.4 ps at SS); every pin of the tree at most 48.4 ps at TT | 25 (`e957600`) | met |
| Port registers from the mean clock arrival | at most 50 ps | 42.4 ps at SS, 36.7 ps at TT, 33.7 ps at FF, none of 217 over | 25 (`e957600`) | met |
| Port buffers | a buffer at every port | every port, placed before global placement | 25 (`e957600`) | met |
| SLVT share | at most 25% of instances | 9.0% | 25 (`e957600`) | met |
| Static IR drop per rail, feeds 40 um apart on M7 | at most 3% | 2.59% VDD (18.1 mV), 2.27% VSS at 65.6 mW, an estimate | 25 (`e957600`) | met |
| Power straps on M6 and M7 | at most 20% of tracks each | 14.3% and 6.7% | 25 (`e957600`) | met |
| Routing layers | M1 to M7, no shape above M7 | none above M7 in the GDS | 25 (`e957600`) | met |
| DRC and LVS | no class beyond a stock block's | pass, with the decap cells | 25 (`e957600`) | met |
| Outline | 4:1, long edges west and east, 52% start | core 95.04 x 380.16 um, die 99.36 x 384.48 um (38,202 um2), 50.8% at the start | 25 (`e957600`) | met |
| Placed instances | about 50,000 | 78,066 logic cells at LOG_BITS 10, the narrowest width, 1,302 of them spares | 25 (`e957600`) | above the estimate |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 28 of 30, 19 of 20; 99.8% and 98.3% | 25 (`e957600`) | met |
| log2 of luma | monotonic at every LOG_BITS from 10 to 13 | monotonic and equal to the model at 10 to 13 (`tests/log2_widths.py`) | 25 (`e957600`) | met |

Where the sign-off command is not the judge (SLVT share, strap share, starting utilization, GDS
layers, scan shift, four-state reset, log2 at every LOG_BITS, slew at every pin of the clock
networks, the spare cells and fill, the release targets below), the project's own scripts in
`scripts/` and `tests/` measure the figure, and `make signoff` runs them after the command.

## Release 1.3

Release 1.3 is commit `e957600`. It adds spare cell groups and decap to the base layers, so
that the next functional fix to this block can be made in the metal layers alone. The RTL is
release 1.2's, and the synthesized, floorplanned and scan-replaced databases equal release 1.2's
byte for byte. `flow/3_spares.tcl` places the spare groups at fixed sites before global placement,
and `flow/fill.tcl` fills every row gap of four sites or more with decap and the rest with plain
fillers. The specification gives the plan in section Spare cells and decoupling, and the design
review its findings (rows S1 to S9). Run records: `runs/24_spare_cells_decap.rst` (the builds
that decided the flow) and `runs/25_release_1_3.rst` (the release run).

These are the release's own targets. `scripts/check_spares.tcl` measures the spares and the fill
on the final database in `make signoff`, and `scripts/check_release.py` holds its lines with
release 1.2's targets.

| Target of release 1.3 | Release 1.2 (run 23) | Release 1.3 (run 25) | Status |
|---|---|---|---|
| Every site of the rows within 25 um (Manhattan) of a full spare group | no spares | 21.60 um | met |
| Spare cells 1% to 3% of the logic cell area | no spares | 1.53% (163.6 of 10,691.0 um2) | met |
| Decap in every gap where one fits, fillers only in the rest | fillers only | 62,886 decap cells, 93.0% of the filled area; no filler run as wide as a DECAPx1 | met |
| Clock-network power at most 8.0 mW | 7.33 mW | 7.95 mW | met, 0.05 mW below the limit |
| `power_mw` at most 66.0 mW | 64.86 mW | 65.62 mW | met |
| Setup at SS in `func` at least +11.6 ps | +14.0 ps | +21.7 ps | met |
| Hold at least 0 in every mode and corner | +3.9 ps (FF) | +9.9 ps (FF) | met |

| Figure | Release 1.2 (run 23) | Release 1.3 (run 25) |
|---|---|---|
| Placed logic cells (sign-off count) | 76,544 | 78,066 |
| Spare groups and cells | none | 62 groups, 1,302 cells (124 each of SDFHx1, INVx2, NAND2x1, NOR2x1 and TIELOx1, 62 of each other kind) |
| Decap cells and plain fillers | 0 and 485,142 | 62,886 (12,619 um2) and 45,825 |
| Cell area and utilization of the core (sign-off) | 10,501 um2, 55.3% | 10,691 um2, 55.8% |
| Power: total, clock network, registers, other logic, macros | 64.86, 7.33, 8.15, 4.01 and 45.37 mW | 65.62, 7.95, 8.31, 4.00 and 45.37 mW |
| Clock buffers | 1,479 | 1,582 (658 BUFx12f, 597 BUFx6f, 95 BUFx24, 157 BUFx4f, 47 BUFx16f, 28 BUFx2) |
| Static IR drop, VDD and VSS | 2.57% and 2.33% | 2.59% and 2.27% |
| Setup at SS, `func` and `shift` | +14.0 and +144.7 ps | +21.7 and +125.9 ps |
| Hold at FF, TT and SS | +3.9, +14.6 and +23.9 ps | +9.9, +17.8 and +30.4 ps |
| Clock-pin slew at TT and SS; every pin of the clock networks at TT | 25.6 and 31.1 ps; 42.9 ps | 21.9 and 30.4 ps; 48.4 ps (at the ECO clock repeater eco_clock_13486/A) |
| Worst port register from the mean at SS | 36.3 ps | 42.4 ps |
| Hold cells added by the ECO, and hold buffers in the netlist | 51 (and 3 clock repeaters), 6,519 | 75 (and 4 clock repeaters), 6,625 |
| SLVT share | 9.2% | 9.0% |

![Spare groups (red, grown by 2 um to show) and macros of release 1.3 (make spare_image on run 25's database)](runs/korat_shr_spares.png)

Run 25:

- Build and sign-off: `make signoff` in a fresh clone of `e957600` with an empty build folder,
  8 threads, from 19:07 to 20:47 UTC. Every stage and own check passed, the new `spares`
  check (`scripts/check_spares.tcl`) among them.
- Release bars: `signoff run signoff/korat_shr.toml --release` on that build at `e957600`,
  with nothing pending and an `--out` folder of its own, gave the same verdict line, and its
  report held `"release": true`.
- Two builds: a second fresh clone of `e957600` built to the views with `make eco views`
  (8 threads) beside run 25. The synthesized to ECO databases (`1_synth` to `7_eco`), the ECO netlist and
  DEF, and the abstract, Liberty, netlist and SDC views equal run 25's byte for byte (`cmp`). The
  SPEF views and the GDS differ only in their date stamps, and the synthesized Verilog in the
  checkout's folder name in its source attributes.
- CI: a dry run of `.ci/run` in a fresh clone of `07b677e`, whose scripts and settings are
  `e957600`'s, with `env -i`, an empty home folder and 6 threads, passed in 27 min 28 s.
- Faults: `make faults` on run 24b's build, whose layout and netlist are run 25's: 22 caught, 0 missed.
- Not checked: a metal-only change (none has been made), the sign-off command's fault cases
  (the configuration lists none), antenna rules (the kit has none) and the frozen check
  (nothing is frozen).

The next change to this block is to be made in metal only, on this base. It starts from
`build/korat_shr/7_eco.odb` as `make eco` rebuilds it from `e957600` (SHA-256 `a4119612f991...`), and
follows the steps of the specification, section Spare cells and decoupling: the RTL patch in
`eco/`, the patched synthesis, spares within reach, a scripted stage that rewires them and
reroutes only the touched nets, and a sign-off configuration of its own with a `[frozen]`
table that keeps `base_layers`, `pins` and `outline`.

To rebuild release 1.2, check out commit `31c4c22` in a fresh clone and run `make signoff` with
an empty build folder; run 23 did so in 1 h 45 min 53 s with 8 threads. Release 1.1 is commit
`e845939` in the same way (run 21, 1 h 59 min).

## Release 1.2

Release 1.2 is commit `31c4c22`. It takes the power out of the clock network. The RTL and the
placed and stitched database are those of release 1.1; from there on, `flow/4_cts.tcl` builds
the specification's tree (section Tree structure) in place of the tool's tree builder, and the
ECO gives slow clock-network pins a repeater and reads the constraints after the parasitics. Run
records: `runs/22_clock_tree_power.rst` (measurement and trials) and `runs/23_release_1_2.rst`
(the release run).

These are the release's own targets. `power_mw` is a goal of `signoff/korat_shr.toml`, and
`scripts/check_release.py` holds the rest against the sign-off report in `make signoff`.

| Target of release 1.2 | Release 1.1 (run 21) | Release 1.2 (run 23) | Status |
|---|---|---|---|
| Clock-network power in the sign-off power run, at most 8.0 mW | 11.54 mW | 7.33 mW | met |
| `power_mw`, at most 66.0 mW | 69.21 mW | 64.86 mW | met |
| Setup at SS in `func`, at least release 1.1's +11.6 ps | +11.6 ps | +14.0 ps | met |
| Hold at least 0 in every mode and corner | +8.8 ps (FF) | +3.9 ps (FF) | met |
| Slew at every pin of the clock networks at TT, at most 60 ps | 34.2 ps at register pins (the other pins of the tree were not measured) | 42.9 ps (at clkleaf_966/A); 55.0 ps at SS | met |
| Port registers within 50 ps of the mean | 29.7 ps | 36.3 ps | met |

| Figure | Release 1.1 (run 21) | Release 1.2 (run 23) |
|---|---|---|
| Clock buffers | 2,085 (BUFx12 and BUFx12f), and 345 dummy-load inverters | 1,479 (571 BUFx6f, 628 BUFx12f, 97 BUFx24, 129 BUFx4f, 39 BUFx16f, 15 BUFx2) |
| `clk` insertion at SS, mean and range | 395 ps, 347 to 490 ps | 465 ps, 392 to 540 ps |
| Clock-network power | 11.54 mW | 7.33 mW |
| Total power (macros 45.37 mW in both) | 69.21 mW | 64.86 mW |
| Static IR drop, VDD and VSS | 2.77% and 2.53% | 2.57% and 2.33% |
| Setup at SS, `func` and `shift` | +11.6 ps and +136.2 ps | +14.0 ps and +144.7 ps |
| Hold at FF, TT and SS | +8.8, +15.4 and +20.0 ps | +3.9 ps, +14.6 ps and +23.9 ps |
| Clock-pin slew at TT and SS | 34.2 and 38.1 ps | 25.6 and 31.1 ps |
| Worst port register from the mean at SS | 29.7 ps | 36.3 ps |
| Hold cells added by the ECO, and hold buffers in the netlist | 133, 8,751 | 51 (and 3 clock repeaters), 6,519 |
| Placed logic cells, SLVT share | 79,859, 9.1% | 76,544, 9.2% |

Run 23:

- Build and sign-off: `make signoff` in a fresh clone of `31c4c22` with an empty build folder,
  8 threads, from 13:22 to 15:08 UTC. Every stage and own check passed, the new ones among them
  (`clock_network_slew` in `scripts/check_targets.tcl`, `clock_power` and `release_targets`).
  Its databases from the tree stage on and its views equal run 22b's byte for byte.
- Release bars: `signoff run signoff/korat_shr.toml --release` on that build at `31c4c22`, with
  nothing pending, gave the same verdict line, and its report held `"release": true`.
- CI: a dry run of `.ci/run` in a fresh clone of `31c4c22`, with `env -i`, an empty home folder
  and 6 threads, passed in 30 min 53 s beside run 23's build.
- Faults: `make faults` on run 22b's build, whose layout equals run 23's: 20 caught, 0 missed.
- Not checked: the sign-off command's fault cases (the configuration lists none), antenna
  rules (the kit has none) and the frozen check (nothing is frozen).

To rebuild release 1.1, check out commit `e845939` in a fresh clone and run `make signoff` with
an empty build folder; run 21 did so in 1 h 59 min with 8 threads.

## Release 1.1

Release 1.1 is commit `e845939`. It closes verification items of release 1.0 and adds timing
models for `shift`. No run found a functional fault in the RTL of release 1.0, so no functional
ECO was made. The RTL gained only two assertions, which synthesis drops: the synthesized, placed,
routed and ECO databases, the ECO netlist, the abstract and the timing models of `func` equal
release 1.0's byte for byte. The run record of release 1.1 (`runs/21_release_1_1.rst`) gives the runs.

| Change | Closes |
|---|---|
| The testbench drifts `rng_clk` within 1% of ten `clk` periods, so the phase of the two clocks walks through every 2 ps step of `clk` in each of the twelve sign-off runs (ring periods 9,946 to 10,098 ps, 500 of 500 phases in each) | the fixed phase of the two clocks |
| `make clock_ratio` runs the ring, table and reset runs at ratios of 5.026, 7.37, 12.61 and 15.974, sweeps both resets at their minimum lengths through an access at both ends, and shows each end from outside (a wrong read answer at 39.678, the rule's assertion at 3.526) | the clock ratio simulated only at ten |
| The `errors` run ends with the level-2 clamped-line case at height 768, which fails without commit `12b2d3b` at output line 3049 | the level-2 case reached by no run |
| Assertions of rules Clock ratio (`rtl/shr_regs.sv`) and Line-write spacing (`rtl/shr_grid.sv`) in every simulation, and `make formal` (SymbiYosys, abc pdr, no depth bound): the spacing rule on the grid builder at LOG_BITS 10 to 13, and the register file equal to its surviving mutant under the ratio rule | the unchecked rules behind two surviving mutants |
| `make views` writes `korat_shr_shift_slow.lib` and `korat_shr_shift_fast.lib`, which the hand-off set and `views/` hold | the missing `shift` timing model |
| The clock insertion lines of `scripts/check_targets.tcl` are named a report with no limit | the insertion report without a limit |

Run 21:

- Build and sign-off: `make signoff` in a fresh clone of `e845939` with an empty build folder,
  8 threads, from 06:56 to 08:56 UTC. Every stage and own check passed, `clock_ratio` and
  `formal` among them.
- Release bars: `signoff run signoff/korat_shr.toml --release` on that build at `e845939`, with
  nothing pending, gave the same verdict line, and its report holds `"release": true`.
- CI: a dry run of `.ci/run` in a fresh clone of `e845939`, with `env -i`, an empty home folder
  and 6 threads, passed in 27 min 53 s beside run 21's build.
- Not checked: the sign-off command's fault cases (the configuration lists none), antenna
  rules (the kit has none) and the frozen check (nothing is frozen). `make faults` was not run
  again and has no case for `make clock_ratio` or `make formal`.

## Release 1.0

Release 1.0 is commit `259085e`. `runs/20_release_1_0.rst` records the release run:

- Build: `make signoff` in a fresh clone with an empty build folder, 8 threads, 1 h 55 min,
  peak 14.0 GB in the ECO. The clone stood at `02af076`, whose stage inputs equal those of
  `259085e` (the commits between change only `views/`, `runs/`, `signoff/pending` and `doc/`).
  Run 19, a second build from another empty folder, gave the same databases and views byte for
  byte.
- Sign-off: the first sign-off of that build was killed for lack of memory beside run 19's.
  `make signoff` again at `259085e` on the same build folder redid no stage and gave
  `SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults` and
  `make_signoff: PASS signed off, and every own check passed` (sign-off 29 min 16 s, peak 8.2 GB).
- Release bars: `signoff run signoff/korat_shr.toml --release` at `259085e` gave the same
  verdict line, with nothing pending.
- CI: a dry run of `.ci/run` in a fresh clone of `259085e`, with `env -i`, an empty home folder
  and 6 threads, passed (`make ci`, 35 min 50 s while release sign-off runs shared the machine).
- Not checked: the sign-off command's fault cases (the configuration lists none, and the
  project's own are those of `make faults`), antenna rules (the kit has none) and the frozen
  check (nothing is frozen). The release run did not start from an empty build folder at
  `259085e` itself.

The hand-off set of release 1.0 is built by `make handoff`; the integration notes describe each
view. The committed `views/` hold its abstract and Liberty models at SS and FF.

## Clock tree after run 15

Run 15 (commit `6f76340`) rebuilt the fixed RTL with port buffers at placement and a clock
tree under a fanout limit of 6. It met timing, but missed the IR drop (3.03% and 3.09%) and
the port-register skew (81.5 ps). The tree builder had kept the register tree's levels near the
centre of the sinks' region, south of the central SRAM column, so the leaves north of it hung
on wires of 100 to 130 um, and the deeper tree drew 16.8 mW. The clock-tree stage now builds
under a fanout limit of 10, moves each level of the trees to the centre of its loads, and feeds
the input stage's far port registers from a higher level of their gated tree (runs 18 and 19).
The clock network draws 11.6 mW, and the worst port register lies 29.7 ps from the mean.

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
- Verilator and Icarus Verilog 13, SymbiYosys with z3, KLayout with its Python module (`$PYTHON_EXE`), Python 3.

`scripts/install_tools.sh` checks them and installs the few Debian packages that the scripts
use.

## How to build and test

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, the same command's lock, design and bench checks on release 1.4's patched sources
(`make rev1_function`), the four-state reset simulation, the log2 simulation at every LOG_BITS, the register
ring at the edges of the clock-ratio window, the proofs of the two integration rules
(specification, section Integration rules), synthesis and the flow through global placement
and scan stitching, the early sign-off run on the placed database, and the floorplan and scan
check. A dry run of `.ci/run` in a fresh clone of commit `a5e2f75`, the release 1.4 commit,
with `env -i`, an empty home folder and 4 threads passed in 28 min 25 s, beside the release run.

To build every view for chip integration, run `make handoff`. It builds whatever is out of date
and gathers the set in `build/korat_shr/handoff/` with a manifest. The integration notes
describe each file.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist `build/korat_shr/1_synth.odb` |
| `make place` | spare cell groups at fixed sites, port buffers, placement and scan stitching, `build/korat_shr/3_stitch.odb` |
| `make cts` | clock tree (an H-tree to 32 taps, four stages below each tap) and timing repair, `build/korat_shr/4_cts.odb` |
| `make final` | routing, decap and fill, extraction and the GDS `build/korat_shr/6_final.gds` |
| `make eco` | repeaters for slow clock-network pins, hold repair and a last setup repair on the routed database, `build/korat_shr/7_eco.gds` |
| `make views` | LEF, Liberty of both modes at SS and FF, SPEF, netlist and SDC of both modes (the LEF and Liberty of the signed-off layout are also committed in `views/`) |
| `make handoff` | the whole hand-off set in one folder, with the stack script, strap report and pin list |
| `make strap_tracks` | M6 and M7 strap widths, pitches, offsets, track share and M7 strap positions |
| `make unit_cells`, `make pin_table` | the synthesized cells by unit in the specification and the pin table in the integration notes |
| `make image`, `make congestion` | layout picture of the ECO layout, global-route congestion picture |
| `make clock_ratio` | the ring, table and reset runs of the bench at four ratios inside the clock-ratio window, a sweep of both resets at both ends, and one run beyond each end that must fail (`build/clock_ratio/`) |
| `make formal` | proofs of the line-write spacing and clock ratio rules on the grid builder and the register file (SymbiYosys, `build/formal/`) |
| `make faults` | each own check on a deliberately broken copy of the layout, netlist or RTL, where it must fail (26 caught, 0 missed on run 26's build) |
| `make rev1_build` | release 1.4: the patched sources and their synthesis, the patch list, the metal-only ECO (`build/rev1/korat_shr/8_metal.odb`), its GDS and views (the LEF and Liberty also committed in `views/rev1/`) |
| `make rev1_handoff`, `make rev1_image`, `make rev1_spare_image` | release 1.4's hand-off set, layout picture, and picture of the spare groups with the spares in use |
| `make signoff` | every result that is out of date, the full sign-off of release 1.3 and of release 1.4, the own checks and the hand-off sets |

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
| `eco/` | release 1.4's patch of the RTL, model and bench, its gate-level patch and the start database's SHA-256 |
| `views/` | abstract and timing models of release 1.3's layout (`make views`), and of release 1.4's in `views/rev1/` (`make rev1_views`) |

## Open items

- Three mutants survive the benches, and no legal stimulus reaches any of them. The register
  file's table-read flag on a table write needs a synchronized ring request of three cycles or
  less, which rule Clock ratio of the specification excludes. The rule is an assertion in
  `rtl/shr_regs.sv`, and `make formal` proves that under it the register file and the mutant
  give the same outputs as their readers take them. The row accumulator's finalize grant during
  a line write needs a line write inside a finalize window, which rule Line-write spacing
  excludes. The rule is an assertion in `rtl/shr_grid.sv` and is proved on the grid builder, but
  no proof compares the mutant itself with the design. The input stage's last-row step differs
  only on lines outside a frame, where the frame end is masked, and no proof was made for it.
- The proofs rest on assumptions about neighbouring units that are not proved there: the grid
  proof on the input stage numbering the grid pairs of a line from 0, one per cycle at most, and
  the register-file proof on the ring node changing the request fields only while the handshake
  is idle. The proofs cut the macros and use their own model of the clock gate.
- The level-2 variant of the clamped-line fault (heights of 256 modulo 512 from 768 up, with
  lines clamped after a frame that ended early) is run at height 768 only, at the end of the
  `errors` run. Without the fix that case fails at output line 3049.
- The clock-ratio window is simulated at 5.026, 7.37, 12.61 and 15.974 (`make clock_ratio`), and
  in the sign-off bench at ring periods of 9,946 to 10,098 ps. The seven sign-off runs without a
  `+seed` share seed 1 and so one ring period, 10,098 ps. Below the window no wrong answer was
  seen: the lower bound of 5 is shown by the rule's assertion, which fires at 3.5, and not by a
  functional failure. Simulation has no metastability, so the synchronizers always resolve on
  the first edge.
- Power, IR drop and timing through the macros rest on the fakeram macros' typical-only views,
  so they are estimates. The sign-off power adds the specification's per-macro power to the
  macro models' own (45.4 mW for the macros against the specification's 20 mW), so the IR drop
  is conservative by that difference.
- The placed count, 78,066 with 1,302 spare cells, lies above the estimate of 50,000 at every
  legal LOG_BITS.
- The fakeram macros are empty cells in the GDS.
- Antenna rules are not checked, because the kit has none.
- The clock insertion lines of `scripts/check_targets.tcl` are a report with no limit, because
  the specification sets none.
- The clock network draws 7.95 mW, 0.05 mW below its limit of 8.0 mW. The spare flip-flops lie
  far from the other ungated registers, so the tree gave most groups a leaf of its own below a
  stand-in (116 ungated leaves against 60 in release 1.2, 28 stand-ins against 15). That costs
  0.62 mW in the clock network, and the registers' clock pins draw 0.13 mW more. Sharing leaves between
  neighbouring groups, or hanging the spares on existing ungated leaves, was not tried.
- A fix made from spares needs about 100 ps of setup slack at SS on its path, or 50 ps with a
  group within 10 um (design review, row S1). The lanes, the fetch unit and the gain limiter
  have less at their worst registers (+21.7 to +37.1 ps), so a fix on those paths needs a
  base-layer change, as does a change to every bit of a datapath word (row S2).
- No spare flip-flop is on `rng_clk`, so a fix in the ring node that needs a register is beyond
  a metal-only change (row S5). The spare flip-flops are off the scan chains, and a fix that
  joins one to a chain must time its two new scan hops in `shift` (row S4).
- Release 1.4 is the first metal-only change. The router does not apply corner spacing between
  a routed wire and a held (special) one, so the ECO stage checks the changed region with the
  router's own rule check and routes again around each marker on a touched net (run 26b failed
  sign-off on two such markers). That local check also lists markers on untouched nets near the
  edges of its box (88 in run 26c), which it leaves to the sign-off `routing` and `drc` checks.
- After release 1.4, 55 spare groups are full and the farthest row site lies 39.39 um from one,
  in the register file, where groups g24, g25 and g29 gave up cells.
- The ID path of release 1.4 has +97.7 ps at SS under the 1,000 ps maximum delay of the ring
  crossing, the least of the changed paths, and it sets the worst `shift` setup.
- Four cells of release 1.3 drive nothing after the change (`_122370_`, `_122377_`, `_122374_`,
  `_122392_`), so their faults cannot be tested by scan, and one used spare
  (`spare_g25_OAI21x1_10`) is not needed (design review, rows E3 and E4).
- The sign-off draws no mutant in the new clear logic or the ID field. Hand-made changes to
  them in a scratch copy (24, each a select, data bit or clear stuck or inverted) were each
  caught by the patched `errors` run, but that set is not part of the project. The patched
  bench dates a clear from the ring edge at which the node raises its request, which the
  interface document does not state, and it cannot tell a delay of every clear by one cycle
  from one more cycle of access latency.
- The locked bench reads its vectors with `$readmemh`, which only warns when a file is missing,
  so a run from the wrong folder can pass without its vectors.
- The kit's Liberty has no decap cell, so `power_mw` counts neither the decap's leakage nor its
  capacitance, and the static IR drop does not see its charge.
- The `clk` tree has one buffer for every 6.1 registers, not 15 to 30. Every register sees four
  stages below the top tree, so a small gate still has a buffer beside it, a driver and a leaf:
  the 441 BUFx6f of those branches draw 0.94 mW. The insertion is 467 ps at SS, against 395 ps
  in release 1.1.
- The register file's 364 ungated registers hold their value at every clock edge of the
  workload. Gating them would save about 0.7 mW; the RTL was not changed.
- The trunk and the upper levels of the H-tree have no non-default rule, so coupling on them is
  not guarded (design review, row C9).
- `make faults` on run 26's build: 26 caught, 0 missed. It covers the spare check (a spare
  input moved to VSS, the group in the south-west corner removed, and a used spare driving
  nothing), the ECO stage's start check, the patch's simulation against the patched synthesis,
  the held-wire check, `make clock_ratio`, `make formal`, the slew at every pin of the clock
  networks and the release targets. It ran across the second routing of run 26c.
