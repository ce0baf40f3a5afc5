Top sign-off, first whole run
=============================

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

Each failure stands in ``signoff/pending`` with its figure. The slack and
electrical misses belong to the global route of this run: the current one
(top-resist-incr, ``runs/top_clock_tree.rst``) meets setup and hold at
global route, and has not been routed yet.

The scan shift simulation (``make scan-top``) passed on this run's final
netlist, with the tiles' final netlists inside it: 17 chains, 0 to 15 of
3,077 to 3,095 flops (two tile chains and the top's share each) and chain
16 of 184 pclk flops, every flop seen with the right value.
