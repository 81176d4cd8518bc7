Scan enable tree
================

``scan_en`` comes in at one south-edge pin and reaches every scan flip-flop
and the four clock gates' test enables. Run 08 left the net to the flow's
repair_design, and sign-off's electrical check failed on it. This record
covers the designed tree that replaced those buffers (commit 5535f90).

Cause
-----

Sign-off's electrical check on run 08's ECO database::

    scan enable slew 0.3513 ns at FF on 15 pins, 0.334 ns at TT on 10, 0.3295 ns at SS on 9, limit 0.32 ns
    worst u_transform_engine.u_bank_address.spectrum_arrival_macro[0]/SE
          u_transform_engine.g_unit[0].u_row_permutation.collection[488]/SE

repair_design had split the net into 311 buffers in seven levels, sized for
the placement estimate and up to 213 ps of slew there. The global route
estimate gave 302.8 ps, and the routed wires more. The ECO's own slew repair
found nothing, because it ran on wire load models (``runs/12-route-correlation.rst``).

Tree
----

``flow/scan_enable_tree.tcl`` runs first in the clock tree stage, on the
placed cells. It removes the buffers that repair_design put on the net (traced
from the port), splits the loads into regions by halving, and places each
buffer at the centre of what it drives, off the SRAMs. Every buffer has the
prefix ``scan_enable_``. Any buffer whose loads see more than half the 320 ps
Liberty limit at either corner is sized up, and the stage stops (FLW-304) if
any pin of the tree is over 90% of the limit. The buffers and their nets are
then held dont_touch, so that the later repairs leave them alone. Every later
check finds the buffers by tracing from the port and fails on a buffer without
the prefix or a prefixed cell off the net.

Its structure in run 13's clock tree log::

    scan_enable: removed 315 buffers from scan_en (input160 place16535 ...), 7949 loads: SDFHx1_ASAP7_75t_L/SE 7945 ICGx1_ASAP7_75t_L/SE 4
    scan_enable: root      1 buffers 1xBUFx16f_ASAP7_75t_L, fanout 1 to 1, worst slew at its loads 45.7 ps at FF, 47.9 ps at SS
    scan_enable: feed      1 buffers 1xBUFx16f_ASAP7_75t_L, fanout 1 to 1, worst slew at its loads 40.8 ps at FF, 43.4 ps at SS
    scan_enable: trunk     1 buffers 1xBUFx16f_ASAP7_75t_L, fanout 4 to 4, worst slew at its loads 141.6 ps at FF, 147.6 ps at SS
    scan_enable: branch    4 buffers 4xBUFx16f_ASAP7_75t_L, fanout 4 to 4, worst slew at its loads 41.3 ps at FF, 49.8 ps at SS
    scan_enable: region   16 buffers 16xBUFx12f_ASAP7_75t_L, fanout 16 to 16, worst slew at its loads 58.1 ps at FF, 75.5 ps at SS
    scan_enable: leaf    256 buffers 256xBUFx6f_ASAP7_75t_L, fanout 31 to 32, worst slew at its loads 66.2 ps at FF, 112.8 ps at SS
    scan_enable: 7949 pins, 279 buffers in 6 levels, worst slew at the pins 66.2 ps at FF and 112.8 ps at SS, limit 320 ps
    scan_enable: 279 buffers and nets held dont_touch, built in 29.0 s

The guard was seen to stop the stage once, on a copy of run 08's placement
with the limit set to 100 ps.

Before and after
----------------

Slews are the worst at any SE pin, in ps. Run 08's tree was measured on its
placed database in the same way as the new one.

=============================== ======= ======== ====== ================ ================ ================
Tree                            Pins    Buffers  Levels Placement FF/SS  Global route     Sign-off, FF
                                                                         FF/SS
=============================== ======= ======== ====== ================ ================ ================
Run 08, repair_design           7,949   311      7      213.2 / 213.1    302.8 / 302.3    351.3
Designed, on run 08's placement 7,949   279      6      65.5 / 110.3     79.6 / 124.1     -
Designed, run 13                7,949   279      6      66.2 / 112.8     not measured     under 285
=============================== ======= ======== ====== ================ ================ ================

In run 13's sign-off the electrical check passes, and no scan enable pin is
among the worst: the worst slew at FF is 0.285 ns, on a logic pin. The table
gives that bound, since the check reports only the worst pin.

Hold at the SE pins had at least 176.5 ps of slack at FF before the clock tree
on run 08's placement, which matters because dont_touch keeps hold repair off
those pins. Setup from ``scan_en`` is constant in func, and shift mode timing
is in ``runs/13-closure-signoff.rst``.
