Top run top-tiletree
====================

Run top-tiletree is the top made from synthesis with the flow at commit
085c4e4, on the views of tile run d842e82e (the tile from its own
synthesis with the RTL folder taken out of the net names, which placed and
routed to the same figures as run 0726e1dd-rebuild, and whose LEF and
Liberty views equal that run's byte for byte). It was started from a fresh
clone of that commit. It carries three changes against run top-ports, each
made at the cause of one of that run's sign-off misses:

* the tile clock pins get a tree of the top's own (``tile_tree.tcl``), while
  the builder makes the register tree alone;
* the channel-estimate bus gets fixed repeaters before global placement
  (``bus_repeaters.tcl``);
* the M7 straps stand at an eighth of the tile pitch, so that every channel
  between tiles holds a strap of each net (``pdn.tcl``).

The M6 obstruction over the tiles before global route (commit 67392f6) is
routed here for the first time.

Up to global route
------------------

The flow's own reports, at SS with propagated clocks from the clock tree on,
and hold at SS and FF together:

=============================  ==================  ==================
figure                         top-ports           top-tiletree
=============================  ==================  ==================
placement, WNS (ideal clocks)  +8.39 ps            +5.98 ps
clock tree, WNS / TNS          -20.8 / -1,633 ps   -39.6 / -129.7 ps
clock tree, hold               -14.23 ps           +5.01 ps
hold cells at the clock tree   2,176 + 706         1,418 + 242
global route, overflow         0                   0
global route, WNS / TNS        -3.76 / -3.76 ps    0 / 0 ps
global route, hold             +11.53 ps           +12.12 ps
hold buffers at global route   1,643               717
slew or capacitance misses     0                   0
=============================  ==================  ==================

The clock tree stage's worst path runs inside ``u_axis_out`` (828 ps of data
from ``stage_valid`` to ``stored[1]``); the repair at global route closes it.

Clock tree
~~~~~~~~~~

``balance.tcl`` took the register tree's leaves from 484.0 to 609.8 ps
(placement parasitics, SS) to 574.2 to 606.0 ps against a target of
582.2 ps, with 137 cells in front of clock gates and 241 at leaves. The
tile tree then tried eight and seven trunk cells:

::

  tile tree: 8 trunk cells, tile pins 354.9 to 355.6 ps, mean + insertion 590.4 ps against 582.2 ps
  tile tree: 7 trunk cells, tile pins 339.3 to 340.0 ps, mean + insertion 574.8 ps against 582.2 ps

and kept seven, whose tile pins lie within 0.7 ps of each other at SS in
this estimate. The same database read by ``make check-top-clocks`` with
placement parasitics (``--estimate``) gives the tile pins within 1.3 ps at SS
(374.3 to 375.6 ps) and 1.2 ps at FF (252.7 to 254.0 ps), against 83.2 and
88.1 ps for run top-ports' global-route database read the same way. Hold
branches at global route: 1,192 capturing clock pins get 11.3 ps more margin
on average, against 1,377 pins and 23.2 ps on run top-ports.

The same check fails port skew in this estimate (+65.9 ps at SS), as it does
for run top-ports' database (+93.8 ps), whose extracted sign-off figure was
-46.4 ps: the platform's clock RC, which the estimate uses, is about 2.7
times the M5 resistance that the tree is built with, so the estimate is no
guide to port skew. ``tree_report.tcl`` (M5 clock RC) puts the port
registers at 582.5 to 602.7 ps against a mean of 590.5 ps over all registers.

Bus
~~~

``bus_repeaters.tcl`` placed 4,096 BUFx4f (a hop of 95.3 um over 762.1 um),
132 rows of the spine holding the lanes. Global route left no slew or
capacitance miss, and the repair there added 48 buffers elsewhere.

Routing
-------

The router (eight threads, pinned) took 54 min, peak 23.3 GB, and ended with
no violation and no antenna violation:

::

  [INFO DRT-0199]   Number of violations = 7085.
  [INFO DRT-0199]   Number of violations = 793.
  [INFO DRT-0199]   Number of violations = 500.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Run top-ports had left two markers of one M6 short at ``u_tile7``'s east
edge after twelve passes (8,285 violations in the first); with M6 obstructed
over the tiles before global route, no net was routed into the open M6 strip
beside a tile's VSS pin.

ECO and sign-off
----------------

The ECO ran as committed at 085c4e4 with ``TOP_ECO_REPAIR=0``: on the
extracted routed wires the flow read setup -20.43 ps (TNS -49.16 ps, on bus
bits into stage B) and hold +2.10 ps; 18 flavour swaps on the stage-B flops
and the last repeaters took setup to +4.99 ps, and 8 slew swaps mended all
but four pins. The flow's final report: setup met, hold +2.86 ps.

The hand-off (``make handoff``) gave the same abstract LEF as run top-ports
and new Liberty views, which are committed. Whole sign-off (``signoff run
signoff/nce_top.toml -j 14 --record``, 62 min): SIGNOFF FAIL, 29 checks
passed, electrical failed. The pending rows of run top-ports had been taken
out before the run; the row for the electrical miss was added after it, so
the recorded verdict is FAIL.

::

  figures: ... synth_cells=13376 die_area_um2=3.0107e+05 core_area_um2=2.9856e+05 cell_area_um2=3434.1 wire_length_um=6.8097e+05 power_mw=186.58 period_ns=0.904 setup_slack_ns=0.00499 hold_slack_ns=0.002103 timed_endpoints=17118 exceptions=12 excepted_endpoints=1290 max_delays_ns=0.904
  SIGNOFF FAIL nce_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record

====================================  ===========================  ===========================
check                                 top-ports                    top-tiletree
====================================  ===========================  ===========================
setup, worst (SS, func)               +2.83 ps                     +4.99 ps
hold, worst                           -46.8 ps (FF, func)          +2.10 ps (FF, shift,
                                                                   ``scan_in[16]``)
hold at FF, func                      -46.8 ps, 6 endpoints        +3.69 ps
hold at TT, func                      -13.9 ps                     +13.5 ps
hold in shift at SS and TT            -6.8 and -19.7 ps            +18.4 and +8.9 ps
port skew, clk (SS, TT, FF)           46.4 ps at SS, fails         38.4, 25.2, 19.1 ps (45.2)
clock slew at TT                      passes                       32.9 ps (60 ps)
slew                                  23 pins up to 458.9 ps       4 pins at 321.3 ps (SS)
routing                               2 markers of one M6 short    0 violations, 0 opens
lvs                                   fails on that short          passes
drc                                   passes                       passes (258 rules)
ir, VDD / VSS (2.5%)                  1.28% / 4.33%                1.00% / 1.04%
power                                 190.86 mW                    186.58 mW
====================================  ===========================  ===========================

The IR figures' worst points now sit at the input SRAMs (6.98 mV on VDD at
``u_in_buffer/u_sram_even``, 7.26 mV on VSS at ``u_in_buffer/u_sram_odd``),
no longer in a channel. The four slew misses are the D pins of
``u_dispatch/g_tile[2,5,6,7].seq[9]``, all on one net of nine loads that
``u_in_buffer/_2180_`` drives (AO33x2_ASAP7_75t_SL, the largest AO33): 195 ps
at its output and 93 ps of wire to the far flops at SS. Swapping its two
slowest input drivers (``place10056``, ``place10963``) to SLVT brings the
pins to 320.7 ps only, read with sign-off's SPEF, so the net needs a buffer,
which only an ECO with routing can add. The miss stands in
``signoff/pending`` (``nce_top:electrical``).

The project's checks on this layout
------------------------------------

``make check-top-outline`` passes (775.98 x 387.99 um, 2.00:1, channels up
to 9.024 um), ``make check-vt`` gives 9.9% SLVT of 24,312 top cells, ``make
scan-top`` passes all 17 chains, ``make check-chest`` passes 512 of 512 bits,
and ``make top-power-check`` finds the committed feed points unchanged.
Flat timing (``flow/checks/flat_timing.py --jobs 4``, sign-off's netlists and
SPEF of both levels) passes at SS and FF in both modes, flat and by view
counting from the same reference registers: setup +2.3 ps flat at SS in func
(inside a tile, as the tile's own sign-off reads it), +231.5 ps in shift;
hold flat +26.0 and +3.7 ps in func at SS and FF, +18.4 and +2.1 ps in shift.

``make check-top-clocks`` fails two of its own targets. The tile pins, which
spread 100.1 ps at SS on run top-ports, now spread 15.3 ps at SS and 13.3 ps
at FF against 10 ps:

=======  ================  ================  ================  ================
corner   ``u_tile0``/4     ``u_tile1``/5     ``u_tile2``/6     ``u_tile3``/7
=======  ================  ================  ================  ================
SS       326.8 / 326.7 ps  326.4 / 326.4 ps  316.2 / 316.1 ps  311.5 / 311.5 ps
FF       200.3 / 200.2 ps  199.9 / 199.9 ps  191.3 / 191.2 ps  187.0 / 187.0 ps
=======  ================  ================  ================  ================

The two tiles of a column agree within 0.3 ps, so the column cells and their
two equal wires work. The west half is about 10 ps later than the east: the
west branch's net carries 20.5 fF against the east's 18.8 fF in sign-off's
SPEF at SS, although its cell stands 1.4 um nearer the middle (93.9 against
95.3 um), so the router took a longer way on the west through the spine,
which the bus fills; within the east half, column 3 is 4.7 ps ahead of
column 2. The placement estimate had the pins within 1.3 ps. Routing the
tree's nets before the signal nets, or with a wider rule on M7, is the next
step. Port registers lie up to -39.2 ps from the mean of all clk registers
at SS (late arrivals; ``u_chest_b/q[1]``) against the project's 35 ps, and
-19.3 ps at FF; sign-off, which takes the middle of early and late, reads
38.4 ps at SS against its 45.2 ps and passes.

Second ECO step, trial
----------------------

The incremental ECO of commit bb0902f (``TOP_ECO_REPAIR=1``) was run in a
scratch folder on this run's routed database, eight threads: the repair took
35 s and read setup +10.26 ps, hold +8.61 ps and no slew miss before routing,
with 6 cells added, 28 resized and 2 moved, and 65 nets left without wires.
The router kept the wires of the other 25,528 nets, went from 1,195
violations after its first pass (which covers the whole die, about 20 GB)
to 315 after its second, and stopped in the third on a pin it found no
access point for:

::

  [ERROR DRT-1231] Pin u_beam_select/drain\[111\]$_DFF_P_/D does not have access point

That flop (at 12.8, 139.3 um) was not among the changed cells, as on run
top-eco-repair, where the same error stopped a fresh route. Why the router
loses an access point of an unchanged pin in a later pass is not yet found,
so the ECO stage has still not completed on the top, and this layout keeps
the swaps-only ECO.

Notes on the run
----------------

OpenROAD reads a stage's Tcl script as it runs it: a placement run in a
scratch folder stopped on ``invalid command name "tailed_placement"`` after
``place.tcl`` was edited beside it. The top run was therefore made from a
clean clone of commit 085c4e4 whose ``build/`` is the same folder, so that
no later edit reached its stages. Two routers side by side (the tile's and
an ECO trial, about 20 GB each) ran the 47 GB machine out of memory once, and
the kernel killed the tile's router, which was then started again from its
global route. The top's own ECO trial waited for sign-off's LVS to end.
