Top placement with whole units seeded
=====================================

The first top placement after the discarded-record RTL (top synthesized flat,
tile abstract of the placed tile 0f2e8094, 776 x 388 um die) missed by
185.7 ps (TNS -3,508 ps). The worst path ran from the output reader's
``stage_valid`` to the enable of an output SRAM and crossed the die three
times, with its cells at x = 434, 676, 268 and 646 um::

    u_axis_out.stage_valid/QN       434.5 um
    wire22657 (BUFx16f)             537.5
    _15153_ (OR2)                   676.6
    wire21278 (BUFx16f)             408.3    264.5 ps on one net
    _15188_ (OR3)                   268.1
    u_out_buffer.u_sram_odd ce_in   664.4    slack -185.7 ps

After the first global placement, 63 cells named for the reader and 130 for
the collector (its new discard queue among them) lay in the west column,
drawn by the feeder at the other end of the discard link.

Two attempts did not work. Inclusive regions over the two columns made global
placement diverge (overflow held at 0.96 for 2,460 iterations while the
density penalty grew to 1e26), and the run was stopped. Putting every
misplaced cell of a column's units back at its seed after the first placement
returned 201 cells, yet the run missed by 81.4 ps: the load enable of the
output register (``m_axis_tready`` to ``out_data``) now had its NOR2 at
x = 517 um, 255 um from the pin. The cause was the same in every run. The top
was synthesized flat, so its combinational cells were named ``_15379_`` and
the like, and the seeds and the return to the column reached the flops alone.

Fix. The top is now synthesized hierarchically (``SYNTH_HIERARCHICAL``), so
that every cell carries its unit's path, and the stream units start 20 um
inside their pins. After the first placement 1,573 cells were returned to
their column.

=======================================  ===========  ===========  ===========
figure                                   flat         flat,        hierarchical,
                                                      returned     returned
=======================================  ===========  ===========  ===========
WNS (SS, func, ideal clocks)             -185.7 ps    -81.4 ps     +12.4 ps
TNS                                      -3,508 ps    -4,243 ps    0
stage A to stage B of the bus            not read     not read     +99.1 ps
own cells after synthesis                not read     not read     12,270
own cells after placement                not read     not read     18,556
=======================================  ===========  ===========  ===========

The die is 776.0 x 388.0 um (2.00:1) with channels of 8.98 to 9.02 um. Not
run at this stage: clock tree, hold, routing.
