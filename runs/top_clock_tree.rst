Top clock tree: own trunk against the tree builder
==================================================

Both trees were built on the placed top of run top-hier (hierarchical
synthesis, 776 x 388 um) with interim tile views written from the tile's
globally routed database (insertion 285 to 312 ps at SS). Figures are at SS
with placement parasitics (clock wires on M5); the arrival is the mean of
early and late at each clock pin.

The first tree had a trunk of our own: a BUFx24 root under the clk pin, a
second BUFx24 half-way down the channel between tiles 5 and 6, and a west and
an east BUFx24 branch at the middle of the spine, each driving every clock pin
on its side. The builder then worked below the two branches, below pclk and
below each of the 41 clock gates (``clock_tree_synthesis -clk_nets``). The
second tree was the builder's own from the clk pin, with the same buffers.

===================================  =============  ===============
clock arrival (ps)                   own trunk      builder's tree
===================================  =============  ===============
every clk register and macro pin     419 to 1,320   505 to 1,066
stage A of the bus (``u_chest_a``)   506 to 553     736 to 767
stage B of the bus (``u_chest_b``)   461 to 491     698 to 715
input beat register                  535 to 558     745 to 760
output data register                 444 to 455     685 to 688
tile clock pins                      335 to 478     400 to 434
===================================  =============  ===============

Below the trunk the builder treated every gated net as a tree of its own and
did not balance it against the free-running branches, so the registers behind
clock gates came up to 760 ps after the others, and the hold repair that
followed stopped at its buffer limit (``RSZ-0060 Max buffer count reached``).
It also placed the tiles' pins at the level of the registers, although a tile
adds about 300 ps inside, so tile registers would have been 100 to 200 ps late.
The builder's own tree puts the tiles' pins about one tile insertion ahead of
the top's registers and keeps the gated branches within about 300 ps, so the
flow now uses it. Stage A and stage B of the bus are within 70 ps of each
other in both. The trunk of our own is kept out of the flow until its branches
can be balanced across the clock gates.
