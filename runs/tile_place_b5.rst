First tile placement
====================

Run fe073728 took the tile at B = 5, with the first rotation lane (one
CORDIC rotator shared by the three passes of every rotation), from
hierarchical ORFS synthesis through the project's floorplan, grid, scan swap,
global placement and timing repair, four threads. A rerun gave the same
figures.

.. image:: tile_place_b5.png
   :width: 220

The picture is ``build/nce_tile/reports/4_place_map.png`` from
``flow/scripts/placement_map.py``, one colour per module. The placer put the
multiplier, the input FIFO and part of the accumulators at the pins (north),
the register file in the middle and the CORDIC pipeline at the south end,
which follows the data flow, so no region or guide was set.

=======================================  ======================
figure                                   value
=======================================  ======================
synthesized cells                        57,595
flip-flops, all scan after the swap      7,651
clock gates                              51
area with scan flip-flops                7,948.4 um2
core                                     88.992 x 178.200 um
utilization at placement                 51.2%
WNS, TNS (SS, func)                      -82.4 ps, -596 ps
failing endpoints                        14
SLVT share                               14.3%
=======================================  ======================

Cause. The worst paths start at a control register, pass through an operand
select in one module and end in an adder of another module, with no register
between them::

    -82 ps  u_sweep/u_lane/step[2] -> feed select in nce_lane (about 260 ps)
            -> 28-bit add of CORDIC iteration 0 -> g_step[0].y_step[26]
    -45 ps  u_shrink/state[6] -> operand select in nce_shrink and nce_tile
            -> 22-bit pre-add in nce_cmul -> u_cmul/a_sum[21]

Synthesis keeps every module on its own and takes its inputs as arriving at
time 0, so it builds these adders as ripple chains (about 560 ps), and the
cells on them were already SLVT after repair. Flat synthesis (run b7d9cba3)
gave -49 ps but over 500 failing endpoints and -23 ns of TNS, so
hierarchical synthesis stays.

Fix. Register the operands of the shared multiplier
(:doc:`tile_cmul_operands`). The three-rotator lane
(:doc:`lane_three_rotators`) turns every CORDIC stage on a register, and its
sweep control alone reached +0.2 ps at B = 4 after placement and repair. The
whole tile has not been placed again with it.

Not run: clock tree, routing, hold. The tile is about twice the planned size
(28,000 cells, 59 x 118 um), see the specification's choice of B.
