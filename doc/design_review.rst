Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. Each finding below is a failing
case they worked through, with the fix now in the specification and the test
or run that covers it. R18 to R21 come from a second reading of the plan,
made after the first RTL was written.

The benches and the model checks named here pass in ``make ci``. Of the runs
named for R7, R13, R14, R16 and R17: tile run 0f2e8094 reaches 58%
utilization after its clock tree (R7), ``signoff run --early`` passes on the
placed tile in both modes in every ``make ci`` (R13), the placed top of run
top-hier has +99.1 ps on the bus from stage A to stage B at SS with ideal
clocks (R16), the scan shift simulation has run on placed netlists only
(R14), and no IR-drop run has been made (R17).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One interferer between beams 0 and 1 with the exponent taken from the
       largest element: the first rotation drives a diagonal entry to 1.85
       times full scale, which saturates and breaks the trace.
     - serious
     - The exponent is set so that the trace is below 2^19, so no entry can
       overflow during the sweeps.
     - Model cases ``rank1_equal`` and ``beams_duplicated`` (saturated 0),
       bit-exact in the tile and top benches.
   * - R2
     - An odd raw exponent makes W wrong by sqrt(2) on about half the RBs.
     - serious
     - The exponent is the smallest even shift.
     - ``model/check_model.py`` compares W R W^H with the identity for even
       and odd raw exponents.
   * - R3
     - A core reset alone silently returns the beams, threshold and cap to
       their defaults.
     - serious
     - Shadows live in the APB domain and survive a core reset, the live
       ENABLE resets to 0, and STATUS.CORE_RESET tells software to apply
       again.
     - Top bench run ``core_reset``.
   * - R4
     - A counter behind a clock gate enabled by its increment holds its value
       through a core reset with no traffic.
     - serious
     - A gate whose group has a reset is open while that reset is asserted.
     - Top bench run ``core_reset`` (counters read 0) and the four-state run
       in ``tests/xprop``.
   * - R5
     - A beam-table rewrite that straddles an RB's first beat gives a table
       nobody wrote.
     - serious
     - Shadows plus CTRL.APPLY, applied only between RBs.
     - Top bench run ``config``.
   * - R6
     - A one-cycle rst_n is taken by the top and the tiles at different
       edges, which leaves the dispatcher with five credits.
     - serious
     - ``nce_reset_sync`` stretches every reset to at least 16 cycles, and the
       pin needs two cycles of its clock (rst_n six pclk cycles, R18).
     - Top bench run ``core_reset`` (two-cycle pulses during dispatch and
       before a record request).
   * - R7
     - 5,000 scan flip-flops do not fit with the logic in the planned tile
       core at 58%.
     - serious
     - The core is sized from the first synthesis with scan and growth.
     - Tile placement run, utilization in ``runs/``.
   * - R8
     - A rotation that starts during the previous one reads update pairs
       that the previous one writes later.
     - minor
     - A rotation starts after the previous rotation's last write.
     - Bit-exact bench runs at cap 5, and the register-file assertion on
       reads of entries with a pending write.
   * - R9
     - ceil(25/2) = 13 data words, so a bench expecting 14 data words expects
       tlast one word late.
     - minor
     - 14 words in all at B = 5, and 9 at B = 4, the chosen value.
     - Both benches check the tlast position of every record.
   * - R10
     - The kit's SRAM model ORs writes, so the ninth RB's covariance is wrong
       only in long runs.
     - minor
     - The project's own SRAM model, and readers capture read data in the
       cycle after the read.
     - Top bench run ``workload`` wraps both rings at least twice.
   * - R11
     - With cap 1, an RB that converges during its only sweep is reported as
       capped.
     - minor
     - The check runs once more after the last allowed sweep.
     - Model cases ``converge_last_cap1`` to ``converge_last_cap5`` and top
       bench run ``config``.
   * - R12
     - A read of ID at boot with rst_n low and clk stopped never gets an
       acknowledge.
     - minor
     - ID, CTRL, STATUS.CORE_RESET and the shadows are in the APB domain, and
       core accesses during core reset end at once with PSLVERR.
     - Top bench runs ``core_reset`` and ``apb_reset``.
   * - R13
     - A registered scan_en at the tile boundary stops case analysis and
       shifts tile segments by one edge.
     - minor
     - clk, scan_en and test_mode are not registered in the tile.
     - ``signoff run --early`` on the tile in both modes.
   * - R14
     - A chain hop from a pclk flip-flop to a clk flip-flop misses hold by the
       skew between the trees.
     - minor
     - No chain mixes clocks, and chain 16 holds the pclk flip-flops.
     - Scan shift simulation through every chain (after scan stitching).
   * - R15
     - Saturation of a 32-bit counter needs about 3e12 cycles.
     - minor
     - Counters can be written.
     - Top bench run ``pressure`` loads 0xFFFFFFFE.
   * - R16
     - The array with its spine is 0.96:1, not 1.3:1, so the columns are
       about 140 um wide and the bus about 560 um long.
     - minor
     - Figures corrected, with repeaters in both columns and the spine.
     - Top placement run reports the bus path slack at SS.
   * - R17
     - One source per 50 um bump gives about 2.5% drop at the top, above a 2%
       share.
     - minor
     - 0.5% for the tile and 2.5% for the top, with bumps at 50 um or less.
     - ``signoff`` ir at both levels (not run yet).
   * - R18
     - rst_n may pulse for two clk cycles (1.8 ns), which the 10 ns pclk
       synchronizer usually misses. The core resets to ENABLE 0 while
       CORE_RESET stays 0, so software never applies again. With a 20 ns
       pulse and an APPLY pending, the core can leave reset before the APB
       side withdraws its request and then apply a set requested before the
       reset.
     - serious
     - rst_n must stay low for at least six pclk cycles (60 ns). The APB side
       then records the reset and withdraws its request while the core is
       still in reset. Shorter pulses still reset the core, but what the APB
       side sees of them is not specified.
     - Top bench run ``reset_width`` (60 ns pulses at six pclk phases with an
       APPLY pending, accesses across the end of the reset).
   * - R19
     - A discarded RB got no sequence number, so after one framing error
       every later record carried the number of the RB before it, and the
       equalizer applied each matrix to the wrong RB until a core reset.
     - serious
     - Every RB that ends gets a number, in the drop phase too, and a
       discarded RB leaves a record of normal length with the discarded flag
       in its place.
     - Top bench run ``framing`` (early tlast, a lost tlast, a long drop
       phase, 48 one-beat RBs) and the placeholders of ``pressure`` and
       ``core_reset``.
   * - R20
     - The tile summed 24 outer products and never divided by 24, so W
       whitened the sum and W R W^H was I/24 for the true covariance. The
       model did the same, so every bit-exact test passed.
     - serious
     - The inverse roots are multiplied by sqrt(1.5) and the exponent takes
       the remaining factor 4, so W whitens the sample covariance.
     - ``model/check_model.py`` known-covariance test (an exact s^2 I over 24
       REs), and both benches bit-exact against the model.
   * - R21
     - STATUS mixes an APB-domain bit with core fields, and the reset table
       and the status text disagreed on what a read or a clearing write
       during core reset does.
     - minor
     - A read of STATUS during core reset ends without error with
       CORE_RESET 1 and the core fields 0, and CORE_RESET stays 1 until the
       reset has ended and software clears it. The RTL already did this.
     - Top bench run ``core_reset`` (read and clearing write during a long
       reset).
