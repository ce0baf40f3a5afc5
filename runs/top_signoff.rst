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
design, bench,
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
