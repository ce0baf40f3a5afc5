Tile physical design
====================

The tile (``nce_tile``) is hardened once and placed eight times at the top:
four tiles in R0 in the south row and four mirrored (MX) in the north row, each
with its pins on the edge that faces the central spine. It is synthesized in
ORFS, and floorplan, power grid, scan and placement run in the project's own OpenROAD
scripts under ``flow/nce_tile/``. Every figure below names the run that made
it, by the first eight hex digits of the synthesis stamp
(``build/nce_tile/stamps/synth.stamp``, a digest of the RTL and the ORFS
settings).

Running the flow
----------------

The project's Makefile includes ``flow/nce_tile/tile.mk``. A target reruns
only when the content of its inputs changed, because the checkout is laid anew
each session while ``build/`` is kept. ``flow/scripts/if_changed.sh`` hashes
the inputs and the stage's command with the checkout's own path taken out,
so a checkout at another path finds its stages current. Outputs made by the
same commands from a copy of the checkout elsewhere (a run that must not see
edits to the checkout while it works) can be adopted with
``IF_CHANGED_REGISTER=1 make tile-abstract``, which writes the stamps of
outputs that exist and runs nothing; it is used by hand, after the copy's
inputs have been compared with the checkout's.

==================  ===============================  ==================================================
target              script                           result in ``build/nce_tile/``
==================  ===============================  ==================================================
``tile-synth``      ORFS, ``config.mk``              ``synth.v``
``tile-floorplan``  ``floorplan.tcl``                ``2_floorplan.odb``
``tile-pdn``        ``pdn.tcl``                      ``3_pdn.odb``
``tile-scan``       ``scan.tcl``                     ``3_scan.odb``
``tile-gpl``        ``place.tcl``                    ``4_gpl.odb``, ``scan_chains.txt``
``tile-place``      ``repair.tcl``                   ``4_place.odb``, ``4_place.v``
``tile-tree``       ``cts.tcl``                      ``5_1_tree.odb``
``tile-cts``        ``cts_repair.tcl``               ``5_cts.odb``
``tile-grt``        ``grt.tcl``                      ``5_grt.odb``
``tile-route``      ``route.tcl``                    ``5_route.odb``
``tile-eco``        ``eco.tcl``, ``eco_apply.tcl``   ``5_eco.odb``
``tile-fix``        ``drc_fix.tcl``                  ``5_fix.odb``
``tile-final``      ``final.tcl``                    ``final.{odb,def,v,spef}``
``tile-gds``        ``stream_gds.sh``                ``final.gds``
``tile-abstract``   ``abstract.tcl``, ``model.tcl``  ``nce_tile.lef``, ``nce_tile_{slow,typ,fast}.lib``
``tile-report``     ``report.tcl``                   ``reports/4_place_{func,shift}_*``
``tile-check``      ``check.tcl``, ``vt_share.py``   exit status, on ``4_place.odb``
``tile-check-gpl``  ``check.tcl``, ``vt_share.py``   exit status, on ``4_gpl.odb``
==================  ===============================  ==================================================

Every stage stops with an error on an unconstrained endpoint (``check_setup``),
on an SDC name that matches nothing (any warning while the SDC is read), on a
macro that is not fixed on the site grid inside the core, and on a supply pin
or grid that is not connected (a count of open supply pins and
``check_power_grid``). The scan stage leaves out the endpoint check, because
every SI pin is open until stitching. Cells touch the rails only once they are
legalized, so the stages before that check the grid alone. The placed stage
also runs ``check_placement``.

Core size
---------

The core is sized from the synthesized area with every plain flop already
counted as its scan twin (``DFFHQNx1`` is 0.292 um2, ``SDFHx1`` 0.365 um2). We
allow 11% of growth from the scan netlist to routing (timing repair, port
buffers, the clock tree and hold buffers) and aim at 58% utilization after
routing::

    core area = scan area x 1.11 / 0.58

The allowance was 16% until a run of the three-rotator tile grew only 9% to
its clock tree and ended at 54%. With 11%, run 0f2e8094 (7,350.7 um2 with
scan) got a core of 83.808 x 167.400 um and 58% after routing.

The width is rounded to 0.432 um (sites and the M3 to M5 tracks) and the height
to pairs of rows, at a height of twice the width. Once the top's floorplan
fixes the tile, ``TILE_CORE_SIZE="W H"`` (in um) overrides the computed size.

For the earlier tile of run fe073728 (B = 5, one rotator, 16% growth) the
numbers were:

=======================================  ==================
synthesized cells                        57,595
flops (all become SDFH)                  7,651
synthesized area                         7,390.6 um2
area with scan flops                     7,948.4 um2
core area wanted (x 1.16 / 0.58)         15,897 um2
core, rounded (width x height)           88.992 x 178.200 um (15,858 um2)
die, with a margin of 1.08 um            91.152 x 180.360 um
=======================================  ==================

This is about twice the size planned for the tile (28,000 cells and
59 x 118 um). The largest modules are the CORDIC pipeline (``nce_cordic``,
15,972 cells), the complex multiplier (``nce_cmul``, 9,035), the register file
(7,134) and the accumulators (5,580).

Port budgets
------------

Every data and handshake port has a flop right at the pin, so a spine link runs
from a register in the top to the tile's boundary flop, or back. Its delay at
SS, taken from the Liberty tables with the OCV derate, is mostly the top's:

========================================================  ========
part of the link                                          ps
========================================================  ========
top register, clock to output into 14 fF                  108
four BUFx4 repeaters over 300 um of M4 (75 um apart)      230
wire RC of the four segments                              40
OR tree of the result bus, three OR2 levels               95
top flop setup                                            7
**top's share**                                           **480**
tile's share, between pin and boundary flop               100
========================================================  ========

Against 877 ps (904 ps less the 27 ps of setup uncertainty) the top gets
600 ps and keep 277 ps in the tile, so that both sides keep a similar margin.
An even half-period split would have left the top only about 20 ps on the
result bus. Reset and scan enable reach thousands of flops in the tile, so
there the tile keeps the larger share. Minimum delays are 0 ps, which assumes
no delay at all outside the tile and so covers hold at any top.

==================================================================  =========  ========  ========
ports                                                               direction  max (ps)  min (ps)
==================================================================  =========  ========  ========
disp_valid, disp_data, disp_last, res_grant                         input      600       0
disp_credit, res_req, res_valid, res_data, res_last, st_idle        output     600       0
rst_n, scan_en, test_mode                                           input      300       0
scan_in                                                             input      600       0
scan_out                                                            output     600       0
==================================================================  =========  ========  ========

The delays count from the mean clock arrival at the tile's registers
(``at_mean_arrival clk``), so the top balances its tree to that mean and the
tile's own skew stays inside the tile. Inputs are driven by a BUFx4_ASAP7_75t_L
and outputs see 4 fF. The timing views for the top are written without the
drivers, because ``write_timing_model`` would count the clock driver into
every arc.

Constraints
-----------

``constraints/nce_tile.sdc`` holds the clock (904 ps, 27 ps setup and 10 ps
hold uncertainty), the 5% derates on cells and nets, drivers, loads and the
budgets. The mode files set ``tile_mode`` and source it:

======================  ======  ========  ==========================
file                    period  scan_en   use
======================  ======  ========  ==========================
nce_tile.sdc            904     free      the flow
nce_tile_func.sdc       904     0         sign-off, function
nce_tile_shift.sdc      10000   1         sign-off, scan shift
======================  ======  ========  ==========================

The flow leaves scan_en and test_mode free, so shift paths are timed at the
function period and get their hold repair. Sign-off holds both by case
analysis (test_mode drives nothing in the RTL today). There are no timing
exceptions.

Floorplan
---------

The die is the core plus a margin of 1.08 um on every side. The row count is
even, so both core edges carry VSS and a mirrored copy abuts in the same way.
Signals and supplies use M1 to M6 only, and the clock tree M4 to M6.

All signal pins are on the north edge, on M5, at least two tracks apart and
2 um clear of the corners, so that the pins of abutting tiles stay apart. clk is
fixed in the middle of that edge and the other pins follow the placement.
Tap cells (TAPCELL_ASAP7_75t_L) stand every 25 um and at the row ends.

In run fe073728 the placer, without any region or guide, put the multiplier
(``u_cmul``), the input FIFO and part of the accumulators next to the pins,
the register file in the middle and the CORDIC (``u_sweep/u_lane/u_cordic``)
at the south end, next to the rest of the rotation lane. That follows the data
flow, so no guides are set. A map of the placement, one colour for each
top-level instance, is drawn by
``flow/scripts/placement_map.py build/nce_tile/4_place.odb map.png``.

Power grid
----------

==========  ==========  =======  ========  ==================================
layer       direction   width    pitch     use
==========  ==========  =======  ========  ==================================
M1, M2      across      0.018    0.54      rails under every row
M5          upright     0.12     5.4       straps, VDD and VSS 0.192 apart
M6          across      0.288    5.4       straps and the supply pins
==========  ==========  =======  ========  ==================================

The M6 straps are the tile's VDD and VSS pins. The top reaches them with vias
from its own M7 straps wherever these cross the tile, so the tile needs no
ring.

Scan
----

Every ``DFFHQNx<n>`` is swapped for ``SDFHx<n>`` of the same Vt after the power
grid (``scan_swap`` in ``flow/scripts/scan.tcl``), with SE on scan_en. The
clock gates already take scan_en on SE in the RTL, so every gated flop is
clocked during shift. Yosys maps to ``DFFHQx4``, which has no scan twin, so it
is excluded in synthesis. No flop of the tile has an asynchronous reset.

After global placement ``scan_stitch`` cuts the flops into four stripes of
equal count across the north edge. Each chain runs as a U in its stripe, away
from the pins on one half and back on the other, so that both of its ends lie
next to scan_in[i] and scan_out[i], and the pins are placed after stitching.
``SDFH`` has only QN, so every cell inverts and a chain of n cells inverts
n times. A chain never ends on the first stage of a synchronizer (the tile has
none) and never mixes clocks.

The chain list ``build/nce_tile/scan_chains.txt`` is meant for a shift
simulation. A line ``chain 0 scan_in[0] scan_out[0] 1913 1913`` gives the
ports, the cell count and the inversions, and each following line gives the
chain, the position from scan_in, the instance (as in the netlist, without
escapes), its input and output pins and its inversions. The same procedures
serve the top, which passes a chain through a tile's scan pins with
``-segments`` and keeps the pclk flops on a chain of their own with
``-domains {pclk 3}``.

Clock tree
----------

The clk pin sits in the middle of the north edge. ``cts.tcl`` builds the
tree under a BUFx24 root with BUFx12f and BUFx16f buffers (LVT), and routes
its wires on M5 and M6, which have about a third of the resistance of M2 to
M4. Placement already estimates clock wires on M5 for that reason. The 37
clock gates are sinks of the upper tree and get trees of their own below them.
The builder runs with the slow corner alone, because with the fast libraries
loaded as well it finds no layout for its dummy loads (CTS-0118).

``cts_repair.tcl`` then reads the SDC again with ``clock_tree_built`` set, so
that the port delays count from the mean clock arrival at the registers, and
repairs setup and then hold at SS and FF together. The hold margin is 15 ps,
because hold inside a block reads a few ps worse in flat timing at the top
than in the block alone.

Routing
-------

``grt.tcl`` routes globally on M2 to M6 (the tree on M5 and M6) with a quarter
of every layer's tracks held back for pin access, and repairs with global-route
parasitics, slew and capacitance with a 10% margin: on run 0726e1dd a divider
net of 78 loads that met the limit there reached 321.7 ps at FF in sign-off
against 320 ps. On run 0726e1dd-keepout (the same synthesis, with this margin
and the pins kept 1 um from clk) the stage ended at -13.6 ps of setup (TNS
-45.8 ps) and +11.8 ps of hold with no slew miss, against -17.5 ps (TNS
-80 ps) and +13.6 ps on run 0726e1dd. For the hold repair there, the
inputs (the spine's, the controls and ``scan_in``) arrive 10 ps earlier than
the SDC's -min 0: the SDC counts the port budgets from the register whose
clock is nearest the mean arrival at every loaded corner, the flow loads SS
and FF together and sign-off times each corner alone, and on run
0726e1dd-keepout the flow's reference was clocked 8.8 ps later at FF than
sign-off's, so ``scan_in[2]`` met hold by 8.4 ps in the flow and missed by
0.35 ps in sign-off. Tried on that run's tree database in a scratch folder,
the stage ended at the same setup (-13.6 ps, TNS -45.8 ps) with 226 hold
buffers and +14.75 ps of hold in the flow's reading with the earlier inputs;
no tile has been routed with it yet. ``route.tcl`` runs the detailed router on eight threads, pinned so
that a run repeats exactly. ``final.tcl`` adds fill and decap cells, writes the
database, DEF and netlist ahead of extraction (which drops the router's
patches), and extracts one SPEF with the kit's rules, which both corners read.
``flow/scripts/stream_gds.sh`` streams the GDS from the DEF with the kit's cell
layouts, with its layer file written beside the DEF so that the vias keep
their LEF. The views for the top come from the final database and its SPEF,
one corner a session, from the SDC without driving cells. CI makes them from
the placed database instead (``TILE_VIEW_STAGE=place``), so that the top's
synthesis does not wait for the router; those views have an ideal clock pin
and serve synthesis and placement only. ``TILE_VIEW_STAGE=cts`` writes them
from the tile after its clock tree, with placement parasitics, for the top's
clock tree before the tile is routed.

``eco.tcl`` (``make tile-eco``) runs between routing and fill. It extracts the
routed wires, then swaps LVT cells on the worst path of each failing endpoint
to SLVT one at a time, keeping a swap only where TNS or WNS improves and hold
at SS and FF stays at or above 8 ps (or where it was, if lower). A swap keeps
the cell's footprint, so the wires stay. The swaps are decided in a session
that extracts the wires and reads the SPEF again after every swap and undo
(a swap drops its nets' parasitics), and made by ``eco_apply.tcl`` on a fresh
read of the routed database, by odb alone: the deciding session's database
has lost the router's patches to extraction, and sign-off's drc, routing and
lvs failed on it. After the setup swaps, the LVT driver of each net with a
pin over 95% of the 320 ps slew limit at SS or FF swaps to SLVT, kept only
where that net's worst slew falls and setup and hold keep their targets (on
run 0726e1dd one swap took the worst from 323.9 to 321.7 ps at FF, which is
not enough; a net whose wire sets its slew needs splitting).
``eco_apply.tcl`` fails when any net with a driver and a load has no
wires. If setup or hold still misses after the swaps, the
deciding stage repairs with every move, legalizes and routes again the nets
whose pins changed or moved, and the flow then stops, since the swaps alone
are not the whole change.

``drc_fix.tcl`` (``make tile-fix``) is meant to mend what the router
leaves after its 12 passes, as listed in ``reports/5_route_drc.rpt``: every
signal net in a violation loses its wires and is routed again on the stored
guides, and where the clock net is one of them it first takes the default
rule instead of its non-default one (its wider wire at the clk pin cannot
keep its spacing to a port pin one track away, where ``place_pins`` can put
one). It fails on a line of the list that it cannot read (seen on a bad
list), on a violation that names no signal net, on any violation the router
leaves, and on a driven net without wires. It is not in the chain to the
GDS: on run 0726e1dd, whose router left one violation (M5 spacing between the
clock net and the ``st_idle`` pin, one track from clk; ``floorplan.tcl`` now
keeps every pin 1 um from clk), the router started again on the routed
database found 280 violations in its first pass and cleared none. A first
version, which moved the port pin 1 um away and gave both nets new guides by
incremental global routing, read 280 after each of its first two passes and
stopped in its third with DRT-1231; the second, as committed, read 280 after
its first pass and was stopped. What the 280 are was not read (the router
writes its list every fifth pass).

Checks
------

``flow/nce_tile/check.tcl`` reads the placed database (or the one that
``TILE_CHECK_DB`` names) and fails on any of: utilization outside 45 to 58%
(the tree and hold buffers still come), a cell centred outside the core, an odd row count, a signal pin off the north edge or within
2 um of a corner, clk more than 0.5 um from the middle of the edge, a supply
pin off M6, a routing layer above M6, a chain count other than four, a chain
that does not run from scan_in[i] to scan_out[i] or differs from the chain
list, and a scan flop off the chains. ``flow/scripts/vt_share.py`` fails when
SLVT cells exceed 35% of the logic cells of a netlist or database.

Results at placement
--------------------

The results of run 0f2e8094 (B = 4, three rotators) through routing and its
first sign-off run are in ``runs/tile_route.rst``. The figures below are from
the earlier run fe073728.

Figures are from run fe073728 at SS in mode func (``nce_tile_func.sdc``), with
the scan flops, clock gates, 5% OCV and 27 ps of setup uncertainty, after
``repair_timing`` and legalization, with ideal clocks. The flow SDC gives the
same slack, and mode shift has none negative.

==================================  ===================
WNS                                 -82.4 ps
TNS                                 -596 ps
failing endpoints                   14
utilization                         51.2%
SLVT cells                          14.3% (8,319 of 58,316)
global route overflow (M2 to M6)    0 (M2 41%, M3 38%)
scan chains                         4 of 1,912 or 1,913 flops
==================================  ===================

Every failing path starts at a control register and runs through an operand
mux into an adder in another module without a register between them. ABC maps
each kept module alone, with its inputs arriving at time 0, so it relaxes such
an adder into a ripple carry chain (20 MAJx2 cells of about 28 ps each) as
long as the module's own deepest path is longer. Everything on these paths is
already SLVT, so repair can't recover them. The fix is a register stage in the
RTL.

====================================================  ========================================  ========
endpoint                                              start and logic                           slack
====================================================  ========================================  ========
u_sweep/u_lane/u_cordic/g_step[0].{x,y}_step[23:26]   u_sweep/u_lane/step[2], 9 levels of       -82 ps
                                                      feed select in nce_lane, then the
                                                      28-bit add or subtract of CORDIC
                                                      iteration 0 on x_in and y_in
u_cmul/a_sum[19:21]                                   u_shrink/state[6], operand select in      -45 ps
                                                      nce_shrink and nce_tile, then the
                                                      22-bit pre-add a_i + a_q
u_sweep/u_lane/u_cordic/angle[20], angle[22]          u_sweep/u_lane/step[2], z_in select,      -16 ps
                                                      then the 24-bit angle add or subtract
====================================================  ========================================  ========

The same RTL was also run with flat synthesis (run b7d9cba3 in
``build/nce_tile_flat``, with ``SYNTH_HIERARCHICAL=0`` on make's command line). It
has 15% fewer cells (49,150) and a WNS of -49 ps, but more than 500 failing
endpoints and a TNS of -23 ns, because ABC then relaxes every path to the
deepest one in the whole tile. Hierarchical synthesis stays.
