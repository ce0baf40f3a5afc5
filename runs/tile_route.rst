Tile through clock tree and routing
===================================

Run 0f2e8094 is the B = 4 tile with the three-rotator lane and the whitening
scale of the sample covariance: 56,003 cells after synthesis and 5,769 flops.
An earlier run of the same lane without the scale (in a scratch folder, core
85.536 x 171.180 um from 16% of growth) showed two things before this one
started.

First, the core was too large for the specification's 58%: the cells grew 9%
from the scan netlist to the tree, and utilization after the tree was 54%.
Global routing had M2 at 44% and M3 at 41%, with no overflow. The growth
allowance is now 11%, which gave a core of 83.808 x 167.400 um and 58% after
the tree.

Second, repair after global routing spent itself on ``scan_en``: with the
flow SDC leaving the scan controls free, the worst of 797 failing endpoints
was an SE pin at -48 ps::

    0* | ... | -48.046 | -2912.4 | -8350.3 | 797 | u_invroot/ring\[138\]$_DFF_P_/SE

In func the controls are held at 0 and in shift the clock is 10 ns, so the
flow SDC now gives paths from the scan controls and chain ports ten cycles,
as the top's already did. Their hold checks stay.

====================================  ================  ===========  ===========
stage (flow SDC, SS, FF for hold)     WNS               TNS          hold
====================================  ================  ===========  ===========
placement, ideal clocks               0.0 ps            0            not run
clock tree and repair                 -14.9 ps          -15 ps       +14.7 ps
global route and repair               -9.9 ps           -30 ps       +9.5 ps
====================================  ================  ===========  ===========

The tree has about 280 ps of insertion at SS. Global routing after repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              361551        133739           36.99%             0 /  0 /  0
    M3              503027        280617           55.79%             0 /  0 /  0
    M4              383008         38237            9.98%             0 /  0 /  0
    M5              371306         88320           23.79%             0 /  0 /  0
    M6              235389          6365            2.70%             0 /  0 /  0

The worst path after global routing runs inside the complex multiplier
(``u_cmul/ai[3]`` to ``u_cmul/k3_high[28]``, -9.9 ps); seven endpoints fail.

Detailed routing converged, slowly. On eight threads the first pass took
24 minutes and left 17,892 violations, most of them end-of-line keep-out and
spacing on M2 and M3. The passes after it left 2,853, 2,229, 72, 9 and 9, and
the first stubborn-tile pass (15 minutes) removed the last nine. The whole
router took 2 h 23 min (16 h 26 min of CPU, 20 GB at its peak)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0    905      0    265      0     64      0      3      0      0
    Metal Spacing      110      0    453      0   1256      0     70      0    117      0     11
    Short                0      1   1335     59    497     11     48     18     88      0      8
    eolKeepOut           0      0   6033      0    852      0    315      0     24      0      0

    Total wire length = 318463 um.   M2 62864, M3 163406, M4 38172, M5 50908, M6 3110

The passes are now capped at 12, and what remains after them is to go to a
repair stage on the routed database. The fill stage first stopped with
DPL-0050 (no filler for the SLVT implant) and now fills each flavour with its
own cells. After fill and extraction, with the flow's SDC at SS and FF: WNS
-9.0 ps, TNS -12.3 ps, hold +9.2 ps, 58% utilization (8,136 um2 of cells in
the core). ``runs/tile_route.png`` shows the metal layers of the final GDS
(``flow/scripts/layout_png.py``): the M6 straps across, and the tree's M5 wires
in the middle of the upper half, under the clk pin.

.. image:: tile_route.png
   :width: 200

A partial sign-off run on the globally routed database (``--only
size,structure,crossings``) passed size and crossings. Structure found two
drivers and a loop on scan_out[0], [1] and [3]: after ``buffer_ports`` the
last flop of each chain drove an internal net still named ``scan_out[N]``,
which the netlist reader took for the port's bit. ``final.tcl`` now renames
such nets, and the tile's unread test_mode is listed with its reason.

Sign-off
--------

The first whole ``signoff run signoff/nce_tile.toml`` on this database passed
25 checks and failed two (SIGNOFF FAIL): slack and record.

::

    FAIL  slack        29 of 30 items passed, 269 s
          fail setup/func/SS: -0.008966 ns (at least 0), u_regfile/rd_addr0_q[0]$_DFF_P_/QN to
          u_sweep/u_lane/c1_feed_x[19]$_DFF_P_/D; 3 of 11574 endpoints miss, by 0.01225 ns in all
    PASS  drc          3 of 3 items passed    (12925 markers in 15 rules that stock blocks break too)
    PASS  lvs, routing, grid, ir, power, equiv, gatesim, mutants, coverage, clocks, sdc, ...
    ERROR record       runs/signoff.csv has no row for nce_tile: run once with --record
    figures: synth_cells=56039 die_area_um2=14577 core_area_um2=14029 cell_area_um2=8072.5
             wire_length_um=3.1846e+05 power_mw=16.273 setup_slack_ns=-0.008966
             hold_slack_ns=0.002704

Before the first run, a partial run on the globally routed database had found
two drivers and a loop on scan_out[0], [1] and [3] (see above); with the
rename in ``final.tcl`` structure passes.

An ECO stage then swapped cells between LVT and SLVT on the routed database,
which keeps footprints and wires. With ``-match_cell_footprint`` repair also
changed drive strengths, and the fill stage stopped on overlaps (DPL-0033).
With the ``vt_swap`` move alone, nine swaps took setup from -9.0 ps to
-0.17 ps on one endpoint (``u_cmul/k2_high[27]``), but the faster cells took
hold at FF from +9.2 ps to -10.6 ps after extraction. The stage was taken out
of the flow, and the database above is the one that stands. The next ECO must
check hold on every swapped cell's paths, or size on the failing paths with
incremental routing.

=======================================  =============  =============
figure (flow SDC, extracted)             routed         flavour ECO
=======================================  =============  =============
setup WNS at SS                          -9.0 ps        -0.15 ps
setup TNS                                -12.3 ps       -0.15 ps
hold at SS and FF                        +9.2 ps        -10.6 ps
=======================================  =============  =============

ECO stage, checked for hold
---------------------------

The build folder was lost between sessions, and the flow was run again from
synthesis with the committed scripts. Every stage repeated run 0f2e8094
exactly (56,039 cells, -14.9 ps after the tree, 17,892 violations after the
router's first pass, 0 after the first stubborn-tile pass, -8.97 ps and
+9.15 ps extracted), in 2 h 44 min of routing on eight threads beside other
runs.

``flow/nce_tile/eco.tcl`` (``make tile-eco``) now runs between routing and
fill. It swaps one LVT cell at a time to SLVT on the worst path of each
failing endpoint, reads the extracted SPEF again after every swap and undo,
and keeps a swap only where TNS or WNS improves and hold at SS and FF stays at
8 ps or more.

Two faults of its first versions were found on this run:

* A swap drops the extracted parasitics of the cell's nets until the SPEF is
  read again. The first version took seven swaps, two of them clock buffers,
  to +3.6 ps of setup and +8.4 ps of hold in its own reading, and extraction
  after fill found -8.5 ps and -16.0 ps.
* An incremental global route opened around the swaps rerouted the swapped
  cells' nets when it closed and dropped their detailed wires: the DEF of the
  second version had 16 nets without wires, three of them clock leaves
  (-1.8 ps and +2.0 ps after extraction). The stage now opens no incremental
  route, and fails when any net with a driver and a load has no wires; that
  check found 22 such nets in the faulty database and none in the routed one.

The stage now leaves the clock tree alone. Five swaps (an OR3x1 and an
XOR2x2 of the lane, and the flops ``u_sweep/u_lane/sum[19]``,
``u_sweep/u_lane/c1_feed_x[19]`` and ``u_cmul/k2_high[27]``) took setup to
+2.5 ps with hold unchanged:

=======================================  =============  =============
figure (flow SDC, extracted after fill)  routed         hold-checked ECO
=======================================  =============  =============
setup WNS at SS                          -9.0 ps        +2.5 ps
setup TNS                                -12.3 ps       0
hold at SS and FF                        +9.2 ps        +9.2 ps
=======================================  =============  =============

Sign-off after the ECO
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nce_tile.toml --record`` on the database of the ECO
passes slack (setup and hold in both modes at every corner), so the pending
row for slack went. Its lvs check fails:

::

    FAIL  lvs          6 of 7 items passed, 565 s
          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at
          56.994 26.577 um, on M2 at 46.734 29.043 um, on M2 at 13.116 57.357 um, on M2 at 56.994
          107.037 um, on M2 at 56.994 123.777 um and 4 more

Each of the five named points lies inside an SDFHx1 flop (four LVT, one
SLVT), none of them one of the five swapped cells, and a scan of every
signal net's wire shapes in ``final.odb`` found none covering them. The rest
of that run then failed drc (12,736 markers aside, 13,039 V1 enclosures by
M2, 958 M3 and 207 M2 corner spacings) and routing (12,386 M2 minimum areas,
3,993 M3 corner spacings and more): the session that extracts and reads the
SPEF also drops the router's patches, as the fill stage had shown before,
and the ECO wrote its database from that session.

The same five swaps were then made by odb alone (``swapMaster``) on a fresh
read of the routed database, followed by the fill stage and the GDS: timing
was the same (+2.5 ps, hold +9.2 ps), and ``signoff run --only lvs`` on that
layout passed. ``eco_apply.tcl`` now makes the swaps that way, and the
database of the deciding session is kept as ``5_eco_session.odb`` for
inspection only. That layout is the tile's current one.

Its whole ``signoff run signoff/nce_tile.toml --record`` passed 25 checks and
ended SIGNOFF FAIL on two items only, both "nothing fails under the pending
row": lvs and record. Both rows were then removed from ``signoff/pending``; no
run has been made since. ``runs/signoff.csv`` is that run's record::

    PASS  slack        30 of 30 items passed
    PASS  lvs, drc (3 of 3), routing (6 of 6), ir, power, clocks, sdc, constrained, exceptions,
          electrical, equiv, gatesim, mutants, coverage, bench, design, structure, size, grid, ...
    FAIL  lvs          fail pending/*: nothing fails under the pending row nce_tile:lvs: remove the row
    FAIL  record       fail pending/*: nothing fails under the pending row nce_tile:record: remove the row
    figures: synth_cells=56039 die_area_um2=14577 core_area_um2=14029 cell_area_um2=8072.5
             wire_length_um=3.1846e+05 power_mw=16.273 period_ns=0.904 setup_slack_ns=0.002531
             hold_slack_ns=0.002704 timed_endpoints=23294

The scan shift simulation (``make scan-tile``) passes on the final netlist:
four chains of 1,443, 1,443, 1,443 and 1,440 flops, each flop seen with the
right value. ``make check-tile-outline`` passes (58.0%, 1:1.97), and
``flow/scripts/vt_share.py`` reads 14.8% SLVT (9,308 of 62,781 cells).

Sign-off after the pending edit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``signoff run signoff/nce_tile.toml -j 6 --record`` was run again
on the same layout, with ``signoff/pending`` down to the row for the tile's
size, and ended SIGNOFF PASS (29 minutes). Its figures equal the earlier
run's, so ``runs/signoff.csv`` is unchanged::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 153 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir, power, clocks, sdc, constrained, exceptions, corners, gatesim, equiv, rtl,
          mutants, coverage, ...
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=56039 die_area_um2=14577 core_area_um2=14029 cell_area_um2=8072.5
             wire_length_um=3.1846e+05 power_mw=16.273 period_ns=0.904 setup_slack_ns=0.002531
             hold_slack_ns=0.002704 timed_endpoints=23294 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS nce_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
          goals, faults, record

The mutant check passes with six survivors, listed in doc/verification.rst.
The drc check ran the deck on 36 of the die's 153 windows, as sign-off draws
them; the other windows were not run.

Sign-off after the assertion guards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's assertions were given a guard that lets them check only after a
reset has been seen (doc/verification.rst, "Benches"), because the top's
gate-level runs, which simulate the tile as its RTL, stopped at one of them
at time 0. Synthesis of the guarded RTL (in a scratch folder) gives a
different netlist from the one the layout of run 0f2e8094 was made from
(ABC's result moves, by up to 314 cells in one rotator), while the RTL of
0f2e8094 synthesizes again to the same netlist but for file names in the
source attributes. The layout was therefore kept, and sign-off judged it
against the guarded RTL: the whole ``signoff run signoff/nce_tile.toml -j 6``
ended SIGNOFF PASS in 35 minutes, with rtl (the final netlist against the
RTL, register by register) passing::

    PASS  rtl          6 of 6 items passed
          note: not a full proof: 155 of 17349 compare points rest on 20000 random cycles
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed  (the same six survivors)
    PASS  record       14 of 14 items passed
    figures: synth_cells=56039 ... setup_slack_ns=0.002531 hold_slack_ns=0.002704
    SIGNOFF PASS nce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, goals, faults

A tile flow run from a clean checkout synthesizes the guarded RTL, so its
netlist and layout differ from run 0f2e8094's; that run has not been made.

Run 0726e1dd: the tile from the RTL with the assertion guards
-------------------------------------------------------------

The build folder of the runs above went with the machine that held it, so
the tile was made again from committed files: the RTL with the assertion
guards, which synthesizes to another netlist than run 0f2e8094's. Synthesis
to the ECO ran in a copy of the checkout (stages pinned to eight cores),
whose stamps named the copy's path (its synthesis stamp read 06502e4e).
``flow/scripts/if_changed.sh`` now leaves the checkout's path out of what it
hashes, and the stages were adopted in the checkout with
``IF_CHANGED_REGISTER=1 make tile-eco`` after the copy's RTL, tile scripts,
constraints and shared scripts had been compared with the checkout's and
found equal; ``make tile-eco`` then found every stage current. Fill,
extraction, GDS and views were made in the checkout (``make
tile-abstract``).

====================================  ================  ===========  ===========
stage (flow SDC, SS, FF for hold)     WNS               TNS          hold
====================================  ================  ===========  ===========
placement, ideal clocks               0.0 ps            0            not run
clock tree and repair                 -33.0 ps          -108 ps      +14.8 ps
global route and repair               -17.5 ps          -80 ps       +13.6 ps
detailed route, extracted             -12.5 ps          -76 ps       +10.8 ps
ECO, 15 flavour swaps                 +2.0 ps           0            +10.8 ps
fill and extraction (final.tcl)       met               0            +10.8 ps
====================================  ================  ===========  ===========

Utilization was 54% after placement and 58% after the tree and at the end
(8,186 um2 of cells). The worst paths after the tree and at global route are
the dispatcher's data inputs (``disp_data[42]`` and others, whose hold
buffers from the repair at 15 ps of margin take their setup) and paths
inside the complex multiplier. Global routing had no overflow (M2 38.2%, M3
56.1%, M4 8.7%, M5 21.5%, M6 2.3%).

Detailed routing on eight threads took 1 h 13 min (peak 19.9 GB, 315,058 um
of wire) and stopped at its cap of 12 passes with one violation left, M5
spacing between the clock net and the ``st_idle`` pin at the north edge::

    violation type: Metal Spacing
        srcs: net:clk net:st_idle
        bbox = (42.9840, 169.3970) - (43.0080, 169.5600) on Layer M5

``place_pins`` had put ``st_idle`` one M5 track from the clk pin, and the
clock net carries the tree's non-default rule (CTS_NDR_0), whose wider
spacing its wire at the pin cannot keep to a pin one track away. The
antenna check found nothing. ``flow/nce_tile/drc_fix.tcl`` was written to
route such nets again on the routed database, and tried twice; both times
the router, started again on the routed database, found 280 violations in
its first pass and cleared none (``doc/tile_flow.rst``), so the stage is
not in the chain and the GDS carries the one violation.

The ECO kept 15 swaps of 15 tried (setup -12.52 to +2.03 ps, hold at SS and
FF unchanged at 10.77 ps): five of the dispatcher's input flops, six hold
buffers on those inputs, and four cells of the divider and the lane.

Sign-off of run 0726e1dd
~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``signoff run signoff/nce_tile.toml -j 7 --record`` on the layout
after the ECO's 15 setup swaps ended SIGNOFF FAIL with electrical the only
failure: ten pins of one net in the divider (``net8232``, 78 loads, driven
by the BUFx10 ``place8236``) over the 0.32 ns slew limit at FF, worst
0.3239 ns, in both modes; SS and TT passed (0.3075 ns). The routing check
passed, with the note that nets with a non-default rule are held to the
LEF's spacing, so the router's one violation on the clock net is not a
sign-off marker.

The ECO then got its slew step (``eco.tcl``, step 1b). On the same routed
database it swapped ``place8236`` to SLVT (worst slew 323.9 to 321.7 ps in
the flow's reading, setup and hold unchanged) and left six pins over the
limit; the tile's timing views came out byte for byte as before. The whole
``signoff run signoff/nce_tile.toml -j 10 --record`` on that layout (started
18:55, about 26 minutes)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 6 pins over; worst u_divider/place8234/A 0.3217 ns (at most 0.32)
            fail slew/shift/FF: 6 pins over; worst u_divider/place8234/A 0.3217 ns (at most 0.32)
    PASS  slack, drc, lvs, routing, rtl, gatesim, equiv, ir, power, mutants, coverage,
          clocks, sdc, constrained, exceptions, corners, parasitics, bench, design, ...
    figures: synth_cells=55796 die_area_um2=14577 core_area_um2=14029 cell_area_um2=8122.6
             wire_length_um=3.1506e+05 power_mw=16.311 period_ns=0.904 setup_slack_ns=0.00203
             hold_slack_ns=0.00351 timed_endpoints=23294 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL nce_tile (not signed off): 25 passed; failed: electrical; ...

The miss was written into ``signoff/pending`` while that run went on, and
the run did not take it. ``signoff run signoff/nce_tile.toml --only
electrical`` afterwards reads it as open (SIGNOFF PARTIAL, electrical
OPEN). The wire sets this slew, so the driver's flavour cannot mend it; the
net needs splitting, by ``repair_design`` with a slew margin at global
route as the top's flow has, which means routing the tile again.

On the same layout ``make check-tile-outline`` passes (58.3%, 8,186 um2 of
cells in 14,029 um2 of core, 1:1.97), ``flow/scripts/vt_share.py`` reads
14.7% SLVT (9,223 of 62,658 cells), and ``make scan-tile`` passes: four
chains of 1,443, 1,443, 1,443 and 1,440 flops, each flop seen with the right
value. ``make check-tile-clocks`` and flat timing were not run on it.

.. figure:: tile_route_guarded.png

   The routed tile of run 0726e1dd, metal layers M1 to M9 from
   ``final.gds`` (``flow/scripts/layout_png.py``).

A whole ``signoff run signoff/nce_tile.toml -j 6 --record`` on the same
layout, made again with the pending row in place (about 40 minutes on
seven cores beside other runs), ends ``SIGNOFF OPEN nce_tile (not signed
off): 25 passed; open: electrical``, with the same figures. The top's
``levels`` check reads this run.

Run 0726e1dd-keepout
--------------------

The same synthesis (the stamp of 0726e1dd) taken again from the floorplan,
in a build folder of its own (``TILE_BUILD``), with the port pins kept 1 um
from clk (the nearest are now 1.10 and 1.01 um away, where ``st_idle`` sat
one track away) and ``repair_design`` at global route keeping a 10% slew and
capacitance margin:

=============================  ===============================================
stage                          result
=============================  ===============================================
placement                      setup met (ideal clocks), 7,529 um2, 54%
tree and repair                setup -11.5 ps (TNS -24.1 ps), hold +14.8 ps,
                               8,071 um2, 58% (0726e1dd: -33.0 ps, TNS -108)
global route and repair        no overflow (M3 55%, M2 38%), setup -13.6 ps
                               (TNS -45.8 ps), hold +11.8 ps, no slew miss
                               (0726e1dd: -17.5 ps, TNS -80)
detailed route                 killed by the kernel's out-of-memory handler
                               in its third pass (with the top's sign-off
                               beside it); made again from global route in
                               the next session: 0 violations, 1 h 22 min on
                               eight threads, peak 20.0 GB, no antenna
                               violation; setup -4.26 ps (TNS -10.4 ps), hold
                               +8.44 ps in the ECO's reading
ECO                            6 flavour swaps (LVT to SLVT), setup +2.45 ps,
                               TNS 0, hold +8.44 ps; no pin over 304 ps of
                               slew, so no slew swap
final                          setup met (WNS and TNS 0), hold +8.44 ps
=============================  ===============================================

The stage databases were registered from the run's own folder (their stamps
named it) after the flow's files were compared with the checkout's: no file
of the tile's flow, constraints or RTL had changed. The views (LEF and the
three timing views) come from its final database.

On the final layout ``make check-tile-outline`` passes (57.8%, 8,110 um2 of
cells in 14,029 um2 of core; die 85.968 x 169.560 um, 1:1.97) and
``flow/scripts/vt_share.py`` reads 15.2% SLVT (9,491 of 62,504 cells), and
``make scan-tile`` passes: four chains of 1,443, 1,443, 1,443 and 1,440
flops, each flop seen with the right value.

.. figure:: tile_route_keepout.png

   The routed tile of run 0726e1dd-keepout, metal layers M1 to M9 from
   ``final.gds`` (``flow/scripts/layout_png.py``).

A whole ``signoff run signoff/nce_tile.toml -j 6 --record`` (26 minutes,
beside the top's placement) ended ``SIGNOFF FAIL nce_tile (not signed off):
24 passed; failed: slack, electrical``. The electrical check passed all its
items (worst slew 0.301 ns at FF, on ``u_whiten/_2995_/A``) and failed only
because the pending row of run 0726e1dd's slew miss no longer had anything
to hold; that row is gone. The slack check missed hold at FF by 0.35 ps on
one of 11,574 endpoints, in both modes: ``scan_in[2]`` through its port
buffer into ``u_cmul/im[22]``'s scan input (SS +5.7 ps, TT +3.3 ps). Setup
is +2.5 ps at SS, +94.1 ps at TT and +139.4 ps at FF; IR drop 0.33% on VDD
and 0.40% on VSS; power 16.23 mW at TT on the bench workload; clock slew
24.2 ps at TT; port skew 13.8 ps at SS. The miss stands in ``signoff/pending``
with its figures: a delay cell at that pin needs a route, and the top's run
on these views would then have to start again from its synthesis. Read in
the flow's own timing session on the final database (both corners, the
final SPEF), the path has +8.44 ps at FF: the flow's port budgets count from
``res_data[18]``'s clock, 146.7 ps (early, FF), and sign-off's FF run from
``u_cmul/k2_low[0]``'s, 137.9 ps. The flow thus reads input paths at FF up
to 8.8 ps better than sign-off on this layout.

A second whole ``signoff run signoff/nce_tile.toml -j 3 --record`` on the
same layout with the rows mended (43 minutes, on three cores beside the top's
global route) ends ``SIGNOFF OPEN nce_tile (not signed off): 25 passed;
open: slack``, with the same figures. The top's ``levels`` check reads this
run.

Run 0726e1dd-rebuild
--------------------

The build folder went with the machine, so the committed tile flow ran
whole from an empty one (``make tile-gds`` and ``make tile-abstract``,
pinned to cores 0 to 7; 1 h 46 min from synthesis to the views). Every
stage repeated run 0726e1dd-inputs: global route setup -13.59 ps (TNS
-45.75 ps) and hold +14.75 ps; detailed route 0 violations (38 min on eight
threads, peak 19.9 GB); before the ECO -4.35 ps; the ECO's 6 setup swaps
and 1 slew swap, the same cells; setup +2.34 ps and hold +11.59 ps after it.

A whole ``signoff run signoff/nce_tile.toml -j 6 --record`` (27 minutes, on
three cores beside the top's runs) ended ``SIGNOFF PASS nce_tile: 26
passed``. Its figures, written to ``runs/signoff.csv``, equal run
0726e1dd-inputs' row for row (the file did not change):

=============================  ===============================================
check                          result
=============================  ===============================================
setup, func                    +2.34 ps at SS (``u_regfile/rd_addr0_q[1]`` to
                               ``u_sweep/u_lane/c1_feed_y[20]``), +93.6 ps at
                               TT, +138.7 ps at FF
hold, func and shift           +15.7 ps at SS, +12.2 ps at TT (``scan_in[1]``
                               into a scan input), +8.24 ps at FF
                               (``scan_in[2]`` into ``u_cmul/im[22]``)
electrical                     0 pins over; worst slew 0.3063 ns at FF
                               (``u_whiten/_2995_/A``) against 0.32 ns
clocks                         clock slew 24.6 ps at TT (60 ps), port skew
                               12.9 ps at SS (45.2 ps)
ir                             0.33% on VDD, 0.40% on VSS (0.5%)
power                          16.231 mW
area                           8,046.8 um2 of cells, 305,240 um of wire
=============================  ===============================================

The project's checks on this layout: ``make scan-tile`` passes (four chains
of 1,443, 1,443, 1,443 and 1,440 flops); ``make check-tile-outline`` passes
(57.8%, die 85.968 x 169.560 um, 1:1.97); ``make check-vt`` gives the tile
15.2% SLVT of 62,512 cells and then fails, since the top had no final
database yet. ``make check-tile-clocks`` fails: insertion and skew pass at
SS (231.3 to 271.6 ps, skew 40.3 ps) and FF (141.7 to 173.1 ps, skew
31.4 ps), but 13 drivers in ``u_sweep/u_lane`` are left without parasitics
in both corners. Their nets carry names that synthesis made from a function
in the lane's RTL, with the source file's path in them
(``pair_info$func$/work/main/rtl/nce_lane.v:170$...``), and the SPEF reader
reads the '/' as a hierarchy divider (STA-1650, 325 warnings at SS). Such a
name also makes the netlist depend on the checkout's path. The remedy is to
rename those nets in the synthesis step, which makes a new tile layout and
then a new top; it is not made yet. Sign-off, which extracts and reads on
its own, passes its parasitics check on this layout.

.. figure:: tile_route_rebuild.png

   The routed tile of run 0726e1dd-rebuild, metal layers M1 to M9 from
   ``final.gds`` (``flow/scripts/layout_png.py``).

Run d842e82e
------------

Run d842e82e is the tile from its own synthesis with the RTL folder taken out
of the netlist's names (commit f7452db): the 13 nets of the lane that were
named after the RTL file's path (``pair_info$func$/work/main/rtl/nce_lane.v:170$...``)
are now ``pair_info$func$nce_lane.v:170$...``, and the source attributes name
the file alone. ``tests/synth_paths.sh`` gives the same netlist from two
checkout paths. Only names changed, so the flow's stages repeated run
0726e1dd-rebuild's figures line by line (global route: WNS -13.59 ps, TNS
-45.75 ps, hold +14.75 ps; the router's violation counts per pass), and the
abstract, the three timing views, the scan chain list and the hand-off's LEF
and Liberty files are byte for byte those of run 0726e1dd-rebuild. The first
attempt at routing was killed by the kernel for memory (16.5 GB at 70% of
the first pass, with other runs beside it) and was started again from the
global route.

Whole sign-off (``signoff run signoff/nce_tile.toml -j 6 --record``):
SIGNOFF PASS, 28 checks passed (rebuilt is new), with setup +2.34 ps at SS,
hold +8.24 ps at FF and 16.231 mW, as on run 0726e1dd-rebuild:

::

  figures: synth_cells=55796 die_area_um2=14577 core_area_um2=14029 cell_area_um2=8046.8 wire_length_um=3.0524e+05 power_mw=16.231 period_ns=0.904 setup_slack_ns=0.00234 hold_slack_ns=0.008239 timed_endpoints=23294 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS nce_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

``make check-tile-clocks`` now passes, with every driver annotated at SS and
FF (insertion 231.3 to 271.6 ps at SS, 141.7 to 173.1 ps at FF). ``make
scan-tile`` and ``make check-tile-outline`` pass as before (57.8%,
85.968 x 169.560 um).
