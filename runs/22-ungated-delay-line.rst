Run 22: the flow of RTL 1b05b25 to global route
===============================================

Run 22 tests the change that run 21 led to: the delay line of late burst
starts as one ungated shift register of 1,601 bits on the register tree, in
place of fifty gated 32-bit words. It ran ``make grt`` in a fresh clone of
main at commit 1b05b25, with ``build/`` a link to an empty folder, on the
same 15-core machine, every stage on 12 threads, beside CI's run for part of
the time. It was to stop after global route; it was stopped inside that stage's hold
repair, so no global route database, routed database, views or sign-off
exist for this RTL.

================ ============ ============ ============= ======== ===================================
Stage            Setup WNS    Setup TNS    Hold WNS      Time     Notes
                 (SS, ps)     (SS, ps)     (ps)          (s)
================ ============ ============ ============= ======== ===================================
Synthesis        -            -            -             384      78,700 cells with the SRAMs
                                                                  (run 21: 78,996)
Floorplan        -            -            -             239      49.18% utilization, floorplan
                                                                  check passes at the 49% target
Global placement -            -            -             811
Placement repair -15.5        -32          -             1,418    86,966 cells
Clock tree       -47.6        -364         +8.8          2,974    94,462 cells
Global route     +11.1        -            -42.6 before  stopped  117 useful skew buffers; hold
                                           repair                 repair on 6,353 endpoints, at
                                                                  its first iteration after about 50 min
================ ============ ============ ============= ======== ===================================

The clock tree against run 21's, from the two logs:

======================================== ======================= =======================
Figure                                   Run 21 (gated words)    Run 22 (ungated)
======================================== ======================= =======================
``core_clk`` mean at slow, before repair 497.5 ps                404.7 ps
``core_clk`` skew at slow, after repair  140.2 ps                96.9 ps
Hold before repair, worst and total      -96.8 ps, -62,866 ps    -48.9 ps, -21,148 ps
Setup after repair, worst and total      -100.7 ps, -1,470 ps    -47.6 ps, -364 ps
Cells after the clock tree               97,287                  94,462
======================================== ======================= =======================

The eight delay buffers at the root of the register tree are gone, and the
register tree's mean arrival is 93 ps earlier. The worst paths are still
the coefficient updater's products, from ``u_canceller.update_regressor``
on the register tree to ``u_coefficient_updater.product_*`` on the
canceller's gated tree: an OpenSTA probe of the clock tree database with the
flow's wire values reads -31.7 ps for ``product_iq_low[24]``, with the
launch clock at 393.0 ps and the capture clock at 348.5 ps, 44.5 ps
earlier, and about 909 ps of logic. In run 20, from the same stage, the
clock tree ended at -0.8 ps. Hold repair still buffers 505 tracker
endpoints, the shift register's flip-flop to flip-flop paths among them.

At global route the stock repair left setup at -61.1 ps on the same
products. The flow's useful skew then delayed 117 register groups in three
rounds and its repair took setup to +11.1 ps, with the clock slew split
taking the three ``edge_length`` clock pins (96.6 ps at slow) under the
limit with one buffer::

    skew: grt_skew round 3 delayed 6 register groups, setup worst 0.4 ps, total 0 ps
    timing: 117 useful skew buffers, 3 buffers for far clock sinks, 1 for clock pins over 60 ps of slew at slow
    [INFO RSZ-0046] Found 6353 endpoints with hold violations.

The hold repair then faced 6,353 endpoints under its margin, the worst
-42.6 ps on the scan input of ``product_qi_high[22]``, and was stopped
after about 50 minutes in its first iteration. Run 20 had 50 useful skew buffers
and reached its hold margin in one call. The useful skew that setup now
needs moves capture clocks late and costs hold on the paths into them, and
the hold buffers it calls for would add to the 94,462 cells against the
ceiling of 100,000. The clock tree leaves the canceller's gated tree about
45 ps before the register tree, and the coefficient updater's product paths
carry about 909 ps of logic; both are where the next change must act,
before routing.

Not run
-------

Detailed route, the ECO, the views, sign-off and the own checks, and the
power of the ungated delay line.
