# Inishbofin-NCE

Inishbofin-NCE is the uplink noise-covariance estimator and whitener of a
massive-MIMO baseband SoC, one block per 64-antenna sector, in ASAP7 at
1.10592 GHz (904 ps). For every resource block (RB) it keeps B = 4 of the 64
beams, accumulates their covariance, shrinks it, diagonalizes it by cyclic
complex Jacobi sweeps and returns the whitening matrix W = L^-1/2 V^H, in RB
order. W is scaled to the sample covariance (the accumulated matrix divided
by the 24 REs), and a discarded RB leaves a placeholder record in its place.

The design has two levels. The tile (`nce_tile`) does the work of one RB and
is hardened once. The top (`nce_top`) places it eight times and holds the
stream interfaces, the APB registers, the dispatcher and collector, four
256x64 SRAMs (two to buffer the input, two to restore RB order at the output)
and the 512-bit channel-estimate bus, which passes through in exactly two
cycles.

![Routed top, run top-trim](runs/top_route_trim.png)

The routed top of run top-trim, metal layers M1 to M7 from its GDS. The
tiles stand in two rows of four around a west-to-east spine, which holds the
dispatcher, the collector's link, the bus repeaters and the tiles' clock
tree. The input SRAMs are in the west column and the output SRAMs in the
east column.

## Results

Each level passed a whole `signoff run` with SIGNOFF PASS in runs made stage
by stage: the tile in run d842e82e, and the top in run top-trim, made on that
tile's views with the flow at commit 23a9a80 and recorded at commit d127062.
The design is not yet signed off: no `make signoff` run from a clean checkout
has been made, and one of the project's own checks, `make check-top-clocks`,
fails (see Status). Each row names the run that gave its figure, and
`runs/runs.rst` lists every run.

The top's rows marked *estimate* rest on the kit's SRAM model: every corner
reads the single typical `fakeram_256x64` view (0.7 V, 25 C), with a 10%
derate in the SDC in place of SS and FF views, so they say nothing certain
about the paths and the power of the real macros (integration notes, "SRAM
model").

| target | specification | level | measured | run |
|---|---|---|---|---|
| setup at SS | 904 ps, met | tile | +2.34 ps after an ECO of 7 flavour swaps | d842e82e, sign-off |
| hold at SS, TT, FF | met | tile | +15.7, +12.2 and +8.24 ps | d842e82e, sign-off |
| cells | 28,000 estimate, 56,000 in the limits | tile | 55,796 after synthesis (sign-off's size check passes) | d842e82e, sign-off |
| SLVT share | at most 35% | tile | 15.2% of 62,512 cells | d842e82e, `make check-vt` |
| utilization, aspect | 58% after routing, 1:2 | tile | 57.8% (8,110 um2 of cells in 14,029 um2 of core), die 85.968 x 169.560 um (1:1.97) | d842e82e, `make check-tile-outline` |
| routing layers | M1 to M6 | tile | M2 to M6, 0 router violations, sign-off's routing, drc and lvs pass | d842e82e, sign-off |
| static IR drop | 0.5% | tile | 0.33% on VDD, 0.40% on VSS | d842e82e, sign-off |
| power | for IR | tile | 16.231 mW in the workload | d842e82e, sign-off |
| clocks | every driver annotated | tile | insertion 231.3 to 271.6 ps at SS, 141.7 to 173.1 ps at FF, all drivers annotated | d842e82e, `make check-tile-clocks` |
| scan shift | every chain | tile | four chains (1,443, 1,443, 1,443 and 1,440 flops) pass | d842e82e, `make scan-tile` |
| coverage | 90% of lines and branches | tile | 98.0% and 97.8% | `signoff run --only coverage` |
| sign-off | SIGNOFF PASS | tile | SIGNOFF PASS, 28 checks passed | d842e82e, whole sign-off |
| setup at SS | 904 ps, met | top | *estimate*: +2.71 ps after an ECO of 9 setup swaps (-12.69 ps before it) | top-trim, sign-off |
| hold at SS, TT, FF | met | top | *estimate*: func +26.2, +13.8 and +2.26 ps; shift +18.8, +9.2 and +2.26 ps | top-trim, sign-off |
| slew | 320 ps | top | no pin over the limit (global route repairs to 240 ps) | top-trim, sign-off |
| port skew | 45.2 ps | top | 37.6, 24.8 and 18.7 ps at SS, TT and FF | top-trim, sign-off |
| tile clock pins | within 10 ps (project target) | top | 5.5 ps at SS, 8.2 ps at FF after the ECO's trim (15.6 and 13.5 ps routed) | top-trim, `make check-top-clocks` |
| top's own cells | 11,000 estimate, 22,000 in the limits | top | 13,376 after synthesis, 24,411 in the final database | top-trim, sign-off |
| SLVT share | at most 35% | top | 9.8% of 24,411 cells | top-trim, `make check-vt` |
| outline, channels | about 2:1, at most 10 um | top | 775.98 x 387.99 um (2.00:1), channels up to 9.024 um | top-trim, `make check-top-outline` |
| routing layers | to M7, M8 and M9 for power | top | M2 to M7 in 53 min on eight threads, 0 router violations; sign-off's routing, drc and lvs pass | top-trim, sign-off |
| static IR drop | 2.5% | top | *estimate*: 1.00% on VDD, 1.04% on VSS | top-trim, sign-off |
| power | for IR | top | *estimate*: 186.58 mW (tiles at their own figure, SRAMs from Liberty) | top-trim, sign-off |
| channel-estimate bus | exactly two cycles | top | 512 of 512 bits through two registers | top-trim, `make check-chest` |
| scan shift | every chain | top | 17 chains pass (0 to 14 of 3,092 or 3,095 flops, 15 of 3,077, 16 of 184) | top-trim, `make scan-top` |
| flat timing | met at SS and FF, both modes | top with tile netlists | *estimate*: setup +2.3 ps (SS, inside a tile), hold +2.3 ps (FF), flat and by view from the same references | top-trim, `make flat-timing` |
| coverage | 90% of lines and branches | top | 98.6% and 98.2% | `signoff run --only coverage` |
| sign-off | SIGNOFF PASS | top | SIGNOFF PASS, 30 checks passed | top-trim, whole sign-off |
| rate | one RB per 1,000 cycles | top RTL | one RB per 768 cycles, set by the input stream | top testbench, `+test=workload` |
| latency, last beat to last word | at most 4,800 cycles | top RTL | 2,986 cycles (cap 5, threshold 0) | top testbench, `+test=workload` |
| cycles per rotation R | at most about 140 at B = 4 | top RTL | 82 (three rotators) | top testbench, `+test=workload` |
| B | 4 to 6, nearest 28,000 cells a tile | both | 4 | *Specification*, "Choice of B" |

## Status

The RTL of both levels is complete at B = 4 and matches the reference model
bit for bit on every case of both testbenches. It is frozen at commit
0566c24, the last change to `rtl/`, and a change now needs a reason from a
report, a review or a failing test. `signoff/pending` holds two rows, both
the project's own: the tile's size against the 28,000-cell estimate
(`tile_size`) and the port registers' skew in `make check-top-clocks`
(`top_port_skew`). `runs/history.rst` follows every layout and its
sign-off. In short:

* Each level passed `signoff run` in runs made stage by stage. `signoff
  run --release` on those layouts passed too (29 checks at the tile, 31 at
  the top). Release 1.0, one `make signoff` from a clean checkout followed
  by `signoff run --release`, has not been run. `make signoff` runs the
  tile's sign-off beside the top's flow. From the stage times of runs
  d842e82e and top-trim (tile flow about 2 h 20 min, top flow about
  1 h 50 min, top sign-off 47 min on 14 jobs) the whole sequence should take
  about 5.5 hours; it has not been timed.
* `make check-top-clocks` fails one of its own targets on run top-trim
  (row `top_port_skew`). The port registers of clk lie up to 38.4 ps before
  the mean of all registers at SS (late arrivals, `u_chest_b/q[1]`) against
  the project's 35 ps, and 134 of 1,182 are over it. Meeting it needs a
  change at the clock-tree stage, a layout run and sign-off again. Sign-off,
  which takes the middle of early and late, reads 37.6 ps against its
  45.2 ps and passes. The tile pins, 15.6 ps apart as routed, lie within
  5.5 ps at SS and 8.2 ps at FF after the ECO's trim.
* The ECO's second step (`TOP_ECO_REPAIR=1`) has never completed. On run
  top-tiletree its router stopped on a pin of an unchanged flop without an
  access point (DRT-1231), and on run top-trim its repair stopped with
  RSZ-0074 on an incremental global route in `u_axis_out`. The layouts
  that passed sign-off use flavour swaps alone, which keep every wire.
* Re-timing the top with the real SRAM macros' SS, TT and FF views is open.
  Until then its setup, hold, flat timing, static IR and power are estimates.
* The tile is about twice the 28,000-cell estimate, so the die is
  776 x 388 um against the planned 570 x 285 um.

The sign-off misses of earlier top runs are gone at their causes: the M6
short, the VSS drop and the hold misses of run top-ports (the M6 obstruction
over the tiles, M7 straps in every channel, the tile clock tree and the fixed
bus repeaters, `runs/top_tiletree.rst`), and the slew miss of run
top-tiletree (the 25% slew margin at global route, `runs/top_trim.rst`).
Flat timing counts the port budgets from the same register as sign-off, and
the tile's net names no longer hold the RTL's path.

## Checks

The project's sign-off is the `signoff` command, configured in
`signoff/nce_tile.toml` and `signoff/nce_top.toml` with the specification's
limits in `signoff/*.limits.toml`. Its verdict on every check it makes is the
project's verdict, and the project keeps no copy or wrapper of those checks.
No row of `signoff/pending` starts with `tool:`, so none of the project's own
checks stands in for a sign-off check. The project's own checks cover what
sign-off does not measure:

| command | checks |
|---|---|
| `make model` | reference model self-checks, and the generated cases equal the committed ones |
| `make xprop` | four-state simulation of the top in Icarus Verilog: no control output unknown after reset |
| `make tile-check-gpl`, `make top-check` | placed tile against its floorplan, scan and Vt targets, placed top against its floorplan |
| `make scan-tile`, `make scan-top` | scan shift through every chain of the final netlists |
| `make check-tile-outline`, `make check-top-outline` | utilization, aspect and channels of the final layouts |
| `make check-tile-clocks`, `make check-top-clocks` | clock insertion and skew at SS and FF, every driver annotated |
| `make check-vt` | SLVT share of both final databases |
| `make check-chest` | every bus bit through exactly two registers on clk |
| `make flat-timing` | setup and hold with the tile's netlist and SPEF inside the top (OpenSTA) |
| `make top-power-check` | committed IR feed points equal those of the build |
| `tests/synth_paths.sh` | the tile netlist is the same from two checkout paths |

The design is signed off once one `make signoff` run gives SIGNOFF PASS at
both levels and every project check that it runs passes.

## Tools

| tool | use |
|---|---|
| `signoff` | the project's sign-off |
| OpenROAD-flow-scripts at `/opt/orfs/flow` (`$FLOW_HOME`) with its ASAP7 platform, and Yosys | synthesis of both levels |
| OpenROAD with OpenSTA | floorplan, power grid, scan, placement, clock tree, routing, extraction, hand-off views, the project's layout checks |
| OpenSTA (`sta`) | flat timing across the levels |
| KLayout (`klayout` and its Python module) | GDS streaming and the layout pictures |
| Verilator 5 | testbenches through `signoff`, and the scan shift simulation |
| Icarus Verilog | four-state check after reset |
| Python 3 (standard library) | reference model, vector generators and the checks' drivers |
| `sha256sum`, `taskset` | stage stamps and runs pinned to cores |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs side by side
the model's self-checks, the four-state check, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile's flow through
global placement with `signoff run --early` and the floorplan checks on it,
and the top's synthesis with `signoff run --early` on its netlist. It ends
with a line `N passed, M failed`. A fresh clone at commit 6a8acf4, run with
an empty home folder and pinned to eight of the machine's 15 cores, passed
all five jobs in 17.0 minutes (1,021 s). Fresh clones at commits 3d60847
and caf22d5, each pinned to seven cores while a router or a sign-off run held
the others, passed in 21 and 22 minutes.

| target | result |
|---|---|
| `make ci` | the landing checks above |
| `make model`, `make bench`, `make mutants`, `make xprop` | the function checks one at a time |
| `make tile-place`, `make top-place` | a level's flow through placement |
| `make tile-gds`, `make top-gds` | a level's flow through routing, the timing ECO, extraction and GDS (the top's ECO makes flavour swaps; `TOP_ECO_REPAIR=1` adds its repair and routing step) |
| `make tile-abstract` | the tile's LEF and timing views, which the top reads |
| `make early` | sign-off's constraint checks on the placed tile and the top's netlist |
| `make checks` | the project's checks of the final layouts (use `make -k`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both levels under `build/handoff/` (`make handoff-tile`, `make handoff-top` for one level) |
| `make signoff` | both levels from committed files to GDS, the hand-off, `signoff run --record` at both levels and the project's checks, the tile's beside the top's flow (hours, outside CI; a log a step in `build/signoff_steps/`) |

A level's flow also stops at any stage named after it (`make tile-cts`,
`make top-grt` and so on). `build/` is made from committed files only, and
each flow stage runs again when the content of its inputs changed. The LEF
and Liberty views in `views/` are committed, and sign-off's rebuilt check
compares them with those that `make handoff` writes.

## Layout

| folder | content |
|---|---|
| `doc/` | specification, interface, arithmetic, design review, flows, verification, integration notes |
| `rtl/` | the design, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `model/` | bit-exact reference model and case generator |
| `tb/` | self-checking testbenches of both levels |
| `tests/` | generated cases, four-state check, scan shift simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the OpenROAD stages of each level, the project's checks, hand-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `views/` | committed LEF and Liberty views of both levels |
| `runs/` | run table, run records, history and layout pictures |
