Sign-off from an empty build
============================

Run 14 is the first ``make signoff FLOW_SIGNOFF_ARGS=--record`` from an
empty build folder: a fresh clone of commit 1329c53 (RTL 964ea4b, the frozen
outline), with ``build/`` a link to an empty folder, every stage on 12
threads, and no other flow job on the machine. Only analysis sessions of two
threads each (``make rc-compare`` and the hold queries below) ran beside it.

Against run 13 the run carries four changes of the flow:

* global route repairs hold to 18 ps at flip-flops and 24 ps at SRAM inputs
  (commit be6702a, from the hold comparison below);
* the ECO repairs hold to 15 ps, since its reroute took 5.5 ps in run 13;
* the ECO's keep path ends its session with ``exit`` (commit a6f10ab): its
  ``return`` stopped the stage, seen when the stage ran with a keep
  threshold of 0 ps on run 13's routed database, the first run of that path;
* the threshold swap gives ``find_timing_paths`` its margin in ps (commit
  1329c53): it asked for paths under 5e-12 ps and so swapped cells only on
  failing paths. At a 12 ps margin on run 13's routed database it now finds
  2 paths and swaps 23 cells, setup +9.2 to +12.2 ps.

Why global route repairs hold to a larger margin
------------------------------------------------

``make rc-compare`` (commit 54a50c1) times every endpoint under 30 ps of hold
at FF on the global route estimate and on the routed extraction. On run 13's
databases:

============ ===== ==================== ===== ============== =================
Endpoint     Count Routed less estimate Worst Lost over 5 ps Routed under 5 ps
============ ===== ==================== ===== ============== =================
Flip-flop D  2032  -0.4 / 1.4           -10.1 15             0
Flip-flop SI 7268  -0.2 / 1.3           -11.3 36             3
SRAM input   1188  -2.6 / 3.7           -14.0 304            21
============ ===== ==================== ===== ============== =================

Differences are routed less estimated hold in ps, as mean / standard
deviation, over the 10,488 endpoints that both timings list; the routed
worst was +0.8 ps against +10.0 ps at global route. Replaying repairs to a
margin at global route, each endpoint keeping its own difference:

========== =========== ================== ============ =================
Flip-flops SRAM inputs Endpoints repaired Routed worst Routed under 5 ps
========== =========== ================== ============ =================
10         10          0                  +0.8         24
18         18          4137               +4.7         1
18         24          4580               +6.7         0
========== =========== ================== ============ =================

The loss from global route to the routed block is small at flip-flops and
larger at SRAM inputs, with a long tail at both. Each margin is the 5 ps that
the top needs, plus that kind's worst loss and about 2 ps. Replayed on run 13's
endpoints, the margins leave every endpoint at 6.7 ps or more; the SRAM
margin is a hold uncertainty on the SRAM clock pins for the repair, measured
and checked in the log, and taken off after it.

Stages
------

.. image:: routed.png

The final database: history SRAMs brown, working SRAMs dark blue and
coefficient SRAMs green; flip-flops of the transform engine blue, of the
canceller and updater green, of the tracker orange and of the control port
purple; other cells grey.

============================ ============ ============ ============= ======== =========================
Stage                        Setup WNS    Setup TNS    Hold WNS      Time     Notes
                             (SS, ps)     (SS, ps)     (FF, ps)      (s)
============================ ============ ============ ============= ======== =========================
Synthesis                    -            -            -             343      76,030 cells, as run 13
Floorplan                    -            -            -             171      frozen outline, 48.17%
Global placement             -            -            -             651
Placement repair             +0.4         0            -             610
Clock tree, before repair    -74.8        -5,235       -59.4         1,436    scan enable tree first
Clock tree, after repair     -0.6         -1           +9.2                   4,145 hold buffers
Global route, stock repair   -1.0         -3           +10.0         4,311    217 hold buffers
Global route, own repairs    +15.4        0            +4.0                   63 skew, 10 far-sink,
                                                                              110 hold buffers,
                                                                              RSZ-0064
Routed, flow's own report    +10.1        0            +1.1          3,718    0 violations, 55 min,
                                                                              33.2 GB
Final                        -            -            -             601
ECO, repaired on estimate    +10.1        0            +15.1         6,021    39 hold buffers
ECO, routed again            +7.7         0            +10.8                  57 cells added, 72 min
                                                                              of routing
Threshold swap               +7.7         0            +10.8         1,247    0 cells (no path under
                                                                              5 ps), final report, GDS
Views                        -            -            -             570
Sign-off and own checks      +7.7         0            +10.8         2,308
============================ ============ ============ ============= ======== =========================

Hold on the two rows after global route is the figure at FF of ``make
rc-compare``; the flow's own reports, over both corners, read +1.9 and -1.4
ps, both at ``core_rst_n_q`` at SS. The stages to the views took 19,679 s (5.5 hours) and ``make signoff``
21,987 s (6.1 hours) in all, sign-off and the project's checks
included, against the target of 4 hours. Global route took 72
minutes, about 50 of them in the hold repair to the new margins on the global
route estimate (28 minutes in run 13), and the ECO 100 minutes with its full
route (90 in run 13). The flow's own figures before the ECO time both
corners in one session on the flow's constraints, and the ECO's read hold
at -8.4 ps on the routed database where the final report read -1.4 ps; the
threshold swap's report, on the functional constraints one corner at a time,
read setup +7.7 ps at SS and hold +11.4 ps at FF.

The stages up to the tree repeat run 13 exactly: the same cell counts,
placement figures, scan enable tree, clock arrivals and hold buffers (4,145
after the tree).

Hold at global route and routed
-------------------------------

The hold repair at global route found 4,616 endpoints under the new margins
and ended with RSZ-0064 after 110 buffers and about 50 minutes::

    timing: SRAM inputs' hold uncertainty 14.0 ps, 6.0 ps over their clock's
    [INFO RSZ-0046] Found 4616 endpoints with hold violations.
        final |       0 |     110 |            0 |    +1.3% |   1.918 |   0.000 | core_rst_n_q$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    timing: hold repair at global route, worst 1.9 ps with 6 ps more at the SRAM inputs

Every endpoint but one reached its margin. The one left, ``core_rst_n_q``,
registers ``rst_n`` behind the port buffer and read 2.0 ps at SS and 4.0 ps
at FF on the saved global route database. The same ``repair_timing -hold``,
called once more on that database in a session of its own, found 6 endpoints
under 18 ps and repaired all of them with 6 buffers, ``core_rst_n_q``
included. The flow now calls the repair again, up to three times, while hold
stays under the margin and improves (commit fe9200a, and in the ECO commit
9a03662); run 14 ran before that change.

``make rc-compare`` on run 14's global route and routed databases (its script
of commit 54a50c1, two threads, beside the ECO) gives:

============ ===== ==================== ===== ============== =================
Endpoint     Count Routed less estimate Worst Lost over 5 ps Routed under 5 ps
============ ===== ==================== ===== ============== =================
Flip-flop D  2109  -0.4 / 1.3           -8.6  14             1
Flip-flop SI 6880  -0.4 / 1.2           -13.5 49             0
SRAM input   353   -2.9 / 3.3           -11.6 94             0
============ ===== ==================== ===== ============== =================

over 9,342 endpoints in common; the worst routed hold at FF was +1.1 ps, at
``core_rst_n_q``, against +4.0 ps at global route. The next endpoint read
+11.7 ps routed. Only 353 SRAM inputs are still under 30 ps after the
larger margin (1,188 in run 13), and the losses per kind are those of run 13
within a few tenths of a ps on average. Global route predicted routed setup
within 5.3 ps (+15.4 against +10.1 ps; run 13: 6.2 ps).

So the new margins held everywhere but at the endpoint that the repair left:
without it, hold at FF on the routed database would have been 11.7 ps, over
the 5 ps at which the ECO keeps the routed database without a new route, and
the run would have saved the ECO's route. With it, the ECO repaired hold and
routed the block again.

Sign-off
--------

``make signoff FLOW_SIGNOFF_ARGS=--record`` in the fresh clone ended::

    SIGNOFF PASS echo_canceller: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against run 13, ``lock`` is not applicable because the clone has no locked
limits beside it (as in CI); ``signoff lock`` passed in the working copy.

=============== ======== ==========================================================
Check           Result   Figure
=============== ======== ==========================================================
slack           pass     setup +7.7 ps at SS in func (``ring_rows[0]`` to
                         ``counter_values[82]`` in the tracker), +6.28 ns in shift;
                         hold +10.8 ps at FF in both modes (``coef_rdata[30]`` in
                         the canceller to ``axi_rdata[30]`` in the control port),
                         +21.9 ps at TT, +32.3 ps at SS
electrical      pass     worst slew 0.310 ns at FF and 0.309 ns at SS, on a logic
                         pin (``_094088_/B``; limit 0.32 ns)
clocks          pass     core_clk mean 324.8 ps at SS, port registers within
                         30.9 ps (limit 48.8), ctl_clk within 25.8 ps (limit 97.7);
                         clock slew 39.8 ps at TT (limit 60)
goals           pass     ``bench_transform_cycles`` 15,173 (at most 19,296),
                         ``bench_latency_cycles`` 4 (at most 9), ``die_area_um2``
                         52,488 (at most 52,488)
size            pass     76,020 cells after synthesis (ceiling 100,000)
bench, coverage pass     13 of 13 items; 99.6% of lines, 98.0% of branches
mutants         pass     96.7% of 30, 95% of 20 in control
gatesim, equiv, pass
rtl
drc             pass     no judged marker on 113 of 561 windows; 30,917 markers in
                         rules that stock blocks break are not judged
lvs             pass     SRAMs as black boxes
routing         pass     600,010 um of wire, 821,100 vias, nothing above M7
placement,      pass     86,225 placed cells, 11,056 um2 of cells, 50.2% of the
macros, grid             core with macros and taps
power           pass     71.4 mW on the workload at TT, 54.0 mW of it in the SRAMs
ir              pass     8.34 mV on VDD (1.19% of 0.7 V), 7.88 mV on VSS (1.13%)
crossings,      pass
parasitics,
corners, sdc,
constrained,
exceptions,
structure,
design
=============== ======== ==========================================================

``--record`` wrote ``runs/signoff.csv`` with these figures. The project's
own checks on the final database: the floorplan check passes (48.03% at the
floorplan, the frozen outline, the macro rows and channels, pins on their
sides, 16 chains holding all 7,945 scan flops, 4.6% SLVT); the scan shift simulation shifted its pattern through all 16
chains (651 cycles); the four-state reset check found no unknown control
output once its reset had acted. ``make signoff`` ended ``flow: sign-off and
the project's checks passed`` with exit status 0.

``make views-check`` on the run's views fails on one item, as on run 13's::

    FAIL gds/references: 1 referenced cells without geometry in the view or the libraries: fakeram_256x128 (10 placed at the top)
    views check: FAIL, 1 items failed (gds/references), 14 s

Every other item passes: the LEF against the frozen die, pins, supply pins
on M9 and obstructions; each Liberty's port budgets at slow, typical and
fast (least input hold slack 18.2 ps on ``rx_valid`` at fast); insertion
latency at slow, typical and fast of 244.8 to 327.3, 185.2 to 249.9 and
150.9 to 205.4 ps at ``clk``, and 310.4 to 372.0, 230.8 to 279.2 and 184.4
to 225.3 ps at ``ctl_clk``.

What failed or was not run
--------------------------

* ``make signoff`` took 6.1 hours, against the target of 4. Two causes
  are known: the hold repair at global route took about 50 minutes on the
  estimate, and its one unrepaired endpoint sent the routed database into
  the ECO, whose full route took 72 minutes. The repeated hold repair
  (commits fe9200a and 9a03662) is meant to remove the second; it has not
  run in a full flow yet, so its effect on the time is not measured.
* The release run is not made: the flow has changed since commit 1329c53,
  and ``signoff run --release`` was not run on this database.
* ``make views-check`` fails on the empty SRAM cell in the GDS (the kit has
  no layout for ``fakeram_256x128``).
* The ECO's own timing read hold at -8.4 ps on the routed database where
  the flow's final report read -1.4 ps; the difference between the two
  sessions was not traced.
* ``make rc-compare`` does not judge the drivers that its parasitic
  annotation reports as unannotated.
