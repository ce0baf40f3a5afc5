Layouts and sign-off runs
=========================

The tile is signed off on run d842e82e, as it was earlier on runs
0726e1dd-rebuild and 0f2e8094. The top is signed off on run top-trim,
built on the views of tile run d842e82e. The figures here come from the records named in
:doc:`runs`, unless a commit is named.

Whole sign-off runs
-------------------

==================  =====  ==============================================  =======================
run                 level  verdict                                         record
==================  =====  ==============================================  =======================
0f2e8094            tile   SIGNOFF PASS                                    :doc:`tile_route`
top-resist          top    none, drc, routing, ir and levels had not       :doc:`top_signoff`
                           ended
top-splice          top    SIGNOFF OPEN on its third run (26 passed),      :doc:`top_signoff`
                           slack, clocks and electrical open
0726e1dd            tile   SIGNOFF FAIL twice on electrical, then          :doc:`tile_route`
                           SIGNOFF OPEN (25 passed, electrical open)
top-guarded         top    SIGNOFF OPEN (25 passed), slack, clocks,        :doc:`top_signoff`
                           electrical and levels open
0726e1dd-keepout    tile   SIGNOFF FAIL on its first run (a stale pending  :doc:`tile_route`
                           row and a hold miss of 0.35 ps), SIGNOFF OPEN
                           on its second (25 passed, slack open)
top-branches        top    none, stopped for time                          :doc:`top_signoff`
0726e1dd-inputs     tile   SIGNOFF FAIL (24 passed) on a stale pending     below
                           row alone
0726e1dd-rebuild    tile   SIGNOFF PASS (26 passed)                        :doc:`tile_route`
top-ports           top    SIGNOFF FAIL (23 passed), routing, lvs and ir   :doc:`top_signoff`
                           fail, slack, clocks and electrical open
d842e82e            tile   SIGNOFF PASS (28 passed)                        :doc:`tile_route`
top-tiletree        top    SIGNOFF FAIL (29 passed), electrical fails      :doc:`top_tiletree`
                           (4 pins 1.3 ps over the slew limit)
top-trim            top    SIGNOFF PASS (30 passed)                        :doc:`top_trim`
d842e82e            tile   SIGNOFF PASS with ``--release`` (29 passed)     below
top-trim            top    SIGNOFF PASS with ``--release`` (31 passed)     below
==================  =====  ==============================================  =======================

The two ``--release`` runs were made on the signed-off layouts, as they
stood in ``build/``, to see the release bars before a release: ``signoff run
signoff/nce_tile.toml --release -j 6`` took 16 minutes and ``signoff run
signoff/nce_top.toml --release -j 8`` 82 minutes (drc ended last, at 4,942 s,
beside a CI run), each in its own output folder. Both passed, and their
record checks found every figure within the bounds of ``runs/signoff.csv``.
They are not release 1.0, which needs one ``make signoff`` from a clean
checkout first.

Tile
----

Run 0726e1dd-inputs was the committed tile flow, which takes the inputs
10 ps earlier for the hold repair at global route, started from the clock
tree of run 0726e1dd-keepout. It went through global route, detailed route
(1 h 34 min on eight threads, 0 violations), an ECO of 7 flavour swaps, the
final stage, GDS and views. Its whole sign-off run (``-j 12 --record``) ended
SIGNOFF FAIL with 24 passed. The only failure was the pending row
``nce_tile:slack``, which had nothing left to hold. The row was removed,
and sign-off was not run again on that layout.

Run 0726e1dd-rebuild is the current tile. The build folder had gone with the
machine, so the committed tile flow ran whole from an empty one
(``make tile-gds tile-abstract``, 1 h 46 min to the views). It routed with
0 violations and made the same ECO of 7 flavour swaps, and every figure
equals run 0726e1dd-inputs'. The whole ``signoff run signoff/nce_tile.toml
-j 6 --record`` ended SIGNOFF PASS with 26 checks passed: setup +2.34 ps at
SS, hold +8.24 ps at FF, IR drop 0.33% on VDD and 0.40% on VSS, power
16.231 mW.

On that layout ``make scan-tile`` and ``make check-tile-outline`` pass, and
``make check-vt`` reads 15.2% SLVT. ``make check-tile-clocks`` fails on
annotation alone. 13 drivers in ``u_sweep/u_lane`` drive nets whose
synthesized names hold the path of the RTL source file
(``pair_info$func$/work/main/rtl/nce_lane.v:170$...``), and the check's SPEF
reader splits them at the '/'. Such a name also makes the netlist depend on
the checkout's path. Sign-off extracts and reads on its own, and its
parasitics check passes.

``flow/nce_tile/drc_fix.tcl`` was written to route nets again after the
router. It did not converge on run 0726e1dd and is not in the flow.

Top
---

Runs top-guarded and top-branches missed hold at FF on the gated drain
registers into ``word_data``, because global route gave their pairs no
extra hold margin. Trial run top-ctsviews (scratch folder, tile views taken
after the tile's clock tree) counted pairs whose clocks share only the clk
port, and ``word_data`` kept +48.6 ps of hold when routed. The same trial
already showed the two faults that run top-ports then had: a hold miss into
``u_tile7``'s ``disp_valid`` (-25.2 ps at FF) and M6 shorts at the tiles'
east edges (two).

Run top-ports was made from synthesis on the views of tile run
0726e1dd-rebuild with the flow at commit 1e8f0c8, in 1 h 45 min to the GDS.
Its ECO made 58 flavour swaps (22 for setup, 36 for slew) and no repair
(``TOP_ECO_REPAIR=0``). The whole ``signoff run signoff/nce_top.toml -j 14
--record`` took 56 minutes and ended SIGNOFF FAIL with 23 checks passed.
The rows for lvs, routing and ir went into ``signoff/pending`` after this
run, so its verdict stands as FAIL.

=============  ===========================================================
check          what failed or stays open on run top-ports
=============  ===========================================================
routing, lvs   One short on M6 between a net of ``u_chest_a`` and VSS at
               ``u_tile7``'s east edge, where the tile's view leaves M6
               open.
ir             VSS drop 4.33% (30.3 mV) against 2.5% at a stage-A buffer
               between ``u_tile6`` and ``u_tile7``. VDD passes at 1.28%.
               Run top-guarded read 1.15% on VDD and 1.09% on VSS.
slack          Setup is met (+2.83 ps). Hold misses by 46.8 ps at FF on 6
               endpoints, led by ``u_tile7``'s ``disp_valid``. That tile's
               clock pin was the latest by about 100 ps (338.0 to
               440.6 ps at FF), and the pair passes no clock gate, so the
               global-route hold margin left it out.
electrical     23 slew misses at SS on stage-A nets, up to 0.4589 ns.
clocks         Port skew 46.4 ps against 45.2 ps on 25 registers of
               stage B.
=============  ===========================================================

The drain registers' hold misses of runs top-guarded and top-branches are
gone on this run. The flavour swaps cannot add hold delay, and the ECO's
repair step, with a fresh route of every signal net, has not completed on
any run (top-eco-repair stopped on DRT-1231 and top-eco-route was cut off).

The project's checks on run top-ports: ``make check-top-outline`` passes,
``make check-vt`` reads 13.7% SLVT, ``make check-chest`` passes 512 of 512
bits, ``make scan-top`` passes all 17 chains, and ``make check-top-clocks``
passed as the check then stood. ``make flat-timing``, with the tile of run
0726e1dd-rebuild linked inside each instance, fails:

===============  ==================================  ======================
view             flat                                with the tile's view
===============  ==================================  ======================
setup, SS        -10.3 ps (TNS -846.2 ps,            +2.8 ps
                 ``chest_in[364]`` into stage A)
hold, FF         -48.0 ps (TNS -563.1 ps, into       -46.8 ps
                 ``u_tile7``'s ``disp_valid_q``)
hold, FF, shift  -48.0 ps                            -46.8 ps
hold, SS         +8.7 ps (func), +7.9 ps (shift)     +16.0 ps (func),
                                                     -19.8 ps (shift)
===============  ==================================  ======================

Changes since run top-ports
---------------------------

These flow changes came after run top-ports. The first seven reached a
routed layout in run top-tiletree, which missed sign-off on slew alone
(:doc:`top_tiletree`), and the last two in run top-trim, which passed
(:doc:`top_trim`).

=======  ==================================================================
commit   change
=======  ==================================================================
67392f6  M6 is obstructed over each tile (0.2 um margin) before global
         route. On top-ports' clock-tree database the global route ended
         with no overflow, setup -3.69 ps and hold +11.52 ps, about as
         without it.
f7452db  Tile synthesis takes the RTL folder out of net names and source
         attributes (``tests/synth_paths.sh``). This makes a new tile
         layout, and then a new top.
6ca18b2  ``make check-top-clocks`` holds the top to its own targets: tile
         clock pins within 10 ps of each other, and port registers within
         35 ps of the mean arrival, at SS and FF. Its commit records a
         fail on run top-ports (tile pins spread 100.1 ps at SS and
         102.6 ps at FF).
557a860  ``make handoff`` writes the views of both levels. The LEF and
         Liberty views are committed in ``views/``, and sign-off's rebuilt
         check compares them with the build.
5868083  The M7 straps stand at an eighth of the tile pitch (11.874 um), so
         every channel between tiles holds a VSS and a VDD strap. At
         10.8 um the channel between ``u_tile6`` and ``u_tile7`` held VDD
         only.
6b65e8c  The channel-estimate bus gets fixed repeaters before global
         placement.
085c4e4  The eight tile clock pins get a tree of the top's own, an H along
         the spine below a trunk.
28a176b  Global route repairs slew to 240 ps, a 25% margin, and the ECO
         defaults to flavour swaps alone.
23a9a80  The ECO first trims the tile clock pins by flavour swaps of the
         tile tree's branch and column cells.
=======  ==================================================================
