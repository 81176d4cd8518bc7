Release run
===========

Run 15 is the release run of release 1.0: a fresh clone of main at commit
17ef35c (RTL 964ea4b, the frozen outline), with ``build/`` a link to an
empty folder and the locked limits beside the clone, every stage on 12
threads, and no other job on the machine. It ran

1. ``make signoff FLOW_SIGNOFF_ARGS="--record --release"``, every stage to
   GDS, the views, the sign-off command and the project's own checks;
2. ``signoff run signoff/echo_canceller.toml --record`` and then ``signoff
   run signoff/echo_canceller.toml --release`` on the final database, since
   the sign-off command refused the two options together in step 1::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

3. ``make views-check`` and ``make views-check-fails`` on the views;
4. ``make pin-map`` and ``make pictures``.

``make signoff`` therefore ended with ``flow: sign-off failed in: signoff``
and exit status 1 after its own checks had passed. Steps 2 to 4 ran in the
same clone on the same build folder, with the same options (12 threads and
the base results).

Against run 14 the flow carries one change: global route and the ECO call
the hold repair again, up to three times, while hold stays under the margin
and improves (commits fe9200a and 9a03662). Commit 17ef35c adds ``make
pin-map``, which no stage runs.

.. image:: routed.png

The final database: history SRAMs brown, working SRAMs dark blue and
coefficient SRAMs green; flip-flops of the transform engine blue, of the
canceller and updater green, of the tracker orange and of the control port
purple; other cells grey.

Stages
------

============================ ============ ============ ============= ======== =========================
Stage                        Setup WNS    Setup TNS    Hold WNS      Time     Notes
                             (SS, ps)     (SS, ps)     (ps)          (s)
============================ ============ ============ ============= ======== =========================
Synthesis                    -            -            -             227      76,030 cells, as run 14
Floorplan                    -            -            -             108      frozen outline, 48.17%
Global placement             -            -            -             436
Placement repair             +0.4         0            -             514
Clock tree, before repair    -74.8        -5,235       -59.4         1,034    scan enable tree first
Clock tree, after repair     -0.6         -1           +9.2                   4,145 hold buffers
Global route, stock repair   -1.0         -3           +10.0         3,463    217 hold buffers
Global route, own repairs    +15.4        0            +1.9                   63 skew, 10 far-sink,
                                                                              110 hold buffers,
                                                                              RSZ-0064 twice
Routed, flow's own report    +10.1        0            -1.4          2,263    0 violations, 37 min,
                                                                              33.0 GB
Final                        -            -            -             483
ECO, repaired on estimate    +10.1        0            +15.1         4,030    57 cells added,
                                                                              109 nets changed
ECO, routed again            +7.7         0            +10.8                  43 min of routing
Threshold swap               +7.7         0            +10.8         917      0 cells (no path under
                                                                              5 ps), final report, GDS
Views                        -            -            -             442
Own checks                   -            -            -             196      floorplan, scan shift and
                                                                              reset checks, with the
                                                                              refused sign-off step
Sign-off, ``--record``       +7.7         0            +10.8         1,256    SIGNOFF PASS, 28 passed
Sign-off, ``--release``      +7.7         0            +10.8         1,408    SIGNOFF PASS, 29 passed
============================ ============ ============ ============= ======== =========================

Hold is the flow's own figure, the worst over the slow and fast corners
timed in one session, on every row up to the threshold swap; the ECO's rows
are its own timing on the extracted parasitics. On the sign-off rows hold
is at FF. Every stage up to the ECO's repair gave the same
figures as run 14, and the stages took about 30% less time on this machine
(clock tree 1,034 s against 1,436 s, detailed route 37 against 55 minutes).

The repeated hold repair
------------------------

The change that run 15 was to measure did not act. The first hold repair at
global route stopped as in run 14, and the second call found the one
endpoint left and inserted nothing::

    [INFO RSZ-0046] Found 4616 endpoints with hold violations.
        final |       0 |     110 |            0 |    +1.3% |   1.918 |   0.000 | core_rst_n_q$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    timing: hold repair call 1 at global route, worst 1.9 ps
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |   1.918 |   0.000 | core_rst_n_q$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    timing: hold repair call 2 at global route, worst 1.9 ps

Since hold did not improve, the loop stopped after the second call. In run
14 the same repair, called in a session of its own on the saved global
route database, found 6 endpoints under 18 ps and repaired them with 6
buffers. Why the call in the flow's session refuses the endpoint was not
traced. So the routed database again read hold under the ECO's 5 ps keep
threshold (-8.4 ps in the ECO's own timing, at ``core_rst_n_q``), and the
ECO repaired it and routed the block again.

Two readings of hold at ``core_rst_n_q``
----------------------------------------

The ECO read hold at -8.4 ps on the routed database where the flow's final
report read -1.4 ps, in run 14 as here. Both are at ``core_rst_n_q``, the
register behind the ``rst_n`` port, at SS. The constraints give each port
its delay from a reference register, the one whose clock arrival lies
nearest the mean when the constraints are read. On run 14's databases the
final report reads the constraints written at an earlier stage, whose
reference is
``u_transform_engine.g_unit[0].u_row_permutation.write_matrix[462]$_DFFE_PP_/CLK``;
the ECO reads them again on the extracted parasitics and picks
``u_transform_engine.g_unit[0].partial_imag[0][195]$_DFF_P_/CLK``. Timing run
14's routed database and parasitics with the ECO's constraints, in a
session of two threads, read -8.35 ps at SS and -2.38 ps at FF at
``core_rst_n_q``, against -1.38 and +1.08 ps with the final report's. So the
reference register moves the ``rst_n`` budget by about 7 ps, and the two
readings differ only in it. The views' SDC of run 15, written from the
final database, names a third register,
``u_transform_engine.g_unit[0].product_imag[0][128]$_DFF_P_/CLK``. The flow
was not changed.

Sign-off
--------

``signoff run signoff/echo_canceller.toml --record`` took 21 minutes and
ended::

    SIGNOFF PASS echo_canceller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same 14 figures to ``runs/signoff.csv`` as run 14, so the file
is unchanged. ``lock`` passed against the locked limits beside the clone.
``signoff run signoff/echo_canceller.toml --release`` then ended::

    SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 23 minutes. The release run compared its figures with
``runs/signoff.csv`` (``record``: 16 of 16 items passed), nothing was open
and nothing was left unrun, so release 1.0 is signed off. Its figures, the
same as the record run's:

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
                         30.9 ps (limit 48.8), ctl_clk within 25.8 ps (limit
                         97.7); clock slew 39.8 ps at TT (limit 60)
goals           pass     ``bench_transform_cycles`` 15,173 (at most 19,296),
                         ``bench_latency_cycles`` 4 (at most 9), ``die_area_um2``
                         52,488 (at most 52,488)
size            pass     76,020 cells after synthesis (ceiling 100,000)
bench, coverage pass     13 of 13 items; 99.6% of lines, 98.0% of branches
mutants         pass     96.7% of 30, 95% of 20 in control, by the design's own
                         bench; survivors 7 and 98
gatesim, equiv, pass
rtl
drc             pass     no judged marker on 113 of 561 windows; 30,917 markers in
                         17 rules that stock blocks break are not judged
lvs             pass     SRAMs as black boxes; the GDS's metal and vias traced to
                         the cells' pins
routing         pass     600,010 um of wire, nothing above M7
placement,      pass     11,056 um2 of cells, 50.2% of the core with macros and
macros, grid             taps
power           pass     71.4 mW on the workload at TT, an estimate for the SRAMs
ir              pass     8.34 mV on VDD (1.19% of 0.7 V), 7.88 mV on VSS (1.13%)
lock, design,   pass
structure,
crossings,
parasitics,
corners,
exceptions,
constrained,
sdc
=============== ======== ==========================================================

The project's own checks in ``make signoff`` passed on the final database:
the floorplan check (48.03% at the floorplan, 50.2% in the final database,
the frozen outline, the macro rows and channels, 16 chains holding all
7,945 scan flops), the scan shift simulation (651 cycles through 16 chains)
and the four-state reset check.

Views
-----

``make views-check`` on the run's views fails on one item, as on runs 13
and 14::

    FAIL gds/references: 1 referenced cells without geometry in the view or the libraries: fakeram_256x128 (10 placed at the top)
    views check: FAIL, 1 items failed (gds/references), 9 s

Every other item passes: the LEF against the frozen die (324.000 x 162.000
um), its 288 signal pins on their edges and layers, 15 VDD and 15 VSS shapes
on M9, and obstructions over the die on M1 to M7; each Liberty's port
budgets at slow, typical and fast; the GDS top cell and its bounding box
against the LEF. The least margins per corner:

=================================== ============== ============== ==============
Item (ps)                           Slow           Typical        Fast
=================================== ============== ============== ==============
Least input setup slack             59.6           161.3          210.3
Least input hold slack              36.9           29.3           18.2
Clock to output of ``clean_*``,     229.6          157.5          120.3
of 556.6
``clk`` insertion latency           244.8 to 327.3 185.2 to 249.9 150.9 to 205.4
``ctl_clk`` insertion latency       310.4 to 372.0 230.8 to 279.2 184.4 to 225.3
=================================== ============== ============== ==============

The least setup slack is on ``ref_valid`` at slow and typical and on
``rst_n`` at fast; the least hold slack is on ``rst_n`` at slow and typical
and on ``rx_valid`` at fast. The integration notes give every port group.

``make views-check-fails`` damaged a copy of the views five ways and the
check failed on each with its own message (``lef/size`` at 330.000 x
162.000 um, ``lef/pin_sides`` on ``rx_valid`` moved inside, ``lib/slow``
setup of ``rx_data[5]`` at -720.8 ps, ``gds/top`` renamed, and
``gds/references`` on an emptied via), ending ``checks: the views check
failed on each damage, as it must``.

``make pin-map`` on the run's LEF gives the table in the integration notes,
Pins. It was seen to fail once, on a copy of a LEF whose size was changed to
330 um wide, where it reported ``pin map: FAIL signal pin clean_data[0]
touches no edge`` and exit status 1.

What failed or was not run
--------------------------

* ``make signoff`` took 14,113 s (3.9 hours) with its sign-off step
  refused, and 15,369 s (4.3 hours) with the record run that stands in for
  that step, against the target of 4 hours. The repeated hold repair did
  not remove the ECO's route (above), which took 43 minutes, and global
  route took 58 minutes, most of it in the hold repair to the margins on
  the estimate. The stages ran about 30% faster than in run 14 on this
  machine, so the figure is not a measure of the flow's changes.
* ``make signoff FLOW_SIGNOFF_ARGS="--record --release"`` is refused by
  the sign-off command, so the release takes two sign-off runs after
  ``make signoff``, as this run made them.
* ``make views-check`` fails on the empty SRAM cell in the GDS (the kit has
  no layout for ``fakeram_256x128``).
* The cause of the second hold repair call's refusal at global route was
  not traced.
* ``make rc-compare`` was not run on this run's databases.
