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
