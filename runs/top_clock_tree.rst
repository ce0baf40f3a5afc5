Top clock tree: own trunk against the tree builder
==================================================

Both trees were built on the placed top of run top-hier (hierarchical
synthesis, 776 x 388 um) with interim tile views written from the tile's
globally routed database (insertion 285 to 312 ps at SS). Figures are at SS
with placement parasitics (clock wires on M5); the arrival is the mean of
early and late at each clock pin.

The first tree had a trunk of the project's own: a BUFx24 root under the clk pin, a
second BUFx24 half-way down the channel between tiles 5 and 6, and a west and
an east BUFx24 branch at the middle of the spine, each driving every clock pin
on its side. The builder then worked below the two branches, below pclk and
below each of the 41 clock gates (``clock_tree_synthesis -clk_nets``). The
second tree was the builder's own from the clk pin, with the same buffers.

===================================  =============  ===============
clock arrival (ps)                   own trunk      builder's tree
===================================  =============  ===============
every clk register and macro pin     419 to 1,320   505 to 1,066
stage A of the bus (``u_chest_a``)   506 to 553     736 to 767
stage B of the bus (``u_chest_b``)   461 to 491     698 to 715
input beat register                  535 to 558     745 to 760
output data register                 444 to 455     685 to 688
tile clock pins                      335 to 478     400 to 434
===================================  =============  ===============

Below the trunk the builder treated every gated net as a tree of its own and
did not balance it against the free-running branches, so the registers behind
clock gates came up to 760 ps after the others, and the hold repair that
followed stopped at its buffer limit (``RSZ-0060 Max buffer count reached``).
It also placed the tiles' pins at the level of the registers, although a tile
adds about 300 ps inside, so tile registers would have been 100 to 200 ps late.
The builder's own tree puts the tiles' pins about one tile insertion ahead of
the top's registers and keeps the gated branches within about 300 ps, so the
flow now uses it. Stage A and stage B of the bus are within 70 ps of each
other in both. The project's own trunk is kept out of the flow until its branches
can be balanced across the clock gates.

Balanced tree (run top-balanced)
--------------------------------

The top was synthesized and placed again with tile views written from the
tile's clock-tree stage of run 0f2e8094 (``TILE_VIEW_STAGE=cts``: tree built,
placement parasitics; clk pin 15.5 fF, tree path 195 to 271 ps at SS). The
first try used the placed tile's views, whose ideal clock pin carried every
flop's clock pin (1.5 pF) and a tree path of 903 ps; against those the tree
builder strung about 2,000 delay buffers into the top's tree and clocked the
registers at about 9.6 ns. Placement met setup by +6.3 ps with the new views.

The builder's own tree (``-sink_clustering_enable``, BUFx24 root, BUFx12f
and BUFx16f) splits at the clk pin into a tree for the registers and one for
the tiles and the 41 clock gates, and adds 91 delay buffers to balance them.
``balance.tcl`` then delays every early leaf with BUFx4f cells in front of
its driver, and each tile's pin by itself, counting the tile's insertion
delay of 246.5 ps from its slow view, towards the arrival below which 97% of
the clock pins lie (781 ps). Four rounds added 749 cells. Figures from
``flow/nce_top/tree_report.tcl`` (late rising arrival, placement parasitics,
func SDC):

======================================  ==================  ==================  ==================
clock pins of clk (ps)                  builder, SS         balanced, SS        balanced, FF
======================================  ==================  ==================  ==================
registers                               685 to 788          774 to 819          491 to 529
mean of all registers                   744                 786                 512
registers on port paths                 686 to 787          780 to 806          500 to 529
tile clock pins (plus 246.5 inside)     439 to 514          532 to 557          342 to 375
SRAM clock pins                         732 to 740          810 to 819          516 to 528
======================================  ==================  ==================  ==================

(The builder column leaves out the tiles' pins, which ``all_registers``
counts as registers; its registers' minimum of 685 ps is read from the
per-unit rows.) The SRAMs are hung on leaf nets after balancing, and their
load makes those two leaves the latest. Taking the builder's 72 delay
buffers out before balancing brought the registers to 667 to 724 ps (mean
688) but needed 2,065 balance cells, so it was not adopted.

Hold and setup after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the tree balanced, 3,338 of 3,341 endpoints were still below the 15 ps
hold margin. Two causes, read from the paths at SS and FF:

* The registers' clock arrives after about 780 ps at SS and 510 ps at FF, and
  the SDC's 5% derates take 5% of it early and add 5% late. Between the
  register tree and the gate-and-tile tree the only common clock path is the
  clk pin, so no reconvergence credit comes back: about 78 ps at SS and 51 ps
  at FF go to every such check.
* The inputs are budgeted from the mean arrival with -min 0, through a
  reference pin behind a clock gate, so every data input has the same gap.
  ``chest_in[231]`` missed hold by 112 ps at SS and 81 ps at FF before repair.

Each input's path must then take at least about 70 ps at FF and at most
about 280 ps at SS (904 ps less the 495 ps input budget, uncertainty, setup
time and the derate gap). The flow's hold margin at the top is now 5 ps (the
tiles keep theirs for flat timing) and hold repair may use up to 60% more
buffers than cells.

=========================================  ===================  ===================
repair after the tree (flow SDC)           BUFx2 only           HB1xp67 to HB4xp67 free
=========================================  ===================  ===================
hold buffers                               8,412                3,405
hold, SS and FF                            +4.8 ps              +4.6 ps
setup WNS at SS                            -95.4 ps             -121.5 ps
setup TNS                                  -5,606 ps            -24,827 ps
worst path                                 ``chest_in[421]``,   ``chest_in[113]``,
                                           10 BUFx2, 357 ps     3 HB4xp67, 330 ps
=========================================  ===================  ===================

Hold repair now completes, where it stopped at the buffer limit before. Both
repairs overran the inputs' window at SS: a BUFx2 is about three times
faster at FF than at SS, and an HB4xp67 was placed before and after the port
buffer on long wires, where it took 94 to 128 ps at SS.

``hold_inputs.tcl`` now gives the 576 input endpoints their delay before the
resizer runs: HB4xp67 cells in front of each capturing pin, at the pin, one
at a time until hold reaches the margin (1,727 cells, three on nearly every
input). After legalization the three cells on ``chest_in[402]`` took 73 to
79 ps each at SS and 38 to 41 at FF: hold +145 ps at SS and +58 ps at FF,
setup -59 ps. The trim that follows legalization makes the cells on every
input path that misses setup as fast as hold allows (444 cells on 336
endpoints). The resizer then needed 1,737 more for the rest:

=========================================  ===================
repair after the tree (flow SDC)           input delay at the pin, trimmed
=========================================  ===================
hold cells                                 1,727 + 1,737
hold, SS and FF                            +4.8 ps
setup WNS at SS                            -10.4 ps
setup TNS                                  -41 ps
worst path                                 ``u_core_regs/access_rdata[2]``, status read mux
=========================================  ===================

The top's tree could still be shorter: its split at the pin gives no common
path between the two trees.

Global routing (same run)
~~~~~~~~~~~~~~~~~~~~~~~~~

``grt.tcl`` on this database stopped after its 50 congestion iterations with
overflow (GRT-0116), although the layers are only 0.2% to 11% used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             5127403        556001           10.84%            18 /  2 / 1218
    M3             6413647        149428            2.33%             2 / 31 / 1000
    M4             4925313        372543            7.56%            17 /  1 / 1673
    M5             4752085         51394            1.08%             1 / 24 / 752
    M6             3065135        126179            4.12%            14 /  2 / 1306
    M7             3081212          6593            0.21%             1 /  8 / 297
    Total         27364795       1262138            4.61%            53 / 68 / 6246

All 588 congested cells of the report lie at the west edge, within 10 um of
it and between y = 150 and 250 um: the 512 ``chest_in`` pins (33 um of the
edge), stage A of the bus fixed 2.16 um inside them (about four flops a row),
and the three delay cells that ``hold_inputs.tcl`` put at each flop's D pin.
About 2,500 cells crowd a strip of about 10 x 33 um. The tile views here
come from the tile's clock-tree stage, whose abstract leaves the tiles' lower
layers open, so the router's figures over the tiles will change with the
final views. Stage A and its delay need a wider strip than the pins' before
the top can route.

Spread bus pins and final tile views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs below read the tile's final views (run 0f2e8094 after its ECO)
and start from the same synthesis.

*top-spread.* With the ``chest_in`` and ``chest_out`` pins every 0.192 um
(98 um of each edge), placement ended at -4.0 ps (TNS -34 ps) and global
routing had no overflow (4.5% of the routing resources used). The
repair after global routing started at -308 ps, at the clock-enable pin of
an output SRAM: each SRAM's clock pin hung on the nearest register's leaf
net, 106 and 126 um away for the output SRAMs, and that wire took 180 ps at
SS. The SRAMs' 50 ps hold time then drew hold cells onto their inputs and
onto the counters that feed them, which missed setup.

*top-sram.* Each SRAM now has a BUFx16f beside its clock pin, fed from the
net that feeds the nearest leaf buffer of the register tree (7 to 17 um
away). After the tree: -71.1 ps, TNS -2,934 ps, hold -4.3 ps. The worst
paths were a status read (``u_axis_out/count[0]`` to
``u_core_regs/access_rdata[2]``), launched 48 ps above the balancing target
from a leaf delayed at its registers by a BUFx4f that drove them all, and a
clock-gate check (-57 ps) whose gate was clocked 260 ps ahead of the
registers that drive its enable, the balancing delay having gone in behind
the gate.

*top-sinks* (BUFx12f for delays at the registers) and *top-gates* (gates
delayed in front by their leaves' least deficit: 45 gates, 122 cells) both
end the balancing with leaves from 817.5 to 840.7 ps at SS, against 1,017 ps
before these changes. After the tree, top-gates is at -48.6 ps (TNS
-2,029 ps, hold -9.0 ps); the gate check no longer misses, and the status
read is the worst path. Its inputs from ``chest_in`` miss setup by up to
19.6 ps: the reference register of the input budget is on the gate-and-tile
tree, so the 5% derates act on both whole clock paths, and the three delay
cells that hold needs at FF take 227 ps at SS.

Global routing of top-sinks put the stage-A-to-stage-B nets (about 800 um)
mostly on M2 and M3, at 46 and 36 ohm/um: -179 ps before repair, -117 ps
after setup repair and -145 ps after hold repair. Trials on the same
database, with global-route parasitics and no repair:

=========================================  ==============================
global route                               worst stage-A-to-stage-B path
=========================================  ==============================
as in the flow                             -164 ps
a buffer every 80 um first (4,843 added)   -152 ps
``-resistance_aware``                      -68 ps (bit 508: +121 ps)
=========================================  ==============================

``grt.tcl`` now routes resistance-aware. The database of top-sinks was
lost: its script was edited while the run was reading it, and the run
stopped before writing its database.

Resistance-aware global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*top-resist* starts from the database of top-gates after its tree. The
resistance-aware global route had no overflow and used M6 for 9.2% of its
resources (M2 10.2%). Repair with global-route parasitics started at
-62.9 ps (TNS -8,868 ps, all on the bus) and ended at +4.9 ps, TNS 0. The
hold repair then added 212 input delay cells and 76 hold buffers, and the
incremental route after it, made without ``-resistance_aware`` (each
``global_route`` call sets the mode anew), put rerouted bus nets back on
the lower layers: setup ended at -118.1 ps (TNS -359 ps, ten bus bits),
hold at +5.0 ps. Its last stage-B input was a 296 ps wire from a
CKINVDCx8, with a setup time of 110 ps for the slow edge.

*top-resist-incr* repeats that stage on the same database with every
incremental route resistance-aware: setup +0.3 ps, TNS 0, hold +5.0 ps at
SS and FF, after the same repairs. That is the current ``grt.tcl``.

In top-resist, the registers' clock arrives from 818 to 862 ps at SS (mean
829.7 ps) and 519 to 587 ps at FF (mean 545.6 ps); the registers on port
paths span 820 to 862 ps at SS and 532 to 587 ps at FF. The SRAMs' clock
pins arrive at 693 to 734 ps at SS, about 115 ps before the registers: their
buffers are fed ahead of the leaf buffers, and the balancing delay of those
leaves lies behind them (``tree_report.tcl`` on the globally routed
database). The tiles' pins arrive at 561 to 580 ps, which with the tile's
264 ps insertion puts the tiles' registers level with the top's.

.. figure:: top_grt.png

   The top after global routing and repair (run top-resist-incr, drawn by
   ``flow/nce_top/render.tcl`` and ``render.py`` from ``5_grt.odb``): tiles
   and SRAMs in blue (the SRAMs in the columns), flops in red, buffers and
   delay cells in orange, other logic in green, soft blockages in pale
   yellow. Stage A and stage B stand at the west and east edges over the
   98 um of their pins; the bus's repeaters fill the columns and the spine.

Constraints on the globally routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nce_top.toml --early build/nce_top_f/5_grt.odb``
(the database of top-resist-incr, in its own build folder) ended SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained (19 items) and
sdc (23 items) passed; 17,118 endpoints timed, 12 exceptions covering 1,290
endpoints. An early run times with ideal clocks and no parasitics, so it
says nothing of slack.

Detailed routing (top-resist)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``route.tcl`` on the database of top-resist (the run before the
incremental routes were made resistance-aware), eight pinned threads:

==========================  ==========  ===========  =========
router pass                 elapsed     violations   peak memory
==========================  ==========  ===========  =========
first (0th)                 44 min      7,809        22.0 GB
second (1st)                51 min      798          23.0 GB
==========================  ==========  ===========  =========

After the first pass the wires were 277 mm on M2, 70 on M3, 138 on M4,
17 on M5, 167 on M6 and 19 on M7 (687 mm in all, twice the tile's 318 mm);
the 512 bus nets of about 800 um each make most of it. After the second
pass, most of the 798 violations were end-of-line keep-outs and rechecks on
M2 and spacings on M3. The third pass left 469, the fourth 16 and the fifth
none; the router ended after 2 h 0 min with 0 violations and 0 antenna
violations (``check_antennas``).

``final.tcl`` (fill, extraction, reports) and the GDS were then run on that
routed database by hand, with the stage commands of ``top.mk``, because
``make`` would first have rerun global routing for the changed ``grt.tcl``.
Flow timing after extraction (one SPEF read at SS and FF; 62 lines of the
SPEF name cloned nets that the reader did not find, so those nets are not
annotated in this report):

=========================================  ==============================
setup WNS at SS                            -10.3 ps (TNS -17.8 ps), three
                                           stage-A-to-stage-B bits
hold at FF                                 -20.7 ps, ``s_axis_tlast`` and
                                           ``s_axis_tvalid`` into
                                           ``u_axis_in``; -8.2 ps into an
                                           input SRAM's data pins
=========================================  ==============================

.. figure:: top_route.png

   The routed top's metal layers, M1 to M9, from ``final.gds`` (run
   top-resist, ``flow/scripts/layout_png.py``). The grid on M8 and M9
   covers most of the die; the bus band runs from edge to edge through the
   spine.
