Runs
====

One row per run that reached a stage of the flow. A run is named by the first
eight hex digits of its synthesis stamp (``build/<level>/stamps/synth.stamp``,
a digest of the RTL and the synthesis settings) where it has one. Slack is at
SS in mode func with ideal clocks, 27 ps of uncertainty and 5% derates. Hold,
detailed routing and DRC have not been run yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - B, lane
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - fe073728
     - nce_tile
     - 5, one rotator
     - placement
     - -82.4
     - -596
     - not run
     - 0 (estimate at placement)
     - not run
     - 7,948 um2 cells, core 88.992 x 178.200 um, 51.2%
     - :doc:`tile_place_b5`
   * - cmul-before
     - nce_tile
     - 4, one rotator
     - placement
     - -40.0
     - -143
     - not run
     - not read
     - not run
     - 6,904 um2 synthesized
     - :doc:`tile_cmul_operands`
   * - cmul-after
     - nce_tile
     - 4, one rotator
     - placement
     - -41.2
     - -1,313
     - not run
     - not read
     - not run
     - 6,915 um2 synthesized
     - :doc:`tile_cmul_operands`
   * - top-first
     - nce_top
     - 5, one rotator
     - placement
     - -286.0
     - -7,158
     - not run
     - not read
     - not run
     - die 819.2 x 409.6 um, 22,723 own cells
     - :doc:`top_place_first`
   * - lane3
     - nce_tile
     - 4, three rotators
     - synthesis; sweep control placed alone
     - +0.2 (sweep control alone)
     - not read
     - not run
     - not read
     - not run
     - 55,571 cells synthesized
     - :doc:`lane_three_rotators`
   * - top-seeded
     - nce_top
     - 4, one rotator
     - placement
     - +11.4
     - 0
     - not run
     - 0 (global route at placement)
     - not run
     - die 819.2 x 409.6 um, 17,533 own cells
     - :doc:`top_place_seeded`
