Registered multiplier operands
==============================

The tile's shared complex multiplier (``nce_cmul``) serves accumulation,
shrinkage, inverse root and whitening. At placement (B = 4, one-rotator lane)
the path from the shrink state register through nine levels of operand select
into the multiplier's 22-bit pre-add missed by 40 ps. A register
stage was added on the multiplier's four operand inputs, and each user's tag
pipeline was lengthened by one stage.

Both sides were synthesized with the tile's ORFS settings and taken through
the project's floorplan, grid, scan and placement stages, once each, at SS in
mode func with ideal clocks.

==========================================  ===========  ===========
figure                                      before       after
==========================================  ===========  ===========
worst path into ``u_cmul/a_sum``, placed    -40.0 ps     +23.8 ps
worst path from ``u_shrink/state``, placed  -40.0 ps     +70.1 ps
tile WNS, placed                            -40.0 ps     -41.2 ps
tile TNS, placed                            -143 ps      -1,313 ps
failing endpoints                           8            68
synthesized area                            6,903.6 um2  6,914.9 um2
cycles per RB (B = 4)                       +0           +13
==========================================  ===========  ===========

The named path is gone, but the tile's WNS did not move. The worst paths are
now the multiplier's partial products (``u_cmul/k*``, a 21 x 9 product in one
stage, which sat at -0.2 ps before) and the CORDIC's first iteration. With one
run a side, part of the TNS change may be placement noise, which was not
separated.

Next: split the partial-product stage of ``nce_cmul`` (one more cycle of
multiplier latency) and register the CORDIC inputs.

All 78 model cases at B = 4, 5 and 6 and 200 stress cases each stay bit-exact,
and both benches pass.
