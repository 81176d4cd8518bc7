Run 23: the updater's operands on the gated clock
=================================================

Run 23 ran the flow of commit 2d2b620 in a fresh clone of main, with
``build/`` a link to an empty folder, on the same 15-core machine, every
stage on 12 threads: ``make grt``, and then, in the same clone pulled to
commit 1dbc69b (whose flow inputs are the same, so no stage ran again),
``make signoff FLOW_SIGNOFF_ARGS=--release`` with the specification's
locked files beside the clone. It was stopped inside the ECO's reroute, so
no views or sign-off exist for this RTL. The RTL holds every mend since release 1.2's
candidate and two changes made for this run:

* ``control_port`` (6c04cd5): a coefficient access presented while the port
  holds two abandoned accesses, the one raised to the core and one in the
  pending slot, answers SLVERR at once and changes nothing. Before, it
  waited unlatched and a control reset lost it.
* ``canceller`` (2d2b620): ``update_error``, ``update_regressor``,
  ``update_coefficient`` and ``update_index`` load on the canceller's gated
  clock, which the gate passes whenever ``align_update`` is high. The
  coefficient updater's products, about 840 ps of logic, then launch and
  capture on one branch of the tree.

The flow adds one step after the tree (05cef28, bda39be): a logic clock
gate whose branch reaches its registers more than half a buffer's delay
before the free-running registers' mean gets buffers ahead of its clock
pin. A trial on run 22's placement (the clock tree stage alone) showed why
the products missed there: the canceller's branch was on the mean (1.9 ps
early), and the products were captured about 45 ps before they were
launched because the launch sat on a late leaf of the register tree and the
capture on an early leaf of the gated branch. The trial's LVT repair ended
at -60.3 ps, as run 22's had, which led to the RTL change above.

================ ============ ============ ============= ======== ===================================
Stage            Setup WNS    Setup TNS    Hold WNS      Time     Notes
                 (SS, ps)     (SS, ps)     (ps)          (s)
================ ============ ============ ============= ======== ===================================
Synthesis        -            -            -             390      79,388 cells with the SRAMs
Floorplan        -            -            -             193      49.50% utilization, floorplan
                                                                  check passes at the 49% target
Global placement -            -            -             820
Placement repair 0.0          0            -             904      85,660 cells (run 22: -15.5 ps)
Clock tree       -0.4         -1           +8.8          3,708    92,725 cells; no gate buffer was
                                                                  needed; core_clk skew 43.3 ps at
                                                                  slow (run 22: 96.9)
Global route     +15.3        0            +17.7         6,144    0 overflow; 77 useful skew buffers,
                                                                  7 for far clock sinks, 5 for clock
                                                                  slew; 1,170 hold buffers for 6,397
                                                                  endpoints under 18 ps; 99,227 cells
Routed           -12.5        -182         +9.8          3,873    detailed route 0 violations;
                                                                  route 3,275 s and final 598 s
ECO              +30.2 on     0            +15.0         stopped  132 useful skew buffers, 400 cells
                 estimate                                         added, 861 nets changed; stopped
                                                                  in its reroute
================ ============ ============ ============= ======== ===================================

From the clock tree log::

    slvt: after LVT setup repair, worst slack -34.4 ps, total negative slack -1508 ps
    slvt: after SLVT setup repair, worst slack 0.1 ps, total negative slack 0 ps
    clock: core_clk at slow: 9446 registers, mean 415.2 ps, 396.1 to 439.4 ps, skew 43.3 ps
    timing: after repair, setup worst -0.4 ps, total -1 ps, hold worst 8.8 ps, total 0 ps

Before repair the worst path was ``u_canceller.align_difference_i[18]``
(-63.6 ps), from the estimate queue on the gated branch to the register
tree, and after LVT repair a row permutation register of the transform
engine (-34.4 ps); the products no longer appear among the worst paths.

At global route the flow's useful skew delayed 76 register groups, which
took setup from -0.2 to +5.2 ps, and the sizing after it to +15.3 ps. The
hold repair then found 6,397 endpoints under its 18 ps margin, most of them
scan inputs, and reached the margin in one call with 1,170 buffers, so the
hold mend had nothing to buffer::

    [INFO RSZ-0046] Found 6397 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1170 hold buffers.
    timing: global route, setup worst 15.3 ps, total 0 ps, hold worst 17.7 ps, total 0 ps

That repair took about 75 of the stage's 102 minutes on one thread: a stack
sample showed it recomputing required times after each buffer
(``Resizer::journalEnd``, ``Search::findRequireds``), which it does to keep
the 15 ps setup margin.

Global route to routed. The routed block read -12.5 ps (total -182 ps)
against +15.3 ps at global route, a loss of 27.8 ps where runs 19 and 20
lost 35 and 12.3 ps. The worst routed paths end at a delay-line register of
the tracker (``late_history[1283]``), at ``u_control_port.state[0]`` and at
``u_boundary_tracker.counter_values[68]`` from ``u_canceller.receive_tag[1]``.
Routing ended with 0 violations. The ECO found no slew miss and no clock
pin over 60 ps at slow, delayed 132 register groups by useful skew to reach
+22.1 ps, sized to +30.2 ps on the estimate of the changed nets with hold at
+15.0 ps, and began to route the whole block again; it was stopped there.

Not run
-------

The ECO's reroute, the threshold swap, the views, sign-off and the own
checks, the power of the delay line, and the skew between the ``clk`` and
``ctl_clk`` pins for the integration notes. The ECO's 132 useful skew
buffers are more than run 19's, whose useful skew moved the latest register
clock past the mean and failed ``make views-check`` on ``ref_valid``; the
flow still has no limit on it.
