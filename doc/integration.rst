Integration notes
=================

These notes are for the node-chip top that places six instances of
``echo_canceller``, one for each 96 MHz channel. The port behaviour is in the
interface document and the function in the specification.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/flow/views/``:

============================ ==================================================
View                         Content
============================ ==================================================
``echo_canceller.gds``       the layout, with the kit's cells and the SRAMs as
                             references
``echo_canceller.lef``       abstract with pins and obstructions
``echo_canceller_CORNER.lib`` timing model for each corner, each written in an
                             OpenROAD session with that corner alone
``echo_canceller.v``         netlist with scan
``echo_canceller_CORNER.spef`` parasitics for each corner
``echo_canceller.sdc``       the functional constraints the block was closed to
============================ ==================================================

The timing models are written from constraints without a driving cell on the
clock port, so that the top's own clock buffer is not counted twice. The
block is not signed off yet, and no views have been handed over; the latest
sign-off run, on the ECO database, and its misses are in
``runs/08-signoff-after-eco.rst``.

Clocks and resets
-----------------

``clk`` (1.024 GHz) and ``ctl_clk`` (512 MHz) must come from one source with
rising edges aligned, because paths between them are timed as synchronous, one
core period wide. Balance the two clocks at the block's pins. Both resets are
synchronous and active low; apply both together at power-up. Each can then be
used alone, with the outcomes that the interface document gives.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.

================= ============== =====================================
Ports             Budget         Neighbour
================= ============== =====================================
``rx_*``,         440 ps input   abutting upstream FFT, west edge
``window_*``
``ref_*``         535 ps each    downstream reference across the die,
                  way            west edge
``clean_*``       390 ps output  adjacent demapper, east edge
``axi_*``         980 ps each    control, north edge, on ``ctl_clk``
                  way
``rst_n``,        half the
``ctl_rst_n``,    period
``scan_*``
================= ============== =====================================

In shift mode (``scan_en`` at 1, both clocks at 10 ns) every port has 3 ns.

Pins and power
--------------

Received, window and reference pins are on the west edge, cleaned output on
the east edge, control and the clock pins on the north edge with ``clk`` and
``rst_n`` at its centre, and scan pins on the south edge east of the SRAM row.
Signals use M1 to M7. VDD and VSS are block pins on M9 straps, 1.6 um wide at
a 21.6 um pitch; connect the top's grid to them on M9 or from above.

Inside the block the grid runs M1 and M2 rails, M5, M6 and M7 straps and the
M8/M9 mesh, each layer joined to the next in its own straps.

The block's static IR drop limit is 3% per rail, and it aims at half of that
so that the top's own drop can be added. With the supplies ideal at its M9
pins and the sign-off workload at TT, the ECO database of run 08 drops
8.26 mV on VDD (1.18% of 0.7 V) and 7.80 mV on VSS. The worst drop lies
at the north edge between the two coefficient SRAMs.
