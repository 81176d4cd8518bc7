First placements
================

Both runs take the block from synthesis through detailed placement with
``make place-done`` (8 threads), at ENGINE_WIDTH 4, on the floorplan that the
flow sizes from the post-scan cell area. Slack is at SS with ideal clocks and
placement parasitics, 5% derates and 30 ps setup uncertainty, from
``constraints/func.sdc``.

============================ ===================== =====================
Figure                       Run A (RTL 33edac8)   Run B (commit 098e460)
============================ ===================== =====================
Cells after synthesis        72,323                75,103
Cells after placement        81,475                82,201
Setup WNS at SS, ps          -59.1                 -4.7
Setup TNS at SS, ps          -935                  -18.6
SLVT share                   5.7%                  5.0%
Utilization                  47.9% / 48.5%         47.9% / 48.0%
(floorplan / placed)
Core, um                     319.1 x 157.4         319.1 x 157.4
============================ ===================== =====================

Run A
-----

Repair went from -153.5 ps to -105.2 ps with LVT and -58.8 ps with SLVT, and
detailed placement left -59.1 ps. The fourteen worst endpoints were all in
the canceller's and updater's byte-half products, for example::

    u_canceller.u_coefficient_updater.product_ii_low[24]$_DFF_P_/D  -59.1 (VIOLATED)
    u_canceller.product_qq_high[23]$_DFF_P_/D                       -56.0 (VIOLATED)

The path from ``update_regressor[19]`` to ``product_ii_low[24]`` ran through
three buffers and 30 levels of logic: Yosys maps a ``*`` of 8 x 17 bits as an
array multiplier. The engine's own multipliers, written as Booth rows, were
not among them. The synthesized netlist also showed the reference port's
``ref_valid`` feeding a 14-bit increment of the sample count with 440 ps
left of the cycle (-15 ps at synthesis).

Fixes
-----

* ``SYNTH_ARGS = -noabc -booth`` maps every remaining multiplier with Booth
  encoding and a carry-save tree. At synthesis the canceller's products went
  from -45 ps to +31 ps, for 3,000 more cells and 170 um2.
* The tracker keeps the next sample count in a register, so ``ref_valid``
  only enables it (commit 7dc8990).

Run B
-----

Repair went from -186.8 ps (row permutation loads, before any sizing) to
-29.9 ps with LVT and -3.8 ps with SLVT, and detailed placement left
-4.7 ps, within the 49 ps (5% of the period) asked of a placed netlist::

    u_boundary_tracker.pending_limit[11]$_DFF_P_/D                  -4.7 (VIOLATED)
    u_canceller.u_coefficient_updater.product_i[31]$_DFF_P_/D       -4.4 (VIOLATED)
    u_canceller.u_coefficient_updater.product_i[30]$_DFF_P_/D       -3.7 (VIOLATED)

The floorplan and scan check passes on the placed database: 16 chains (15 of
520 or 521 flip-flops on ``clk``, one of 108 on ``ctl_clk``), every flip-flop
in a chain, SRAMs upright with their pins facing 20 um channels, backs
abutting, pins on their sides, and no signal above M7.

Not judged here: hold (no clock tree yet), routing congestion, IR drop and
every sign-off check beyond ``signoff --early``.
