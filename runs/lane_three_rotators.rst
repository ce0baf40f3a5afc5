Three-rotator lane
==================

The rotation lane now has three CORDIC rotators. C1 vectors a_pq and then
removes phi from the v side of every update pair, C2 vectors (abs(d), +-2r) and
then rotates the real parts of the pairs, and C3 rotates the imaginary parts
beside it. The phase removal streams through C1 while C2 vectors, and C2 and C3
take each pair from C1 in the same cycle. A rotation still starts only after
the previous one's last write.

Each rotator does one iteration per stage, but its stages form a ring that an
item passes 18 / RING times, because a burst holds only 2B - 2 pairs. A ring of
nine serves B = 5 and 6, and at B = 4 a ring of three. Pairs after the first
RING of a burst wait until the first ones have left the ring, which costs
nothing at B = 5 and 18 - RING cycles at B = 4 and 6.

Rotator
-------

Every stage turns on a register. A rotation angle is tracked two cycles ahead
of the first item of its burst, and the turn of each iteration is kept for all
items (18 flip-flops). A vectoring item carries its own turn, taken from the
sign of its Y. Y is held inverted wherever the iteration that reads it turns
counterclockwise, so that both updates are plain additions with a carry-in:

::

    X' = X + (Y~ >> i) + turn            (Y~ = Y or ~Y)
    R  = Y~ + (~X >> i) + 1              (R = Y' or ~Y')

The stage then inverts R for the turn of the next iteration, which is why the
angle must run two cycles ahead. Against the add-or-subtract form this saves
about 100 cells per adder in the tile's flow, where ABC rebuilds every adder
for speed.

The gain stage sums the eight CSD terms of KINV as unsigned fields with one
bias constant, adds 2^23 and clears the last bit on a tie. Because KINV is
odd, a tie is X = 2^23 modulo 2^24, a test on X alone. C3 has no gain stage
when C1's is free by the time C3's items finish (B = 5 and 6), and then hands
its items to C1. C1 keeps its vectoring angle negated, so -phi needs no adder,
and C2 takes theta as z2 / 2 with the rounding carry into its angle adder.

Schedule
--------

Steps count from the cycle of the angle reads. At B = 5, with P = 8 pairs:

=======  ============================================================
step     event
=======  ============================================================
0        a_pq, a_pp, a_qq read
2        C1 vectoring item enters
20       C1 holds -phi, and its rotation angle starts
21       r from C1, C2 vectoring item enters
22       first pair enters C1 (pair n at 22 + n)
39       C2 holds z2, and theta starts
40       m from C2
41       first pair enters C2 and C3
42, 43   a_qq, a_pp, then a_pq written
61       first pair written (pair n at 61 + n)
68       next rotation reads
=======  ============================================================

Results
-------

Cells are from the tile's ORFS synthesis settings (flow/nce_tile/config.mk,
hierarchy kept). The lane rows are nce_sweep_ctl with everything under it, and
the one-rotator tile is the same tile run with that lane's cells.

================================  ================  ================
figure                            one rotator       three rotators
================================  ================  ================
R at B = 4                        75                81
R at B = 5                        79                68
R at B = 6                        83                79
lane cells at B = 4               21,912            22,960
lane cells at B = 5               21,890            30,248
tile cells at B = 4               54,523            55,571
================================  ================  ================

The whole tile at B = 4, synthesized from rtl/ with the tile's ORFS settings:

======================  ======  ======================  ======
module                  cells   module                  cells
======================  ======  ======================  ======
nce_cordic C1           6,266   nce_cmul                9,419
nce_cordic C2           6,171   nce_regfile             5,014
nce_cordic C3           5,607   nce_shrink              4,558
nce_lane                3,029   nce_acc                 4,500
nce_sweep_ctl           1,887   nce_invroot             1,914
nce_whiten              1,794   nce_norm                1,734
nce_divider             1,416   nce_tile                1,036
nce_tile_fifo           803     nce_tile_ctrl           386
total                   55,571
======================  ======  ======================  ======

At B = 5 the rotators are 9,223 (C1), 9,183 (C2) and 6,655 (C3). A ring of six
at B = 4 would give R = 66 for 25,030 lane cells, or about 57,600 in the tile.

Timing was checked on nce_sweep_ctl as synthesized, with OpenROAD placement,
repair_design and repair_timing at SS (LVT and SLVT, 904 ps, 27 ps
uncertainty, 5% late derate). The second run asked repair_timing for 25 ps of
setup margin.

========  ================  ================  ================
B         before repair     after repair      25 ps margin
========  ================  ================  ================
4         -168.9 ps         +0.2 ps           +25.2 ps
5         -116.4 ps         -5.9 ps           +14.6 ps
========  ================  ================  ================

The worst paths left are the gain stages, and at B = 5 the C3 to C1 handoff.

Verification
------------

The lane's bring-up harness (in the build folder, not committed) compares every
rotation with the model's trace (r, phi, m, z2, the triangle and V after each
rotation, the end state and the done flags) and checks the assertions. Cases
are the model's own at each B plus random and corner cases. A rotator bench
drives a C1, C2 and C3 trio with random vectoring items and bursts of 1 to 10
items, and a gain bench takes the gain function out of nce_cordic.v and tries
every tie and its neighbours against a 64-bit reference.

==========================  ==============  ===================  ==========
run                         simulator       compared             mismatches
==========================  ==============  ===================  ==========
sweeps B = 4                Verilator       1,200 cases, 12,510  0
sweeps B = 5                Verilator       1,000 cases, 18,710  0
sweeps B = 6                Verilator       600 cases, 17,280    0
sweeps B = 4, 5, 6          Icarus          370 cases, 6,570     0
rotator rings 3, 6, 9       Verilator       396,872 values       0
rotator rings 3, 6, 9       Icarus          39,020 values        0
gain                        Verilator       2,000,160 values     0
==========================  ==============  ===================  ==========

A scratch script makes one faulty variant per assertion, and each stops on
its own assertion: a read of a pending entry by the lane and by the check,
a rotation angle one cycle ahead of its items, two angles at once, a new item
on a returning one, C3 and C1 finishing together, and a double write.

With the files in rtl/, ``signoff run signoff/nce_tile.toml --only
design,bench`` passed (14 and 13 items), and so did the top's (14 and 12
items), with 82 cycles per rotation, 2,980 cycles of latency and one RB per
768 cycles. The tile's mutant and coverage runs and the four-state check
passed too. One mutant in the lane survived, a bit of the -2^19 clamp value of
a real part, because no bench case clamps there, and the clamp branches stay
uncovered for the same reason.

Open
----

At B = 4 the lane is 6 cycles slower than the one-rotator lane, because a ring
of three is what keeps the tile under 56,000 cells. Setting RING to 6 in
nce_lane.v gives R = 66 for about 2,000 cells more. The rest of the tile is
about 32,600 cells, not 20,000. Gate simulation and placement of the whole tile
were not run, and B = 6 was not timed on its own (its rotators are
those of B = 5).
