Verification
============

Every record the design produces is compared bit for bit with the reference
model (:doc:`model`). The benches were written from :doc:`interface` and
:doc:`arithmetic`, not from the RTL, and they run under the project's sign-off
tool (Verilator), which also draws the mutants. ``make ci`` runs all of it.

Benches
-------

``tb/nce_top_tb.sv`` drives the top through its ports. Every run checks that
chest_out equals chest_in of exactly two cycles earlier, with random data in
every cycle, and that every register read has its unlisted bits at 0.

==================  ============================================================
run                 what it checks
==================  ============================================================
workload            48 RBs at full rate, cap 5, threshold 0, both rings wrapped;
                    prints the rate, latency and rotation figures
config              register defaults, SWEEP_CAP clamps, PSLVERR cases, APPLY in
                    mid-stream (each record matches the old or the new table),
                    threshold ends, a cap-1 RB that converges in its only sweep,
                    CLEAR_COUNTERS with APPLY, a scaled-identity RB
framing             both examples of the framing rules, drop phases over two
                    RBs ended by an early tlast and by a tlast on beat 768,
                    48 one-beat RBs back to back under random m_axis_tready;
                    every discarded RB is checked as a placeholder record in
                    sequence order, with all six counters
pressure            unmapped and unaligned addresses, the output stalled until
                    every ring and tile is full, stable tvalid and tdata, counter
                    saturation from a written 0xFFFFFFFE (with two discarded
                    RBs among the saturating ones)
core_reset          60 ns rst_n pulses during dispatch and before a record
                    request, a 450 ns pulse under back-pressure with an APPLY
                    pending, STATUS reads and a W1C write during the reset,
                    counter accesses during and right after it, and a
                    two-cycle pulse together with presetn
reset_width         60 ns rst_n pulses at six phases of pclk, each in the
                    middle of an RB with an APPLY pending: CORE_RESET set,
                    APPLY cancelled, no RB taken before a new APPLY, counter
                    accesses back to back across the end of CORE_IN_RESET,
                    then records of the kept shadows
apb_reset           presetn alone in mid-traffic (after a 60 ns core reset set
                    CORE_RESET), during an APPLY and during a counter write
cases, two seeds    all 78 model cases with their own configurations, random
                    back-pressure and input gaps, spread over all eight tiles
==================  ============================================================

The bench keeps its own model of the framing rules, so every RB that ends
takes the next sequence number and a discarded one is expected as the
placeholder record in ``tests/cases/bench_discarded.hex``. A run that expects
a placeholder fails when that file is missing. The two-cycle rst_n pulse with
presetn is the only one below the specification's 60 ns, and its checks do not
depend on what the APB domain saw of it.

The vectors are written from the model with ``python3 tb/gen_bench_vectors.py``
(``--out`` writes them elsewhere).

``tb/nce_tile_tb.sv`` drives one tile through its ports with the credit
protocol and random grant delays, and checks that res_data is 0 while res_valid
is 0, that a record has no gaps and that st_idle follows the tile's state. Its
runs are the 78 cases with two seeds, caps 1 to 5 at thresholds 0, 0xFFFF and
16, 100 generated records, back-to-back RBs with a scaled-identity RB, and
resets during dispatch, sweeps, the request and the record.

``tests/xprop`` simulates the top in Icarus Verilog with four-state values and
fails if a control output (s_axis_tready, m_axis_tvalid, m_axis_tlast,
apb_pready, apb_pslverr) is unknown after reset. It found m_axis_tlast unknown
while the output was idle, which was fixed in the RTL. It was shown to fail on
a scratch copy with apb_pslverr left undriven.

Assertions in the RTL fail on two register-file writes to one entry in a cycle,
on a read of an entry whose write is still pending in the lane, and on a
vectoring item that follows the previous one too closely.

The assertions of the tile's modules that have a reset (the rotators, the
sweep controller, the FIFO and the accumulator) check only once a reset has
been seen: each module has a register ``checking``, set by the first cycle
with rst_n low and read by nothing but the assertions. Before that the
registers hold what they powered up with. Sign-off's gate-level runs of the
top start from all ones, where the top's reset flops hold the tiles' rst_n
high from time 0, and the rotators' assertion on a new item entering stage 0
fired before any reset (run top-splice). The register-file assertion has no
reset to wait for and is unchanged.

Mutants
-------

The sign-off tool's draw at B = 4 (``make ci`` with the three-rotator lane)
catches 27 of 30 mutants over all modules in the tile and 28 of 30 in the top,
and 17 of 20 (tile) and 18 of 20 (top) in control logic, against bars of 26
and 14. Two survivors got better tests: a top survivor in tile 6
(the cases run now rotates RBs through all tiles), and a tile survivor on the
zero-denominator path of the shrinkage (a scaled-identity RB was added, though
the mutant still survives because the divider's own result is the same). The
others survive for the reasons below.

==========================================  ====================================
survivor                                    why no test through the ports sees it
==========================================  ====================================
lane negative clamp constant                never reached: rotated elements stay
                                            near 2^18, far from the 2^19 clamp
shrink ``den_bad`` stuck at 0               the divider gives rho = 65536 for a
                                            zero denominator as well
inverse root leading-one term of bit 11     needs an eigenvalue below 2^11; the
                                            smallest reachable is about 2,675
accumulator ``taken[5]`` inverted           a one-cycle stall only
accumulator ``valid_pipe`` reset lost       the pipeline empties before the
                                            reset ends
normalize shift enable inverted             the trace is stable until the next RB
top: inverse root ``load_valid`` reset      the pipeline empties within the reset
top: divider start inverted                 mu comes one cycle earlier from a
                                            stable trace
top: ``sweeps`` loaded every sweep cycle    the final value is the same
top: tile 7, write port 0's enable stuck    port 0 never presents entry 28
at 1 in the hit of entry 28 (V[1][0])       with its enable low, so no extra
                                            write takes place
==========================================  ====================================

The last one was run on a scratch copy of the RTL with the mutant in all
eight tiles and a count of the writes it adds. Over every top run there were
none among about 2,400 writes of entry 28. Outside its write slots the lane
presents a triangle address, the whitening presents entry 28 only with its
write of W[1][0], and the other phases address the triangle alone. Tile 7 is
reached only by the pressure run (one RB) and the cases runs (four and five
RBs), because the dispatcher picks the lowest idle tile. A wrong V[1][0] in
tile 7 does show in those runs, because both fail on the records when the
address compare of entry 28 is stuck at 1 instead.

Coverage
--------

``signoff run --only coverage`` counts lines and branches over every run of a
level's bench. At commit 947a08a the tile reaches 98.0% of its lines (1,172 of
1,196) and 97.8% of its branches (577 of 590), and the top 98.6% (1,660 of
1,684) and 98.2% (771 of 785), against the sign-off bar of 90%. No exclusion
is used. What is not reached is listed in the run's
``coverage/uncovered.txt``. Most of it is saturation that no case reaches
(the lane's clamps at 16 and 20 bits, the shrinkage and whitening clamps,
threshold values above 1.0 after scaling) and the default arms of two state
machines.

Scan shift
----------

``tests/scan/scan_shift.py`` simulates a netlist of either level in shift mode
with Verilator and cell models built from the kit's Liberty, shifts a distinct
pattern through every chain, and checks scan_out and the state of every listed
flop. On the placed tile of an earlier run it passed all four chains (1,912 or
1,913 flops each). On the placed top it failed 16 of 17 chains: scan_out[0]
to [15] were undriven, because the splice of the tile chains found no net on
the tiles' last chain outputs. The splice now makes that net. It was seen to
fail on a chain list with one entry moved, on a netlist with two chain flops
swapped and on one with two SI nets exchanged. ``make scan-tile`` and ``make
scan-top`` run it on the final netlists, which is part of ``make signoff``; it
has not been run on them yet.

Channel-estimate bus
--------------------

``flow/checks/chest_bus.py`` (``make check-chest``) traces every bit of
``chest_in`` through the final top netlist that sign-off writes and fails
unless it reaches its ``chest_out`` bit through exactly two registers on clk,
with buffers and inverters between them and an even count of inversions. On
run top-ports it first failed three bits whose stage-A output went through a
CKINVDC cell, which the check did not count as an inverter; with that class
added it passes 512 of 512 bits. On a copy of the same netlist with bit 7's
stage-A register connected from Q instead of QN it fails that bit (odd
number of inversions, 511 of 512).

Clock targets
-------------

``flow/checks/clock_tree.py`` (``make check-tile-clocks`` and ``make
check-top-clocks``) reads a routed level with its SPEF at SS and FF and fails
when a driver is left without parasitics, when a register is clocked with no
buffer in front of it, or, at the top, when the eight tile clock pins spread
over more than 10 ps or a port register's late clock arrival lies more than
35 ps from the mean over all registers of clk. Port registers are the
registers on a timed path from or to a port whose budget has a clock (1,182
on run top-ports, as sign-off counts), and the budgets count from that mean,
so 35 ps keeps a margin under sign-off's 45.2 ps. The check prints one line
per tile pin. On run top-ports it failed both targets: the tile pins spread
100.1 ps at SS and 102.6 ps at FF (``u_tile7`` last), and the port registers
reached -49.1 ps at SS (``u_chest_b/q[500]``). On run top-trim the tile pins
pass (5.5 ps at SS, 8.2 ps at FF) and the port registers still fail at SS
(-38.4 ps, ``u_chest_b/q[1]``, 134 of 1,182 over).

Flat timing
-----------

``flow/checks/flat_timing.py`` (``make flat-timing``) times the top in
OpenSTA twice for every mode and corner, once flat with the tile's final
netlist and SPEF linked into each of the eight instances, and once with the
tile's Liberty view, and fails on negative slack or unannotated drivers in
either. The port budgets count from the register nearest the mean clock
arrival, and sign-off leaves the tiles and SRAMs out of that mean. Flat, the
SDC's ``at_mean_arrival`` counted every register inside the tiles too, and on
run top-ports picked a register in ``u_tile0`` whose arrival was 28.1 ps
later at SS than sign-off's reference, so ``chest_in[364]``, a path that
enters no tile, read -10.3 ps flat against +2.8 ps by view. The check now
disables the top cell that drives each block's clock pin while the SDC is
read, prints the reference register of each clock and fails when the two
views differ there. It also reads the kit's sequential Liberty with the
``when`` of the clock gates' open-gate fall arc removed: with the kit's file
OpenSTA stops the rising clock at 48 clock gates of the top in shift, and
the registers behind them went unchecked. On run top-ports both views then
count from the same registers as sign-off and ``chest_in[364]`` reads
+17.8 ps at SS both ways; the check still fails on the hold miss at FF into
``u_tile7`` (-48.0 ps flat, -46.8 ps by view). It was seen to fail without
parasitics, with the clock drivers left enabled (reference check) and on a
Liberty already edited (no arc found).

Synthesis from two paths
------------------------

``tests/synth_paths.sh`` copies the RTL, constraints and flow into two
folders of different path length, runs the tile's synthesis step in each
and passes when the two netlists that the flow reads are equal and no
escaped net name holds a '/'. It passes at commit f7452db. Run with
``--raw`` on ORFS's netlists, from before the flow's renaming, it fails:
11,680 lines differ and 13 names hold a '/'
(``pair_info$func$<path>/nce_lane.v:170$...``).

Not run yet
-----------

Gate-level simulation of the synthesized and final netlists (part of a whole
``signoff run``), and a bench at B = 5 or 6 in CI (both were run once in
scratch copies: B = 5 passes, B = 6 misses the latency limit, as
:doc:`specification` predicts). The scan shift simulation has no delays, so
it does not check hold on the shift paths.

The bench does not see CORE_IN_RESET fall inside the APB domain, so the
reset_width run is not shown to place an access in the first pclk cycle after
it, only in the first or second.
