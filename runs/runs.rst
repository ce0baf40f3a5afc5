Runs
====

One row per run that reached a stage of the flow. A run is named by the first
eight hex digits of its synthesis stamp (``build/<level>/stamps/synth.stamp``,
a digest of the RTL and the synthesis settings) where it has one. Slack is at
SS with ideal clocks before the clock tree and propagated after it, with 27 ps
of uncertainty and 5% derates, as the flow reports it (mode func before the
clock tree, the flow's own SDC after it). Hold is read at SS and FF together
from the clock tree on. Whole ``signoff run`` results: tile run 0f2e8094
SIGNOFF PASS (:doc:`tile_route`); top run top-resist without a verdict and
top run top-splice SIGNOFF OPEN on its third run, top run top-guarded SIGNOFF OPEN (:doc:`top_signoff`); tile run 0726e1dd SIGNOFF OPEN on its second, tile run 0726e1dd-keepout SIGNOFF FAIL on its first (a stale pending row and a hold miss of 0.35 ps) and SIGNOFF OPEN on its second, tile run 0726e1dd-inputs SIGNOFF FAIL (a stale pending row alone) and its rebuild from an empty build folder, run 0726e1dd-rebuild, SIGNOFF PASS (:doc:`tile_route`); top run top-ports SIGNOFF FAIL (:doc:`top_signoff`).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - B, lane
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - fe073728
     - nce_tile
     - 5, one rotator
     - placement
     - -82.4
     - -596
     - not run
     - 0 (estimate at placement)
     - not run
     - 7,948 um2 cells, core 88.992 x 178.200 um, 51.2%
     - :doc:`tile_place_b5`
   * - cmul-before
     - nce_tile
     - 4, one rotator
     - placement
     - -40.0
     - -143
     - not run
     - not read
     - not run
     - 6,904 um2 synthesized
     - :doc:`tile_cmul_operands`
   * - cmul-after
     - nce_tile
     - 4, one rotator
     - placement
     - -41.2
     - -1,313
     - not run
     - not read
     - not run
     - 6,915 um2 synthesized
     - :doc:`tile_cmul_operands`
   * - top-first
     - nce_top
     - 5, one rotator
     - placement
     - -286.0
     - -7,158
     - not run
     - not read
     - not run
     - die 819.2 x 409.6 um, 22,723 own cells
     - :doc:`top_place_first`
   * - lane3
     - nce_tile
     - 4, three rotators
     - synthesis; sweep control placed alone
     - +0.2 (sweep control alone)
     - not read
     - not run
     - not read
     - not run
     - 55,571 cells synthesized
     - :doc:`lane_three_rotators`
   * - top-seeded
     - nce_top
     - 4, one rotator
     - placement
     - +11.4
     - 0
     - not run
     - 0 (global route at placement)
     - not run
     - die 819.2 x 409.6 um, 17,533 own cells
     - :doc:`top_place_seeded`
   * - 0f2e8094
     - nce_tile
     - 4, three rotators, W scaled
     - placement
     - 0.0
     - 0
     - not run
     - not read
     - not run
     - 59,008 cells, core 83.808 x 167.400 um, 54%
     - :doc:`tile_route`
   * - 0f2e8094
     - nce_tile
     - 4, three rotators, W scaled
     - clock tree and repair
     - -14.9
     - -15
     - +14.7 (SS and FF)
     - not read
     - not run
     - 8,076 um2, 58%
     - :doc:`tile_route`
   * - 0f2e8094
     - nce_tile
     - 4, three rotators, W scaled
     - global route and repair
     - -9.9
     - -30
     - +9.5 (SS and FF)
     - 0 (M3 56%, M2 37%)
     - not run
     - 62,781 cells
     - :doc:`tile_route`
   * - 0f2e8094
     - nce_tile
     - 4, three rotators, W scaled
     - detailed route, fill, extraction, GDS
     - -9.0 (extracted)
     - -12
     - +9.2 (SS and FF)
     - 0, router 0 violations after 7 passes
     - 0 (router); sign-off's deck below
     - 8,136 um2, 58%
     - :doc:`tile_route`
   * - top-flat
     - nce_top
     - 4, discarded records
     - placement (flat synthesis)
     - -185.7
     - -3,508
     - not run
     - not read
     - not run
     - die 776.0 x 388.0 um
     - :doc:`top_place_units`
   * - top-returned
     - nce_top
     - 4, discarded records
     - placement (flat, cells returned)
     - -81.4
     - -4,243
     - not run
     - not read
     - not run
     - die 776.0 x 388.0 um
     - :doc:`top_place_units`
   * - top-hier
     - nce_top
     - 4, discarded records
     - placement (hierarchical)
     - +12.4
     - 0
     - not run
     - not read
     - not run
     - die 776.0 x 388.0 um, 18,556 own cells
     - :doc:`top_place_units`
   * - top-trunk
     - nce_top
     - 4, interim tile views
     - clock tree (own trunk)
     - -200.9 before repair
     - not read
     - hold repair stopped (RSZ-0060)
     - not run
     - not run
     - clock arrival 419 to 1,320 ps
     - :doc:`top_clock_tree`
   * - top-builder
     - nce_top
     - 4, interim tile views
     - clock tree and setup repair
     - -23.0 (scan enable paths of the flow SDC)
     - -33
     - not read
     - not run
     - not run
     - clock arrival 505 to 1,066 ps
     - :doc:`top_clock_tree`
   * - top-routed-views
     - nce_top
     - 4, views of the routed tile
     - placement, clock tree, repair
     - +9.9 at placement; -112.7 after the tree (scan enable to pclk SE, flow SDC only)
     - -240
     - -137.6 before repair, -34.0 after 9,005 buffers (RSZ-0060)
     - not run
     - not run
     - die 776.0 x 388.0 um
     - :doc:`top_clock_tree`
   * - top-balanced
     - nce_top
     - 4, tile views from the tile's clock-tree stage (0f2e8094)
     - placement
     - +6.3
     - 0
     - not run
     - not read
     - not run
     - die 776.0 x 388.0 um
     - :doc:`top_clock_tree`
   * - top-balanced
     - nce_top
     - 4, tile views from the tile's clock-tree stage (0f2e8094)
     - clock tree, balancing, repair
     - -10.4
     - -41
     - +4.8 (SS and FF), 3,464 hold cells
     - not run
     - not run
     - registers 774 to 819 ps at SS, 491 to 529 ps at FF
     - :doc:`top_clock_tree`
   * - top-balanced
     - nce_top
     - 4, tile views from the tile's clock-tree stage (0f2e8094)
     - global route
     - not reached (stopped with overflow)
     - not read
     - not read
     - 6,246 (GRT-0116), all at the west edge by the bus pins
     - not run
     - 4.6% of routing resources used
     - :doc:`top_clock_tree`
   * - 0f2e8094
     - nce_tile
     - 4, three rotators, W scaled
     - hold-checked ECO (five flavour swaps), fill, extraction, GDS
     - +2.5 (extracted; sign-off +2.5)
     - 0
     - +9.2 (SS and FF; sign-off +2.7)
     - 0, router 0 violations
     - sign-off drc, lvs and routing pass
     - 8,136 um2, 58%
     - :doc:`tile_route`
   * - top-spread
     - nce_top
     - 4, final tile views (0f2e8094)
     - global route, repair stopped by hand
     - -71.8 after the tree; -308 at global route before repair
     - -4,523 after the tree
     - -4.3 after the tree
     - 0
     - not run
     - 4.5% of routing resources used
     - :doc:`top_clock_tree`
   * - top-sram
     - nce_top
     - 4, final tile views (0f2e8094)
     - clock tree, balancing, repair (global route stopped by hand)
     - -71.1
     - -2,934
     - -4.3
     - not run
     - not run
     - SRAM clocks buffered at their pins
     - :doc:`top_clock_tree`
   * - top-sinks
     - nce_top
     - 4, final tile views (0f2e8094)
     - global route and repair (database lost: the script was edited while it ran)
     - -49.6 after the tree; -179 at global route before repair, -145 after
     - -2,091 after the tree; -5,573 after global-route repair
     - -8.2 after the tree; -14.5 after global-route repair
     - 0
     - not run
     - 4.5% of routing resources used
     - :doc:`top_clock_tree`
   * - top-gates
     - nce_top
     - 4, final tile views (0f2e8094)
     - clock tree, balancing, repair (global route stopped by hand)
     - -48.6
     - -2,029
     - -9.0
     - not run
     - not run
     - clock gates delayed in front; leaves 817.5 to 840.7 ps at SS
     - :doc:`top_clock_tree`
   * - top-resist
     - nce_top
     - 4, final tile views (0f2e8094); global route of commit 922aeca
     - global route and repair, detailed route, fill, extraction, GDS
     - -118.1 at global route after hold repair; -10.3 extracted
     - -359 at global route; -17.8 extracted
     - +5.0 at global route; -20.7 extracted (FF, stream inputs)
     - 0
     - router 0 violations after five passes (2 h on eight threads); sign-off drc not ended
     - 4.4% of routing resources used, M6 9.2%
     - :doc:`top_signoff`
   * - top-resist-incr
     - nce_top
     - 4, final tile views (0f2e8094)
     - global route and repair, every incremental route resistance-aware
     - +0.3
     - 0
     - +5.0 (SS and FF)
     - 0
     - not run
     - 4.4% of routing resources used
     - :doc:`top_clock_tree`
   * - top-margins
     - nce_top
     - 4, final tile views (0f2e8094); tree database of top-resist-incr
     - global route and repair: setup repair without buffer removal, hold margins 20 ps on every data input and 12 ps elsewhere
     - -36.5 (157 ``chest_in`` endpoints)
     - -3,500
     - +7.5 (SS and FF)
     - 0
     - not run
     - one slew miss (330 ps) left, against 46 nets up to 894 ps in top-resist-incr's report
     - :doc:`top_eco`
   * - top-splice
     - nce_top
     - 4, final tile views (0f2e8094)
     - placement with the tile pairs at the chains' heads, tree, global route and repair (20 ps on the stream inputs, 5 ps on ``chest_in``, 12 ps elsewhere), detailed route, ECO of 47 flavour swaps, fill, extraction, GDS
     - no miss at global route (+5.0 after setup repair); -27.7 extracted before the ECO, +6.1 after it; -2.5 in sign-off
     - 0 at global route; -2.5 in sign-off (two endpoints)
     - +11.2 at global route; -17.0 extracted (FF); sign-off -17.0 at FF (72 endpoints), -1.4 at TT
     - 0
     - router 0 violations after five passes (1 h 57 min on eight threads); sign-off drc (609 windows), routing and lvs pass (third whole run)
     - SLVT 11.7% of 23,955 cells; 30 slew misses after routing
     - :doc:`top_eco`, :doc:`top_signoff`
   * - top-eco-repair
     - nce_top
     - 4, final tile views (0f2e8094); routed database of top-splice
     - the ECO's second step: SDC read again on the extracted parasitics, two far flip-flops moved to their leaf clock buffers, slew repair with a 10% margin, setup repair to 10 ps, hold repair to 8 ps, legalization of 313 cells, router on 625 nets
     - -27.7 extracted before the ECO; +10.0 after the repair (flow, before routing)
     - 0 after the repair
     - +8.7 after the repair (SS and FF)
     - not run
     - router stopped in its third pass (DRT-1231, a scan input without an access point) with 498 violations after the second; no routed database
     - no slew misses after the repair
     - :doc:`top_eco`
   * - top-eco-route
     - nce_top
     - 4, final tile views (0f2e8094); placed database of top-eco-repair
     - eco_route.tcl: wires of all 24,787 signal nets off (627 without wires after the repair), detailed route afresh on the stored guides
     - +10.0 before routing (flow, top-eco-repair)
     - not read
     - not read
     - not run
     - 5,687 violations at 90% of the first pass after 45 minutes; cut off when the machine was shut down, no routed database
     - none
     - :doc:`top_eco`
   * - top-cts-views
     - nce_top
     - 4, tile 0726e1dd views after its clock tree
     - synthesis to global route, with far flip-flops moved to their leaf buffers after the tree and a 10% slew margin in repair at global route
     - -87.6 after the tree and repair; +5.1 after setup repair at global route, -1.6 at its end
     - -1.6 at global route
     - +4.7 after the tree; +11.5 at global route (SS and FF)
     - 0
     - not run
     - 1 slew miss left at global route (352 ps, ``in_slots[4]``)
     - :doc:`top_eco`
   * - 0726e1dd
     - nce_tile
     - 4, three rotators, W scaled, assertion guards
     - placement
     - 0.0
     - 0
     - not run
     - not read
     - not run
     - 7,592 um2, 54%
     - :doc:`tile_route`
   * - 0726e1dd
     - nce_tile
     - 4, three rotators, W scaled, assertion guards
     - clock tree and repair
     - -33.0
     - -108
     - +14.8 (SS and FF)
     - not read
     - not run
     - 8,143 um2, 58%
     - :doc:`tile_route`
   * - 0726e1dd
     - nce_tile
     - 4, three rotators, W scaled, assertion guards
     - global route and repair
     - -17.5
     - -80
     - +13.6 (SS and FF)
     - 0 (M3 56%, M2 38%)
     - not run
     - 8,143 um2, 58%
     - :doc:`tile_route`
   * - 0726e1dd
     - nce_tile
     - 4, three rotators, W scaled, assertion guards
     - detailed route, ECO of 15 flavour swaps, fill, extraction, GDS
     - -12.5 extracted before the ECO, +2.0 after it
     - 0
     - +10.8 (SS and FF)
     - 0, router 1 violation after 12 passes (1 h 13 min)
     - 1 (router: M5 spacing, clock net and st_idle pin)
     - 8,186 um2, 58%
     - :doc:`tile_route`
   * - top-guarded
     - nce_top
     - 4, final views of tile 0726e1dd
     - synthesis to global route (far flip-flops moved after the tree in a first pass of the tree's repair, then not)
     - -2.1 at placement; -134.8 after the tree with the move, -91.7 without it; -13.8 at global route
     - -13.8 at global route
     - +4.8 after the tree; +11.7 at global route (SS and FF)
     - 0
     - not run
     - 1 slew miss left at global route (352 ps)
     - :doc:`top_eco`
   * - top-guarded
     - nce_top
     - 4, final views of tile 0726e1dd
     - detailed route (2 h 03 min, eight threads), ECO of 28 flavour swaps and 40 slew swaps without the repair step (``TOP_ECO_REPAIR=0``), fill, extraction, GDS
     - -32.2 extracted before the ECO, -9.3 after it
     - -138.0 before the ECO, -9.3 after it
     - -14.4 (FF) before and after the ECO
     - 0
     - 0 router violations; sign-off drc passes
     - 20 slew misses in the flow after routing; sign-off SIGNOFF OPEN (25 passed)
     - :doc:`top_eco`, :doc:`top_signoff`
   * - 0726e1dd-keepout
     - nce_tile
     - 4, three rotators, W scaled, assertion guards; pins 1 um from clk, 10% slew margin at global route
     - placement
     - 0.0
     - 0
     - not run
     - not read
     - not run
     - 7,529 um2, 54%
     - :doc:`tile_route`
   * - 0726e1dd-keepout
     - nce_tile
     - as above
     - clock tree and repair
     - -11.5
     - -24.1
     - +14.8 (SS and FF)
     - not read
     - not run
     - 8,071 um2, 58%
     - :doc:`tile_route`
   * - 0726e1dd-keepout
     - nce_tile
     - as above
     - global route and repair
     - -13.6
     - -45.8
     - +11.8 (SS and FF)
     - 0 (M3 55%, M2 38%)
     - not run
     - not read; no slew miss
     - :doc:`tile_route`
   * - 0726e1dd-keepout
     - nce_tile
     - as above
     - detailed route (1 h 22 min, eight threads), ECO of 6 flavour swaps, fill, extraction, GDS, views
     - -4.3 extracted before the ECO, +2.5 after it; sign-off +2.5
     - -10.4 before the ECO, 0 after it
     - +8.4 (SS and FF); sign-off -0.35 at FF on one scan-input path
     - 0
     - 0 router violations; sign-off drc, lvs and routing pass
     - 8,046 um2, 57.8%; sign-off SIGNOFF FAIL (24 passed: the stale electrical row and the hold miss), then SIGNOFF OPEN (25 passed, slack open)
     - :doc:`tile_route`
   * - top-branches
     - nce_top
     - 4, final views of tile 0726e1dd-keepout
     - synthesis to global route (SRAM clocks on register-tree leaves, slew split, extra hold margin where clocks part above a gate)
     - +7.1 at placement; -12.3 after the tree; 0.0 at global route
     - 0 at placement; -813 after the tree; 0 at global route
     - -2.6 after the tree; +9.0 at global route (SS and FF)
     - 0 (M2 10.5%)
     - not run
     - 24,024 cells; no slew or capacitance miss at global route
     - :doc:`top_signoff`
   * - top-branches
     - nce_top
     - as above
     - detailed route (1 h 51 min, eight threads); ECO started and stopped
     - -82.3 extracted (one bus path; two more under -8)
     - -95.1 extracted
     - -18.0 extracted (FF)
     - 0
     - 0 router violations; no sign-off run
     - 25 slew misses in the flow after routing
     - :doc:`top_signoff`
   * - top-branches
     - nce_top
     - as above
     - ECO of 68 flavour swaps (34 for setup and hold, 34 for slew; TOP_ECO_REPAIR=0), fill, extraction, GDS
     - 0 in the flow's final reading (+4.35 in the ECO's)
     - 0
     - -18.0 (FF; u_tile7 disp_valid, then drain into word_data down to -11.2)
     - 0
     - whole top sign-off started and stopped for time; no verdict
     - 12 pins over the 320 ps slew limit in the ECO's reading
     - :doc:`top_signoff`
   * - 0726e1dd-inputs
     - nce_tile
     - 4, the committed tile flow (inputs 10 ps earlier for the hold repair at global route), from run 0726e1dd-keepout's tree
     - global route, detailed route (1 h 34 min, eight threads, 0 violations), ECO of 7 flavour swaps, final, GDS, views
     - -13.6 at global route; -4.35 extracted before the ECO, +2.34 after it; sign-off +2.34 (SS)
     - -45.8 at global route; 0 after the ECO
     - +14.75 at global route; +11.6 after the ECO; sign-off +8.24
     - 0
     - whole tile sign-off (-j 12 --record): SIGNOFF FAIL, 24 passed, the only failure being the pending row nce_tile:slack, which had nothing left to hold; the row is removed and sign-off not yet run again
     - power 16.231 mW (sign-off)
     - :doc:`tile_route`
   * - 0726e1dd-rebuild
     - nce_tile
     - 4, the committed tile flow run whole from an empty build folder
     - synthesis to GDS and views (``make tile-gds tile-abstract``, 1 h 46 min in all; detailed route 38 min on eight threads, 0 violations, peak 19.9 GB), ECO of 7 flavour swaps
     - -13.6 at global route; -4.35 extracted before the ECO, +2.34 after it; sign-off +2.34 (SS)
     - -45.8 at global route; 0 after the ECO
     - +14.75 at global route; +11.6 after the ECO; sign-off +8.24 (FF)
     - 0
     - whole tile sign-off (``-j 6 --record``): SIGNOFF PASS, 26 passed; every figure equal to run 0726e1dd-inputs'
     - power 16.231 mW (sign-off); ``make check-tile-clocks`` fails on 13 unannotated drivers (:doc:`tile_route`)
     - :doc:`tile_route`
   * - top-ctsviews
     - nce_top
     - the tile's views after its clock tree (trial, scratch folder)
     - synthesis to global route with the port-pair hold margin, detailed route (54 min, 4 violations left), ECO swaps
     - -17.2 at global route; -42.0 extracted, +2.8 after the swaps
     - -17.2 at global route
     - +8.7 at global route; -25.2 extracted (FF, u_tile7 disp_valid; word_data at least +48.6)
     - 0
     - two shorts at the tiles' east edges on M6; no sign-off run
     - trial for the hold margin at global route
     - :doc:`top_flow`
   * - top-ports
     - nce_top
     - tile 0726e1dd-rebuild views, flow at 1e8f0c8
     - synthesis to GDS (1 h 45 min; detailed route 48 min), ECO of 58 flavour swaps (TOP_ECO_REPAIR=0)
     - -3.76 at global route; -37.0 extracted, +2.83 after the ECO; sign-off +2.83 (SS)
     - -3.76 at global route; 0 after the ECO
     - +11.5 at global route; -46.8 extracted and in sign-off (FF, u_tile7 disp_valid)
     - 0
     - whole top sign-off (-j 14 --record): SIGNOFF FAIL, 23 passed; failed routing and lvs (one M6 short at u_tile7), ir (VSS 4.33%); open slack, clocks, electrical
     - power 190.86 mW; 23 slew misses (sign-off, SS)
     - :doc:`top_signoff`

