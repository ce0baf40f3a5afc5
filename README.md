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

The top is not signed off. Its latest whole sign-off run is that of run
top-ports, made from synthesis on the views of tile run 0726e1dd-rebuild
(`runs/top_signoff.rst`): SIGNOFF FAIL, 23 checks pass (drc, levels,
gatesim, crossings, equiv, rtl, mutants and coverage among them). Failed:
lvs and routing, on one short on M6 of a net of `u_chest_a` to VSS at
`u_tile7`'s east edge, where the tile's view leaves M6 open (the flow now
obstructs M6 over the tiles before global route, not yet run to a routed
layout), and ir (VSS 4.33% against 2.5% at a stage-A buffer between two
tiles, cause not yet read). Open in `signoff/pending`: slack (setup met,
+2.83 ps; hold -46.8 ps at FF on 6 endpoints, led by `u_tile7`'s
`disp_valid`, whose clock pin is the latest of the tiles by about 100 ps),
electrical (23 slew misses at SS up to 0.4589 ns) and clocks (port skew
46.4 ps against 45.2 ps on 25 registers of stage B). The drain registers'
hold misses of runs top-guarded and top-branches are gone, since global
route's hold margin now counts pairs whose clocks share only the clk port.
Figures name the run that made them (`runs/runs.rst`).

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS | 904 ps, met | tile met after a hold-checked ECO of 7 flavour swaps (sign-off +2.34 ps); top met in sign-off (+2.83 ps) after an ECO of 22 setup swaps (-37.0 ps before it) | tile 0726e1dd-rebuild sign-off run, top top-ports sign-off run |
| hold at SS, TT, FF | met | tile met at SS (+15.7 ps), TT (+12.2 ps) and FF (+8.24 ps) in sign-off; top met at SS (+16.0 ps), -13.9 ps at TT and -46.8 ps at FF on 6 endpoints in sign-off (`u_tile7`'s `disp_valid` first) | tile 0726e1dd-rebuild sign-off run, top top-ports sign-off run |
| rate | one RB per 1,000 cycles | one RB per 768 cycles (set by the input stream) | top bench, run `test=workload` |
| latency, last beat to last word | at most 4,800 cycles | 2,986 cycles (cap 5, threshold 0) | top bench, run `test=workload` |
| cycles per rotation R | at most about 140 at B = 4 | 82 (three rotators) | top bench, run `test=workload` |
| B | 4 to 6, nearest 28,000 cells a tile | 4 | doc/specification.rst, "Choice of B" |
| tile cells | 28,000 estimate, 56,000 in the limits | 55,796 after synthesis (sign-off's size check passes) | tile 0726e1dd sign-off run |
| top's own cells | 11,000 estimate, 22,000 in the limits | 12,270 after synthesis, 18,556 after placement | top top-hier |
| SLVT share | at most 35% | tile 15.2% of 62,512 cells (final database), top 13.7% of 26,024 (final database) | tile 0726e1dd-rebuild, top top-ports after its ECO (`make check-vt`) |
| tile utilization, aspect | 58% after routing, 1:2 | 57.8% (8,110 um2 of cells in 14,029 um2 of core), die 85.968 x 169.560 um (1:1.97) | tile 0726e1dd-rebuild (`make check-tile-outline`) |
| top outline, channels | about 2:1, at most 10 um | 775.98 x 387.99 um (2.00:1), channels up to 9.024 um | top top-ports (`make check-top-outline`) |
| routing layers | tile M1 to M6, top M7, M8/M9 power | tile routed on M2 to M6 with 0 router violations in 38 min on eight threads; sign-off routing, drc and lvs pass; top routed on M2 to M7 in 48 min on eight threads with one short left (two markers); sign-off drc passes, routing and lvs fail on that short | tile 0726e1dd-rebuild sign-off run, top top-ports sign-off run |
| static IR drop | tile 0.5%, top 2.5% | tile passes sign-off's ir check: 0.33% on VDD, 0.40% on VSS; top fails it: VSS 4.33% (30.3 mV) at a stage-A buffer between `u_tile6` and `u_tile7`, VDD passes at 1.28% (run top-guarded read 1.15% and 1.09%) | tile 0726e1dd-rebuild sign-off run, top top-ports sign-off run |
| power | (for IR) | tile 16.2 mW in the workload (16.231 mW); top 190.9 mW in sign-off (190.86 mW; eight tiles at their own figure, SRAMs from Liberty) | tile 0726e1dd-rebuild sign-off run, top top-ports sign-off run |
| coverage | 90% of lines and branches | tile 98.0% and 97.8%, top 98.6% and 98.2% | `signoff run --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile (0726e1dd-rebuild): SIGNOFF PASS, 26 checks pass; top (top-ports): SIGNOFF FAIL, 23 checks pass, routing, lvs and ir fail, slack, electrical and clocks open (`signoff/pending`); lock, design, bench, mutants and coverage pass at both levels in `make ci` | tile 0726e1dd-rebuild whole sign-off run, top top-ports sign-off run, `make ci` |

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

* the routed top of run top-ports fails sign-off (`runs/top_signoff.rst`):
  one M6 short at `u_tile7`'s east edge (routing, lvs), which the flow's M6
  obstruction over the tiles is meant to prevent (committed, not yet run to
  a routed layout); VSS drop 4.33% at a stage-A buffer between `u_tile6`
  and `u_tile7` (ir, cause not read); hold at FF -46.8 ps into `u_tile7`,
  whose clock pin is about 100 ps later than the other tiles' (338.0 to
  440.6 ps at FF), a pair that the global-route hold margin leaves out since
  it passes no clock gate; 23 slew misses on stage-A nets; port skew 1.2 ps
  over its limit on 25 stage-B registers. The ECO made flavour swaps only
  (`TOP_ECO_REPAIR=0`); its repair step with a fresh route of every signal
  net has not yet completed on any run (top-eco-repair stopped on DRT-1231,
  top-eco-route was cut off), and the swaps cannot add hold delay;
* trial run top-ctsviews (scratch) showed the same tile-pin hold class
  (-25.2 ps at `u_tile7`) and two M6 shorts at tile edges, and kept
  `word_data` at +48.6 ps of hold once the port-only pairs got their margin;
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
* the scan shift simulation passes on the final netlists of tile run
  0726e1dd-rebuild (four chains of 1,443, 1,443, 1,443 and 1,440 flops) and
  of top run top-ports (17 chains: 0 to 14 of 3,092 or 3,095 flops, 15 of
  3,077, 16 of 184); `make check-chest` passes on run top-ports' netlist
  (512 of 512 bits through exactly two registers) and `make
  check-top-clocks` passes on it; flat timing across the levels (`make
  flat-timing`, run top-ports with the tile of run 0726e1dd-rebuild) fails:
  setup at SS -10.3 ps flat (TNS -846.2 ps, `chest_in[364]` into stage A)
  against +2.8 ps with the tile's timing view, hold at FF -48.0 ps flat
  (TNS -563.1 ps, into `u_tile7`'s `disp_valid_q`) against -46.8 ps, and
  in shift at FF -48.0 ps; hold at SS passes flat (+8.7 ps func, +7.9 ps
  shift; `runs/top_signoff.rst`).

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
- Top, run top-ports (on the views of tile run 0726e1dd-rebuild; flow at commit 1e8f0c8): synthesis to GDS in 1 h 45 min, ECO of 58 flavour swaps. Whole sign-off (`signoff run signoff/nce_top.toml -j 14 --record`, 56 minutes): SIGNOFF FAIL, 23 passed; failed routing, lvs (one M6 short at `u_tile7`) and ir (VSS 4.33%); open slack (hold -46.8 ps at FF), electrical and clocks. The rows for lvs, routing and ir were added to `signoff/pending` after this run, so its verdict stands as FAIL. The flow has changed since (M6 over the tiles obstructed, commit 67392f6), so `make top-gds` no longer makes this layout.
