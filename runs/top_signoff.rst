Top sign-off runs
=================

First whole run (run top-resist)
--------------------------------

``signoff run signoff/nce_top.toml -j 12 --record`` on the routed top of
run top-resist (its database, GDS and final netlist; the tile's layout and
views of run 0f2e8094, whose own run is SIGNOFF PASS). The run was started
at 21:59 and these are the checks that had ended when the session's
results were written. lvs ended after 38 minutes and passed; drc,
routing, ir, levels and record had not ended by 22:52, so the run has no
verdict and wrote no record.

=============  ==========  =====================================================
check          result      figure
=============  ==========  =====================================================
lock           pass        2 of 2
size           pass        2 of 2
structure      pass        6 of 6
design         pass        14 of 14
bench          pass        13 of 13
coverage       pass        3 of 3
placement      pass        4 of 4
parasitics     pass        3 of 3
corners        pass        11 of 11
power          pass        4 of 4
grid           pass        7 of 7
exceptions     pass        3 of 3
clocks         pass        16 of 16
constrained    pass        19 of 19
sdc            pass        23 of 23
macros         pass        11 of 11
mutants        pass        2 of 2
lvs            pass        7 of 7
slack          fail        29 of 36: setup -10.3 ps at SS (6 endpoints, three
                           stage-A-to-stage-B bits); hold -11.3 ps at SS,
                           -11.6 ps at TT, -14.1 ps at FF (103 endpoints at FF),
                           ``s_axis_tlast`` and ``s_axis_tvalid`` into
                           ``u_axis_in`` first; the same in both modes
electrical     fail        7 of 13: slew up to 0.758 ns against 0.32 ns on 70
                           pins at SS, 44 at TT, 40 at FF, the last leg of bus
                           nets into stage B
gatesim        fail        0 of 18: the tile's RTL, simulated inside the top's
                           netlists, stops at its assertions in
                           ``nce_cordic.v`` (line 310 with the synthesised
                           netlist when registers start at ones, line 177 with
                           the final netlist from every start)
equiv          fail        5 of 6: ``scan_in[0]`` and ``scan_in[2]`` of each
                           tile (16 of 916 macro inputs) differ from the
                           synthesised netlist; the layout's chains drive them
rtl            fail        5 of 6: the same 16 macro inputs differ from the RTL
crossings      fail        1 of 2: the configuration lists no ``[[crossing]]``
                           yet, 1,362 crossings unlisted in func
antenna        n/a         the kit has no antenna rules
rebuilt        n/a         no view is listed
frozen         n/a         nothing is frozen
=============  ==========  =====================================================

Each failure stood in ``signoff/pending`` with its figure. With the
``[[crossing]]`` entries written afterwards, ``signoff run --only
crossings`` on this layout passed: 1,362 crossings, none unlisted. The slack and
electrical misses belong to the global route of this run: the current one
(top-resist-incr, ``runs/top_clock_tree.rst``) meets setup and hold at
global route, and has not been routed yet.

The scan shift simulation (``make scan-top``) passed on this run's final
netlist, with the tiles' final netlists inside it: 17 chains, 0 to 15 of
3,077 to 3,095 flops (two tile chains and the top's share each) and chain
16 of 184 pclk flops, every flop seen with the right value.

Second whole run (run top-splice)
---------------------------------

``signoff run signoff/nce_top.toml -j 14 --record`` on the routed top of
run top-splice (``runs/top_eco.rst``), started at 03:38. lvs ended after 37
minutes and passed. drc had judged 181 of its 609 windows after 53 minutes
and had not ended, with routing, ir, levels and record, when these results
were written, so this run has no verdict and wrote no record either.

=============  ==========  =====================================================
check          result      figure
=============  ==========  =====================================================
lock, size,    pass        as in the first run
structure,
design,
bench,
coverage,
placement,
parasitics,
corners,
power, grid,
exceptions,
constrained,
sdc, macros,
mutants
equiv          pass        the row in ``signoff/pending`` was the only failure;
                           the tiles' scan inputs now stay on the ports' nets
rtl            pass        the same
lvs            pass        7 of 7
slack          fail        31 of 36: setup -2.5 ps at SS on two endpoints
                           (``chest_in[166]`` into stage A); hold -17.0 ps at
                           FF on 72 endpoints and -1.4 ps at TT on 3, in both
                           modes: ``u_axis_in``'s beat registers into
                           ``u_beam_select``'s sample registers; hold at SS met
electrical     fail        7 of 13: slew up to 0.428 ns against 0.32 ns on 30
                           pins at SS, 9 at TT, 6 at FF, nets of stage A and
                           the core registers
clocks         fail        14 of 16: clock slew 77.3 ps at TT against 60 ps on
                           two clock pins (``u_axis_out/event_output`` first),
                           in both modes
gatesim        fail        0 of 18: the tile's RTL assertion at
                           ``nce_cordic.v`` line 310 at time 0 from all ones, on
                           both netlists; the 27 random starts on each netlist
                           pass
crossings      fail        7 of 8: 16 crossings from the ``scan_in`` ports
                           (false paths in func) into the tiles' scan inputs,
                           unlisted; with the ``[[crossing]]`` entry added
                           afterwards (scheme static, mode func), ``signoff run
                           --only crossings`` on the same layout passes 9 of 9
=============  ==========  =====================================================

The ir check's analysis of VDD had ended (``ir/VDD.log``): 188 mW in
all, worst drop 8.57 mV (1.22% of 0.7 V), all shapes connected; the check
itself had not reported when these results were written.

The run went on until the session stopped, about 1 h 37 min in. By then
three more checks had reported, and drc, levels and record had not:

=============  ==========  =====================================================
check          result      figure
=============  ==========  =====================================================
routing        pass        6 of 6 (5,539 s)
ir             error       1 of 2: the VSS feed point ``["M9", 19.08,
                           379.995]`` lies on no wire of VSS; the VSS straps
                           end at 379.88 um, and the top row of VSS pads had 20
                           such points
=============  ==========  =====================================================

drc had written 432 of its 609 windows' marker files by then. Those were
read with KLayout's report database, counting a marker where it touches its
own window: 329,360 markers fall in the rules that sign-off lists as broken
by stock blocks too, and 146 in one other rule, M4.S.2 (24 nm between
shapes against 40 nm), all inside the four SRAMs' outlines, where an M4
supply pin of the SRAM's abstract ends 24 nm from a signal pin, both
shapes of the kit's abstract as sign-off draws it. Whether sign-off counts
these was left to its own verdict (third run, below). The other 177
windows had not been run.

With the feed points written by ``flow/nce_top/power_sources.tcl`` (points
only where a strap reaches), ``signoff run signoff/nce_top.toml --only ir``
on the same layout passes 2 of 2 in 46 minutes: worst drop 8.57 mV (1.22%)
on VDD and 9.14 mV (1.31%) on VSS, against 2.5%.

With the tile's assertion guards (:doc:`tile_route`, "Sign-off after the
assertion guards"), ``signoff run signoff/nce_top.toml --only gatesim`` on
the same layout passes 18 of 18 items (every run on both netlists, from
all ones and from three random starts).

Flat timing (``make flat-timing``, the tiles linked as their final netlists
with their own SPEF, on this run's sign-off netlist and SPEF): setup -3.9 ps
at SS in func (the ``chest_in`` inputs, as at the top), hold -17.0 ps at FF
in func (as at the top) and -2.6 ps at FF in shift (``u_apb_reset/sample``,
a pclk chain hop). The endpoints that the check's reports list (the worst
few of each view) all belong to the top; the reports do not list every
endpoint, so a miss inside a tile is not ruled out. The check's own
view with the tiles as macros reads setup -1.6 ps at SS and, in shift, hold
-4.1 ps at SS, which sign-off's slack check does not show; the two were not
reconciled.

Third whole run (run top-splice, after the fixes)
-------------------------------------------------

``signoff run signoff/nce_top.toml -j 14 --record`` on the same layout of
run top-splice, with the tile's assertion guards (the tile's whole run on
its layout against that RTL had ended SIGNOFF PASS under
``build/signoff/nce_tile``), the feed points of ``power_sources.tcl`` and
the crossing entry for the tiles' scan inputs. Started 09:11, ended 11:09
(drc 6,981 s, routing 5,183 s, lvs 2,262 s, ir 2,687 s)::

    SIGNOFF OPEN nce_top (not signed off): 26 passed; open: slack, clocks, electrical;
          not applicable: frozen, antenna, rebuilt, faults, record

=============  ==========  =====================================================
check          result      figure
=============  ==========  =====================================================
drc            pass        3 of 3; the deck ran on 609 of the die's 3,042
                           windows; 425,502 markers in 17 rules that stock
                           blocks break too, not judged
levels         pass        1 of 1: the tile's whole run passed on this GDS and
                           this RTL
gatesim        pass        18 of 18
crossings      pass        9 of 9
ir             pass        2 of 2
routing, lvs   pass        6 of 6, 7 of 7
equiv, rtl,    pass        as in the second run
mutants,
and the rest
slack          open        31 of 36: setup -2.5 ps at SS (``chest_in[166]``, 2
                           of 7,929 endpoints); hold -1.4 ps at TT (3
                           endpoints) and -17.0 ps at FF (72 endpoints), in
                           both modes
electrical     open        7 of 13: 30 slew misses at SS up to 0.428 ns, 9 at
                           TT, 6 at FF
clocks         open        14 of 16: clock slew 77.3 ps at TT on 2 pins, the
                           flip-flops ``u_axis_out/event_output`` (77.3 ps,
                           113 um from its leaf buffer) and
                           ``u_axis_out/count[0]`` (60.6 ps, 81 um)
record         n/a         16 figures written to ``runs/signoff.csv``
=============  ==========  =====================================================

Figures: synth_cells 13,376, die 301,070 um2, power 188.35 mW, setup
slack -2.5 ps, hold slack -17.0 ps, 17,118 timed endpoints, 12 exceptions.
The clock slews of the two pins were read in OpenSTA on the final database
with sign-off's TT SPEF and the kit's TT Liberty; the distances are from the
flow's database.

Run top-guarded (tile 0726e1dd views)
-------------------------------------

``signoff run signoff/nce_top.toml -j 8 --record`` on the routed top of run
top-guarded after its ECO of flavour swaps alone (``runs/top_eco.rst``),
pinned to eight cores, started 22:58 and ended 01:46 (drc 10,005 s). The
tile's whole run that the levels check reads is run 0726e1dd's second
(SIGNOFF OPEN, electrical open)::

    SIGNOFF OPEN nce_top (not signed off): 25 passed; open: slack, clocks, electrical, levels;
          not applicable: frozen, antenna, rebuilt, faults, record

=============  ==========  =====================================================
check          result      figure
=============  ==========  =====================================================
drc            pass        3 of 3; the deck ran on 609 of the die's 3,042
                           windows; 425,832 markers in 17 rules that stock
                           blocks break too, not judged
lvs            pass        7 of 7 (2,342 s)
routing        pass        6 of 6 (5,022 s)
ir             pass        2 of 2 (2,973 s): worst drop 8.06 mV (1.15%) on
                           VDD and 7.66 mV (1.09%) on VSS (``ir/*.log``)
gatesim        pass        18 of 18
crossings,     pass        as in run top-splice
equiv, rtl,
mutants,
coverage,
power, and the
rest
levels         open        0 of 1: the tile's run says OPEN
slack          open        33 of 36: setup -9.26 ps at SS in func
                           (``u_axis_out/stage_valid`` to the even output
                           SRAM's ``ce_in``, 1 of 7,928 endpoints); hold
                           -13.6 ps at FF in both modes
                           (``u_beam_select/drain[109]`` to
                           ``word_data[45]``, 30 of 7,921 endpoints, 175 ps
                           in all); worst setup at TT +113.0 ps and FF
                           +172.6 ps, worst hold at SS and TT +1.7 and
                           +1.9 ps (func)
electrical     open        7 of 13: 19 slew misses at SS up to 0.4205 ns
                           (``u_chest_a/place18608/A``), 5 at TT, 3 at FF, in
                           both modes
clocks         open        13 of 16: clock slew 110.1 ps at TT on 2 of 3,513
                           pins (``u_axis_out/count[1]`` first) in both
                           modes; port skew 46.6 ps against 45.2 ps at SS on
                           ``u_axis_out/count[1]`` (func)
record         n/a         16 figures written to ``runs/signoff.csv``
=============  ==========  =====================================================

Figures: synth_cells 13,376, die 301,070 um2, power 187.99 mW, setup slack
-9.26 ps, hold slack -13.6 ps, 17,116 timed endpoints, 12 exceptions.

The hold misses are the class of run top-splice's (registers of
``u_beam_select`` on a gated branch against a capturing leaf of the
register tree), here from the clone of the drain clock gate that the tree
builder hung under ``clkbuf_leaf_0_clk``. ``u_axis_out/count[1]`` hung
141 um from the balance buffer that clocked it (flow database); the tree
stage now hangs such registers on a nearer leaf (``doc/top_flow.rst``).

On the same layout ``make check-top-outline`` passes (775.980 x 387.990 um,
2.00:1, channels 8.976 to 9.024 um), ``make check-vt`` reads 12.2% SLVT at
the top (2,919 of 23,843 cells), ``make check-chest`` passes (512 of 512
bits) and ``make scan-top`` passes (17 chains, 0 to 15 of 3,077 to 3,095
flops, 16 of 184 pclk flops, 464 s). ``make check-top-clocks`` and
``make flat-timing`` were not run on it.

.. figure:: top_route_guarded.png

   The routed top of run top-guarded, metal layers M1 to M9 from
   ``final.gds`` (``flow/scripts/layout_png.py``).

Run top-branches
----------------

The top made again from synthesis on the final views of tile run
0726e1dd-keepout, with the flow's tree and global-route stages as changed
after run top-guarded (``doc/top_flow.rst``): the SRAMs' clock buffers fed
from leaves of the register tree only, a buffer halfway along a long net
that the repair leaves over the slew limit, and extra hold margin for the
repair where launch and capture clocks part above a clock gate.

=======================  ====================================================
stage                    result (flow's reading)
=======================  ====================================================
placement                setup +7.1 ps, TNS 0 (ideal clocks)
tree                     one register hung on a nearer leaf
                         (``u_axis_out/out_last``, 122.0 to 23.3 um); leaf
                         means 786.6 to 817.8 ps after balancing (target
                         794.5 ps); the four SRAMs fed like leaves 92, 91,
                         57 and 57 of the register tree
tree repair              setup -12.3 ps (TNS -813 ps, ``chest_in`` into stage
                         A), hold -2.6 ps, placement parasitics
global route and repair  no overflow (M2 10.5%); setup repaired from
                         -55.8 ps (707 endpoints, the bus into stage B) to
                         +5.0 ps; one slew split (``in_slots[4]``); extra
                         hold margin on 840 capturing clock pins (11.9 ps
                         on average), 205 hold buffers; after the
                         incremental routes setup WNS and TNS 0, hold
                         +9.0 ps, no slew or capacitance miss; 24,024 cells
=======================  ====================================================

Its detailed route ran on eight pinned threads: 0 violations after four
passes, 1 h 51 min, peak 23.1 GB. Read in the flow's own session on the
routed database with its extracted SPEF (``5_route.spef``, both corners),
before any ECO:

* setup -82.27 ps at SS on three endpoints (TNS -95.06 ps):
  ``u_chest_a/q[128]`` into ``u_chest_b/q[128]`` (-82.3 ps, a BUFx3 of
  ``u_chest_a`` taking 224.6 ps on its routed wire),
  ``u_collect/g_tile[3].free`` (-7.8 ps) and ``u_chest_b/q[196]`` (-5.0 ps);
* hold -17.97 ps at FF: ``u_tile7/disp_valid`` (a tile pin, -18.0 ps) and
  ``u_tile7/scan_in[2]`` (-8.3 ps), ``u_beam_select/word_data`` from the
  gated drain registers again (up to -11.2 ps; 14 of the 30 worst hold
  endpoints), and
  ``chest_in`` into ``u_chest_a`` (up to -5.9 ps); the extra margin at global
  route (11.9 ps on average on 840 clock pins) did not cover the drain
  registers' paths;
* 25 pins over the slew limit in the ECO's first reading.

The ECO (flavour swaps and slew swaps, ``TOP_ECO_REPAIR=0``) was started
and stopped at the end of the session, before it wrote anything; no final
database, GDS or sign-off run was made of this run.

Run top-ports (tile 0726e1dd-rebuild views)
-------------------------------------------

The top made from synthesis on the final views of tile run
0726e1dd-rebuild with the flow at commit 1e8f0c8: global route's extra hold
margin now also counts pairs whose clocks share only the clk port (the
register tree against the gate-and-tile tree), at most 30 ps
(``doc/top_flow.rst``). ``make top-gds TOP_CPUS=8-11 TOP_ROUTE_CPUS=0-7
TOP_ECO_REPAIR=0`` took 1 h 45 min from synthesis to the GDS.

=======================  ====================================================
stage                    result (flow's reading)
=======================  ====================================================
tree repair              setup -20.8 ps (TNS -1,633 ps), hold -14.2 ps,
                         placement parasitics
global route and repair  no overflow; one slew split (``in_slots[4]``);
                         extra hold margin on 1,377 capturing clock pins
                         (23.2 ps on average), 1,643 hold buffers; after
                         the incremental routes setup -3.76 ps on one
                         endpoint, hold +11.53 ps; 24,988 cells
detailed route           47 min 57 s on eight threads, peak 22.0 GB; two
                         markers of one short left after twelve passes
                         (``u_chest_a/net20648`` on M6 against VSS and
                         ``u_tile7``'s obstruction at (572.34, 219.78) um)
extracted, before ECO    setup -36.99 ps (TNS -139.80 ps), hold -46.78 ps
                         at FF, 32 slew misses
ECO                      22 setup swaps and 36 slew swaps, no hold swap
                         kept: setup +2.83 ps, hold -46.78 ps, 23 pins over
                         the 320 ps limit
final                    setup WNS and TNS 0, hold -46.78 ps (FF)
=======================  ====================================================

``signoff run signoff/nce_top.toml -j 14 --record`` on all fifteen cores
(56 minutes; drc 3,237 s) ended::

    SIGNOFF FAIL nce_top (not signed off): 23 passed; failed: routing, ir, lvs;
          open: slack, clocks, electrical; not applicable: frozen, antenna,
          rebuilt, faults, record

=============  ==========  =====================================================
check          result      figure
=============  ==========  =====================================================
drc            pass        3 of 3 (3,237 s)
levels         pass        the tile's run (0726e1dd-rebuild) says PASS
gatesim,       pass        as in run top-guarded
crossings,
equiv, rtl,
mutants,
coverage,
power and the
rest
lvs            fail        6 of 7: one short, VSS to ``u_chest_a/net20648``
routing        fail        the same short on M6 (two markers) at
                           (572.36, 219.79) um
ir             fail        1 of 2: VSS 4.33% (30.3 mV) against 2.5% at
                           ``u_chest_a/wire20664`` (484.87, 238.14) um, a
                           BUFx12f of stage A in the channel between
                           ``u_tile6`` and ``u_tile7``; VDD passes (1.28%,
                           8.97 mV at ``wire20714``)
slack          open        31 of 36: setup +2.83 ps at SS, +126.3 ps at TT,
                           +175.1 ps at FF (func); hold at FF -46.8 ps on 6 of
                           7,922 endpoints (``spine_disp_valid[7]`` into
                           ``u_tile7/disp_valid``, then ``g_tile_reset[7]``
                           into ``u_tile7``'s reset -27.5 ps,
                           ``u_chest_b/q[441]`` into ``q[180]`` -14.0 ps,
                           ``u_axis_in/beat_index[2]`` into a counter of
                           ``u_core_regs`` -12.6 ps, ``u_axis_out/count[1]``
                           into ``count[2]`` -3.9 ps), at TT -13.9 ps; in
                           shift ``scan_in[15]`` into ``u_tile7/scan_in[2]``
                           -6.8 ps at SS and -19.7 ps at TT; hold at SS
                           +16.0 ps (func)
electrical     open        7 of 13: 23 slew misses at SS up to 0.4589 ns
                           (``u_chest_a/place18513/A``), 15 at TT, 13 at FF
clocks         open        15 of 16: port skew 46.4 ps against 45.2 ps at SS
                           on 25 of 1,182 port registers
                           (``u_chest_b/q[500]`` first); no clock slew miss
record         n/a         16 figures written to ``runs/signoff.csv``
=============  ==========  =====================================================

Figures: power 190.86 mW, cell area 3,623.6 um2, wire 691,942 um, setup
slack +2.83 ps, hold slack -46.78 ps, 17,118 timed endpoints.

What the run shows:

* the drain registers' paths into ``word_data`` no longer miss hold (they
  made up to 14 of the 30 worst misses of run top-branches);
* ``u_tile7``'s clock pin is the latest of the eight tiles: the project's
  clock check (``make check-top-clocks``, which passes) reads the tiles'
  clock pins from 338.0 to 440.6 ps at FF, ``u_tile7`` last, behind a
  long-wire buffer of 99.4 ps (``wire20714``); the spine register that feeds
  its ``disp_valid`` sits on the register tree at 426.1 ps, and the tile's
  view asks 88.8 ps of hold at that pin. The pair shares only the clk port
  and passes no clock gate, so global route gave it no extra margin;
* the short came from the open M6 strip at the tile's east edge (the view
  obstructs M6 only to 84.983 um of 85.968 um); the flow now obstructs M6
  over the tiles before global route (commit 67392f6), not yet run to a
  routed layout;
* the VSS drop: the worst points in sign-off's ``ir/VSS.voltage.csv`` are
  four BUFx12f long-wire buffers of stage A (``wire20656``, ``wire20663``,
  ``wire20664``, ``wire20666``) at x 484.9 um, y 237 to 238 um, in the
  10 um channel between ``u_tile6`` and ``u_tile7``, whose rows end at the
  tiles' halos about 9 um apart (30.2 to 30.3 mV, against 0.67 mV on
  average); why the grid holds that spot so poorly was not read further,
  nor whether the short, which joins a signal net to VSS in the layout that
  sign-off traces, plays a part.

On the same layout ``make check-top-outline`` passes (775.980 x 387.990 um,
2.00:1, channels up to 9.024 um), ``make check-vt`` reads 13.7% SLVT at the
top (3,560 of 26,024 cells), ``make check-chest`` passes (512 of 512 bits,
after CKINVDC cells were counted as inverters; ``doc/verification.rst``),
``make scan-top`` passes (17 chains: 0 to 14 of 3,092 or 3,095 flops, 15 of
3,077, 16 of 184 pclk flops) and ``make check-top-clocks`` passes (clk at FF
338.0 to 536.8 ps over 3,341 registers, skew 198.8 ps; pclk skew 14.0 ps).

``make flat-timing`` on this layout, with the tile of run 0726e1dd-rebuild
linked inside each of the eight instances (its netlist and SPEF per
instance), fails three of its checks. Flat against the tile's timing view
(ps):

======  ======  =============  =============  ============  ============
mode    corner  setup WNS      setup TNS      hold WNS      hold TNS
======  ======  =============  =============  ============  ============
func    SS      -10.3 / +2.8   -846.2 / 0     +8.7 / +16.0  0 / 0
func    FF      +161.3/+176.2  0 / 0          -48.0 / -46.8 -563.1/-105.3
shift   SS      +774.8/+774.8  0 / 0          +7.9 / -19.8  0 / -19.8
shift   FF      +838.2/+838.2  0 / 0          -48.0 / -46.8 -591.5/-128.6
======  ======  =============  =============  ============  ============

The flat setup miss at SS is ``chest_in[364]`` into ``u_chest_a/q[364]``
(-10.3 ps), which the view-based reading has met; the flat hold miss at FF
is inside ``u_tile7`` (``disp_valid_q``, -48.0 ps), the same path as the
view-based one at its pin, 1.2 ps worse. All 18 annotation checks pass
(0 drivers without parasitics).

.. figure:: top_route_ports.png

   The routed top of run top-ports, metal layers M1 to M9 from
   ``final.gds`` (``flow/scripts/layout_png.py``).
