Interface
=========

The block takes DMRS residuals of one 64-antenna sector on an AXI4-Stream,
keeps B beams (B = 4) of every resource block (RB), estimates the B x B noise
covariance and returns one whitening record per RB on a second AXI4-Stream, in
RB order. An RB that arrives with a framing error gets a record too, marked as
discarded, so that the record count always matches the RB count. A 512-bit bus
of the equalizer passes through with exactly two cycles of delay. Software
sets the beam table, threshold and sweep cap over APB and reads counters
there. This page gives what is seen at the ports and registers. The arithmetic
of a record is in :doc:`arithmetic`.

Ports
-----

=====================  =====  ======  =====  =============================================================
port                   dir    width   clock  use
=====================  =====  ======  =====  =============================================================
clk                    in     1              core clock, 1.10592 GHz
rst_n                  in     1              core reset, asynchronous, active low
pclk                   in     1              APB clock, 100 MHz, asynchronous to clk; may stop between APB
                                             transfers while rst_n is high
presetn                in     1              APB reset, asynchronous, active low
s_axis_tdata           in     64      clk    residual beat, two sc16 samples
s_axis_tvalid          in     1       clk
s_axis_tlast           in     1       clk    last beat of an RB
s_axis_tready          out    1       clk
m_axis_tdata           out    64      clk    record word
m_axis_tvalid          out    1       clk
m_axis_tlast           out    1       clk    last word of a record
m_axis_tready          in     1       clk
chest_in               in     512     clk    channel-estimate bus from the west
chest_out              out    512     clk    chest_in two cycles later
apb_paddr              in     12      pclk   byte address
apb_psel               in     1       pclk
apb_penable            in     1       pclk
apb_pwrite             in     1       pclk
apb_pwdata             in     32      pclk
apb_prdata             out    32      pclk
apb_pready             out    1       pclk
apb_pslverr            out    1       pclk
scan_en                in     1              scan shift enable, 0 in function
test_mode              in     1              test mode, 0 in function
scan_in                in     17             scan chain inputs
scan_out               out    17             scan chain outputs
=====================  =====  ======  =====  =============================================================

Both streams follow AXI4-Stream: a transfer takes place on a rising edge of
clk at which tvalid and tready are both 1. A sample is sc16, with I in bits
15:0 and Q in bits 31:16.

Residual input
--------------

An RB is 24 resource elements (REs) of 64 beams, RE-major, so 768 beats. Beat
32 re + k carries beam 2k in bits 31:0 and beam 2k + 1 in bits 63:32, and
s_axis_tlast marks beat 767. The feeder keeps the beams BEAM[0] to BEAM[B-1]
of the live configuration, in table order, and stores the RB in the input ring
(ten RB slots at B = 4).

Framing. The feeder counts every accepted beat into RBs, in every state. An
RB ends at a beat with s_axis_tlast or at its 768th beat, whichever comes
first, and the next beat starts a new RB. Every RB that ends takes the next
sequence number, complete or discarded. Sequence numbers are 16 bits and
start at 0 after a core reset.

An RB is complete when s_axis_tlast is on its 768th beat and the RB is not in
a drop phase. Any other RB is discarded. A drop phase starts after an RB whose
768th beat had no s_axis_tlast and ends with the first RB that ends on a beat
with s_axis_tlast, which is discarded too. The beats of a drop phase are
counted but not stored.

=========================================  ==========  ============  ==========
end of the RB                              outcome     FRAME_ERRORS  drop phase
                                                                     afterwards
=========================================  ==========  ============  ==========
tlast on the 768th beat                    complete    no            no
tlast on the 768th beat, in a drop phase   discarded   no            no
tlast before the 768th beat                discarded   +1            no
768th beat without tlast                   discarded   +1            yes
=========================================  ==========  ============  ==========

Two examples show how the numbers stay aligned with the upstream's RBs. If RB
100 has s_axis_tlast on its 700th beat, it gives a discarded record 100 and
one framing error, and the next RB leaves as record 101. If RB 100 comes
without its s_axis_tlast and the stream is otherwise intact, the 768 beats of
the following RB end on a tlast inside the drop phase. That gives discarded
records 100 and 101 and one framing error, and the next RB leaves as record
102.

After a core reset the first accepted beat starts an RB, so an upstream that
resumes in the middle of an RB gives one framing error and one discarded
record.

Flow control. s_axis_tready comes from a flop and is 0 while the core is in
reset. Once the first beat of an RB has been accepted, s_axis_tready stays 1
until the RB ends, so an RB is never stalled in the middle. Between RBs
s_axis_tready is 1, except in the cycle after any cycle in which one of these
holds:

* the live ENABLE is 0, where an apply that fires in that cycle already
  counts with its new ENABLE;
* an APPLY request has reached the core and has not been applied yet;
* all input slots are in use (the count is registered, so a slot freed by the
  dispatcher counts one cycle later);
* all four discard credits are taken, counting the credit of an RB that ends
  discarded in that cycle.

The apply fires in the first cycle in which s_axis_tready is 0, so an APPLY
that arrives between RBs costs exactly one cycle. The feeder holds four
discard credits. It spends one at the end of every discarded RB and gets it
back once that RB's record has been placed in the output ring. Because a
discarded RB may need its credit, a new RB starts only while one is free,
whatever it turns out to be.

Whitening output
----------------

Every RB that ends gives one record of 1 + ceil(B^2/2) words (9 at B = 4),
header first, with m_axis_tlast on the last word. A complete RB's record comes
from a tile. A discarded RB gets a record of the same length in its place. Its
header has bit 30 (discarded) set and the sequence number in bits 15:0, and
every other header bit and every data word is 0. Record 100 of a discarded RB,
for example, starts with the header 0x0000_0000_4000_0064. Records leave in
sequence number order, discarded ones included, whatever order the tiles
finish in. m_axis_tready may be held low for any time, and the block then
keeps m_axis_tvalid and m_axis_tdata stable. Up to 16 records are buffered in
the output ring, and the tiles wait while it is full. The record of a
discarded RB also waits until its slot in the ring is free, and holds one of
the feeder's discard credits meanwhile.

While the core is in reset m_axis_tvalid is 0. A record that was being sent
when the reset came is cut short without tlast, and the records after it are
lost.

Throughput is one RB per 1,000 cycles or better for any mix of sweep caps and
thresholds. From the last beat of an RB to the last word of its record takes
at most 4,800 cycles while m_axis_tready is 1 and no earlier RB competes for a
tile.

Channel-estimate bus
--------------------

chest_out is chest_in delayed by exactly two clk cycles, through two register
stages, one near the west edge and one near the east edge. The bus has no
reset and passes through core reset unchanged.

Configuration
-------------

Software writes ENABLE, THRESHOLD, SWEEP_CAP and BEAM[0..B-1] into shadow
registers in the APB domain, then writes CTRL.APPLY = 1. The APB side copies
the shadows into a holding set and requests the core to take it. The core
copies the holding set into its live set at the next cycle in which no RB is
being received (s_axis_tready is 0 in that cycle), and acknowledges.
CTRL.APPLY reads 1 from the write until the acknowledge has returned. In that
time every write to a shadow register (CTRL included) ends with PSLVERR and
changes nothing.

At the first accepted beat of an RB, the feeder takes the live BEAM table,
THRESHOLD and SWEEP_CAP for that RB. An RB is therefore always processed with
one configuration, the one live at its first beat, never a mix of an old and a
new table.

CTRL.CLEAR_COUNTERS written as 1 is held in the shadows and travels with the
next APPLY (it can be written together with APPLY). The core clears the six
counters in the cycle in which it applies that set.

APB
---

The APB slave follows AMBA APB with PREADY and PSLVERR. Registers of the APB
domain (ID, CTRL, the STATUS bits CORE_RESET and CORE_IN_RESET, THRESHOLD,
SWEEP_CAP, BEAM) answer in the first access cycle. An access to a core
register (the counters) crosses into the core domain: PREADY stays 0 for
four pclk cycles of the access phase. A read of STATUS crosses in the same
way for its core fields, except while the core is in reset, when it answers
at once with those fields 0. A write of STATUS is served in the APB domain.

An access ends with PSLVERR = 1 (and read data 0) when:

* the address is not in the map below, is not a multiple of 4, or is a BEAM
  index of B or more;
* it writes ID;
* it writes a shadow register while CTRL.APPLY reads 1;
* it reads or writes a counter while the core is in reset. STATUS is read
  without error during core reset, with its core fields 0.

Register map
~~~~~~~~~~~~

======  =============  ======  ==========================================
offset  register       access  content
======  =============  ======  ==========================================
0x000   ID             RO      7:0 B, 15:8 number of tiles (8), 31:16 0x4E43
0x004   CTRL           RW      0 ENABLE, 1 APPLY, 2 CLEAR_COUNTERS
0x008   STATUS         RO/W1C  see below
0x010   THRESHOLD      RW      15:0 threshold, unsigned 0.16
0x014   SWEEP_CAP      RW      2:0 sweep cap
0x020   BEAM[0]        RW      5:0 beam index, then BEAM[i] at 0x020 + 4i
0x040   RB_ACCEPTED    RW      complete RBs
0x044   RB_OUTPUT      RW      records fully sent, discarded ones included
0x048   FRAME_ERRORS   RW      RBs that ended on a tlast mismatch
0x04C   RB_CAPPED      RW      tile records with converged 0, degenerate 0
0x050   RB_DEGENERATE  RW      tile records with degenerate 1
0x054   RB_SATURATED   RW      tile records with saturated 1
======  =============  ======  ==========================================

Unlisted bits read 0 and ignore writes.

========  ===============  ======  =======  =======================================================
bits      field            access  default  meaning
========  ===============  ======  =======  =======================================================
CTRL 0    ENABLE           RW      0        shadow of the stream enable
CTRL 1    APPLY            W1S     0        request to apply the shadows
CTRL 2    CLEAR_COUNTERS   RW      0        clear the counters at the next apply
ST 0      CORE_RESET       W1C     0        core reset seen (below)
ST 1      CORE_IN_RESET    RO      -        the core is in reset now
ST 2      IDLE             RO      -        no RB between its first accepted beat and the last word
                                            of its record (core field)
ST 15:8   TILES_BUSY       RO      -        one bit per tile (core field)
ST 20:16  IN_SLOTS         RO      -        input slots in use (core field)
ST 28:24  OUT_RECORDS      RO      -        records in the output ring (core field)
========  ===============  ======  =======  =======================================================

STATUS.CORE_RESET is set in every pclk cycle in which the APB domain is out
of reset and the core is in reset. After both resets together it therefore
reads 1 only if the core reset lasted beyond the APB domain's own. While
CORE_IN_RESET reads 1, CORE_RESET stays 1 whatever is written to STATUS. A
write of 1 to bit 0 clears it once the core reset has ended.

The shadow defaults after presetn are ENABLE 0, THRESHOLD 0x0100, SWEEP_CAP
5 and BEAM[i] = i. The live set after rst_n is the same with ENABLE 0.
CTRL.CLEAR_COUNTERS reads back its shadow, which the acknowledge of the apply
clears. An APPLY withdrawn by a core reset leaves it as written.

SWEEP_CAP accepts 1 to 5. A write of 0 stores 1, and a write of 6 or 7 stores
5, and the register reads back what it stored.

Counters are 32 bits and saturate at 0xFFFFFFFF. Software may write them, so
that saturation can be tested. A counter that is written in the same cycle as
one of its events takes the written value, and the event is lost.
RB_ACCEPTED and FRAME_ERRORS count when the RB ends. RB_CAPPED, RB_DEGENERATE
and RB_SATURATED count when a tile record's header enters the output ring, so
they never count a discarded record. RB_OUTPUT counts at the transfer of a
record's last word, for every record.

Resets
------

Each reset pin is asynchronous and active low. rst_n must stay low for at
least six pclk cycles (60 ns at 100 MHz), and presetn for at least two pclk
cycles. Each pin is synchronized in its own domain, and the reset inside is
released only after the pin has been seen high for 32 clk cycles (rst_n) or
16 pclk cycles (presetn). Each reset acts at the third rising edge of its
clock after its pin falls (at most the fourth), and transfers until then take
place normally.

With rst_n low for the minimum, the core stays in reset for about 90 ns. The
APB domain sees the reset about two pclk cycles after it begins, records it
in STATUS.CORE_RESET and withdraws a pending APPLY while the core is still in
reset. The core ignores a request that was raised before its reset until the
request has been withdrawn, so it never applies a set requested before the
reset, and CTRL.APPLY reads 0 afterwards.

A shorter rst_n pulse still resets the core if it lasts two clk cycles, but
the APB domain may miss it. STATUS.CORE_RESET then stays 0, and a pending
APPLY is neither withdrawn nor applied, so CTRL.APPLY reads 1 until presetn is
asserted.

=================  ==========================================================
reset              outcome
=================  ==========================================================
rst_n alone        Every RB in flight is dropped, and a record being output is
                   cut short without tlast. The live set returns to its
                   defaults (ENABLE 0), sequence numbers restart at 0, and the
                   counters clear. s_axis_tready and m_axis_tvalid are 0. The
                   APB domain keeps its shadows, sets STATUS.CORE_RESET and
                   shows CORE_IN_RESET. Counter accesses end at once with
                   PSLVERR and read data 0, and a pending APPLY, or one written
                   while CORE_IN_RESET reads 1, is withdrawn before the core
                   leaves reset and is never applied (APPLY reads 0).
                   Software restores the stream by writing APPLY with ENABLE
                   1. The APB side of this row needs rst_n low for six pclk
                   cycles or more.
presetn alone      The core keeps running with its live set. The shadows and
                   STATUS.CORE_RESET return to their defaults, and apb_pready
                   is 0 while the APB domain is in reset, and an access begun
                   then is served once the domain leaves reset. A request in
                   progress either completes with the holding set or the held
                   access that software wrote, or not at all.
both               as both rows
=================  ==========================================================

The first access after a reset ends is served normally: an APB access in the
first pclk cycle after the APB domain leaves reset, and a counter access or an
APPLY in the first pclk cycle after CORE_IN_RESET falls.

Requests that meet
------------------

* An input-ring read and write on one SRAM in one cycle: the write goes first
  and the reader waits one cycle. Nothing is seen at the ports.
* Two register-file writes to one entry in one cycle never happen; if they
  did, write port 1 would win, and an assertion in the register file fails.
* Two tiles with records ready at once: the collector grants them
  round-robin, starting after the tile granted last. The output order is the
  sequence order in every case.
* A tile record and a discarded RB's record reach the output ring in one
  cycle: they go to different slots and both are taken.
* APPLY while an APPLY is pending: the write ends with PSLVERR and changes
  nothing.
* A counter written, cleared by an apply and incremented in one cycle: the
  write wins over the clear, and both over the event. A counter write and an
  APPLY with CLEAR_COUNTERS cross separately, so either may act first.
* An APB access during a reset and in the first cycle after it: as in the
  reset table above.

Tile ports
----------

The tile (nce_tile) is hardened on its own and placed eight times. Its data
and handshake ports are registered at its boundary. The top sends an RB as one
header word and 12B data words (formats in :doc:`arithmetic`) with disp_valid,
and disp_last on the last word. The tile has a 4-word input FIFO and pulses
disp_credit once for every word it takes from it. After reset the top holds
four credits per tile and sends a word only while it holds one.

When a record is ready the tile raises res_req. The top pulses res_grant for
one cycle, and the tile drops res_req and sends the record on consecutive
cycles with res_valid, res_last on the last word. res_data is 0 whenever
res_valid is 0, so the top can OR the eight buses. st_idle is 1 when the tile
holds no RB and no record.

=============  ===  =====  ==============================================
port           dir  width  use
=============  ===  =====  ==============================================
clk            in   1      core clock, not registered
rst_n          in   1      synchronous reset, active low
scan_en        in   1      scan shift enable, not registered
test_mode      in   1      test mode, not registered
scan_in        in   4      scan chain inputs
scan_out       out  4      scan chain outputs
disp_valid     in   1      dispatch word present
disp_data      in   64     dispatch word
disp_last      in   1      last dispatch word of the RB
disp_credit    out  1      one word taken from the input FIFO
res_req        out  1      record ready
res_grant      in   1      record may be sent
res_valid      out  1      record word present
res_data       out  64     record word, 0 when res_valid is 0
res_last       out  1      last record word
st_idle        out  1      tile can take an RB
=============  ===  =====  ==============================================
