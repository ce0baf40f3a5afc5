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

The placed top (run top-seeded in `runs/`): eight tiles in two rows of four
around a west-to-east spine, the input SRAMs in the west column and the output
SRAMs in the east column.

## Targets and results

The design is not signed off. No whole `signoff run` has been made yet; the
flow stops at placement at both levels. Figures name the run or bench run that
made them (`runs/runs.rst`).

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS | 904 ps, met | tile WNS -41.2 ps, top WNS +11.4 ps, at placement with ideal clocks | runs cmul-after, top-seeded |
| hold at SS, TT, FF | met | not run | |
| rate | one RB per 1,000 cycles | one RB per 768 cycles (set by the input stream) | top bench, run `test=workload`, `make ci` at commit 1fdbb4c |
| latency, last beat to last word | at most 4,800 cycles | 2,980 cycles (cap 5, threshold 0) | top bench, run `test=workload`, `make ci` at commit 1fdbb4c |
| cycles per rotation R | at most about 140 at B = 4 | 82 (three rotators) | top bench, run `test=workload`, `make ci` at commit 1fdbb4c |
| B | 4 to 6, nearest 28,000 cells a tile | 4 | doc/specification.rst, "Choice of B" |
| tile cells | 28,000 estimate | 55,571 at B = 4 with three rotators (ORFS synthesis) | run lane3 |
| top's own cells | 11,000 estimate | 12,157 after synthesis, 17,533 after placement with about 3,500 bus repeaters | run top-seeded |
| SLVT share | at most 35% | tile 14.3% | run fe073728 |
| tile utilization, aspect | 58% after routing, 1:2 | 51.2% at placement, 88.992 x 178.200 um | run fe073728 |
| top outline, channels | about 2:1, at most 10 um | 819.2 x 409.6 um (2.00:1), 8.98 to 9.02 um | run top-seeded |
| routing layers | tile M1 to M6, top M7, M8/M9 power | set in the flow; routing not run | |
| static IR drop | tile 0.5%, top 2.5% | not run | |
| sign-off | SIGNOFF PASS at both levels | not run whole; lock, design, bench and mutants pass at both levels, and `--early` passes on the placed tile and the top's netlist | `make ci` |


## Status

The RTL of both levels is complete at B = 4 and matches the reference model
bit for bit on every case of both benches. Both levels are placed at full
size. Open, in `signoff/pending` and `runs/`:

* the tile is about twice the 28,000-cell estimate, so the die is 819 x 410 um
  against the planned 570 x 285 um;
* the tile has not been placed again with the three-rotator lane, and the
  top was placed with the abstract of a tile with the one-rotator lane;
* clock trees, routing, GDS, hold, IR drop, DRC, LVS and a whole sign-off run
  are not done yet, and coverage is not measured.

The RTL is not frozen.

## Tools

The project needs these installed tools, and uses each where it lies:

| tool | use |
|---|---|
| `signoff` | the project's sign-off: every check it makes is the project's verdict |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform | synthesis (Yosys) of both levels |
| OpenROAD | floorplan, power grid, scan, placement |
| Verilator 5 | testbenches, through `signoff` |
| Icarus Verilog | four-state check after reset |
| Python 3 (standard library) | reference model and vector generators |

## Use

The test command is `make ci` (`.ci/run` calls it). It runs, side by side,
the model's self-checks, the four-state check, `signoff run --only
lock,design,bench,mutants` at both levels, the tile's flow through global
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
