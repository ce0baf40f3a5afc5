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

![Routed top, run top-ports](runs/top_route_ports.png)

The routed top of run top-ports, metal layers M1 to M9 from its GDS. The
tiles stand in two rows of four around a west-to-east spine, which holds the
dispatcher, the collector's link and the bus repeaters. The input SRAMs are
in the west column and the output SRAMs in the east column.

## Results

The tile is signed off. The top is not: its last whole sign-off run ended
SIGNOFF FAIL. Every figure below is as recorded at commit fafb4e3. The tile
figures come from run 0726e1dd-rebuild, which the tile flow of that commit
makes. The top figures come from run top-ports, made on the views of tile
run 0726e1dd-rebuild with the top flow at commit 1e8f0c8. The top flow has
changed since, so `make top-gds` no longer makes that layout. Each row names
the run that gave its figure, and `runs/runs.rst` lists every run.

| target | specification | level | measured | run |
|---|---|---|---|---|
| setup at SS | 904 ps, met | tile | +2.34 ps after an ECO of 7 flavour swaps | 0726e1dd-rebuild, sign-off |
| hold at SS, TT, FF | met | tile | +15.7, +12.2 and +8.24 ps | 0726e1dd-rebuild, sign-off |
| cells | 28,000 estimate, 56,000 in the limits | tile | 55,796 after synthesis (sign-off's size check passes) | 0726e1dd, sign-off |
| SLVT share | at most 35% | tile | 15.2% of 62,512 cells | 0726e1dd-rebuild, `make check-vt` |
| utilization, aspect | 58% after routing, 1:2 | tile | 57.8% (8,110 um2 of cells in 14,029 um2 of core), die 85.968 x 169.560 um (1:1.97) | 0726e1dd-rebuild, `make check-tile-outline` |
| routing layers | M1 to M6 | tile | M2 to M6, 0 router violations (38 min on eight threads), sign-off's routing, drc and lvs pass | 0726e1dd-rebuild, sign-off |
| static IR drop | 0.5% | tile | 0.33% on VDD, 0.40% on VSS | 0726e1dd-rebuild, sign-off |
| power | for IR | tile | 16.231 mW in the workload | 0726e1dd-rebuild, sign-off |
| scan shift | every chain | tile | four chains (1,443, 1,443, 1,443 and 1,440 flops) pass | 0726e1dd-rebuild, `make scan-tile` |
| coverage | 90% of lines and branches | tile | 98.0% and 97.8% | `signoff run --only coverage` |
| sign-off | SIGNOFF PASS | tile | SIGNOFF PASS, 26 checks passed | 0726e1dd-rebuild, whole sign-off |
| setup at SS | 904 ps, met | top | +2.83 ps after an ECO of 22 setup swaps (-37.0 ps before it) | top-ports, sign-off |
| hold at SS, TT, FF | met | top | +16.0 ps at SS, -13.9 ps at TT, -46.8 ps at FF on 6 endpoints (`u_tile7`'s `disp_valid` first) | top-ports, sign-off |
| top's own cells | 11,000 estimate, 22,000 in the limits | top | 12,270 after synthesis, 18,556 after placement | top-hier |
| SLVT share | at most 35% | top | 13.7% of 26,024 cells | top-ports after its ECO, `make check-vt` |
| outline, channels | about 2:1, at most 10 um | top | 775.98 x 387.99 um (2.00:1), channels up to 9.024 um | top-ports, `make check-top-outline` |
| routing layers | to M7, M8 and M9 for power | top | M2 to M7 in 48 min on eight threads with one M6 short left (two markers), sign-off's drc passes, routing and lvs fail | top-ports, sign-off |
| static IR drop | 2.5% | top | VSS 4.33% (30.3 mV) fails, VDD 1.28% passes | top-ports, sign-off |
| power | for IR | top | 190.86 mW (tiles at their own figure, SRAMs from Liberty) | top-ports, sign-off |
| channel-estimate bus | exactly two cycles | top | 512 of 512 bits through two registers | top-ports, `make check-chest` |
| scan shift | every chain | top | 17 chains pass (0 to 14 of 3,092 or 3,095 flops, 15 of 3,077, 16 of 184) | top-ports, `make scan-top` |
| coverage | 90% of lines and branches | top | 98.6% and 98.2% | `signoff run --only coverage` |
| sign-off | SIGNOFF PASS | top | SIGNOFF FAIL, 23 checks passed; routing, lvs and ir fail, slack, electrical and clocks open | top-ports, whole sign-off |
| rate | one RB per 1,000 cycles | top RTL | one RB per 768 cycles, set by the input stream | top testbench, `+test=workload` |
| latency, last beat to last word | at most 4,800 cycles | top RTL | 2,986 cycles (cap 5, threshold 0) | top testbench, `+test=workload` |
| cycles per rotation R | at most about 140 at B = 4 | top RTL | 82 (three rotators) | top testbench, `+test=workload` |
| B | 4 to 6, nearest 28,000 cells a tile | both | 4 | *Specification*, "Choice of B" |

## Status

The RTL of both levels is complete at B = 4 and matches the reference model
bit for bit on every case of both testbenches. It is frozen at commit
0566c24, the last change to `rtl/`, and a change now needs a reason from a
report, a review or a failing test. Each miss of sign-off stands in
`signoff/pending` with its figure, and `runs/history.rst` tells each one at
length. In short:

* The routed top of run top-ports fails routing and lvs on one M6 short at
  `u_tile7`'s east edge. The flow now obstructs M6 over the tiles before
  global route (commit 67392f6).
* It fails ir with 4.33% on VSS at stage-A buffers between `u_tile6` and
  `u_tile7`. The M7 straps now stand at an eighth of the tile pitch, so that
  every channel holds a VSS strap (commit 5868083).
* Hold misses by 46.8 ps at FF into `u_tile7`, whose clock pin came about
  100 ps after the other tiles'. The tile clock pins now get a tree of the
  top's own (commit 085c4e4).
* Slew misses on 23 stage-A pins stay open. The bus now gets fixed
  repeaters before global placement (commit 6b65e8c).
* Port skew is 1.2 ps over its limit on 25 stage-B registers.
* Flat timing across the levels fails on run top-ports (setup -10.3 ps at SS,
  hold -48.0 ps at FF), and `make check-top-clocks`, which has held the top
  to its own clock targets since commit 6ca18b2, fails on it as well.
* The ECO's repair step, with a fresh route of every signal net, has not
  completed on any run, and flavour swaps alone cannot add hold delay.
* On the signed-off tile `make check-tile-clocks` fails, because 13 net
  names hold the RTL's path and the check's SPEF reader leaves their drivers
  without parasitics. Synthesis takes the path out since commit f7452db,
  but no tile layout has been made with it.
* The tile is about twice the 28,000-cell estimate, so the die is
  776 x 388 um against the planned 570 x 285 um.

None of the changes named above has reached a routed layout yet.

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
with a line `N passed, M failed`.

| target | result |
|---|---|
| `make ci` | the landing checks above |
| `make model`, `make bench`, `make mutants`, `make xprop` | the function checks one at a time |
| `make tile-place`, `make top-place` | a level's flow through placement |
| `make tile-gds`, `make top-gds` | a level's flow through routing, the timing ECO, extraction and GDS (`TOP_ECO_REPAIR=0` keeps the top's ECO to flavour swaps) |
| `make tile-abstract` | the tile's LEF and timing views, which the top reads |
| `make early` | sign-off's constraint checks on the placed tile and the top's netlist |
| `make checks` | the project's checks of the final layouts (use `make -k`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both levels under `build/handoff/` |
| `make signoff` | both levels from committed files to GDS, the hand-off, `signoff run` at both levels and the project's checks (hours, outside CI) |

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
