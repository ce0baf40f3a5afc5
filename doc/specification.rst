Inishbofin-NCE specification
============================

Inishbofin-NCE estimates the uplink noise-and-interference covariance of one
64-antenna sector and returns a whitening matrix for every resource block (RB).
The SoC has three sectors and one such block per sector. A block serves two
100 MHz NR carriers at 30 kHz spacing, that is 2 x 273 RBs per 0.5 ms slot, so
one RB every 1,000 cycles of the 1.10592 GHz core clock is enough (546 RBs in
552,960 cycles gives one per 1,013 cycles).

The top level keeps B of the 64 beams of each RB, buffers the RB in two input
SRAMs and hands it to one of eight identical tiles. A tile accumulates the
B x B Hermitian covariance, shrinks it toward a scaled identity, diagonalizes
it by cyclic complex Jacobi sweeps and emits W = L^-1/2 V^H. Two output SRAMs
put the records back in RB order. B is 4 (see below). Ports and registers are in
:doc:`interface` and every arithmetic step in :doc:`arithmetic`.

Levels
------

==========  ===========================  =================  ==============
level       instances                    cells (estimate)   cell ceiling
==========  ===========================  =================  ==============
nce_tile    u_tile0 to u_tile7           28,000             56,000
nce_top     1                            11,000 of its own  22,000
==========  ===========================  =================  ==============

The tile is hardened once and placed eight times. Each level has its own
sign-off configuration (``signoff/nce_tile.toml`` with ``designs/nce_tile.json``,
``signoff/nce_top.toml`` with ``design.json``).

Clocks, modes and resets
------------------------

=====  =====  =========  ===========  ==================================
clock  port   func       shift        use
=====  =====  =========  ===========  ==================================
clk    clk    904 ps     10 ns        every tile and most of the top
pclk   pclk   10 ns      10 ns        APB, asynchronous to clk
=====  =====  =========  ===========  ==================================

The period of clk is nine cycles of the 122.88 MHz sample clock. Uncertainty
is 27 ps for setup and 10 ps for hold on clk, and 300 ps and 10 ps on pclk, in
both modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT and
FF, with 5% on-chip variation.

The modes are func (scan_en = 0, test_mode = 0) and shift (scan_en = 1,
test_mode = 1). Every flip-flop is on a scan chain, no chain mixes clk and
pclk, and no chain ends on a synchronizer's first stage. Clock gates are ICG
cells behind the wrapper ``nce_clkgate`` with scan_en on the test enable. A
gate whose group holds a flip-flop with a reset is also open while that reset
is asserted, because the reset is synchronous and needs clock edges.

Both resets (rst_n for clk, presetn for pclk) are asynchronous and active low
at the pins. Each is synchronized in its own domain by ``nce_reset_sync``,
which holds its output asserted for at least 16 cycles after it first samples
the pin low. Core flip-flops use synchronous reset only, because the ASAP7
scan flip-flops have no asynchronous reset. The tile's rst_n is therefore
synchronous and comes from a registered reset tree in the top, and the 16-cycle
stretch covers the tree's lag, so top and tiles are in reset together.
Datapath registers have no reset.

Data flow
---------

An RB arrives as 768 beats of 64 bits, one RE of 64 beams every 32 beats.
``nce_beam_select`` keeps the samples of the B table beams and packs them two
per word, 12B words per RB. The input ring holds 512 words in two single-port
SRAMs, with word w in SRAM (w mod 2) at address w/2, so that a writer and a
reader walking consecutive words alternate between the SRAMs. A slot is 12B
words, which gives 10 slots at B = 4 (8 at B = 5, 7 at B = 6).

``nce_dispatch`` hands each complete RB to the lowest-numbered idle tile over a
64-bit broadcast bus along the spine, one header word and 12B data words,
paced by four credits per tile. Each tile raises a request when its record is
ready. ``nce_collect`` grants one tile at a time, round-robin, and only when
the record's slot in the output ring is free. The output ring holds 16 slots of
32 words, and ``nce_axis_out`` sends the records in sequence order.

``nce_axis_in`` numbers every RB that ends, complete or discarded. A complete
RB's number goes into its input-slot descriptor. A discarded RB's number goes
east through a spine register to a four-entry queue in ``nce_collect``, and the
feeder holds one credit per entry, so the queue cannot overflow. When the
number's slot in the output ring is free (less than 16 ahead of the record
being sent), the collector marks the slot as a placeholder and the credit goes
back west through the spine. ``nce_axis_out`` reads no SRAM for a marked slot
but makes up the record on its way out, a header with bit 30 and the number
followed by zero words.

The queue cannot deadlock. A placeholder for number s waits only for the
output to reach record s - 15. Every record with a smaller number is on its
way through the input ring and a tile, ahead of s in the queue or already in
the output ring, and none of them waits for the queue. With its credits gone
the feeder stops only between RBs, which never holds back an RB that has
already ended. A storm of one-beat RBs with tlast therefore slows the input to
the rate of the output and loses no number.

Tile
----

=========  ================================  ==============================
phase      units                             cycles at B = 4
=========  ================================  ==============================
receive    ``nce_acc``, ``nce_cmul``         24 x 10 = 240
normalize  ``nce_norm``                      about 20
shrink     ``nce_shrink``, ``nce_divider``   about 70
sweeps     ``nce_sweep_ctl``, ``nce_lane``   at most 30 rotations of R
inverse    ``nce_invroot``                   about 60
whiten     ``nce_whiten``                    about 40
=========  ================================  ==============================

The working upper triangle (20-bit I/Q) and the eigenvectors (16-bit I/Q)
share ``nce_regfile``, a flip-flop register file with three read ports and two
write ports beside the rotation lane. It holds 10 x 40 + 16 x 32 = 912 bits
at B = 4 (1,400 at B = 5, 1,992 at B = 6). The read address is registered and
read data comes in the next cycle, already showing a write made in the cycle
the address was presented.

The lane has three CORDIC rotators. C1 vectors a_pq, C2 vectors
(a_qq - a_pp, 2|a_pq|), and in the update C1 removes the phase from the q-side
element while C2 and C3 rotate the real and imaginary parts of each pair.
Each rotator does one iteration per pipeline stage, on a ring of stages that
an item passes several times (a ring of three at B = 4, nine at B = 5 and 6),
which keeps the tile under 56,000 cells. A
rotation starts only after the previous rotation's last write, because both
its angle operands and its update pairs may have been written by it. This
loop sets the tile's latency and cannot be pipelined away.

Sizes and budgets by B
~~~~~~~~~~~~~~~~~~~~~~

======================================  =======  =======  =======
figure                                  B = 4    B = 5    B = 6
======================================  =======  =======  =======
triangle entries B(B+1)/2               10       15       21
rotations per sweep B(B-1)/2            6        10       15
rotations at sweep cap 5                30       50       75
receive cycles 24 B(B+1)/2              240      360      504
record words 1 + ceil(B^2/2)            9        14       19
input slot words 12B                    48       60       72
input slots in 512 words                10       8        7
register-file bits                      912      1,400    1,992
======================================  =======  =======  =======

Latency. From the last input beat, store-and-forward dispatch and
accumulation take about 260 cycles at B = 4, normalize and shrink about 160,
inverse root and whitening about 70, and collection and output about 30. That
leaves about 4,800 - 520 = 4,280 cycles for 30 rotations, so R may be up to
about 140 cycles. At B = 5 the fixed part is about 610 cycles and there are 50
rotations, so R must be at most 83. At B = 6 the fixed part is about 830
cycles and there are 75 rotations, so R would have to be 52 or less.

Rate. A tile is busy for about 520 + 30R cycles per RB at B = 4, cap 5 and
threshold 0. With eight tiles and R = 80 that is one RB per
(520 + 2,400) / 8 = 365 cycles, so the input stream (768 beats per RB) sets
the rate.

The measured R, rate and latency come from the testbench's workload run and
are listed in the README with the run that produced them.

Choice of B
~~~~~~~~~~~

B is set after the first synthesis to the value in 4 to 6 whose tile comes
nearest 28,000 cells while rate and latency hold. The trial synthesis
(Yosys 0.69 mapped to the LVT cells at SS, at the commit that added the tile
RTL, with a rotation lane of one CORDIC rotator) gave:

=====  ============  ====================  ==========================
B      tile cells    worst latency         verdict
=====  ============  ====================  ==========================
4      37,043        2,787 cycles          nearest, chosen
5      40,115        4,662 cycles          meets 4,800 by 138 cycles
6      43,839        7,156 cycles          misses 4,800
=====  ============  ====================  ==========================

Every B is well above the estimate, because the rotation lane and the
scan flip-flops dominate a tile, so B = 4 is the nearest. The latencies come
from the top testbench's workload run at each B. With the final three-rotator
lane the tile's own ORFS synthesis gives 55,571 cells at B = 4, and the
workload gives R = 82 and a worst latency of 2,980 cycles
(``runs/lane_three_rotators.rst``).

Floorplan and clocking
----------------------

The tile is about 1:2, sized from its synthesized area for 58% utilization at
the end of routing, and routed on M1 to M6. Its pins are on the north edge
with clk at the middle. The boundary registers, the multiplier and the
accumulators lie next to the pins, the register file in the middle, and the
CORDIC rotators on both sides of it. The tile's flow is described in
:doc:`tile_flow`.

The top is about 2:1, with the tiles in two rows of four around a central
west-to-east spine. The south row stands in R0 and the north row is mirrored
(MX), so every tile's pins face the spine. The west column holds the input
ports, stage A of the channel-estimate bus, the feeder, the input SRAMs and,
at its north end, the APB block and reset synchronizers. The east column holds
the collector, the output SRAMs, stage B and the output ports. Signals route
up to M7, and M8 and M9 carry the power grid. The top's flow is described in
:doc:`top_flow`.

The static IR-drop limit of 3% is shared out as 0.5% for the tile and 2.5% for
the top, because their drops add. Each SRAM counts 5 mW.

The Vt mix is LVT first and SLVT only on critical paths, at most 35% of each
level's cells.
