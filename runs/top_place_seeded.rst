Top placement with seeded units
===============================

Run 7 of the top's placement runs (``doc/top_flow.rst``, "Placement runs")
placed the B = 4 top with the tile's abstract of run fe073728's floorplan
size, at four threads. The first runs with the abstract missed by 286 to
298 ps (:doc:`top_place_first`), because global placement drew the ring
reader and the output-stream control into the spine while their counters sat
in the west column, 700 um away. The same netlist met timing when placement
merely started with one flop at its pin, so the result depended on where
global placement starts.

Fix. ``place.tcl`` now seeds every unit in its part of the floorplan before
global placement: the feeder at the input SRAMs, the ring reader and the
collector at the output SRAMs, the APB block and the core registers under the
APB pins, and the dispatcher at the spine's west end.

``top_place.png`` now shows a later placement (run top-routed-views).

=======================================  =============  =============
figure                                   run 6          run 7
=======================================  =============  =============
WNS, TNS (SS, func, ideal clocks)        -298, -7,678   +11.4, 0
stage A to stage B of the bus            about +8 ps    +89.7 ps
own cells after placement                about 22,700   17,533
global route overflow                    not read       0
=======================================  =============  =============

The worst path left runs from ``u_out_buffer.read_odd`` over a long wire and
a 64-way fan-out to the output FIFO (+11.4 ps). Not run: clock tree, routing,
hold, IR drop. The tile's abstract is from before its clock tree, and the
tile it stands for has the one-rotator lane.
