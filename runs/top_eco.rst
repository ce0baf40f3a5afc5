Top: slew at global route, the timing ECO and the spliced chains
================================================================

Runs of the top made after its first whole sign-off run (run top-resist,
``runs/top_signoff.rst``), each named in ``runs/runs.rst``. Figures are the
flow's own: SS and FF in one session, slack with the flow's SDC, the
tile's final views of run 0f2e8094.

Buffer removal and the slew on the bus (run top-margins)
--------------------------------------------------------

Global route of run top-resist-incr's tree database with two changes in
``grt.tcl``: setup repair with ``-skip_buffer_removal``, followed by a
second ``repair_design``, and the hold margins raised, 20 ps on every data
input and 12 ps elsewhere.

* In run top-resist-incr, setup repair had taken 373 buffers off, among them
  buffers on the bus nets into stage B, and its own report after the stage
  listed slews of up to 894 ps against the 320 ps limit on those nets.
  Here repair reached the same setup slack with no buffer taken off (1,089
  cells resized, 977 of them by flavour) and one slew miss was left,
  330 ps on one pin.
* The 20 ps hold margin does not fit the channel-estimate inputs: for 157 of
  them ``hold_inputs`` found no delay cell that kept setup above its 10 ps
  floor, and the stage ended at -36.5 ps of setup (TNS -3,500 ps) on
  ``chest_in`` into stage A. Hold was +7.5 ps.

``grt.tcl`` therefore keeps 5 ps on ``chest_in`` and 20 ps on the stream
inputs.

The ECO on run top-resist's routed database
-------------------------------------------

``eco_extract.tcl`` and ``eco.tcl`` were tried on the routed database of
run top-resist (extracted: setup -10.26 ps, TNS -17.8 ps, hold -20.72 ps,
71 slew misses, the same as its final stage's report).

Flavour swaps (``eco.tcl`` step 1, run as a step of its own):

* Setup: six LVT-to-SLVT swaps, four of them the capturing flops of bus
  bits in stage B, took setup from -10.26 to +2.61 ps, with hold unchanged.
* Hold: ten SLVT-to-LVT swaps on hold paths were kept, each raising the
  total of hold misses; the worst hold stayed at -20.72 ps, on
  ``s_axis_tlast`` into ``u_axis_in``, a path with no SLVT cell. Each trial
  reads the SPEF again (about 40 s at both corners), so a pass tries at
  most 40 cells.

Repair and routing (step 2, tried with the first version of ``eco.tcl``,
which had no step 1):

* The resizer took setup to +2.61 ps, hold to +3.38 ps and the slew misses
  from 71 to 2 (73 buffers on 71 nets, 131 hold buffers, five cells
  resized); 212 cells and 418 nets changed.
* The router's first pass then visited the whole die: 88 minutes on four
  threads, 4,394 violations at its end (the first route's first pass: 44
  minutes on eight threads, 7,809 violations). It was stopped there, to
  free the memory (25.6 GB at its peak) for the next route.

The second step therefore costs about as much as the first route, and the
stage runs it only with ``TOP_ECO_REPAIR=1``.

The spliced chains, routed (run top-splice)
-------------------------------------------

The current flow from placement (``make top-place`` to ``make top-gds``,
with ``TOP_ECO_REPAIR=0``): the tile pairs at the heads of the chains, the
hold margins of ``grt.tcl`` split by input, setup repair without buffer
removal.

=============================  ===============================================
stage                          result
=============================  ===============================================
tree and repair                setup -74.7 ps, hold +4.9 ps (placement
                               parasitics)
global route and repair        no overflow; setup met (+5.0 ps after setup
                               repair), hold +11.2 ps; no slew or capacitance
                               miss; SLVT 11.9% of 23,955 cells
detailed route                 1 h 57 min on eight threads, peak 22.0 GB;
                               7,621, 759, 386, 2 and 0 violations after the
                               five passes; antenna check 0
ECO, extracted before swaps    setup -27.72 ps (TNS -37.4 ps), hold -16.99 ps
                               (hold TNS -603.2 ps), 30 slew misses, all on
                               nets of stage A and the core registers (up to
                               428 ps)
ECO, 47 swaps                  7 LVT to SLVT: setup +6.12 ps; 40 SLVT to LVT:
                               hold TNS -560.7 ps, worst hold unchanged
final stage (extracted)        setup met, hold -16.99 ps at FF
=============================  ===============================================

The worst hold paths at FF run from ``u_axis_in``'s beat registers into the
sample registers of ``u_beam_select``: the launching leaf reaches its flops
at 402 ps, and the sample registers, behind their clock gate and its
balancing delay, at 495 ps. The tree is balanced at SS; at FF the gated
branch comes out later, and the routed clock wires added to that. The swaps
cannot mend these paths (they have few SLVT cells); delay cells, and so the
ECO's second step, or a change to the tree can.

The scan shift simulation (``make scan-top``) passes on this run's final
netlist: 17 chains, 0 to 15 of 3,077 to 3,095 flops (the tile pair first)
and chain 16 of 184 pclk flops.

.. figure:: top_route_splice.png

   The routed top of run top-splice, metal layers M1 to M9 from
   ``final.gds`` (``flow/scripts/layout_png.py``). As in run top-resist,
   the grid on M8 and M9 covers most of the die and the bus band runs
   through the spine.

The ECO's second step on run top-splice (run top-eco-repair)
------------------------------------------------------------

``eco.tcl`` with ``TOP_ECO_REPAIR=1`` on the routed database of run
top-splice (its ``5_route.odb`` and ``5_route.spef``), from a copy of the
scripts, in a scratch build folder, eight threads pinned. The script as run
differs from the committed one of run top-splice in four ways: the SDC is
read again once the SPEF is in, the setup target is 10 ps, flip-flops more
than 60 um from their leaf clock buffer move next to it, and slew is
repaired with a 10% margin before and after the timing repair.

A first attempt made the swaps first (20 kept of 40 tried, 15 minutes,
setup -27.7 to +3.4 ps) and then the repair. 15 minutes into the router
it held about 36 GB, and the machine ran out of memory with a CI trial
beside it; the kernel ended it. Each swap reads both corners' SPEF again,
so the script now leaves the swaps out when the repair follows. The second
attempt::

    eco routed        setup WNS -27.72 ps  TNS -38.20 ps  hold -16.99 ps  slew 30  cap 0
    eco: u_axis_out/count[0] moved next to clkbal_14420826 (80.6 um away)
    eco: u_axis_out/event_output moved next to clkbal_4020722 (113.1 um away)
    repair_design: 75 buffers on 80 nets; repair_timing -setup: 108 resized (107 flavour swaps);
    repair_timing -hold: 128 hold buffers (132 endpoints)
    eco repaired      setup WNS  10.02 ps  TNS   0.00 ps   hold   8.67 ps  slew 0   cap 0
    eco: 313 cells new, resized or moved by the repair
    eco: 625 nets to route again

Legalization moved no cell by more than 27 um. The router, given the 625
nets without wires, worked over the whole die: its first pass took 41
minutes and left 4,626 violations (the first route of run top-splice left
5,045 after its first pass), the second took about 45 minutes and left 498,
both at a peak of 24.7 GB. Six minutes into the third pass it stopped with

    [ERROR DRT-1231] Pin u_dispatch/header\[18\]$_DFF_P_/SI does not have access point

The flip-flop, the hold buffer that drives its scan input and every cell
within 2 um of it are the same, in the same places, as in run top-splice's
routed database, where the pin was routed; what made the router lose its
access point was not found. The database after repair and legalization,
before the router, is kept in the scratch folder (``5_eco_placed.odb``);
no routed database came out, so this run has no sign-off figures.

A swaps-only trial of the same script (``TOP_ECO_REPAIR=0``, setup target
10 ps) on the same database was stopped after 17 swaps, all kept: setup
-27.7 to +0.1 ps in the first seven and +0.1 to +3.1 ps in the next ten,
hold unchanged at -17.0 ps. The committed script keeps the swaps' target at
2 ps, as in run top-splice, and aims at 10 ps in the repair alone.

The ECO's fresh route on run top-splice (run top-eco-route)
-----------------------------------------------------------

``eco_route.tcl`` as committed with the ECO's split into two stages, on a
``5_eco_placed.odb`` that ``eco.tcl`` of the same commit had written from
run top-splice's routed database (the repair of run top-eco-repair, above),
in a scratch build folder, eight threads pinned, nothing heavy beside it.
627 driven nets had no wires, so the stage took the wires of all 24,787
signal nets off and started the router on the stored guides at 12:22.
After 45 minutes its first pass stood at 90% of the die with 5,687
violations (the first route of run top-splice: 7,809 after its whole first
pass). The machine was shut down about 80 minutes into the run, during its
first or second pass; the scratch folder, the placed database and the
session's log went with it, so the run has no routed database and no
figures beyond these.

Changes before routing, on the tile's clock-tree views (run top-cts-views)
-------------------------------------------------------------------------

The top flow from synthesis to global route (``make top-grt``) in a scratch
folder, on views of the tile of run 0726e1dd written after its clock tree
(``TILE_VIEW_STAGE=cts``, the tile not yet routed), four threads pinned,
with two changes from the flow of run top-splice: ``cts_repair.tcl`` moves
every flip-flop more than 60 um from the leaf buffer of its clock net next
to it (``near_leaf.tcl``, the ECO's step now shared), and the
``repair_design`` calls at global route keep a 10% slew and capacitance
margin. The views differ from the final ones, so the figures judge the
scripts, not the layout that the final views will give.

=============================  ===============================================
stage                          result
=============================  ===============================================
tree and repair                three flip-flops moved next to their leaf
                               buffers (71.2, 104.0 and 100.7 um away,
                               ``u_axis_out/count[0]`` among them); setup
                               -87.6 ps, hold +4.7 ps (placement parasitics)
global route and repair        no overflow (4.4% of resources used); 70 slew
                               misses found and 81 buffers put in by the first
                               repair; setup +5.1 ps after setup repair and
                               -1.6 ps at the stage's end (one stage-A-to-
                               stage-B bit, ``u_chest_b/q[265]``); hold
                               +11.5 ps after 185 hold buffers; one slew miss
                               left, 352 ps on ``in_slots[4]``
=============================  ===============================================

The move after the tree did not stand on the tile's final views (run
top-guarded, below), so the flow leaves it to the ECO again.

The slew miss left is a BUFx2 in ``u_in_buffer`` driving 31.7 fF (two
loads, about 190 um apart); ``repair_design`` counted the net as repaired
and put in no buffer. A third ``repair_design`` after the hold repair,
tried on the same tree database, again counted it and changed nothing, so
the flow does not keep that call. Why the resizer leaves this net was not
found; the ECO's repair and sign-off's electrical check follow it.

The top on the final views of tile run 0726e1dd (run top-guarded)
-----------------------------------------------------------------

``make top-grt`` in the checkout on the final views of tile run 0726e1dd,
four threads pinned. Placement read -2.1 ps of setup (ideal clocks). With
``near_leaf.tcl`` after the tree, as in run top-cts-views, eight flip-flops
moved next to their leaf buffers (70 to 141 um), among them
``u_axis_in/beat_index[4]`` (138.2 um), ``u_axis_out/count[0]`` (97.2 um)
and ``u_axis_out/count[1]`` (140.7 um), and the tree's repair ended at
-134.8 ps of setup (TNS -2,955 ps), hold +5.0 ps: ``u_axis_out/count[0]``
drives the output SRAMs' address through eight cells, 137 ps from clock to
output and 78 ps in the first buffer, from its new place next to its leaf.
Run top-splice had -74.7 ps at the same stage without the move. The move
was taken out of ``cts_repair.tcl`` and the stage made again from the same
tree.

From that tree, with ``cts_repair.tcl`` as in run top-splice:

=============================  ===============================================
stage                          result
=============================  ===============================================
tree and repair                setup -91.7 ps (TNS -200 ps), hold +4.8 ps
                               (placement parasitics)
global route and repair        no overflow (4.4% of resources used); 59 slew
                               misses found and 60 buffers put in by the first
                               repair, 7 and 1 by the second; 454 hold
                               buffers; setup -13.8 ps on one endpoint
                               (``u_axis_out/count[1]`` into the even output
                               SRAM), hold +11.7 ps; one slew miss left, 352
                               ps at ``_651_/B``
=============================  ===============================================

The setup miss is on the path that the ECO's repair mended on run
top-splice's routed database (the output counters into the SRAMs' address).

Run top-guarded, routed and its ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same database was routed in the next session by ``make top-route`` on
eight threads pinned (``TOP_ROUTE_CPUS=0-7``), then ``make top-eco`` with
``TOP_ECO_REPAIR=0``: flavour swaps and the new slew step, without the
repair step, whose fresh route of every signal net would not have left time
for a whole sign-off run in the session. ``make top-gds`` followed.

=============================  ===============================================
stage                          result
=============================  ===============================================
detailed route                 0 violations after its passes, 2 h 03 min on
                               eight threads (7,593 violations after the
                               first pass), 235,984 vias, 22.4 GB peak
extracted, before the ECO      setup -32.21 ps (TNS -138.01 ps), hold
                               -14.38 ps (hold TNS -218.84 ps), 20 pins over
                               the slew limit (flow, SS and FF)
setup swaps                    19 kept (9 stage-B flip-flops, 7 BUFx3 and
                               three more cells to SLVT): setup -9.26 ps on
                               one endpoint (TNS -9.26 ps); the next tries
                               gained nothing
hold swaps                     9 AO33x2 in ``u_in_buffer`` back to LVT: hold
                               TNS -218.84 to -189.58 ps, worst hold
                               unchanged at -14.38 ps
slew step                      40 drivers to SLVT, each lowering its net's
                               worst slew, all of them on nets into tiles'
                               input pins (``test_mode`` at 2.2 ns,
                               ``scan_in``, ``disp_data``), which the
                               design-wide limit of the step reached but
                               which have no limit in the tile's view; the
                               20 real misses were not reached
final (flow's extraction)      setup -9.26 ps, hold -14.38 ps
=============================  ===============================================

The worst hold path runs from ``u_beam_select/drain[109]`` to
``u_beam_select/word_data[45]`` at FF: the launching flip-flop hangs under
``clone_1_u_beam_select/u_drain_gate/u_icg``, a clone of the drain clock
gate that the tree builder made and hung under a leaf of the macros'
branch (``clkbuf_leaf_0_clk``), so its clock arrives at 369.6 ps against
458.2 ps at the capturing flip-flop on the register tree (flow report
``6_final_min.txt``). The flow's SPEF reader found neither the clone nor its
net by name (STA-1648, STA-1650), since the '/' in the clone's name names a
module; the tree stage now renames such clones. Sign-off, which extracts on
its own, read the same miss (``runs/top_signoff.rst``). After this run the
slew step leaves the tiles' pins out; on the global-route database it then
finds the one real miss and swaps its driver, which lowers it from 352.3
to 332.4 ps, still over the limit (global-route parasitics).
