Top-level physical design
=========================

The top (``nce_top``) holds about 12,000 cells of its own, the eight hardened
tiles and four ``fakeram_256x64`` SRAMs. The tiles stand in two rows of four
around a west-to-east spine, and the top's own logic lives in the spine and in
a column at each end of the array. The top is synthesized in ORFS with the tile
and the SRAM as black boxes, and floorplan, power grid and placement run in the
project's own OpenROAD scripts under ``flow/nce_top/``. Every size below is derived from
the tile's abstract LEF (``build/nce_tile/nce_tile.lef``), so the floorplan
follows the tile when it changes.

Running the flow
----------------

``flow/nce_top/top.mk`` has one target a stage. A stage depends on content
stamps of its inputs (``build/nce_top/stamps/``), and a stamp is rewritten
only when the hash of its file changes, so a checkout laid anew reruns
nothing. Settings given on make's command line are kept in
``build/nce_top/settings.txt`` in the same way. Runs use four pinned cores
(``TOP_CPUS``, default 0-3).

=================  =========================  ==========================================
target             script                     result in ``build/nce_top/``
=================  =========================  ==========================================
``top-synth``      ORFS, ``config.mk``        ``1_synth.odb``, ``synth.v``
``top-floorplan``  ``floorplan.tcl``          ``2_floorplan.odb``
``top-pdn``        ``pdn.tcl``                ``3_pdn.odb``
``top-place``      ``place.tcl``              ``4_place.odb``, ``scan_chains.txt``
``top-tree``       ``cts.tcl``                ``5_1_tree.odb``
``top-cts``        ``cts_repair.tcl``         ``5_cts.odb``
``top-grt``        ``grt.tcl``                ``5_grt.odb``
``top-route``      ``route.tcl``              ``5_route.odb``
``top-eco``        ``eco_extract.tcl``,       ``5_route.spef``, ``5_eco_placed.odb``,
                   ``eco.tcl``,               ``5_eco.odb``,
                   ``eco_route.tcl``          ``reports/5_eco_swaps.txt``
``top-final``      ``final.tcl``              ``final.{odb,def,v,spef}``
``top-gds``        ``stream_gds.sh``          ``final.gds``
``top-check``      ``check_floorplan.tcl``    exit status
``top-grid``       ``check_grid.tcl``         ``logs/check_grid.log``, exit status
``top-image``      ``render.tcl``,            ``4_place.png``
                   ``render.py``
=================  =========================  ==========================================

For example, ``make -f flow/nce_top/top.mk top-place`` from the project's
root. ``TILE_VIEWS`` names the folder with ``nce_tile.lef``,
``nce_tile_slow.lib`` and the tile's ``scan_chains.txt`` (default
``build/nce_tile``), and ``TOP_BUILD`` the output folder. ``flow/nce_top/report_place.tcl`` prints the figures of the
placed top (size, cells, channels, slack, the bus path, congestion).

Synthesis keeps DFFHQx4 out on make's command line, because the platform's
``config.mk`` overwrites ``DONT_USE_CELLS``. The kit's adder map is left out
(``ADDER_MAP_FILE`` empty), because its ripple chains of HAxp5 cells made the
16-bit sequence counters 200 ps too slow.

Floorplan
---------

The die is built around the tile array. With a tile of width w and height h,
channels of c = 9 um between the tiles of a row, a spine of s = 40 um and a
strip of e = 4.32 um (16 rows) above and below the array:

* die height H = 2h + s + 2e, rounded up to whole rows of 0.27 um;
* die width W = 2H, rounded to sites of 0.054 um;
* column width = (W - 4w - 3c) / 2 at each end of the array.

For the planned 59 x 118 um tile this gives 570 x 285 um with columns of
153 um. The current abstract (91.152 x 180.36 um) gives 819.2 x 409.6 um
with columns of 213.8 um, a die of 0.336 mm2. The channel is set to 9 um rather
than the limit of 10 um, because ``place_macro`` moves each tile by up to a
track to put its pins on the top's tracks. The core stands 4 rows and 20
sites inside the die, so that the outer rails keep their vias.

The south row (``u_tile0`` to ``u_tile3``, west to east) is placed in R0 and
the north row (``u_tile4`` to ``u_tile7``) in MX, so that every tile has its
pins on the edge that faces the spine. The spine holds the dispatch and
result registers and the repeaters of the channel-estimate bus. Nothing but
M7 crosses a tile, because the tile blocks M1 to M6, so every west-to-east
signal of the top runs through the spine on M2, M4 and M6.

The SRAMs are found by master and hierarchy, not by name. Each column holds
a pair (the input pair under ``u_in_buffer`` in the west, the output pair
under ``u_out_buffer`` in the east) with their pin edges facing each other
across a gap of 20 um, which leaves room for the address and data logic and
for about five hold buffers on each SRAM input. The pair is centred at 60%
of the column's width from the outer edge and stands 20 um below the spine.
Rows keep 2 um from every macro. Soft blockages keep logic out of the
channels and out of the strips above and below the tile rows, which are
left to the clock tree and to repeaters.

Pins
----

=======  =====================================================  ======  ====================
edge     ports                                                  layers  where
=======  =====================================================  ======  ====================
west     ``chest_in[511:0]``                                    M4, M6  98 um about the spine
west     ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tready``     M4      level with the SRAMs
east     ``chest_out[511:0]``                                   M4, M6  98 um about the spine
east     ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tready``     M4      level with the SRAMs
north    ``pclk``, ``presetn``, ``apb_*``, ``rst_n``            M5      west column
north    ``scan_en``, ``test_mode``, chain 16                   M5      west column
north    chains 2t, 2t+1, 2t+8, 2t+9                            M5      over tile column t
north    ``clk``                                                M7      die's centre
=======  =====================================================  ======  ====================

The bus pins alternate between M4 and M6 at 0.192 um a bit, over 98 um
centred on the spine, or moved north so that they clear the stream pins
(147.5 to 245.6 um with the current tile). The columns lead the bus north
and south to the spine, which alone carries it from edge to edge. Bit i of
``chest_in`` and of ``chest_out`` stand at the same height. No pin is on the
south edge. At 0.064 um a bit (33 um for the bus), stage A, its hold delay
cells and the pins' wires crowded a strip of about 10 x 33 um, and global
routing stopped there with 6,246 overflow (run top-balanced); spread over
98 um, it routed with none (run top-spread).

Channel-estimate bus
--------------------

Stage A (``u_chest_a``) and stage B (``u_chest_b``) are placed by the
floorplan script and kept there: each flop sits in the row of its pin,
2.16 um inside the core, one or two flops (SDFHx1, 1.35 um wide) to a row.
Left to itself, the placer put both stages in the spine, since a flop on a
two-pin line adds the same wire wherever it sits, and the port paths then
failed.

The budgets leave 904 - 495 - 27 = 382 ps from ``chest_in`` to stage A and
904 - 450 - 27 = 427 ps from stage B to ``chest_out``, both a port buffer and
a few microns of wire. Stage A to stage B is one full cycle across the die,
about 770 um between the two columns of flops, through the spine, the only
way across the tile array.

The repeaters between the stages are placed by ``bus_repeaters.tcl`` before
global placement and kept fixed, and their nets are marked don't-touch, so
the repair steps leave them alone. Each bit gets a BUFx4f beside its stage-A
flop (6 um in) and one in each of seven columns spread evenly from there to
stage B, so a hop is about 95 um. In the columns, bit i runs in lane i of
512, in bit order across the spine with 2.2 um kept clear of the tiles' edges,
so no two bits cross, and the three or four bits of one row are spread over
five sub-columns 2.4 um apart, so their pins and vias don't stack. Each
repeater stands at the free site nearest its point.

The hop follows from the slew limit of 320 ps at SS, of which we use at most
90% (288 ps). A hop of length L on M4 (20.3 ohm and 0.189 fF per um in the
platform's RC) has a wire RC of 3.8e-3 L^2 fs, 35 ps at 95 um, and the
BUFx4f's output resistance at SS adds its own term on the wire's 18 fF. With
placement parasitics the flow reads 85 to 125 ps of slew at the repeaters'
inputs and the stage-B flops (95 ps typical), so the routed wires, which may
take M2 in places (46 ohm/um), keep a margin of more than two to one. Stage A
to stage B then takes about 590 ps at SS with ideal clocks. Left to the
placer's repair, the repeaters went wherever the pins' rows led, up to 30 um
into the channels between tiles, where four BUFx12f drew the VSS drop of run
top-ports, and sign-off read 23 slew misses, up to 458.9 ps, on nets of
stage A that detoured between channels through the spine.

Power grid
----------

The grid runs up to M9 over the whole die and is fed from bumps on M9.

=====  ==========  =========  =========  ========================================
layer  direction   width um   pitch um   use
=====  ==========  =========  =========  ========================================
M1     horizontal  0.018      0.54       rails of the rows
M2     horizontal  0.018      0.54       rails of the rows, doubled
M5     vertical    0.12       5.4        straps over the rows
M5     vertical    0.12       2.7        straps over the SRAMs, onto their M4 pins
M6     horizontal  0.288      5.4        straps over the rows
M7     vertical    0.544      11.874     over everything, onto the tiles' M6 pins
M8     horizontal  1.6        8          over everything
M9     vertical    1.6        8          over everything, under the bumps
=====  ==========  =========  =========  ========================================

A pitch is that of one net's straps, and VSS runs between the VDD straps.
The M7 pitch is an eighth of the tile pitch (94.992 um), with the offset
chosen so that one VSS and one VDD strap stand in the middle of every channel
between tiles. The tiles' 1 um halo cuts M5 and M6 back to the channels,
which are about 9 um wide, so a channel's cells reach M7 only through straps
inside it. At the earlier 10.8 um pitch the channel between ``u_tile6`` and
``u_tile7`` held a VDD strap only (its VSS strap at 478.0 um lay on the tile's
edge, 1 nm past the end of the channel's M6 pieces), and that channel's VSS
reached the grid only through M5 from the spine: sign-off read 4.33% on VSS
there on run top-ports, at four BUFx12f repeaters of stage A 24 um above the
spine, against 1.28% on VDD. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 of
0.114 um, because pdngen's default arrays break the kit's V6 and V8 spacing.
M8 and M9 have no resistance in the platform, so an IR analysis in OpenROAD
needs ``set_layer_rc`` for them first (8.4e-3 and 8.9e-3 ohm/um).

The bumps form a checkerboard of 16 um pads at a pitch of 40 um in both
directions, VDD where column and row add up to an even number. Each pad is
centred 2 um east of a VDD strap on M9, so that it covers two straps of
either net whatever pdngen's offsets are. The feed points for sign-off are
the centres of the pad's own straps at the pad's centre line and 6 um either
side of it, wherever the strap reaches: the VSS straps on M9 end at 379.88 um
and the VDD straps at 383.88 um, so the top row of VSS pads keeps two of its
three points on each strap (550 VSS and 570 VDD points). A point past a
strap's end lies on no wire of its net, and sign-off's ir check stops there
(the whole run on top-splice reported it for ``["M9", 19.08, 379.995]``).
``power_sources.tcl`` reads ``3_pdn.odb`` and writes the points to
``build/nce_top/power_sources.toml`` as a ``[power]`` table with
``sources.VDD`` and ``sources.VSS``, ready to be included in the sign-off
configuration; it stops on a pad that reaches no strap of its net. The top's share of the static drop
is 2.5%, and each SRAM counts 5 mW.

Scan chains
-----------

The floorplan swaps every plain flop for its scan twin (``scan_swap`` of
``flow/scripts/scan.tcl``), and the placement stitches the chains after a
first global placement (``scan_stitch``). There are 17 chains:

==========  =======  ===============================================
chains      clock    contents
==========  =======  ===============================================
0 to 15     clk      two chains of one tile, then a share of the top's
                     own flops
16          pclk     every pclk flop
==========  =======  ===============================================

The RTL joins each tile's four chains in two pairs: chain 2t enters tile t at
``scan_in[0]`` and leaves at ``scan_out[1]``, and chain 2t+1 runs from
``scan_in[2]`` to ``scan_out[3]``. The top's clk flops are shared out in
equal numbers, west to east over the four tile columns and, within a column,
south to north over the four chains of its two tiles. ``scan_stitch`` orders
each share from the north edge and back and moves a synchronizer's first
stage away from a chain's end. It takes only one segment for each instance,
so ``place.tcl`` splices the tile pairs in between the chain's input port and
the top's flops, and adds them as the chain's first element, with their
inversions from the tile's own chain list, to
``build/nce_top/scan_chains.txt``. The tiles' chain inputs then stay on the
ports' nets, as in the RTL. Spliced behind the top's flops (up to run
top-resist), the 16 tile inputs were driven by the last flop of each share,
and sign-off's equiv and rtl found them differing from the RTL.

Placement
---------

``place.tcl`` ties off constants, seeds the units, runs a first global
placement without timing, stitches the chains, buffers every port and places
again, timing-driven, before ``repair_design``, ``repair_timing`` (5 ps of
margin) and legalization.

Global placement starts from where the cells stand, and several units are
wired to both ends of the die: the output side's sequence and record counts
go to the status registers in the west column, the collector compares
against sequence numbers that come from the dispatcher, and its discard queue
is filled from the feeder. So each unit starts in the part of the floorplan
that it belongs to. The stream units start 20 um inside their port pins, the
feeder's ring logic at the input SRAMs, the collector at the output SRAMs, the
APB block and the core registers under the APB pins, and the dispatcher at
the spine's west end. After the first placement, every cell of the feeder or
the output side that has drifted past the tile array is put back at its seed,
and the second placement starts from there without an initial placement of
its own. Without this, the collector's discard queue and the reader's
placeholder logic settled in the west column, and a path from the reader to
the output SRAM enables crossed the die three times (-186 ps). Inclusive
regions over the two columns made the placer diverge, so they are not used. The timing-driven pass also weights the worst 20% of nets
up to 5 times (the defaults are 10% and 1.9).

Wire RC at placement is the platform's average (``setRC.tcl``), and only the
SS corner is read. Hold is left to the stages after the clock tree.

Clock tree
----------

The clk pin is at the middle of the north edge, above the channel between
``u_tile5`` and ``u_tile6``. The clock has two trees from that pin: the
builder's tree to the registers and clock gates, and a tree of our own to the
eight tile clock pins (``tile_tree.tcl``). The tiles' pins are taken off the
clock net before the builder runs.

The tiles face the spine, so their pins stand in four pairs, one pair at each
tile column, level across the spine (245.5, 340.5, 435.5 and 530.4 um). The
tile tree is an H along the spine: a trunk of BUFx12f cells from the pin down
the channel to the spine's middle (388.0 um), one BUFx12f there, one at the
middle of each half (293.0 and 483.0 um), and one at each column, between its
two pins. Every pin is four cells and the same length of wire from the
trunk's end, about 95 + 47.5 + 20 um. The trunk sets the common delay: its
number of cells is chosen so that a tile's pin plus the tile's own insertion
delay (``max_clock_tree_path`` of the slow view, 235.2 ps) lands nearest the
arrival to which the register tree was balanced. Each cell stands at the free
site nearest its point, since the bus repeaters hold every row of the spine.
Hung on the builder's tree with the registers, the tiles came on leaves of
unequal depth: on run top-ports ``u_tile7``'s pin was about 100 ps later than
the others (338.0 to 440.6 ps at FF) and hold into its ``disp_valid`` missed
by 46.8 ps.

The builder makes the register tree from the pin with a BUFx24 root and
BUFx12f and BUFx16f buffers on M5 to M7. A trunk of our own above the
builder's register tree was tried first and left the gated branches up to
760 ps late (``runs/top_clock_tree.rst``), so the builder keeps the register
tree whole. Its leaves still spread, the registers behind some gates being
early. ``balance.tcl`` then delays every early leaf with BUFx4f cells in
front of its driver towards the arrival below which 97% of the registers'
clock pins lie. A leaf whose upstream leaf is being delayed waits for the
next round. A leaf net that also clocks buffers or gates of other leaves is
delayed at its registers instead, with BUFx12f cells between the net and
them: delayed in front of its driver, such a net once took a later leaf
170 ps past the target (run top-balanced with the final views). Before the
leaves, every clock gate whose leaves are all early is delayed in front of
the gate by the least deficit of its leaves, outer gates first; delayed
behind it, a gate was clocked 260 ps ahead of the registers that drive its
enable and missed its check by 57 ps at SS (run top-sram).

The SRAMs' clock pins are taken off before the tree is built, because the
builder would put them on its macro tree, apart from the registers that read
them. After the tree and the balancing each gets a BUFx16f of its own
beside its clock pin, fed from the net that feeds the nearest leaf buffer
of the free-running register tree, so that it is clocked level with that
leaf. Hung straight on the nearest register's leaf net, the output SRAMs'
pins were 106 and 126 um from it, that wire took 180 ps at SS, and the hold
repair made it up on the SRAMs' inputs and on the counters behind them,
which then missed setup by 308 ps at global route (run top-spread). Only
leaves of the register tree (``clk_regs``) are looked at: on run top-guarded
the output buffer's even SRAM was hung beside ``clkbuf_leaf_3_clk``, a leaf of
the tiles' and gates' tree 4.7 um away, so its clock came about 390 ps
before that of the registers that drive its inputs, and setup into its
``ce_in`` missed by 13.9 ps at global route and 9.3 ps in sign-off. The tree is built at SS alone, like the tile's, and
``cts_repair.tcl`` reads the SDC again with the tree built and repairs
setup and hold at SS and FF. Flip-flops far from the leaf buffer of their
clock net are not moved here: moved next to their leaves at this stage
(``near_leaf.tcl``), eight of them (up to 141 um) took setup to -134.8 ps
on run top-guarded, on ``u_axis_out/count[0]``, whose output drives the
output SRAMs' address 97 um from its leaf; the ECO's second step moves them,
after routing. Instead, ``cts.tcl`` hangs a register of the free-running
register tree that lies more than 50 um from its leaf buffer on the nearest
other leaf of that tree, where that is at least 20 um nearer, before the
balancing; and the balancing puts one buffer in front of each group of a
mixed net's registers that lie within 30 um of the group's first one, at the
group's centre, rather than one buffer at the centre of them all. Sign-off
read 110 ps of clock slew at TT (limit 60 ps) on ``u_axis_out/count[1]`` of
run top-guarded, 141 um from its balance buffer; the tree made again from
that run's placement with both changes rehung eight registers and left no
register of that tree over 50 um from its clock driver (20 configuration
registers behind their gate stay up to 107 um away), with the same leaf
arrivals after balancing. This tree has not been routed yet. The builder
also clones clock gates with many sinks and names a clone after the gate's
full name; ``cts.tcl`` replaces the '/' in such names with '_', since the
flow's SPEF reader, which reads the hierarchy, could not find them (run
top-guarded). ``tree_report.tcl`` prints the arrivals by group (registers,
gated, on port paths, each unit, tiles, SRAMs) at SS or FF.

The tree must be built against tile views with a built tree
(``TILE_VIEW_STAGE=cts`` or the final views): the placed tile's view has an
ideal clock pin of 1.5 pF and a tree path of 903 ps, against which the builder
strung about 2,000 delay buffers into the top's tree.

Hold at the top
~~~~~~~~~~~~~~~

The registers' clock arrives after about 780 ps at SS and 510 ps at FF, and
between the register tree and the gate-and-tile tree the only common clock
path is the pin. The SDC's 5% derates then take about 78 ps at SS and 51 ps
at FF from every hold check between the two trees, with no reconvergence
credit. The inputs are budgeted from the mean arrival with -min 0 through a
reference pin, so every data input sees that gap: its path must take at least
about 120 ps at SS (85 at FF) and at most about 280 ps at SS. The resizer's
hold repair met hold there by putting delay on the wire from the die's edge,
and overran setup by up to 121 ps. ``hold_inputs.tcl`` therefore puts
HB4xp67 cells (or smaller ones where setup would suffer) right in front of
each input's capturing pin, before the resizer repairs the rest, and after
legalization makes the delay cells on any input path that misses setup as
fast as hold allows. The delay cells HB1xp67 to HB4xp67 are free for hold
repair at the top; the hold margin there is 5 ps and the resizer may add up
to 60% more buffers than cells.

Global-route parasitics misjudge the clock tree's wires: between the global
route of run top-guarded and its routed wires, the early arrival at FF at one
register of each of its 279 leaf nets moved by -23.2 to +11.3 ps. Registers
whose clocks part near a leaf move together; where one of the two clock paths
passes a clock gate below the last cell they share (the gates hang on the
tiles' tree), they don't, and all 33 routed hold misses at FF were of that
kind: ``u_beam_select/drain`` (behind the clone of the drain gate) into
``word_data`` on the register tree had +22.6 ps at global route and -14.4 ps
routed. For the hold repair at global route, ``hold_branches.tcl`` gives the
capturing clock pin of every such endpoint below 50 ps of hold 4% of the
unshared clock delay (at most 30 ps) of extra hold uncertainty, and takes it
off after the repair. Until run top-branches the cap was 20 ps, endpoints up
to 40 ps were looked at, and a pair whose clock paths share no cell was left
out. The register tree and the gate-and-tile tree share only the clk port,
so the drain registers' pairs into ``word_data`` got no extra at all: read
on the clock-tree database of trial run top-ctsviews (the top on views of the
tile taken after its clock tree, in a scratch folder, placement parasitics),
their clocks share the port alone, with 929 ps of unshared clock delay at
FF. Such pairs now count from the
earlier of the two trees' first clock inputs. The 30 ps cap follows from
run top-guarded: that path lost 37 ps from global route to the routed wires,
and the repair leaves an endpoint with its extra and 12 ps.

Trial run top-ctsviews took this global route (scratch folder, tile views
taken after the tile's clock tree): 1,313 capturing clock pins got 20.0 ps
more on average, and the stage ended with setup -17.16 ps on one endpoint
(``u_collect/slot[0]``, behind three HB4xp67 that the repair put on logic it
shares with ``slot[2]`` and ``slot[3]``, which had the extra) and hold
+8.67 ps. Routed (54 minutes on eight threads, 4 violations left) and
extracted, the ``word_data`` data pins kept at least +48.6 ps of hold at FF,
where run top-branches had missed by up to 11.2 ps. Hold still missed at FF
on 296 endpoints: ``u_tile7/disp_valid`` by 25.2 ps (a spine register on the
register tree into a tile pin, whose clock comes from the gate-and-tile
tree: the two share only the port, but no gate lies on either path, so the
pair gets no extra) and the ``chest_in`` paths into ``u_chest_a`` by 9 to
11 ps (inputs with a 5 ps margin). The ECO's swaps took setup from -42.0 ps
to +2.8 ps and left hold as it was, since the swaps that slow a path only
undo SLVT. Those two classes are open. A register with less than that extra and 100 ps of
setup slack on any data pin is left out, since the extra holds every path
into it: without that test the repair put a delay cell on ``m_axis_tready``'s
path to ``u_axis_out/out_data`` and took setup to -31.8 ps, and with 30 ps of
room it still put an HB4xp67 of 89.5 ps at SS on the shared end of that path
(-30.7 ps, run top-guarded's placement with this tree, in a scratch folder).
Tried with 30 ps of room on run top-guarded's global-route database, the
extra went to 1,066 clock pins (15.7 ps on average), the repair put in 900
hold buffers, and setup stayed at -13.85 ps (the SRAM path above). A trial
that also gave the extra to pairs on the register tree alone, whose hold held
when routed, put in 1,891 buffers and took setup to -37.1 ps. The global
route stage as committed, run in a scratch folder on run top-guarded's
placement with the tree above, gave the extra to 1,089 clock pins (15.5 ps
on average), put in 1,209 hold buffers and ended with setup met (WNS and TNS
0), hold +11.1 ps and no slew or capacitance miss. That database was not
routed, so the routed effect is not known yet.

Routing
-------

Signals route on M2 to M7 and the tree on M5 to M7, M8 and M9 carry the grid
alone. M6 is obstructed over each tile's outline with 0.2 um of margin
before global route (``tile_m6_keepout.tcl``): the tile's view leaves about
1 um of M6 open at its east and south edges beside its VDD and VSS pins, and
the router, sent into that strip, left shorts it could not clear on run
top-ports (one net of ``u_chest_a`` to VSS at ``u_tile7``, which sign-off's
routing and lvs checks failed) and on trial run top-ctsviews (two nets, at
``u_tile6`` and ``u_tile7``). The tiles' signal pins are on M5. The
global route stage with this obstruction, run in a scratch folder on run
top-ports' clock-tree database, ended with no overflow, setup -3.69 ps on
one endpoint, hold +11.52 ps and 1,641 hold buffers, against -3.76 ps,
+11.53 ps and 1,643 without it. Runs top-tiletree and top-trim, routed with
it, had no short, and sign-off's routing and lvs checks passed. ``grt.tcl``, ``route.tcl`` and ``final.tcl`` follow the tile's stages.
Global routing is resistance-aware, the incremental routes after each repair
too: the stage-A-to-stage-B nets cross about 800 um of die, and on M2 and M3
(46 and 36 ohm/um) they missed setup by up to 179 ps, where on M4 and M6
they meet it (``runs/top_clock_tree.rst``). Setup repair at global route
takes no buffers off (``-skip_buffer_removal``): in run top-resist-incr it
took 373 off, and the bus nets into stage B were left with slews of up to
894 ps against the 320 ps limit. Slew is repaired there with a 25% margin
(to 240 ps), capacitance with 10%. With 10%, run top-splice left global
route with no slew miss and its routed wires gave 30, up to 428 ps, and run
top-tiletree left ``head_desc[9]`` at 286.9 ps at global route and 321.3 ps
routed (sign-off's one miss on that run). Read with sign-off's SPEF at SS,
the 82 pins of the top's own cells that run top-tiletree's global route put
above 250 ps came out at 1.10 (median), 1.36 (95th percentile) and 1.57
(largest) times their global-route slew; the 25% margin keeps the 95th
percentile under the limit. The stage lists the pins still above 240 ps in
``reports/5_grt_slew_margin.txt``. A net that
``repair_design`` leaves over the limit gets one buffer (BUFx4f) halfway from
its driver to the loads over the limit, or further towards them until outside
the tiles and SRAMs (``slew_split.tcl``): run top-guarded's global route left
``in_slots[4]`` at 352 ps at ``_651_/B``, a BUFx2 driving 190 um of wire; on
that database the step put one buffer at (122.3, 278.1) and left no slew miss
at global route. Detailed routing runs on eight pinned
threads, with at most 12 passes.

The timing ECO (``top-eco``) works on the routed database. ``eco_extract.tcl``
extracts the routed wires in a session of its own, since a database that has
been through extraction loses the router's patches. ``eco.tcl`` reads that
SPEF into a fresh read of the routed database. It first trims the tile clock
pins (``tile_trim.tcl``): the branch and column cells of the tile tree swap
flavour (BUFx12f in LVT or SLVT, one footprint, so every wire stays), one
cell at a time, while the larger of the SS and FF spreads of the eight pins'
late arrivals falls by at least 0.1 ps, at most four swaps. The router does
not keep the tree's equal wires: on run top-tiletree the west branch's net
came out at 20.5 fF against the east's 18.8 fF and the pins spread 15.3 ps at
SS and 13.3 ps at FF. On run top-trim the trim swapped the west branch's
cell and both west column cells to SLVT and took the spreads from 15.6 and
13.5 ps to 5.5 and 8.2 ps, which ``make check-top-clocks`` read the same.
It then swaps flavours on the data paths, which keeps every wire: LVT to SLVT on the worst setup paths, SLVT to LVT on the
worst hold paths, each swap kept only if it improves its own check and keeps
the other at its target (setup 2 ps, hold 5 ps). Above 0 ps a swap gains a
fraction of a ps: a trial with a 10 ps target went from +0.1 to +3.1 ps in
ten swaps. The repair of the second step aims at 10 ps, which covers the
difference between the flow's reading of the inputs and sign-off's: the port
budgets count from the register nearest the mean clock arrival, which
sign-off picks at each corner alone and the flow for SS and FF at once. The
SDC is read again once the extracted parasitics are in, so that the
reference register is picked on the routed clock wires. Read so, on the
routed database of run top-splice before its swaps, the flow put
``chest_in[166]`` at -0.8 ps at SS, where sign-off read -2.5 ps after the
swaps (the two reference registers' late arrivals differ by 1.8 ps); an
earlier reading without the second SDC read was +6.1 ps.

Where the second step is off (``TOP_ECO_REPAIR=0``), a slew step follows
the swaps, as in the tile's ECO: with the limit tightened by 5% for the
session, the LVT driver of each net with a pin over it swaps to SLVT, kept
where that net's worst slew falls and setup and hold keep their targets, at
most 40 drivers a run. The tiles' input pins are left out: their view has no
slew limit, and on run top-guarded, before they were left out, all 40 tries
went to nets into them while the 20 real misses stayed. A swap gains about
20 ps on a BUFx2 or BUFx3 driver, so it mends only pins near the limit.

Only if setup, hold, slew or capacitance still miss does the second step
run. Flip-flops more than 60 um from the leaf buffer that drives their clock
pin move next to it: on run top-splice two output-side flops hung 81 and
113 um from their leaf, and the wire to the farther one gave a clock slew of
77 ps at TT against the 60 ps limit. The resizer then repairs slew and
capacitance with a 10% margin, setup to 10 ps without taking
buffers off, hold to 8 ps, and slew once more; the new, resized and moved
cells alone are legalized, and every net whose pins changed or moved loses
its wires and gets new guides in the incremental global route. With the
second step to follow, the first is left out: the resizer's setup repair
swaps flavours too. ``eco.tcl`` ends by writing ``5_eco_placed.odb``. A
first trial that had made the swaps (each reads both corners' SPEF again)
stood at 36 GB 15 minutes into the router, when the machine ran out of
memory with a CI trial beside it; without them the router peaked at about
25 GB. The second step runs only with ``TOP_ECO_REPAIR=1`` on make's
command line. The default, 0, leaves it out, since the step has not
completed on any run yet: its router stopped with DRT-1231 on run
top-tiletree (``runs/top_tiletree.rst``), and its repair with RSZ-0074 on
run top-trim (``runs/top_trim.rst``). The stage then ends after the swaps and reports
what still misses.

``eco_route.tcl`` starts from ``5_eco_placed.odb``. Where no net lost its
wires it passes the database on. Otherwise it runs the router on the
database as it is: OpenROAD keeps the wires that a net starts with, so the
first pass routes only the bare nets and later passes rip up what the checks
flag around them (on ORFS's gcd with seven nets stripped, the router changed
those seven and the two clock nets of 431). The first pass still visits and
checks the whole die, so it takes about 20 GB and most of the time. The
stage stops with an error on any routing violation left (the database is
kept as ``5_eco_violations.odb``, which no later stage reads), then checks
that every net with a driver and a load has wires (``check_bare_nets`` in
``flow/scripts/bare_nets.tcl``; on the routed database of run top-splice that
check passes and on its placed one it fails, with 20,234 nets without
wires), and ends with its own extraction and timing report. ``eco.tcl``
writes what it changed to ``reports/5_eco_changes.txt``. Run with one pass on
gcd's routed database with seven nets stripped, the stage stopped on four
violations, as it should. Earlier, routing every signal net afresh
(``runs/top_eco.rst``) took as long as the first route and stopped on a scan
input of an unchanged flip-flop that had no access point (DRT-1231).
The GDS takes the tile's own GDS, and the SRAM cells stay empty because the
kit has no layout for them (``GDS_ALLOW_EMPTY``).

Constraints
-----------

``constraints/nce_top.sdc`` holds both clocks, the derates, drivers, loads,
port budgets and exceptions, in ps and fF. The mode files set ``top_mode``
and source it.

======================  =========  ==========  ========  ====================
file                    clk (ps)   pclk (ps)   scan_en   use
======================  =========  ==========  ========  ====================
``nce_top.sdc``         904        10000       free      synthesis and layout
``nce_top_func.sdc``    904        10000       0         sign-off, function
``nce_top_shift.sdc``   10000      10000       1         sign-off, shift
======================  =========  ==========  ========  ====================

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), with minimum delays of 0, a BUFx4_ASAP7_75t_L driver
and a 4 fF load. The SRAM has only a typical view, so its cell delays are
derated by 10% each way instead of 5%. The exceptions are these, each with
its reason in the file:

* in function, ``scan_en`` and ``test_mode`` are held at 0, and paths from
  ``scan_in`` and into ``scan_out`` are false, because no flop reads its scan
  input there; in shift both are held at 1;
* ``rst_n`` and ``presetn`` are bounded to 904 ps by ``set_max_delay
  -ignore_clock_latency``, with no hold check;
* paths between clk and pclk are bounded in the same way in both directions;
* in the flow only, paths from ``scan_en``, ``test_mode`` and ``scan_in`` and
  into ``scan_out`` take ten core cycles, as they do at the 10 ns shift
  clock. Without this the flow built the scan enable tree for 904 ps, and
  timing-driven placement spent its net weights on those paths.

Checks
------

``check_floorplan.tcl`` reads a database and exits with status 1 on any miss
of these targets: an aspect ratio of 1.9 to 2.1, eight tiles in two rows of
four, channels above 0 and at most 10 um, the south row in R0 and the north
row in MX with pins facing the spine, a spine of 30 to 50 um, the SRAM pairs
in their columns with pin edges facing each other, every pin on its edge and
none above M7, the clk pin within 10 um of the die's centre, no
``set_routing_layers`` in the flow above M7, no signal wire above M7 and a
supply grid up to M9. On a copy of the placed database with ``u_tile1``
moved 4 um east, ``u_tile5`` turned to R0 and ``apb_psel`` moved to the south
edge, it reports exactly those four misses and exits with 1.
``check_grid.tcl`` runs ``check_power_grid`` on both nets. It takes about
25 minutes, so it is a target of its own.

Placed results
--------------

These figures are for run top-hier (``build/nce_top/4_place.odb``), placed
from the RTL with B = 4 and the abstract of the placed tile 0f2e8094
(85.968 x 169.560 um), timed in function at SS with the platform's wire
estimate and ideal clocks (``flow/nce_top/report_place.tcl``).

===========================================  ==============================
figure                                       value
===========================================  ==============================
die                                          776.0 x 388.0 um, aspect 2.00
channels between tiles                       8.98 to 9.02 um
spine                                        40.0 um
own cells after synthesis                    12,270
own cells after placement (taps left out)    18,556, 2,617 um2
setup WNS, TNS                               +12.4 ps, 0 ps
stage A to stage B of the bus                +99.1 ps
===========================================  ==============================

Placement runs
--------------

The first runs used a stand-in tile of 92 x 182 um, and the later ones the
tile's abstract. The slack is that of the flow's SDC at SS.

===  ========  ==========================================  ========  ==========
run  tile      change                                      WNS (ps)  TNS (ps)
===  ========  ==========================================  ========  ==========
1    stand-in  first placement                             -400      -3,376
2    stand-in  bus stages fixed at their pins, heavier     -387      -125,944
               timing weights
3    stand-in  scan paths relaxed in the flow, kit adder   -170      -8,944
               map left out, default weights
4    stand-in  heavier timing weights again                -125      -144
5    abstract  new RTL; ``event_output`` fixed at          -286      -7,158
               ``m_axis_tready``
6    abstract  ``event_output`` free                       -298      -7,678
7    abstract  units seeded in their part of the die       +11.4     0
===  ========  ==========================================  ========  ==========

In run 1 both bus stages sat together in the spine, and the output logic of
the whitening stream was strung out along it with a chain of 25 rebuffers
from ``repair_timing`` (``m_axis_tready`` to ``out_valid``, -400 ps). Run 2
fixed the bus (stage A to stage B went from a 248 ps hop to an 800 um path
with +38 ps), but the new failures were the scan enable tree and the chain
inputs, timed at 904 ps in the flow. Relaxing those paths and dropping the
HAxp5 ripple chains of the sequence counters left the output stream's
control as the only failure.

The flop ``event_output`` takes ``m_axis_tready`` through one gate and feeds
the RB_OUTPUT counter in the west column. Fixed at the pin (run 5), it moved
the failure to the counter, 700 um away. Left free (run 6), the placer again
drew the ring reader into the spine. The same netlist met timing when
placement merely started with that flop at the pin (+18.3 ps), so the result
depends on where global placement starts. Run 7 seeds every unit in its part
of the floorplan, which keeps the output side together by the SRAMs.

Open items
----------

* The routed top of the current flow (run top-splice, ``runs/top_eco.rst``)
  misses hold at FF by 17.0 ps on 72 endpoints, setup at SS by 2.5 ps on two
  inputs, and the slew limit on 30 pins; its clock slew at TT exceeds 60 ps on
  two clock pins. The hold misses come from a gated, balanced branch that
  arrives 93 ps after the launching leaf at FF. The flavour swaps of
  ``top-eco`` cannot mend them; its second step (on by default, with a
  fresh route of every signal net) or a change to the tree can. That route
  on run top-splice's repaired database (run top-eco-route) was cut off in
  its first pass when its machine was shut down, so it has no result.
* The SRAMs' clock pins arrive about 115 ps before the registers at SS: each
  SRAM's buffer is fed ahead of its leaf's balancing delay.
* The flow's SPEF reader does not find the cloned clock-gate nets whose
  names hold a slash (``clone_1_u_beam_select/u_drain_gate/u_icg``), so the
  flow's own reports leave them unannotated; sign-off extracts on its own.
* Sign-off's ir check, run alone on the layout of run top-splice with the
  feed points that reach their straps, passes: worst drop 1.22% on VDD
  (8.57 mV) and 1.31% on VSS (9.14 mV) at 188 mW, against 2.5%. The feed
  points are committed in ``signoff/nce_top.power.toml`` (``make
  top-power-sources`` writes them and ``make top-power-check`` compares them
  with the build).
* The status and event signals of the output side reach the core registers
  in the west column in one cycle across about 650 um.
* ``scan_stitch`` takes one segment for each instance and shares free flops
  only among chains that hold nothing else, hence the splicing in
  ``place.tcl``. The scan shift check passes on the final netlist of run
  top-splice (17 chains).
