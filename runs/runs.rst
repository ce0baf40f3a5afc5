Runs
====

One row per run that reached a stage of the flow. A run is named by the first
eight hex digits of its synthesis stamp (``build/<level>/stamps/synth.stamp``,
a digest of the RTL and the synthesis settings) where it has one. Runs are at
B = 4 with the three-rotator lane unless the stage column says otherwise.

Slack is in ps as the flow reports it at SS, with ideal clocks before the
clock tree and propagated after it, 27 ps of uncertainty and 5% derates (mode
func before the clock tree, the flow's own SDC after it). Hold is read at SS
and FF together. Where a run went through several stages, each figure names
the stage it was read at: place, cts (clock tree and repair), grt (global
route and repair), routed (extracted, before the ECO), eco, final and
sign-off (the whole ``signoff run`` of that layout). The DRC count is what the
router left, followed by sign-off's drc verdict where it ran. The area column
also carries a run's other main figures. Each record holds the detail, and
:doc:`history` follows the layouts and their sign-off runs in order.

================  =====  ===============  ===============  ============  ===============  ==========  ============  ================  ======
run               level  stage reached    WNS (ps)         TNS (ps)      hold (ps)        overflow    DRC count     area              record
================  =====  ===============  ===============  ============  ===============  ==========  ============  ================  ======
fe073728          tile   placement, B =   -82.4            -596          not run          0           not run       7,948 um2, core   :doc:`tile_place_b5`
                         5, one rotator                                                   (estimate)                88.992 x 178.200
                                                                                                                    um, 51.2%

cmul-before       tile   placement, one   -40.0            -143          not run          not read    not run       6,904 um2         :doc:`tile_cmul_operands`
                         rotator                                                                                    synthesized

cmul-after        tile   placement, one   -41.2            -1,313        not run          not read    not run       6,915 um2         :doc:`tile_cmul_operands`
                         rotator                                                                                    synthesized

top-first         top    placement, B =   -286.0           -7,158        not run          not read    not run       die 819.2 x       :doc:`top_place_first`
                         5, one rotator                                                                             409.6 um, 22,723
                                                                                                                    own cells

lane3             tile   synthesis,       +0.2 (sweep      not read      not run          not read    not run       55,571 cells      :doc:`lane_three_rotators`
                         sweep control    control)                                                                  synthesized
                         placed alone

top-seeded        top    placement, one   +11.4            0             not run          0 (global   not run       die 819.2 x       :doc:`top_place_seeded`
                         rotator                                                          route)                    409.6 um, 17,533
                                                                                                                    own cells

0f2e8094          tile   sign-off PASS    place 0.0, cts   place 0, cts  cts +14.7, grt   0           0 after 7     place 59,008      :doc:`tile_route`
                                          -14.9, grt       -15, grt      +9.5, eco +9.2,              passes,       cells, 54%, cts
                                          -9.9, routed     -30, routed   sign-off +2.7                sign-off drc  8,076 um2, grt
                                          -9.0, eco +2.5,  -12, eco 0                                 passes        62,781 cells,
                                          sign-off +2.5                                                             final 8,136 um2,
                                                                                                                    58%

top-flat          top    placement, flat  -185.7           -3,508        not run          not read    not run       die 776.0 x       :doc:`top_place_units`
                         synthesis                                                                                  388.0 um

top-returned      top    placement,       -81.4            -4,243        not run          not read    not run       die 776.0 x       :doc:`top_place_units`
                         flat, cells                                                                                388.0 um
                         returned

top-hier          top    placement,       +12.4            0             not run          not read    not run       die 776.0 x       :doc:`top_place_units`
                         hierarchical                                                                               388.0 um, 18,556
                                                                                                                    own cells

top-trunk         top    clock tree, own  cts -200.9       not read      repair stopped   not run     not run       clock at 419 to   :doc:`top_clock_tree`
                         trunk, interim   before repair                  (RSZ-0060)                                 1,320 ps
                         tile views

top-builder       top    clock tree and   cts -23.0 (scan  cts -33       not read         not run     not run       clock at 505 to   :doc:`top_clock_tree`
                         setup repair,    enable paths,                                                             1,066 ps
                         interim tile     flow SDC)
                         views

top-routed-views  top    clock tree and   place +9.9, cts  cts -240      cts -137.6       not run     not run       die 776.0 x       :doc:`top_clock_tree`
                         repair, views    -112.7 (scan                   before repair,                             388.0 um
                         of the routed    enable to pclk                 -34.0 after
                         tile             SE, flow SDC                   9,005 buffers
                                          only)                          (RSZ-0060)

top-balanced      top    global route,    place +6.3, cts  place 0, cts  cts +4.8 (3,464  6,246 at    not run       clock at 774 to   :doc:`top_clock_tree`
                         stopped with     -10.4            -41           hold cells)      the west                  819 ps (SS), 491
                         overflow                                                         edge                      to 529 ps (FF),
                                                                                          (GRT-0116)                4.6% of routing
                                                                                                                    resources

top-spread        top    global route,    cts -71.8, grt   cts -4,523    cts -4.3         0           not run       4.5% of routing   :doc:`top_clock_tree`
                         repair stopped   -308 before                                                               resources
                         by hand          repair

top-sram          top    clock tree and   cts -71.1        cts -2,934    cts -4.3         not run     not run       SRAM clocks       :doc:`top_clock_tree`
                         repair                                                                                     buffered at
                                                                                                                    their pins

top-sinks         top    global route,    cts -49.6, grt   cts -2,091,   cts -8.2, grt    0           not run       4.5% of routing   :doc:`top_clock_tree`
                         database lost    -179 before      grt -5,573    -14.5                                      resources
                                          repair, -145
                                          after

top-gates         top    clock tree and   cts -48.6        cts -2,029    cts -9.0         not run     not run       leaves at 817.5   :doc:`top_clock_tree`
                         repair                                                                                     to 840.7 ps (SS)

top-resist        top    GDS, sign-off    grt -118.1,      grt -359,     grt +5.0,        0           0 after five  4.4% of routing   :doc:`top_signoff`
                         without a        routed -10.3     routed -17.8  routed -20.7                 passes (2 h)  resources, M6
                         verdict, grt of                                 (FF)                                       9.2%
                         commit 922aeca

top-resist-incr   top    global route     grt +0.3         grt 0         grt +5.0         0           not run       4.4% of routing   :doc:`top_clock_tree`
                                                                                                                    resources

top-margins       top    global route     grt -36.5 (157   grt -3,500    grt +7.5         0           not run       one slew miss     :doc:`top_eco`
                                          chest_in                                                                  (330 ps), 46
                                          endpoints)                                                                nets up to 894
                                                                                                                    ps before

top-splice        top    sign-off OPEN    grt +5.0,        grt 0,        grt +11.2,       0           0, sign-off   SLVT 11.7% of     :doc:`top_eco`,
                         (third run)      routed -27.7,    sign-off      routed -17.0,                drc passes    23,955 cells, 30  :doc:`top_signoff`
                                          eco +6.1,        -2.5 (two     sign-off -17.0                             slew misses
                                          sign-off -2.5    endpoints)    (FF, 72
                                                                         endpoints),
                                                                         -1.4 (TT)

top-eco-repair    top    ECO repair,      routed -27.7,    eco 0         eco +8.7         not run     498 after     no slew miss      :doc:`top_eco`
                         router stopped   eco +10.0                                                   two passes    after the repair
                         (DRT-1231)

top-eco-route     top    detailed route,  +10.0 before     not read      not read         not run     5,687 at 90%  none              :doc:`top_eco`
                         cut off          routing                                                     of the first
                                                                                                      pass

top-cts-views     top    global route     cts -87.6, grt   grt -1.6      cts +4.7, grt    0           not run       one slew miss     :doc:`top_eco`
                                          +5.1 after                     +11.5                                      (352 ps)
                                          setup repair,
                                          -1.6 at the end

0726e1dd          tile   sign-off OPEN    place 0.0, cts   place 0, cts  cts +14.8, grt   0           1 after 12    place 7,592 um2,  :doc:`tile_route`
                         (25 passed),     -33.0, grt       -108, grt     +13.6, eco                   passes (M5    54%, cts 8,143
                         ECO of 15        -17.5, routed    -80, eco 0    +10.8                        spacing,      um2, final 8,186
                         flavour swaps    -12.5, eco +2.0                                             clock net     um2, 58%
                                                                                                      and st_idle)

top-guarded       top    sign-off OPEN    place -2.1, cts  grt -13.8,    cts +4.8, grt    0           0, sign-off   one slew miss at  :doc:`top_eco`,
                         (25 passed),     -134.8 with the  routed        +11.7, eco                   drc passes    grt (352 ps), 20  :doc:`top_signoff`
                         ECO of 28        move, -91.7      -138.0, eco   -14.4 (FF)                                 routed
                         flavour and 40   without, grt     -9.3
                         slew swaps       -13.8, routed
                                          -32.2, eco -9.3

0726e1dd-keepout  tile   sign-off FAIL,   place 0.0, cts   place 0, cts  cts +14.8, grt   0           0, sign-off   place 7,529 um2,  :doc:`tile_route`
                         then OPEN (25    -11.5, grt       -24.1, grt    +11.8, eco                   drc passes    54%, cts 8,071
                         passed)          -13.6, routed    -45.8,        +8.4, sign-off                             um2, final 8,046
                                          -4.3, eco +2.5,  routed        -0.35 (FF)                                 um2, 57.8%
                                          sign-off +2.5    -10.4, eco 0

top-branches      top    GDS, sign-off    place +7.1, cts  place 0, cts  cts -2.6, grt    0           0             24,024 cells, 25  :doc:`top_signoff`
                         stopped for      -12.3, grt 0.0,  -813, grt 0,  +9.0, final                                slew misses
                         time, ECO of 68  routed -82.3,    routed        -18.0 (FF,                                 routed, 12 after
                         swaps (34 for    final 0 (+4.35   -95.1, final  u_tile7                                    the ECO
                         setup and hold,  in the ECO)      0             disp_valid;
                         34 for slew)                                    word_data
                                                                         -11.2)

0726e1dd-inputs   tile   sign-off FAIL    grt -13.6,       grt -45.8,    grt +14.75, eco  0           0 (1 h 34     power 16.231 mW   :doc:`tile_route`
                         (24 passed) on   routed -4.35,    eco 0         +11.6, sign-off              min)
                         a stale pending  eco +2.34,                     +8.24
                         row alone, ECO   sign-off +2.34
                         of 7 swaps

0726e1dd-rebuild  tile   sign-off PASS    grt -13.6,       grt -45.8,    grt +14.75, eco  0           0, sign-off   power 16.231 mW   :doc:`tile_route`
                         (26 passed)      routed -4.35,    eco 0         +11.6, sign-off              drc passes
                                          eco +2.34,                     +8.24 (FF)
                                          sign-off +2.34

top-ctsviews      top    detailed route   grt -17.2,       grt -17.2     grt +8.7,        0           4, two M6     trial of the      :doc:`top_flow`
                         and ECO swaps,   routed -42.0,                  routed -25.2                 shorts        hold margin at
                         trial            eco +2.8                       (FF)                                       grt

top-ports         top    sign-off FAIL    grt -3.76,       grt -3.76,    grt +11.5,       0           one M6 short  power 190.86 mW,  :doc:`top_signoff`
                         (23 passed)      routed -37.0,    eco 0         sign-off -46.8               (two          23 slew misses
                                          eco +2.83,                     (FF)                         markers),
                                          sign-off +2.83                                              sign-off drc
                                                                                                      passes

d842e82e          tile   sign-off PASS    grt -13.59,      grt -45.75,   grt +14.75,      0           0, sign-off   figures of        :doc:`tile_route`
                         (28 passed)      sign-off +2.34   sign-off 0    sign-off +8.24               drc passes    run 0726e1dd-
                                                                                                                    rebuild, names
                                                                                                                    without
                                                                                                                    the RTL path

top-tiletree      top    sign-off FAIL    grt 0,           grt 0,        grt +12.1,       0           0, sign-off   power 186.58 mW,  :doc:`top_tiletree`
                         (29 passed,      routed -20.4,    routed        sign-off +2.10               drc passes    4 slew misses
                         electrical)      sign-off +4.99   -49.2,        (FF, shift)                                at 321.3 ps
                                                           sign-off 0

top-trim          top    sign-off PASS    grt 0,           grt 0,        grt +12.1,       0           0, sign-off   power 186.58 mW,  :doc:`top_trim`
                         (30 passed)      routed -12.69,   routed        sign-off +2.26               drc passes    no slew miss,
                                          sign-off +2.71   -32.0,        (FF)                                       tile pins within
                                                           sign-off 0                                               5.5 ps (SS)
================  =====  ===============  ===============  ============  ===============  ==========  ============  ================  ======
