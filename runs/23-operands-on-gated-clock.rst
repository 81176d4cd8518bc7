Run 23: the updater's operands on the gated clock
=================================================

Run 23 ran the flow of commit 2d2b620 in a fresh clone of main, with
``build/`` a link to an empty folder, on the same 15-core machine, every
stage on 12 threads: ``make grt``, and then, in the same clone pulled to
commit 1dbc69b (whose flow inputs are the same, so no stage ran again),
``make signoff FLOW_SIGNOFF_ARGS=--release`` with the specification's
locked files beside the clone, which was stopped inside the ECO's reroute
and resumed from the routed database at commit ff56b31 (the same flow
inputs, so no earlier stage ran again). Its first sign-off missed the power
goal by 0.195 mW; the threshold swap then put logic cells with setup to
spare on RVT (commits e9f7847 and 883de24), and the trim, the views and
sign-off ran again on the same ECO database (below). The RTL holds every mend since release 1.2's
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

ECO, trim and views
-------------------

The resumed ECO routed the whole block again in 50.7 minutes with no
router violation and ended at +22.9 ps of setup and +11.1 ps of hold on
the routed extraction (stage 4,670 s). The first threshold swap found no
path under its 5 ps margin (0 cells to SLVT); the views took 568 s.

First sign-off (commit ff56b31, ``--release``)::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 50.195 (at most 50)
    SIGNOFF FAIL echo_canceller (not signed off): 28 passed; failed: goals, record

The record failed because ``runs/signoff.csv`` held release 1.2's
figures, which this RTL moves (18.8% more timed endpoints, 8.8% more cell
area, from the delay line and the mends). Of the 50.195 mW, the delay line
of 1,601 flip-flops (``u_boundary_tracker.late_history``) took 2.06 mW in
its registers; its data never toggles on the workload, so nearly all of it
is clock pin energy.

RVT swap. The threshold swap now puts on RVT every LVT logic cell whose
worst setup path has 100 ps to spare, and takes back to LVT the swapped
cells on paths that fall under 30 ps and the drivers of nets whose slew or
capacitance limit the swap breaks (the specification, Margins). From the
trim log::

    trim: 65820 cells with 100 ps to spare to RVT, setup worst -136.5 ps, total -19282 ps, hold worst 14.2 ps
    trim: RVT round 1, 883 paths under 30 ps, 4003 cells back to LVT, setup worst -17.2 ps
    trim: RVT round 2, 88 paths under 30 ps, 451 cells back to LVT, setup worst 8.5 ps
    trim: RVT round 3, 14 paths under 30 ps, 13 cells back to LVT, setup worst 22.7 ps
    trim: RVT round 4, 12 paths under 30 ps, 0 cells back to LVT, setup worst 22.7 ps
    trim: limit round 1, 0 slew and 0 capacitance violations, 2 drivers back to LVT
    trim: 61351 cells to RVT

The first version undid every swap on 4 slew misses; the second takes back
only the drivers. The trim stage took 1,904 s with its report, GDS and
timing reports, the views 726 s. The RVT cells bring the RVTN and RVTP
implant layers, which the abstract writer obstructs over the die as it does
LVTN, LVTP, SLVTN and SLVTP, so ``views/echo_canceller.lef`` gains those
four lines (commit 0d1fab8); pins, size and routing obstructions are
unchanged. ``flow/pins.tcl`` reads only the pins from that file, so the
placement that it gave run 23 stands, but a ``make`` at 0d1fab8 would
rerun placement because the file's content changed; sign-off at 0d1fab8
was therefore run with ``signoff run`` on run 23's build.

Sign-off with ``--record`` (commit 883de24, the RVT swap), which
renewed ``runs/signoff.csv``::

    FAIL  rebuilt      0 of 1 items passed, 0 s
            fail views/echo_canceller.lef: differs from build/flow/views/echo_canceller.lef
    figures: ... synth_cells=79378 ... cell_area_um2=12078 wire_length_um=6.2821e+05 power_mw=49.788
      period_ns=0.97656 setup_slack_ns=0.022742 hold_slack_ns=0.014208 timed_endpoints=41354 ...
    SIGNOFF FAIL echo_canceller (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The RVT swap took power from 50.195 to 49.788 mW (``runs/23-power-units.rst``):
the RVT cells take 3.87 mW. Setup stayed at +22.7 ps at SS, and hold at FF
rose from +11.1 to +14.2 ps.

Figures of the record run: setup +22.7 ps (func, SS), hold +37.6 / +24.4 /
+14.2 ps at SS / TT / FF; clock slew 26.7 ps at TT; port registers within
19.8 ps (``clk``, limit 48.8) and 69.0 ps (``ctl_clk``, limit 97.7) at SS;
clock skew 79.7 ps; static drop 0.92% on VDD (6.44 mV) and 0.90% on VSS;
coverage 99.6% of lines and 98.2% of branches; mutants 96.7% and 90.0%;
0 router violations, LVS and the deck pass; 79,378 cells after synthesis,
73,294 logic cells, 9,593 registers.

Release sign-off (commit 0d1fab8), ``signoff run signoff/echo_canceller.toml
-j 12 --release`` on run 23's build with the specification's locked files
beside the clone, 34 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=49.788 period_ns=0.97656 setup_slack_ns=0.022742 hold_slack_ns=0.014208 ...
    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, antenna, levels, faults

This is release 1.3. It was not run as ``make signoff`` from an empty build
at 0d1fab8: the abstract's content changed after placement had read it, so
``make`` would place and route again; only its obstruction lines changed,
which ``flow/pins.tcl`` does not read.

Skew between the clock pins
---------------------------

``make crossing-skew`` (``flow/crossing_skew.tcl``) times the final
database at each corner with sign-off's parasitics of that corner and the
functional constraints, and takes the worst setup and hold slack of the
paths each way between ``core_clk`` and ``ctl_clk``. A ``ctl_clk`` pin that
lags ``clk`` adds to the setup slack from ``core_clk`` and to the hold slack
from ``ctl_clk``, and takes as much from the other two. On the record run's
parasitics::

    crossing-skew: slow, ctl_clk may arrive up to 56.5 ps after clk and up to 35.0 ps before it
    crossing-skew: typical, ctl_clk may arrive up to 34.3 ps after clk and up to 40.0 ps before it
    crossing-skew: fast, core_clk to ctl_clk, hold slack 18.9 ps at u_control_port.axi_rdata[18]$_SDFFE_PN0P_/D
    crossing-skew: fast, ctl_clk to core_clk, hold slack 24.9 ps at u_canceller.access_index[10]$_DFFE_PP_/D
    crossing-skew: fast, ctl_clk may arrive up to 18.9 ps after clk and up to 24.9 ps before it

Before the RVT swap the same check gave 17.7 ps after and 21.0 ps before
at fast. The ``ctl_clk`` to ``core_clk`` hold figures equal sign-off's own
worst endpoint slacks of that kind in ``timing/func/CORNER/sta.tsv`` of the
first sign-off (46.8, 33.3 and 21.0 ps). The check failed as it must on two
bad inputs: a missing parasitics file (``crossing-skew: missing
/tmp/no-parasitics/SS.spef``, exit 2) and constraints with 40 ps more hold
uncertainty from ``core_clk`` to ``ctl_clk`` (``crossing-skew: slow, ctl_clk
may arrive up to -1.8 ps after clk``, then ``slow leaves no skew``).
