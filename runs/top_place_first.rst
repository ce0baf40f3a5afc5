First top placement
===================

The top was synthesized in ORFS with the tile (abstract and timing view of
run fe073728, B = 5) and the SRAMs as black boxes, and taken through the
project's floorplan, grid and placement stages with four threads.

.. image:: top_place.png
   :width: 600

The picture is ``build/nce_top/4_place.png`` from ``flow/nce_top/render.py``:
tiles and SRAMs in blue, the top's cells in red and orange. The tiles stand in
two rows of four around the spine, the input SRAMs in the west column and the
output SRAMs in the east column, and stage A and stage B of the
channel-estimate bus sit in the rows of their pins at the west and east edges.

=================================  ===========================
figure                             value
=================================  ===========================
die                                819.2 x 409.6 um, 2.00:1
channels between tiles             8.98 to 9.02 um
own cells after placement          22,723 (3,420 flip-flops)
own cell area                      3,493 um2
WNS, TNS (SS, func, ideal clocks)  -286.0 ps, -7,158 ps
worst bus path, stage A to B       +8.1 ps (bit 48)
=================================  ===========================

The die follows the tile's abstract (91.152 x 180.360 um), which is about
twice the planned tile, so the die is 819 x 410 um against the planned
570 x 285 um, and the bus crosses about 800 um.

Cause. The worst paths are long wires inside the top's own logic, for example
from ``u_axis_out.stage_valid`` through the output ring's select to the chip
enable of an output SRAM (-286 ps, about 1 ns of buffered wire), and the bus
from stage A to stage B. The own cell count includes about three thousand
repeaters of the 512-bit bus and is at the specification's 22,000-cell
planning figure.

Not run: clock tree, routing, hold. This run used the B = 5 tile and the
one-rotator lane, so it is repeated once the tile is final.
