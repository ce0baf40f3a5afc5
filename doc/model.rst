Reference model
===============

The reference model (``model/nce_model.py``) performs every step of Tile
arithmetic on Python integers, using the standard library only, and the RTL
must reproduce its records bit for bit. Floating point is used only to build
the ATAN, KINV and SEED constants, and the self-checks hold these to the values
typed in Tile arithmetic.

Organization
------------

One function covers each step, in the order of Tile arithmetic.

============================================  ==========================================
function                                      step
============================================  ==========================================
``select_beams``, ``accumulate``              beam selection and the 38-bit accumulators
``block_exponent``, ``normalize``             e and the 20-bit matrix
``shrink``, ``threshold_magnitude``           T, F, num, den, rho, mu, shrunk matrix,
                                              T' and tauT
``cordic_vec``, ``cordic_rot``                the CORDIC shared by C1, C2 and C3
``jacobi_rotation``, ``run_sweeps``           one rotation, and the sweep loop with its
                                              convergence checks
``inverse_root``, ``whiten``                  seed, Newton steps and z, cmax, W and E
``pack_header``, ``pack_record``              record words
``discarded_record``                          the record the top writes for a
                                              discarded RB
``pack_dispatch``, ``pack_beats``             dispatch words and input beats
``run_rb``                                    one RB, returning every intermediate value
``process_rb``                                one RB, returning the record
============================================  ==========================================

``process_rb(samples, beam_table, threshold, cap, seq, B)`` takes the 24 x 64
samples of an RB as (I, Q) pairs and returns the record as 64-bit integers.
With ``trace=True`` it returns the record and the dictionary of ``run_rb``.
All clamps of one RB go through one ``Clamp`` object, and any clamp that
changes a value sets the saturated flag. The tile never sets the discarded bit
of a header, so ``pack_header`` takes it as an optional last argument, and the
bench generator uses ``discarded_record(seq, B)`` for the records that stand in
for RBs discarded by the framing check.

Printing a trace
----------------

The model prints the full trace of any case in ``tests/cases``, given by
number or by name, and compares the record with ``expect.hex``:

::

    python3 model/nce_model.py --case 28
    python3 model/nce_model.py --case converge_last_cap3 --beams 5 --dir tests/cases

The trace lists the selected samples, the accumulators, T, the bit length, the
raw exponent and e, the normalized matrix, the shrinkage values and the shrunk
matrix, T' and tauT. Every convergence check and every rotation follows in
execution order, and then the inverse-root table (with z), cmax, E, W and the
record.
Matrices are printed as (I, Q) pairs, with only the upper triangle of A.
Angles are in the 24-bit binary format. A short excerpt:

::

    check after 2 sweeps: max off-diagonal 3734 at (0,2), tauT 30, not below

    sweep 3 rotation 21 (p, q) = (0, 1)
        r 656  phi 8173048  d -316  m 1350  z2 -3563396  theta -1781698

Test cases are written by ``model/gen_cases.py``, and their formats are given
in the README of ``tests/cases``.

Self-checks
-----------

``python3 model/check_model.py`` runs the following checks and exits with 1 if
any of them fails.

* The rounding functions round ties to even for negative values too, and the
  ATAN, KINV and SEED of the model equal both the values typed in Tile
  arithmetic and a fresh floating-point build.
* Over 20,000 random inputs, the rotation outputs are within 0.35 LSB RMS and
  1 LSB of floating point, and the vectoring magnitude within 0.4 LSB RMS and
  1 LSB.
* Every non-degenerate case meets the whitening error bound below, and at
  least one case with an even and one with an odd raw exponent do so with a
  bound of 5% or less.
* An RB with a known sample covariance s^2 I is whitened to within 1e-3 of the
  identity, at s = 1, 37, 1000 and 10000. Each RE n carries a sample on table
  entry n mod B alone, so the accumulated matrix is exactly 24 s^2 I and the
  check compares (W 2^E) s^2 I (W 2^E)^H with I.
* rank1_equal, beams_duplicated and full_scale_negative give saturated = 0,
  and normalize_clamp gives saturated = 1.
* Every converge_last case reports converged = 1 with sweeps equal to its cap,
  and its check before the last sweep failed.
* The records in ``tests/cases/expect.hex`` equal what the model computes from
  ``beats.hex`` and ``config.hex``.

The option ``--kinv N`` replaces the model's KINV, to show that the checks
catch a wrong constant. With ``--kinv 636851``, which is 100 too high, 23
checks fail at B = 5 and the exit code is 1: the KINV comparison, both CORDIC
accuracy checks, 19 whitening cases with errors up to 7.4%, and the case files.
At B = 4 it is 12 checks, with 8 whitening cases.

Whitening error bound
---------------------

The tile whitens the shrunk covariance R_s = (1 - rho) R + rho (T / B) I of
the sample covariance R = (sum x x^H) / 24, not R itself. The check therefore
builds R in floating point from the samples, shrinks it with a floating-point
rho, diagonalizes R_s with its own complex Jacobi, and measures

::

    err = max over k, j of | (W 2^E) R_s (W 2^E)^H - I |[k][j]

The floating-point whitening meets the identity to 1e-9, which shows that the
reference path itself is sound. The bound on err is

::

    err <= 0.02 + sqrt(2) * r * 2^e / (24 * lambda_min)

where r is the largest off-diagonal ``max(|I|, |Q|)`` left by the sweep loop
(below tauT when the RB converged) and lambda_min is the smallest eigenvalue
of R_s. One LSB of the normalized matrix stands for 2^e / 24 in R. An
off-diagonal element a[k][j] enters err as a[k][j] / sqrt(lambda_k lambda_j),
and its complex magnitude is at most sqrt(2) r, which gives the second term.

Shrinkage bounds the conditioning, and this sets the datapath term. The
weight rho falls as F grows, and F <= T^2 for a positive semidefinite matrix,
so rho >= 2B / ((N + 1) B - 2) = 10/123 at B = 5, with equality for a rank-1
matrix. Then lambda_min >= rho T / B and lambda_max <= (1 - rho) T + rho T / B,
so the condition number kappa is at most (B - (B - 1) rho) / rho = 57.5 and
sqrt(kappa) at most 7.6. The normalized trace is at least 2^17, so
lambda_min is at least 2130 LSB. A CORDIC rotation has an output error of
0.30 LSB RMS and 0.81 LSB at most over the 20,000 random rotations of the
CORDIC check.
The rounding terms below are four standard deviations of independent
roundings, and the W term is a worst case.

======================  ======  ===================================================
source                  share   reasoning
======================  ======  ===================================================
V rounding              0.5%    A column of V passes through at most 40 CORDIC
                                outputs in five sweeps, 1.9 LSB RMS per part, or
                                1.6e-4 as a complex projection. Loss of
                                unitarity d enters err as d (sqrt(kappa) +
                                1 / sqrt(kappa)) <= 7.7 d.
A rounding              0.6%    About 900 rounded CORDIC outputs, 50 magnitudes m
                                and the angle errors of the first sweep leave
                                about 3 LSB RMS per element, against
                                lambda_min >= 2130 LSB.
W rounding              0.5%    The row with cmax has a norm of z / 8, which is
                                5016 to 10033 LSB, so 2^E <= lambda_min^(-1/2) /
                                5016. Half an LSB per part gives 0.5 sqrt(2B)
                                sqrt(kappa) / 5016 on each side of R_s.
other roundings         0.2%    rho is within 2^-17 of the floating-point value,
                                the normalized and shrunk elements within half an
                                LSB, and y and z within a few parts in 2^17.
total                   1.8%    rounded up to an allowance of 2%
======================  ======  ===================================================

Bounds above 5% come from cases stopped by their cap or by a large THRESHOLD.
They must still hold but are reported as loose.

Results at B = 5 with the cases generated for B = 5:

==============================================  ======================
quantity                                        value
==============================================  ======================
non-degenerate cases meeting their bound        76 of 76
cases with a bound of 5% or less                50 (30 even, 20 odd)
largest err where the residual term is < 0.1%   0.31% (full_scale_negative)
largest err with a bound of 5% or less          2.0% (random_15, bound 4.9%)
largest condition number                        57.5
==============================================  ======================

The datapath errors are about a sixth of the allowance. The check is still
sharp because the magnitude m sets the spread of the eigenvalues at every
rotation, so a gain error in KINV of 1.6e-4 already shows as several percent.

What was run
------------

``check_model.py`` passes at B = 4, 5 and 6 on case sets generated for each.
Only the B = 4 set is committed. The RTL is compared with the model's records
by the testbenches (:doc:`verification`).
