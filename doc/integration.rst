Integration notes
=================

The block (``nce_top``) is a hard macro of 775.98 x 387.99 um in ASAP7. It
holds eight hardened tiles (``nce_tile``, 85.968 x 169.560 um each) in two
rows of four around a west-to-east spine, four ``fakeram_256x64`` SRAMs and
about 24,400 cells of its own. It runs on two clocks, clk at 1.10592 GHz and
pclk (APB) at 100 MHz, from one supply, which is fed from bumps on M9. These
notes are for the engineer who places the block in the SoC. The ports and
registers themselves are described in *Interface*.

Figures of the top come from run top-trim, made on the views of tile run
d842e82e, and figures of the tile from run d842e82e (whose views equal those
of run 0726e1dd-rebuild byte for byte). Each table names its run, so that a
new run only has to replace the rows it changes. The views committed in
``views/`` are those of these two runs. ``flow/handoff/notes_figures.py``
prints most of the figures below from a run's folders.

Views
-----

``make handoff`` writes the views of both levels under ``build/handoff/``,
one folder a level, from the final database, GDS and SPEF of that level. The
top's views are made with the tile views that the top was built with
(``build/nce_tile/nce_tile_{slow,typ,fast}.lib``). A missing input stops the
target. ``HANDOFF_DIR`` moves the output, and ``HANDOFF_TILE``,
``HANDOFF_TOP``, ``HANDOFF_TILE_SPEF``, ``HANDOFF_TOP_SPEF`` and
``HANDOFF_TILE_VIEWS`` point at other inputs, for example at a copy of a run.
In a SPEF path a ``%`` stands for the corner. By default every corner reads
the flow's own ``final.spef``, because the kit has one set of extraction
rules. Sign-off's extraction (``build/signoff/LEVEL/parasitics/%.spef``) can
be named instead once sign-off has run.

These are the files of the top. The tile's folder holds the same set under
the name ``nce_tile``. On copies of two earlier runs, ``make handoff`` took 23
minutes for both levels on two cores, and ``make handoff-top`` took 2 minutes
on four cores for run top-trim.

========================  ============================================================  ================
file                      content                                                       size (top-trim)
========================  ============================================================  ================
``nce_top.gds``           layout with filler, decap and tap cells and the tiles' GDS    188 MB
``nce_top.lef``           abstract: pins, supply pins on M9, obstructions               215 kB
``nce_top_SS.lib``        timing view at SS (also ``_TT``, ``_FF``), mode func          1.0 MB each
``nce_top.v``             final netlist without the physical-only cells                 3.7 MB
``nce_top_physical.v``    final netlist with taps, fillers, decaps and supply pins      43 MB
``nce_top_SS.spef``       parasitics at SS (also ``_TT``, ``_FF``)                      47 MB each
``nce_top_func.sdc``      constraints of mode func, standalone                          7 kB
``nce_top_shift.sdc``     constraints of mode shift, standalone                         7 kB
``nce_top_pins.txt``      every signal pin with its layer, centre and edge              78 kB
``manifest.txt``          SHA-256 of every input read and every file written            2 kB
========================  ============================================================  ================

The SPEF files of corners that share one input are hard links to one copy.
The tile's files on run d842e82e are 84 MB (GDS), 27 kB (LEF), 123 kB for
each Liberty file and 97 MB for each SPEF.

Each timing view is written by ``write_timing_model`` in an OpenROAD session
of its own, with that corner's libraries and SPEF loaded alone, from the
constraints of mode func without input drivers. With several corners in one
session every view got the slow clock-to-output, and with a driver on the
clock port every arc counted the driver's delay. A view carries the clock
pins' insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
(see "Clocks" below for what it covers at the top).

The SDC files need no other file. Expressions and procs of
``constraints/`` are written out as the numbers they gave, each port budget
keeps its ``-reference_pin`` (the register that ``at_mean_arrival`` chose),
and a comment above the budgets gives that register's clock arrival, the
registers' mean and their range at each corner. Every exception keeps the
comment that gives its reason. The files must be read with propagated
clocks, as the layout has its clock tree. Before the target accepts a file,
it reads it back into a fresh session and compares worst slack and total
negative slack, setup and hold, at SS, TT and FF, with those of the
committed constraints. On runs top-ports, top-trim and 0726e1dd-rebuild
every file agreed to 0.001 ps in every figure.

The LEF obstructs every layer that the level uses over its whole outline.
``write_abstract_lef`` alone obstructs each layer only as far as its shapes
reach, and on run top-ports the top's router put a net into the 1 um of M6
that the tile's view left open at its east edge, where it shorted to the
tile's VSS. The top's database has no supply pins, so its M9 straps become
the VDD and VSS pins of the abstract.

The LEF and Liberty files of both levels are committed under ``views/``, and
sign-off's rebuilt check compares them with those in ``build/handoff/``, so
``make signoff`` runs the hand-off after both flows and before sign-off. When
a new run changes them, we copy ``build/handoff/nce_tile/nce_tile.lef``,
``nce_tile_{SS,TT,FF}.lib`` and their ``nce_top`` counterparts into
``views/`` and commit them with the run's record.

Pins
----

Every signal pin of the top lies on the west, east or north edge. Positions
are pin centres in um from the lower left corner of the block, taken from
``nce_top_pins.txt`` of run top-trim (the same as on run top-ports).

=====  ===========================================  =======  ===========  =======================
edge   ports                                        layer    pitch (um)   position (um)
=====  ===========================================  =======  ===========  =======================
west   ``chest_in[511:0]``                          M4, M6   0.192        y 147.468 to 245.584
west   ``s_axis_tdata[63:0]``, ``s_axis_tvalid``,   M4       0.384        y 119.724 to 145.068
       ``s_axis_tlast``, ``s_axis_tready``
east   ``chest_out[511:0]``                         M4, M6   0.192        y 147.468 to 245.584
east   ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,   M4       0.384        y 119.724 to 145.068
       ``m_axis_tlast``, ``m_axis_tready``
north  ``pclk``, ``presetn``, ``apb_*``, ``rst_n``  M5       0.384        x 60.780 to 92.652
north  ``scan_en``, ``test_mode``, chain 16         M5       0.384        x 151.932 to 153.084
north  chains 0, 1, 8, 9 (over tiles 0 and 4)       M5       0.384        x 243.996 to 246.684
north  chains 2, 3, 10, 11 (tiles 1 and 5)          M5       0.384        x 338.988 to 341.676
north  chains 4, 5, 12, 13 (tiles 2 and 6)          M5       0.384        x 433.932 to 436.620
north  chains 6, 7, 14, 15 (tiles 3 and 7)          M5       0.384        x 528.924 to 531.612
north  ``clk``                                      M7                    x 387.984
=====  ===========================================  =======  ===========  =======================

The bus pins alternate between M4 and M6 from bit 0 upwards, snapped to the
nearest track of their layer, so neighbours stand 0.188 or 0.196 um apart.
Bit i of ``chest_in`` and of ``chest_out`` stand at the same height, so the
equalizer's bus can run straight through the block's row. Each scan chain's input and output are
neighbours, ``scan_in[n]`` first.

VDD and VSS are pins on M9 only. They are the M9 straps, 1.6 um wide at a
pitch of 8 um for each net, VDD centred at x = 7.08 + 8k um (6.28 to 383.88 um high) and VSS
at x = 3.08 + 8k um (2.28 to 379.88 um high), 96 VDD and 97 VSS straps.

The tile has its 148 signal pins on its north edge on M5 (x 2.028 to
83.916 um, clk at 42.972 um) and VDD and VSS on its M6 straps. It is
placed in R0 in the south row and MX in the north row of the top, and is
needed only by someone who builds the top again.

Clocks
------

=====  ===========  ==========  ===================  ==============================
clock  func         shift       uncertainty          use
=====  ===========  ==========  ===================  ==============================
clk    904 ps       10 ns       setup 27, hold 10    tiles and most of the top
pclk   10 ns        10 ns       setup 300, hold 10   APB block, chain 16
=====  ===========  ==========  ===================  ==============================

The two clocks are asynchronous to each other. Every crossing goes through
the block's own synchronizers, and the SDC bounds each direction to one core
period.

Both clock pins feed trees that are built inside the block. The port budgets
count from the mean clock arrival at the block's registers, so the SoC must
clock the registers that drive or capture the block's ports at that mean
arrival. In other words, the SoC treats each clock pin as a sink whose
insertion delay is the mean below and reaches the pin that much earlier
than its own registers. For example, at SS an SoC register beside the
``s_axis`` pins that is clocked 1,200 ps after the SoC's clock root needs the
block's clk pin reached at about 1,200 - 487 = 713 ps.

The table gives the clock arrival at the registers in mode func, with a
BUFx4_ASAP7_75t_L driving the clock pin as the SDC assumes. Each arrival is
taken midway between the early and the late one, as sign-off's
``at_mean_arrival`` takes it. The figures are those of the comments in the
hand-off SDC (runs top-trim and d842e82e). The tile is given for reference.
A stronger driver in the SoC gives a sharper edge at the pin and smaller
figures. On run top-ports, without any driver, the mean of clk at SS was
675.6 ps instead of 712.8 ps, read in OpenSTA with the hand-off's
constraints of mode func without drivers; that reading was not repeated on
run top-trim.

==========  ==========  ======  ==========  =================  ==============================
clock       registers   corner  mean (ps)   range (ps)         Liberty min / max (ps)
==========  ==========  ======  ==========  =================  ==============================
top clk     3,329       SS      486.5       448.9 to 532.1     387.8 / 514.0
top clk                 TT      381.1       356.3 to 413.0     309.2 / 403.4
top clk                 FF      321.9       303.2 to 345.1     264.5 / 339.5
top pclk    184         SS      148.8       134.5 to 154.7     108.1 / 134.2
top pclk                TT      111.4       100.5 to 115.7     83.5 / 103.1
top pclk                FF      90.4        81.4 to 93.8       69.6 / 85.7
tile clk    5,769       SS      236.7       214.0 to 251.7     185.2 / 235.2
tile clk                TT      180.4       161.1 to 192.4     142.9 / 183.9
tile clk                FF      148.9       131.6 to 160.3     119.4 / 156.0
==========  ==========  ======  ==========  =================  ==============================

The last column is the rising edge of ``min_clock_tree_path`` and
``max_clock_tree_path`` in the hand-off's timing views. Note that the top's
views carry what OpenSTA reports as the clock latency of the block, and
OpenSTA takes that from the clock pins of the SRAMs and the tiles alone, not
from the registers. On run top-ports the registers were clocked 100 to
200 ps after those pins. On run top-tiletree the SS view gave a rising
``max_clock_tree_path`` (278.8 ps) below its ``min_clock_tree_path``
(388.3 ps), which run top-trim's views do not show. The SoC must balance to
the means above, not to the views' figures.

Resets
------

Both reset pins are asynchronous and active low, and each is synchronized
inside the block in its own clock domain (*Interface*, "Resets"). The
sequence at power-up is:

1. Start clk and pclk.
2. Hold rst_n and presetn low together for at least six pclk cycles
   (60 ns). presetn alone needs only two.
3. Release both. The APB domain leaves reset 16 pclk cycles after presetn
   is seen high, and the core 32 clk cycles after rst_n is seen high.
4. Wait until STATUS.CORE_IN_RESET reads 0, then write the configuration
   and CTRL.APPLY with ENABLE 1.

Each reset can also be used alone:

===============  ==============================================================
reset            effect
===============  ==============================================================
rst_n alone      The core drops every RB in flight and cuts a record being sent
                 short without tlast. The live configuration returns to its
                 defaults (ENABLE 0), sequence numbers restart at 0 and the
                 counters clear. s_axis_tready and m_axis_tvalid are 0. The APB
                 domain keeps its shadow registers, sets STATUS.CORE_RESET and
                 withdraws a pending APPLY, if rst_n was low for six pclk cycles
                 or more. Software restores the stream with APPLY and ENABLE 1.
presetn alone    The core keeps running with its live configuration. The
                 shadows and STATUS.CORE_RESET return to their defaults, and
                 apb_pready is 0 while the APB domain is in reset.
===============  ==============================================================

A shorter rst_n pulse still resets the core if it lasts two clk cycles, but
the APB domain may miss it. CTRL.APPLY then stays 1 until presetn is
asserted.

Port budgets
------------

A budget is the delay that the SoC may use outside the block, from the clock
edge at the block's registers (their mean arrival, above) to an input pin,
or from an output pin to the capturing register's edge. The block keeps the
rest of the period, less the 27 ps of setup uncertainty. Minimum delays are
0, so the block meets hold at its inputs for any SoC path, as long as the
launching register is clocked no earlier than the block's mean arrival. At
the outputs the SoC's capturing registers, clocked at that mean, need no more
than their own hold time. The budgets assume a BUFx4_ASAP7_75t_L driving
every input and 4 fF on every output.

=============================================  =====  =========  ==========  ==================
ports                                          dir    func (ps)  shift (ps)  block keeps (func)
=============================================  =====  =========  ==========  ==================
``s_axis_tdata``, ``tvalid``, ``tlast``         in     360        5,000       517 ps
``s_axis_tready``                              out    360        5,000       517 ps
``m_axis_tready``                              in     410        5,000       467 ps
``m_axis_tdata``, ``tvalid``, ``tlast``         out    410        5,000       467 ps
``chest_in``                                   in     495        5,000       382 ps
``chest_out``                                  out    450        5,000       427 ps
``apb_*`` (on pclk)                            both   5,000      5,000       4,700 ps
``scan_in``, ``scan_out``                      both   false      5,000
``scan_en``, ``test_mode``                     in     held at 0  held at 1
=============================================  =====  =========  ==========  ==================

The resets ``rst_n`` and ``presetn`` have no budget. Their paths are bounded
to 904 ps and have no hold check, because each only feeds its synchronizer.

For example, an SoC register that drives ``s_axis_tvalid`` may take up to
360 ps from its clock edge to the pin, counted with both clocks at the
block's mean arrival. In shift every port has half the 10 ns period.

Channel-estimate bus
~~~~~~~~~~~~~~~~~~~~

``chest_out`` is ``chest_in`` exactly two clk cycles later. The bus passes
through two register stages, stage A next to the west pins and stage B next
to the east pins, with one full cycle across the die between them. It has no
reset and passes unchanged through a core reset. Each stage A flop sits in
the row of its pin, 2.16 um inside the core, so the 382 ps that the block
keeps from ``chest_in`` are spent on a port buffer and a few microns of
wire. ``make check-chest`` traces every bit through exactly two registers on
the final netlist (512 of 512 on run top-trim).

Power and supply
----------------

The block has one supply, VDD with VSS, at 0.63 V (SS), 0.7 V (TT) and
0.77 V (FF).

===========  ======  ==========  =========  ===========  ============  ==========
mode         corner  total (mW)  top cells  eight tiles  SRAMs         source
===========  ======  ==========  =========  ===========  ============  ==========
func         SS      169.0       20.13      8 x 14.56    12.42 + 20    measured
func         TT      186.58      24.30      8 x 16.23    12.42 + 20    sign-off
func         FF      235.5       31.67      8 x 21.42    12.42 + 20    measured
===========  ======  ==========  =========  ===========  ============  ==========

The TT row is sign-off's power check of run top-trim: the final netlist
with its parasitics, on the activity of the bench's workload run (48 RBs at
full rate, sweep cap 5, threshold 0) at the signed-off periods. Each tile
counts with its own sign-off run (run d842e82e, on the activity of the tile
bench's cases run), and each SRAM with its typical Liberty (3.1 mW) plus the
5 mW that the configuration assumes for it. We measured SS and FF for the
top's cells in the same way with ``flow/handoff/power.tcl``, on the same
layout, SPEF and activity files, one corner a session. Read at TT, the
script gives the top's cells 24.300 mW, as sign-off does. The tiles' share
at SS and FF comes from the same script on the tile of run 0726e1dd-rebuild,
whose layout and TT figure equal run d842e82e's. Shift has no workload, so
its power was not measured. For example, the top at FF was
read with::

    FLOW_HOME=/opt/orfs/flow HANDOFF_LEVEL=nce_top HANDOFF_CORNER=FF \
      HANDOFF_DB=build/nce_top/final.odb HANDOFF_SPEF=build/nce_top/final.spef \
      HANDOFF_OUT=build/handoff/nce_top HANDOFF_TILE_VIEWS=build/nce_tile \
      HANDOFF_ACTIVITY=build/signoff/nce_top/activity/activity.tcl \
      openroad -no_init -exit flow/handoff/power.tcl

The grid runs up to M9 over the whole block and is meant to be fed by a
checkerboard of 16 um bumps at a pitch of 40 um in both directions, 19
columns by 10 rows. Bump (c, r) is centred at x = 25.08 + 40c um and
y = 13.995 + 40r um and is VDD where c + r is even, VSS where it is odd,
so that each bump covers two M9 straps of its own net. The 190 bumps give
sign-off 570 feed points on VDD and 550 on VSS (``signoff/nce_top.power.toml``,
written by ``flow/nce_top/power_sources.tcl``). The top row of VSS bumps
reaches past the ends of the VSS straps, so it feeds only two of its three
points on each strap.

The static drop of 3% of VDD is shared as 0.5% for each tile and 2.5% for
the top, with each SRAM counted at 5 mW. Sign-off measured:

=====  ========  ============================  ============================
level  limit     VDD                           VSS
=====  ========  ============================  ============================
tile   0.5%      0.33% (d842e82e)              0.40% (d842e82e)
top    2.5%      1.00%, 6.98 mV (top-trim)     1.04%, 7.26 mV (top-trim)
=====  ========  ============================  ============================

The SoC's own drop up to the bumps is not part of these shares.

Routing layers
--------------

============  ==============================  ===================================
level         signals                         supply
============  ==============================  ===================================
tile          M2 to M6 (clock tree M5, M6)    M1, M2 rails, M5 and M6 straps
top           M2 to M7 (clock tree M5 to M7)  M1, M2, M5 to M9, bumps on M9
============  ==============================  ===================================

The top's routed wire on run top-trim was 325,876 um on M2, 66,537 um on
M3, 136,706 um on M4, 13,939 um on M5, 119,535 um on M6 and 18,466 um on M7,
with none on M1, M8 or M9. The abstract obstructs M1 to M9 over the whole
outline, so no SoC wire may cross the block. The SoC reaches the pins from
outside on their own layers, and only its bumps lie above the block.

Scan
----

The block has 17 chains. In shift scan_en and test_mode are 1, and both
clocks run at 100 MHz. In function both are 0.

=======  =====  ==============================  ==================
chains   clock  content                         flops (top-trim)
=======  =====  ==============================  ==================
0 to 14  clk    two tile chains and a share     3,092 or 3,095
                of the top's own flops
15       clk    the same                        3,077
16       pclk   every pclk flop                 184
=======  =====  ==============================  ==================

Chain 2t enters tile t at its ``scan_in[0]`` and chain 2t + 1 at its
``scan_in[2]``, for t = 0 to 7. Every scan cell has only QN, so a chain
inverts once per flop, and the chain list ``build/nce_top/scan_chains.txt``
gives each chain's inversions. ``make scan-top`` shifted a pattern through
every chain of run top-trim's final netlist and saw every flop. The shift
simulation has no delays, so hold on the shift paths rests on sign-off's
timing of mode shift alone.

SRAM model
----------

The SRAMs are the kit's ``fakeram_256x64`` (16.72 x 42.0 um). The kit gives
them a LEF and one Liberty view, typical at 0.7 V and 25 C, and no layout,
so their cells are empty in the GDS and the SoC must add the real macros'
layout. Every corner reads the typical view, and the SDC derates its cell
delays by 10% each way instead of 5%. The SRAM timing at SS and FF, the
power and the static drop therefore rest on a typical model and are
estimates.

B = 4
-----

The block keeps B = 4 beams of every RB, and ID[7:0] reads 4. B sets what
the SoC sees:

* a record of 1 + ceil(B^2/2) = 9 words of 64 bits per RB,
* 10 input slots of 12B = 48 words in the input ring,
* at most B(B-1)/2 x 5 = 30 rotations per RB at sweep cap 5.

The bench's workload run gave one RB per 768 cycles (set by the input
stream) and 2,986 cycles from the last beat of an RB to the last word of its
record, against the specification's 1,000 and 4,800 (run top-trim
sign-off). Another B means new RTL, a new tile and a new top.

Open items
----------

* Each level passed ``signoff run`` in runs made stage by stage (tile run
  d842e82e, top run top-trim). The design is not yet signed off: release
  1.0, one ``make signoff`` from a clean checkout, has not been run, and the
  project's clock check fails (next item).
* The port registers of clk lie up to 38.4 ps before the mean of all
  registers at SS in the project's clock check, against its own target of
  35 ps (``signoff/pending``, row ``top_port_skew``). Sign-off reads 37.6 ps
  against 45.2 ps and passes.
* The top's timing views carry the insertion delay of the SRAM and tile
  clock pins, not of the registers (see "Clocks" above).
* The timing views are of mode func only. Shift is timed with the netlist,
  the SPEF and ``nce_top_shift.sdc``.
* Power in mode shift has not been measured. The SS and FF figures come
  from the project's own script, not from sign-off.
* The SRAM figures are estimates (see "SRAM model" above). Re-timing with
  the real macros' SS, TT and FF views is open.
* The hand-off's SPEF is the flow's extraction. Sign-off extracts its own,
  with the via resistances of its rules, and the views made from either were
  not compared.
