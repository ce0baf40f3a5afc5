# Inishbofin-NCE

Inishbofin-NCE is the uplink noise-covariance estimator and whitener of a
massive-MIMO baseband SoC, one block per 64-antenna sector, in ASAP7 at
1.10592 GHz. It keeps B of the 64 beams of every resource block (RB),
accumulates their covariance in one of eight hardened tiles, shrinks it,
diagonalizes it by cyclic complex Jacobi sweeps and returns the whitening
matrix W = L^-1/2 V^H for each RB, in RB order. A 512-bit channel-estimate
bus passes through in exactly two cycles. The top level holds four 256x64
SRAMs.

![Placed top level](runs/top_place.png)

The placed top (run top-routed-views in `runs/runs.rst`): eight tiles (blue)
in two rows of four around a west-to-east spine that holds the dispatcher,
the collector's link and the bus repeaters (orange), the input SRAMs in the
west column and the output SRAMs in the east column, flops in red. The
routed tile's metal layers are in `runs/tile_route.png`.

## Targets and results

The tile is signed off: SIGNOFF PASS (26 checks passed) on run
0726e1dd-rebuild, the committed tile flow run whole from an empty build
folder (`runs/tile_route.rst`): setup +2.34 ps at SS, hold +8.24 ps at FF,
0 router violations, IR drop 0.33% on VDD and 0.40% on VSS, power
16.231 mW. Its figures equal those of run 0726e1dd-inputs, whose sign-off
had failed only on a stale pending row. The project's own clock check
(`make check-tile-clocks`) fails on this layout: 13 nets of the lane carry
a '/' in their synthesized names, so its SPEF reader leaves their drivers
without parasitics (a listed miss below).

The top is not signed off. Its last whole sign-off run is that of run
top-guarded, on the views of tile run 0726e1dd (the earlier tile layout),
which is routed (0 router violations) with an ECO of flavour swaps
alone (`TOP_ECO_REPAIR=0`), and its whole `signoff run`
(`runs/top_signoff.rst`) ends SIGNOFF OPEN: 25 checks pass (drc on 609
windows, lvs, routing, ir, gatesim, crossings and rtl among them); levels is
open because the tile's run is, and three checks are open in
`signoff/pending`: slack (setup -9.3 ps at SS on one endpoint, hold
-13.6 ps at FF on 30 endpoints), electrical (19 slew misses at SS, up to
0.4205 ns) and clocks (clock slew 110 ps at TT on two pins, port skew
46.6 ps against 45.2 ps on one register). `runs/signoff.csv` holds the
figures of tile run 0726e1dd-keepout and of run top-guarded. The flow has
since changed at the tree (registers far from their leaf hang on a nearer
one; clones of clock gates keep names that the SPEF reader finds; the SRAMs'
clocks come from leaves of the register tree only, where run top-guarded
had hung one on the tiles' tree, 390 ps early), at global route (a buffer
halfway along a long net over the slew limit; extra hold margin where
launch and capture clocks part above a clock gate, the class of all of run
top-guarded's routed hold misses) and in the ECO's slew step (tile pins
left out). Run top-branches, made with all of it from synthesis on the
views of tile run 0726e1dd-keepout, meets setup (WNS and TNS 0) and hold
(+9.0 ps) at global route with no overflow and no slew miss, and routes
with 0 violations in 1 h 51 min; extracted, it misses setup by 82.3 ps on
one bus path into stage B (two more under 8 ps) and hold by up to 18.0 ps
at FF (a tile pin, the drain registers of `u_beam_select` again, `chest_in`
inputs), with 25 slew misses (`runs/top_signoff.rst`); its ECO, final
database and sign-off were not made in this session. Figures name the run that made them (`runs/runs.rst`).

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS | 904 ps, met | tile met after a hold-checked ECO of 7 flavour swaps (sign-off +2.34 ps); top -9.3 ps in sign-off on one endpoint (a flip-flop of `u_axis_out` into the even output SRAM's `ce_in`) after an ECO of 28 flavour swaps (flow -9.3 ps; -32.2 ps before it) | tile 0726e1dd-rebuild sign-off run, top top-guarded sign-off run |
| hold at SS, TT, FF | met | tile met at SS (+15.7 ps), TT (+12.2 ps) and FF (+8.24 ps) in sign-off; top met at SS and TT, -13.6 ps at FF on 30 endpoints in sign-off (`u_beam_select`'s drain registers, under a clone of their clock gate on the macros' branch) | tile 0726e1dd-rebuild sign-off run, top top-guarded sign-off run |
| rate | one RB per 1,000 cycles | one RB per 768 cycles (set by the input stream) | top bench, run `test=workload` |
| latency, last beat to last word | at most 4,800 cycles | 2,986 cycles (cap 5, threshold 0) | top bench, run `test=workload` |
| cycles per rotation R | at most about 140 at B = 4 | 82 (three rotators) | top bench, run `test=workload` |
| B | 4 to 6, nearest 28,000 cells a tile | 4 | doc/specification.rst, "Choice of B" |
| tile cells | 28,000 estimate, 56,000 in the limits | 55,796 after synthesis (sign-off's size check passes) | tile 0726e1dd sign-off run |
| top's own cells | 11,000 estimate, 22,000 in the limits | 12,270 after synthesis, 18,556 after placement | top top-hier |
| SLVT share | at most 35% | tile 15.2% of 62,512 cells (final database), top 12.2% of 23,843 (final database) | tile 0726e1dd-rebuild, top top-guarded after its ECO (`make check-vt`) |
| tile utilization, aspect | 58% after routing, 1:2 | 57.8% (8,110 um2 of cells in 14,029 um2 of core), die 85.968 x 169.560 um (1:1.97) | tile 0726e1dd-rebuild (`make check-tile-outline`) |
| top outline, channels | about 2:1, at most 10 um | 775.98 x 387.99 um (2.00:1), 8.976 to 9.024 um | top top-guarded (`make check-top-outline`) |
| routing layers | tile M1 to M6, top M7, M8/M9 power | tile routed on M2 to M6 with 0 router violations in 38 min on eight threads; sign-off routing, drc and lvs pass; top routed on M2 to M7 with 0 router violations in 2 h 03 min on eight threads; sign-off routing, drc (609 of 3,042 windows) and lvs pass | tile 0726e1dd-rebuild sign-off run, top top-guarded sign-off run |
| static IR drop | tile 0.5%, top 2.5% | tile passes sign-off's ir check: 0.33% on VDD, 0.40% on VSS; top passes it: worst drop 1.15% on VDD (8.06 mV) and 1.09% on VSS (7.66 mV) | tile 0726e1dd-rebuild sign-off run, top top-guarded sign-off run (`ir/VDD.log`, `ir/VSS.log`) |
| power | (for IR) | tile 16.2 mW in the workload (16.231 mW); top 188.0 mW in sign-off (187.99 mW; eight tiles at their own figure, SRAMs from Liberty) | tile 0726e1dd-rebuild sign-off run, top top-guarded sign-off run |
| coverage | 90% of lines and branches | tile 98.0% and 97.8%, top 98.6% and 98.2% | `signoff run --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile (0726e1dd-rebuild): SIGNOFF PASS, 26 checks pass; top (top-guarded): SIGNOFF OPEN, 25 checks pass, slack, electrical and clocks open (`signoff/pending`) and levels open with the tile; lock, design, bench, mutants and coverage pass at both levels in `make ci` | tile 0726e1dd-rebuild whole sign-off run, top top-guarded sign-off run, `make ci` |

The whitening matrix is scaled to the sample covariance (the accumulated
matrix divided by the 24 REs), and every discarded RB leaves a placeholder
record in its place; both are in doc/interface.rst and doc/arithmetic.rst.

## Status

The RTL of both levels is complete at B = 4 and matches the reference model
bit for bit on every case of both benches. The RTL is frozen at commit
0566c24 (the last change to `rtl/`): from here on an RTL change needs a
reason from a report, a review or a failing test. That commit's change,
after the first freeze at 1bd2110, had one: sign-off's gate-level runs of
the top stopped at a tile assertion at time 0, before any reset, so the
tile's assertions now check only once a reset has been seen (no logic
changes; `doc/verification.rst`). Open, in `signoff/pending`, `runs/` and
the flow pages:

* the routed top of run top-guarded misses, in sign-off, hold at FF by
  13.6 ps on 30 endpoints (`u_beam_select`'s drain registers, whose clock
  gate's clone the tree builder hung under a leaf of the macros' branch,
  89 ps ahead of the capturing leaf at FF in the flow's report), setup at SS
  by 9.3 ps on one endpoint (into an output SRAM's `ce_in`), the slew limit
  on 19 pins of stage A (up to 0.4205 ns) and the clock slew limit at TT on
  two pins (`u_axis_out/count[1]`, 141 um from its balance buffer, 110 ps);
  its ECO made flavour swaps only (`TOP_ECO_REPAIR=0`), since the repair
  step's fresh route of every signal net would not have left time for the
  sign-off run (`runs/top_eco.rst`,
  `runs/top_signoff.rst`); the ECO's repair step with its fresh route has
  not yet completed on any run (top-eco-repair stopped on DRT-1231,
  top-eco-route was cut off);
* the tree stage now hangs far registers on a nearer leaf, splits the
  balance buffers of spread registers, renames cloned clock gates so that
  the flow's SPEF reader finds them and feeds the SRAMs' clocks from
  register-tree leaves only; global route splits long nets over the slew
  limit and gives extra hold margin where clocks part above a clock gate;
  the ECO's slew step leaves out the tiles' pins. Run top-branches, made
  with all of it, meets setup and hold at global route, but its routed
  wires miss setup by 82.3 ps on one bus path and hold by up to 18.0 ps at
  FF, the drain-to-word_data class among them, so the extra hold margin at
  global route is not enough for that class; its ECO was not run;
* the tile of run 0726e1dd-rebuild (SIGNOFF PASS) fails the project's
  clock check (`make check-tile-clocks`) on annotation alone: 13 drivers in
  `u_sweep/u_lane` drive nets whose synthesized names hold the path of the
  RTL source file (`pair_info$func$/work/main/rtl/nce_lane.v:170$...`), and
  the SPEF reader splits them at the '/'; the netlist thus also depends on
  the checkout's path. Renaming those nets in the synthesis step makes a
  new tile layout and a new top, and is not made yet (`runs/tile_route.rst`).
  `flow/nce_tile/drc_fix.tcl`, written to route nets again after the router,
  did not converge on run 0726e1dd and is not in the flow;
* the tile is about twice the 28,000-cell estimate, so the die is 776 x 388 um
  against the planned 570 x 285 um;
* the scan shift simulation passes on the tile's final netlist (run
  0726e1dd-keepout: four chains of 1,443, 1,443, 1,443 and 1,440 flops) and on the
  routed top's of run top-guarded (17 chains: 0 to 15 of 3,077 to 3,095
  flops, 16 of 184); `make check-chest` passes on that run's netlist (512
  of 512 bits through exactly two registers); flat timing across the levels
  and `make check-top-clocks` were not run on it; flat timing (`make flat-timing`, run
  top-splice) shows the top's own misses (setup -3.9 ps at SS on the
  `chest_in` inputs, hold -17.0 ps at FF) and a 2.6 ps hold miss at FF in
  shift on a pclk chain hop (`runs/top_signoff.rst`).

## Tools

The project needs these installed tools, and uses each where it lies:

| tool | use |
|---|---|
| `signoff` | the project's sign-off: every check it makes is the project's verdict |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform | synthesis (Yosys) of both levels |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing, extraction |
| KLayout | GDS streaming |
| Verilator 5 | testbenches, through `signoff`, and the scan shift simulation |
| Icarus Verilog | four-state check after reset |
| OpenSTA (`sta`) | flat timing across the levels |
| Python 3 (standard library) | reference model and vector generators |

## Use

The test command is `make ci` (`.ci/run` calls it). It runs, side by side,
the model's self-checks, the four-state check, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile's flow through global
placement with `signoff run --early` and the floorplan checks on it, and the
top's synthesis with `signoff run --early` on its netlist. It ends with a line
`N passed, M failed`.

| target | result |
|---|---|
| `make model` | model self-checks, and the generated cases compared with the committed ones |
| `make bench` | sign-off function checks at both levels |
| `make tile-place` | tile flow through placement under `build/nce_tile/` |
| `make top-place` | top flow through placement under `build/nce_top/` |
| `make early` | sign-off constraint checks on the placed tile and the top's netlist |
| `make tile-gds` | tile flow through routing, the timing ECO, extraction and GDS |
| `make top-gds` | top flow through routing, the timing ECO (flavour swaps, or where they are not enough repair and a fresh route of every signal net; `TOP_ECO_REPAIR=0` keeps the swaps alone), extraction and GDS |
| `make signoff` | both levels from committed files to GDS, `signoff run` at both and the project's own checks (hours; outside CI) |

`build/` is made from committed files only. Each flow stage reruns when the
content of its inputs changed.

## Layout

| folder | content |
|---|---|
| `doc/` | specification, interface, arithmetic, design review, flows |
| `rtl/` | the design, one module per file |
| `sim/` | the project's simulation model of the SRAM macro |
| `model/` | bit-exact reference model and case generator |
| `tb/` | self-checking testbenches of both levels |
| `tests/` | generated cases and the four-state check |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the OpenROAD stages of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures |

## State of the layouts (latest runs)

- Tile, run 0726e1dd-rebuild: the committed tile flow run whole from an empty build folder (1 h 46 min to the views), routed with 0 violations, ECO of 7 flavour swaps, every figure equal to run 0726e1dd-inputs'. Whole sign-off (`signoff run signoff/nce_tile.toml -j 6 --record`): SIGNOFF PASS, 26 checks passed (setup +2.34 ps, hold +8.24 ps).
- Top, run top-branches (on the views of tile run 0726e1dd-keepout, not yet on those of 0726e1dd-inputs): routed, ECO of 68 flavour swaps without the repair step, GDS made. The flow's final reading has setup WNS 0 and hold -18.0 ps at FF. Its whole sign-off was started and stopped for time; the last whole top sign-off is still run top-guarded (runs/top_signoff.rst). The top must be rebuilt from synthesis on the new tile views.
