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

The tile is signed off: its whole `signoff run` on the layout of run
0f2e8094 (routed, with a timing ECO of five SLVT swaps checked for hold on
the extracted parasitics) ends SIGNOFF PASS, 26 checks passed, setup
+2.5 ps and hold +2.7 ps (`runs/tile_route.rst`). `runs/signoff.csv` is
written by that run. The top is not signed off. With the bus pins spread,
its SRAMs clocked at their pins, a balanced tree and a resistance-aware
global route, it meets setup (+0.3 ps) and hold (+5.0 ps) at global route
with no overflow (run top-resist-incr); that database has not been routed
yet. The run before (top-resist) was routed with 0 router violations,
streamed to GDS and put through a first whole `signoff run`, which had not
ended when these results were written: 18 checks passed (lvs among them),
slack, electrical, gatesim, equiv, rtl and crossings failed, and drc,
routing, ir and levels were still running (`runs/top_signoff.rst`). Figures name the run
that made them (`runs/runs.rst`); tile run 0f2e8094 and top runs
top-resist-incr and top-resist are the current ones.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS | 904 ps, met | tile met after a hold-checked ECO of five flavour swaps (flow +2.5 ps extracted; sign-off slack passes); top +0.3 ps after repair at global route, global-route parasitics, final tile views (routed run top-resist: -10.3 ps in sign-off) | tile 0f2e8094 sign-off run after the ECO, top top-resist-incr |
| hold at SS, TT, FF | met | tile met (flow +9.2 ps at SS and FF; sign-off slack passes); top +5.0 ps at SS and FF after repair at global route, global-route parasitics (routed run top-resist: -14.1 ps at FF in sign-off) | tile 0f2e8094 sign-off run after the ECO, top top-resist-incr |
| rate | one RB per 1,000 cycles | one RB per 768 cycles (set by the input stream) | top bench, run `test=workload` |
| latency, last beat to last word | at most 4,800 cycles | 2,986 cycles (cap 5, threshold 0) | top bench, run `test=workload` |
| cycles per rotation R | at most about 140 at B = 4 | 82 (three rotators) | top bench, run `test=workload` |
| B | 4 to 6, nearest 28,000 cells a tile | 4 | doc/specification.rst, "Choice of B" |
| tile cells | 28,000 estimate, 56,000 in the limits | 56,039 after synthesis (sign-off's size check passes) | tile 0f2e8094 sign-off run |
| top's own cells | 11,000 estimate, 22,000 in the limits | 12,270 after synthesis, 18,556 after placement | top top-hier |
| SLVT share | at most 35% | tile 14.8% of 62,781 cells (final database), top 9.4% of 18,573 at placement | tile 0f2e8094 after the ECO, top top-hier (`flow/scripts/vt_share.py`) |
| tile utilization, aspect | 58% after routing, 1:2 | 58.0% (8,136 um2 of cells in 14,029 um2 of core), die 85.968 x 169.560 um (1:1.97) | tile 0f2e8094 after the ECO (`make check-tile-outline`) |
| top outline, channels | about 2:1, at most 10 um | 776.0 x 388.0 um (2.00:1), 8.98 to 9.02 um | top top-hier |
| routing layers | tile M1 to M6, top M7, M8/M9 power | tile routed on M2 to M6, 0 router violations; sign-off routing, drc and lvs pass; top global route on M2 to M7 without overflow; top-resist routed with 0 router violations in 2 h on eight threads | tile 0f2e8094 sign-off run after the ECO, top top-resist-incr and top-resist |
| static IR drop | tile 0.5%, top 2.5% | tile passes sign-off's ir check; top not run | tile 0f2e8094 sign-off run after the ECO |
| power | (for IR) | tile 16.3 mW in the workload | tile 0f2e8094 sign-off run after the ECO |
| coverage | 90% of lines and branches | tile 98.0% and 97.8%, top 98.6% and 98.2% | `signoff run --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, 26 checks (setup +2.5 ps, hold +2.7 ps); top (top-resist): first whole run not ended, 18 checks passed (lvs among them), slack, electrical, gatesim, equiv, rtl and crossings failed (`signoff/pending`); lock, design, bench, mutants and coverage pass at both levels in `make ci` | tile 0f2e8094 sign-off run after the pending edit, `make ci` |

The whitening matrix is scaled to the sample covariance (the accumulated
matrix divided by the 24 REs), and every discarded RB leaves a placeholder
record in its place; both are in doc/interface.rst and doc/arithmetic.rst.

## Status

The RTL of both levels is complete at B = 4 and matches the reference model
bit for bit on every case of both benches. The RTL is frozen at commit
1bd2110 (the last change to `rtl/`): from here on an RTL change needs a
reason from a report, a review or a failing test. Open, in
`signoff/pending`, `runs/` and the flow pages:

* the top's current flow meets timing at global route but is not routed;
  the routed top of the run before misses setup by 10.3 ps and hold by
  14.1 ps and breaks the slew limit on bus nets into stage B; its whole
  sign-off run had not ended (lvs passed; drc, routing, ir and levels were
  still running), and it also fails gatesim (the tile's RTL assertions inside the
  top's netlists), equiv and rtl (the tiles' scan inputs that the top's
  chains drive) and crossings (none listed yet) (`runs/top_signoff.rst`);
  the SRAMs' clock pins arrive about 115 ps before the registers at SS;
* the tile is about twice the 28,000-cell estimate, so the die is 776 x 388 um
  against the planned 570 x 285 um;
* the scan shift simulation passes on the tile's final netlist (four chains
  of 1,443, 1,443, 1,443 and 1,440 flops) and on the routed top's (17
  chains); flat timing across the levels has not been run.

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
| `make top-gds` | top flow through routing, extraction and GDS |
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
