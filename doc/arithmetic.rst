Tile arithmetic
===============

Every step of the tile is defined here exactly, and the reference model
(``model/nce_model.py``) does the same steps on Python integers. The RTL matches
the model bit for bit. B is the number of kept beams, N = 24 is the number of
resource elements (REs) in a resource block (RB), and figures are for B = 4
unless stated.

Notation
--------

``rhe(a / 2^k)`` is a/2^k rounded to the nearest integer with ties to even, for
any integer a (negative values included) and k >= 1. ``rhe(n / d)`` for
integers n and d > 0 is the same for an exact rational quotient. ``satW(x)``
clamps x to the W-bit two's complement range [-2^(W-1), 2^(W-1) - 1]. Every
narrowing of a value to a stored or output width is an ``rhe`` followed by a
``sat``. A clamp that changes a value sets the record's saturated flag.

Inside the CORDIC rotators the micro-rotation shifts are arithmetic right
shifts (floor) on a datapath with four guard bits. They are part of the
iteration as defined below, not narrowings, and the model does the same.

A complex value is a pair (I, Q). ``conj(I, Q) = (I, -Q)``.

Input samples
-------------

Each RB delivers, for each RE n = 0..23 and each table index b = 0..B-1, the
sc16 sample x[n][b] of beam BEAM[b] (I in bits 15:0, Q in bits 31:16). The same
beam may appear more than once in the table.

Accumulation
------------

For every pair p <= q of the upper triangle (B(B+1)/2 = 10 entries):

::

    R[p][q].I = sum over n of ( x[n][p].I * x[n][q].I + x[n][p].Q * x[n][q].Q )
    R[p][q].Q = sum over n of ( x[n][p].Q * x[n][q].I - x[n][p].I * x[n][q].Q )

so R = sum x x^H. The sums are exact. One product term is at most 2^31 in
magnitude, so 24 of them need 38-bit signed accumulators. Diagonal entries
have Q = 0 exactly.

Block exponent
--------------

T = sum of R[p][p].I over p, an exact non-negative integer of at most
24 B 2^31. It needs 38 bits unsigned at B = 5 and 39 bits at B = 6.

* If T = 0 the RB is degenerate: the record carries an all-zero W, exponent 0,
  sweeps 0, converged 0, degenerate 1, saturated 0, and the steps below are
  skipped.
* Otherwise let b be the bit length of T (2^(b-1) <= T < 2^b). The exponent e
  is b - 19 if that is even, else b - 18. Then 2^17 <= T 2^-e < 2^19 and e is
  even, in -18..20. A full-scale RB has b = 38 or 39 and so e = 20.

Each element, I and Q, becomes ``a = sat20(rhe(R / 2^e))`` for e > 0, or
``sat20(R * 2^-e)`` for e <= 0 (exact). The register file holds these 20-bit
values. Rounding can still carry a diagonal element up to 2^19 when one beam
holds nearly all of T, and that clamp sets the saturated flag. For example, a
single beam with T = 2^21 - 1 gives e = 2 and R / 2^e = 524287.75.

Shrinkage
---------

From the normalized matrix:

::

    T   = sum of a[p][p].I
    F   = sum of a[p][p].I^2  +  2 * sum over p < q of ( a[p][q].I^2 + a[p][q].Q^2 )
    num = B * ( (B - 2) * F + B * T^2 )
    den = ((N + 1) * B - 2) * ( B * F - T^2 )
    rho = 65536                      if den <= 0 or num >= den
        = rhe(num * 65536 / den)     otherwise
    mu  = rhe(T / B)

This is the oracle-approximating weight with rho in unsigned 0.16 format.
Then, with w = 65536 - rho:

::

    off-diagonal (I and Q):  a' = sat20(rhe(w * a / 2^16))
    diagonal:                a' = sat20(rhe((w * a[p][p].I + rho * mu) / 2^16))

After shrinkage ``T' = sum of a'[p][p].I`` and the threshold magnitude is
``tauT = rhe(THRESHOLD * T' / 2^16)``, where THRESHOLD is the RB's unsigned
0.16 threshold. Note that T' can differ from T by a few units of rounding.

CORDIC
------

All three rotators share one definition. NI = 18 iterations, G = 4 guard bits,
and a 24-bit binary angle in which 2^24 is one full turn (pi is 2^23). Angles
wrap modulo 2^24 and are read as signed. The arctangent table is

::

    ATAN[i] = round(atan(2^-i) * 2^24 / (2 pi)),  i = 0..17
            = 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
              10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20

and the gain correction is KINV = round(2^20 / K) = 636751, where K is the
product of sqrt(1 + 2^-2i) over i = 0..17.

Vectoring, ``vec(x, y) -> (mag, z)``:

::

    X = x * 16;  Y = y * 16;  Z = 0
    if X < 0:  X = -X;  Y = -Y;  Z = 2^23
    for i in 0..17:
        if Y >= 0:  X, Y, Z = X + (Y >> i), Y - (X >> i), Z + ATAN[i]
        else:       X, Y, Z = X - (Y >> i), Y + (X >> i), Z - ATAN[i]
    mag = rhe(X * KINV / 2^24)
    z   = Z wrapped to [-2^23, 2^23)

Rotation by an angle z, ``rot(x, y, z) -> (x', y')``, counterclockwise:

::

    X = x * 16;  Y = y * 16;  Z = z (signed)
    if Z >= 2^22:     X = -X;  Y = -Y;  Z = Z - 2^23
    elif Z < -2^22:   X = -X;  Y = -Y;  Z = Z + 2^23
    for i in 0..17:
        if Z >= 0:  X, Y, Z = X - (Y >> i), Y + (X >> i), Z - ATAN[i]
        else:       X, Y, Z = X + (Y >> i), Y - (X >> i), Z + ATAN[i]
    x' = rhe(X * KINV / 2^24);  y' = rhe(Y * KINV / 2^24)

``>>`` is an arithmetic shift (floor). In both modes the two updates of one
iteration use the X and Y from before it. Inputs are at most 22-bit signed, so
X and Y stay within 28-bit signed, and mag, x' and y' are left unclamped here
(at most 24 bits). Clamping happens only where a value is stored.

Jacobi rotation
---------------

A rotation on the pair p < q works on the full Hermitian matrix A, read from
the upper triangle (``A[k][j] = conj(a[j][k])`` for k > j), and on the
eigenvector matrix V, stored whole (B^2 entries of 16-bit I/Q, Q1.14 format,
so 1.0 is 16384). V starts as the identity for each RB.

::

    (r, phi)    = vec(a[p][q].I, a[p][q].Q)                  C1 vectoring
    d           = a[q][q].I - a[p][p].I
    (m, z2)     = vec(|d|, 2r if d >= 0 else -2r)            C2 vectoring
    theta       = rhe(z2 / 2)

    for each k not p or q, and then for each row k of V:
        u = A[k][p];  v = A[k][q]         (V[k][p], V[k][q] for V)
        v1    = rot(v.I, v.Q, -phi)                           C1 phase removal
        (u.I', v.I') = rot(u.I, v1.I, theta)                  C2
        (u.Q', v.Q') = rot(u.Q, v1.Q, theta)                  C3
        store u', v' back: A entries conjugated to their stored orientation,
        then sat20; V entries sat16

    S      = a[p][p].I + a[q][q].I
    h      = rhe((S + m) / 2) if d >= 0 else rhe((S - m) / 2)
    a'[q][q] = (sat20(h), 0)
    a'[p][p] = (sat20(S - h), 0)
    a'[p][q] = (0, 0)

Here -phi is the negation modulo 2^24. The block entries use the C2
magnitude, so that the trace is kept exactly unless a clamp acts. All reads of
a rotation see the matrix as the previous rotation left it.

Sweeps
------

A sweep is the B(B-1)/2 rotations in cyclic row order: p = 0..B-2, and for
each p, q = p+1..B-1. The check compares, for every p < q,
``max(|a[p][q].I|, |a[p][q].Q|)`` with tauT; no squaring comes before it. The
loop, with CAP the RB's sweep cap (1 to 5):

::

    s = 0
    loop:
        all_below = every off-diagonal max(|I|, |Q|) < tauT
        if all_below:  converged = 1;  stop
        if s == CAP:   converged = 0;  stop
        run one sweep;  s = s + 1

The record's sweeps field is s. THRESHOLD = 0 gives tauT = 0, so the loop
always runs CAP sweeps and converged is 0.

Inverse square root
-------------------

For each k, lambda = a[k][k].I after the sweeps.

* If lambda <= 0, row k of W is zero and the degenerate flag is set.
* Otherwise c is the smallest integer >= 0 with ``mant = lambda * 4^c >= 2^18``,
  so mant lies in [2^18, 2^20) (a Q2.18 value x in [1, 4)), and c is in 0..9.

The seed comes from a 48-entry table indexed by j = mant >> 14 (16..63):

::

    SEED[j] = round(2^16 / sqrt((j + 0.5) / 16))
            = 64535, 62664, 60947, 59364, 57898, 56535, 55265, 54076,
              52961, 51912, 50923, 49989, 49104, 48265, 47467, 46707,
              45983, 45292, 44630, 43997, 43390, 42808, 42248, 41710,
              41192, 40693, 40211, 39746, 39297, 38863, 38443, 38036,
              37642, 37260, 36889, 36529, 36179, 35840, 35509, 35188,
              34875, 34571, 34274, 33985, 33703, 33427, 33159, 32897

and two Newton steps refine y, an unsigned Q.16 estimate of x^(-1/2):

::

    y = SEED[mant >> 14]
    repeat twice:
        t = rhe(y * y / 2^16)
        u = rhe(mant * t / 2^18)
        y = rhe(y * (3 * 65536 - u) / 2^17)

so lambda^(-1/2) = y * 2^(c - 25). Over every mant in [2^18, 2^20) the final y
lies in [2^15, 2^16].

Whitening matrix and exponent
-----------------------------

W whitens the sample covariance R = (sum x x^H) / 24 after shrinkage. The
normalized matrix is the accumulated sum scaled by 2^-e, so its eigenvalue
lambda stands for lambda 2^e / 24 in R, and the row gain is
sqrt(24) lambda^(-1/2) 2^(-e/2). sqrt(24) is written as 4 sqrt(1.5). The factor
sqrt(1.5) is applied to y as a 17-bit constant, and the 4 goes into the
exponent.

::

    z_k = rhe(y_k * 80265 / 2^16)          80265 = round(sqrt(1.5) * 2^16)

y_k is the final Newton estimate of row k, so z_k is at most 80265 and fits 17
bits unsigned. W = L^(-1/2) V^H, so ``W[k][j] = g_k * conj(V[j][k])``. Let cmax
be the largest c over the rows with lambda > 0. For those rows, with
P = z_k * conj(V[j][k]) (both parts exact):

::

    W[k][j].I = sat16(rhe(P.I / 2^(17 + cmax - c_k)))
    W[k][j].Q = sat16(rhe(P.Q / 2^(17 + cmax - c_k)))
    E         = cmax - 20 - e/2

and the whitening matrix of R is W * 2^E. To check E, take a row with
c_k = cmax. Its true gain times the true V entry (V / 2^14) is

::

    4 * (z_k / 2^16) * 2^(c_k - 9) * 2^(-e/2) * V / 2^14  =  z_k V * 2^(c_k - 37 - e/2)

and W 2^E = z_k V * 2^(c_k - 17 - cmax + E), so E = cmax - 20 - e/2. The
17-bit shift keeps the magnitude of W at most 80265 * 2^15 / 2^17 = 20066 for any 16-bit V, so
the row with cmax never clamps. Rows with smaller c are shifted further.

E is an integer because e is even. With c in 0..9 and e in -18..20 it lies in
-30..-2, well inside the signed 8-bit header field. For example, an RB whose
sample covariance is exactly 10^6 I at B = 4 gives lambda = 93750, e = 8,
cmax = 1, y = 54794, z = 67109 and E = -23. The diagonal of W is 8389, and
8389 * 2^-23 = 0.0010000, which is 1/s for s = 1000. Rows with
lambda <= 0 stay zero. If no row has lambda > 0, W is zero and E is 0, and the
degenerate record of T = 0 also has E = 0.

Record
------

A record is one header word and ceil(B^2/2) data words (9 words in all at
B = 4, 14 at B = 5, 19 at B = 6).

=========  ==========================================
bits       header field
=========  ==========================================
15:0       RB sequence number
23:16      E, signed
26:24      sweeps used, 0..5
27         converged
28         degenerate
29         saturated
30         discarded
63:31      zero
=========  ==========================================

The tile never sets discarded. It is set only in a record that the top writes
in place of an RB discarded by the framing check. Such a record keeps its
sequence number, and every other header field and every data word is 0.

Element n = k B + j of W (row-major) lies in data word n/2 (the first data word
follows the header), in bits 31:0 when n is even and 63:32 when it is odd, as
sc16. The upper half of the last word is zero when B^2 is odd.

Dispatch words
--------------

A tile receives one header word and then the RB's 24B samples in 12B words,
packed continuously two per word: sample n = re B + b in word n/2, bits 31:0 when n is
even and 63:32 when n is odd.

=========  ==========================================
bits       dispatch header field
=========  ==========================================
15:0       RB sequence number
31:16      THRESHOLD, unsigned 0.16
34:32      sweep cap, 1..5
63:35      zero
=========  ==========================================
