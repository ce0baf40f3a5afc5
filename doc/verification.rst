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
framing             early tlast, missing tlast and the dropped tail, sequence
                    numbers only for complete RBs, FRAME_ERRORS
pressure            unmapped and unaligned addresses, the output stalled until
                    every ring and tile is full, stable tvalid and tdata, counter
                    saturation from a written 0xFFFFFFFE
core_reset          two-cycle rst_n pulses during dispatch and before a record
                    request, a long pulse under back-pressure with an APPLY
                    pending, accesses during and right after the reset
apb_reset           presetn alone in mid-traffic, during an APPLY and during a
                    counter write
cases, two seeds    all 78 model cases with their own configurations, random
                    back-pressure and input gaps, spread over all eight tiles
==================  ============================================================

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
==========================================  ====================================

One top survivor has no better test yet and stays open: in tile 7, write port
0's enable stuck at 1 in the hit of register-file entry 28 (V[1][0] at B = 4).

Not run yet
-----------

Coverage, gate-level simulation of the synthesized and final netlists, the
scan shift simulation through every chain, and a bench at B = 5 or 6 in CI
(both were run once in scratch copies: B = 5 passes, B = 6 misses the latency
limit, as :doc:`specification` predicts).
