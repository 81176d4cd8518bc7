Run 20: release run of release 1.2
==================================

Run 20 is the release run of release 1.2: a fresh clone of main at commit
d59409b, with ``build/`` a link to an empty folder and the specification's
locked files beside the clone, on a 15-core, 47 GB machine (``nproc`` 15),
every flow stage on 12 threads and nothing else of the flow on the machine.
It ran

1. ``make signoff FLOW_SIGNOFF_ARGS=--release``: every stage from
   synthesis to GDS and the views, the sign-off run with ``--release``, and
   the project's own checks on the final database;
2. ``make views-check`` and ``make views-check-fails`` on its views,
   ``make pin-map`` on its LEF and ``checks/compare_views.py`` against
   release 1.1's excerpt;
3. ``make power-units`` on its sign-off run (``20-power-units.rst``),
   ``make pictures``, and ``make rc-compare`` on its global route and routed
   databases, on 3 threads beside the ECO stage.

Commit d59409b builds the RTL of 9413ad5, whose netlist differs from run
19's (the assertion guard, run 19), with the flow of run 19 and the ECO's
setup margin of 30 ps.

``make signoff``
----------------

``make signoff`` ended ``signoff: failed in: signoff`` with exit status 2
after 16,090 s (4 h 28 min), 426% of a core on average, with a peak of 34.1
GB in one process (the detailed route, 33.3 GB). Every stage and every own
check passed; the sign-off run failed on one check (below).

============================ ============ ============ ============= ======== ===================================
Stage                        Setup WNS    Setup TNS    Hold WNS      Time     Notes
                             (SS, ps)     (SS, ps)     (ps)          (s)
============================ ============ ============ ============= ======== ===================================
Synthesis                    -            -            -             311      76,352 cells with the SRAMs
Floorplan                    -            -            -             139      frozen outline
Global placement             -            -            -             692      pins placed from the abstract
Placement repair             -            -            -             770
Clock tree                   -0.8         -1           +9.6          1,912
Global route                 +15.2        0            +17.4         4,253    50 useful skew buffers; hold repair
                                                                              reached 18.0 ps in one call, no
                                                                              endpoint to mend
Routed, flow's own report    +2.9         0            +5.3          2,815    detailed route 41.5 min, 0
                                                                              violations
Final                        -            -            -             689
ECO                          +2.9         0            +8.1          1,133    routed database kept: no setup,
                                                                              hold or slew miss
Threshold swap               +6.5         0            +8.1          1,067    7 cells to SLVT
Views                        -            -            -             493
Sign-off, ``--release``,     +6.5         0            +8.5          1,816    SIGNOFF FAIL on ``clocks``;
and own checks                                                                the own checks pass
============================ ============ ============ ============= ======== ===================================

Hold is the flow's own figure, the worst over the slow and fast corners; on
the ECO row it is the ECO's own timing on its extracted parasitics, and on
the sign-off row sign-off's at FF. The last row is the rest of the
16,090 s after the views.

The stages took 14,274 s (4.0 h) to the views. This machine is slower than
run 19's: synthesis took 311 s against 178 s, placement 692 s against 393,
the clock tree 1,912 s against 1,127 and global route 4,253 s against
2,629. The global route took 4,253 s, most of it the hold
repair of 4,601 endpoints, which reached its 18 ps margin in one call, so
the hold mend had no endpoint to buffer. The ECO's extraction read setup
+2.9 ps and hold +8.1 ps with no Liberty slew miss, so it kept the routed
database without a new route, and no ECO useful skew was added. The ECO's
lines::

    eco: routed, setup worst 2.9 ps, total 0 ps, hold worst 8.1 ps, total 0 ps, 0 slew violations
    eco: no setup, hold or slew violation and no bare port, the routed database is kept as it is
    trim: round 1, 2 paths under 5 ps, 7 cells to SLVT, setup worst 6.5 ps, total 0 ps, hold worst 8.1 ps, total 0 ps

Global route to routed. ``make rc-compare`` on the run's global route and
base final databases: the global route read +15.2 ps and the routed block
+2.9 ps, 12.3 ps less (run 19: 35.0 ps). With the wire values of
``flow/wire_rc.tcl``, the net delays of a register path read 9.7 ps short
on average (standard deviation 10.8 ps), cell delays 6.4 ps long, and the
register clock arrivals 35.1 ps late for ``core_clk`` (standard deviation
4.0 ps). The worst routed endpoints, from ``u_canceller.spectrum_s[14]``
to the canceller's products, read +2.9 to +7.8 ps routed against +37.2 to
+40.2 ps at global route. At FF, hold at 9,395 endpoints under 30 ps in
both timings read 0.4 to 2.5 ps lower routed on average (worst 15.7 ps at
a flip-flop, 13.4 ps at an SRAM input), and none fell under 5 ps.

Sign-off
--------

The sign-off run of step 1, with the locked limits beside the clone::

    FAIL  clocks       14 of 16 items passed, 644 s
            fail slew/func/TT: 61.864 ps (at most 60), u_control_port.edge_length[5]$_SDFFE_PN0P_/CLK; 1 of 7958 pins over
            fail slew/shift/TT: 61.864 ps (at most 60), u_control_port.edge_length[5]$_SDFFE_PN0P_/CLK; 1 of 7958 pins over
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=4 bench_transform_cycles=15173 synth_cells=76342 die_area_um2=52488 core_area_um2=50407 cell_area_um2=11010 wire_length_um=6.0281e+05 power_mw=45.962 period_ns=0.97656 setup_slack_ns=0.006531 hold_slack_ns=0.008479 timed_endpoints=34814 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL echo_canceller (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults

So release 1.2 is not signed off by this run. Every other check passed:
``lock`` (3 of 3, the tree's testbench equal to the locked one),
``record`` (16 of 16 against run 19's row of ``runs/signoff.csv``),
``rebuilt`` (the abstract equals ``views/echo_canceller.lef``), ``slack``
(36 of 36), ``power``, ``ir``, ``drc``, ``lvs``, ``equiv``, ``gatesim``,
``coverage``, ``mutants`` and the rest; nothing was left unrun.

The pin over the limit. ``u_control_port.edge_length[5]`` hangs with two
other control registers, ``edge_length[4]`` and ``[7]`` (54.2 ps at TT),
on a leaf net of ``ctl_clk`` with 23.0 fF of wire, driven by a BUFx12f
that also drives two of the global route's split buffers. The same three
pins read 62.1, 69.2 and 62.1 ps at SS on the final database, and 62.9,
71.3 and 63.0 ps on the global route estimate (``make clock-slew``,
commit da34e45). The far-sink split at global route takes only sinks more
than 40 um from their driver, and the ECO's keep condition judged only the
Liberty slew limit, so nothing in the flow looked at these pins. Giving the
driver its SLVT twin, tried in OpenSTA on the final database, takes the pin
only to 60.3 ps at TT. Commit da34e45 adds ``CLOCK_SLEW_LIMIT`` (60 ps at
the slow corner) to the clock repairs at global route and in the ECO, and
to the ECO's keep condition; ``make clock-slew CLOCK_SLEW_SPLIT=1`` on the
final database buffers the three pins with one BUFx6f and lists none over
the limit on the placement estimate of the new nets, and ``make clock-slew
CLOCK_SLEW_STAGE=global_route CLOCK_SLEW_SPLIT=1`` on the global route
database routes it globally again as the global route stage does (the three
pins read 65.2, 73.8 and 65.4 ps after that fresh global route), splits
them with one buffer, routes the new nets globally and lists none over the
limit. The repair has not been routed in detail or signed off.

============================== =============== ===============
Timing (sign-off)              func            shift
============================== =============== ===============
Setup SS / TT / FF (ps)        +6.5 / +145.5 / +6,320 / +6,502 /
                               +207.9          +6,600
Hold SS / TT / FF (ps)         +18.6 / +14.5 / +18.6 / +14.5 /
                               +8.5            +8.5
============================== =============== ===============

The worst setup path at SS runs from ``u_canceller.receive_tag[7]`` to the
tracker's ``counter_values[68]``; the worst hold at FF from the port
``window_valid`` to ``u_boundary_tracker.descriptor_valid``. Clock skew
66.3 ps (137.9 ps in run 19, whose ECO added 65 useful skew buffers); port
registers within 47.0 ps of the mean for ``core_clk`` (limit 48.8) and
47.8 ps for ``ctl_clk`` (limit 97.7) at SS.

.. image:: 20-routed.png

The final database of run 20, coloured as run 19's; ``20-ir-drop.png`` is
its IR drop map (worst 6.45 mV, at the clock buffer ``clkbuf_2_3_0_clk_regs``
at (222.0, 94.2) um).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are run 17's, its release run, from its record and
from ``18-power-units-run17.rst``; release 1.2's are run 20's. A dash marks
a figure that run 17's record does not hold.

================================ ================================ ================================
Figure                           Release 1.1 (run 17)             Release 1.2 (run 20)
================================ ================================ ================================
Power at TT, sign-off workload   71.44 mW                         45.96 mW
SRAMs from Liberty               28.98 mW                         3.66 mW
SRAMs, fixed 2.5 mW a macro      25.00 mW                         25.00 mW
Clock network                    5.94 mW                          5.78 mW
Sequential cells                 6.07 mW                          6.08 mW
Combinational cells              5.44 mW                          5.43 mW
Internal / switching / leakage   39.25 / 5.76 / 1.43 mW           13.90 / 5.63 / 1.43 mW
Each working SRAM (Liberty)      2.906 to 2.921 mW                0.633 to 0.647 mW
Each history SRAM (Liberty)      2.887 to 2.888 mW                0.171 mW
Each coefficient SRAM (Liberty)  2.887 to 2.888 mW                0.208 mW
Ten SRAM clock gates             -                                0.012 mW (0.014 with the
                                                                  buffers beside the macros)
IR drop VDD                      1.19%                            0.91% (6.38 mV)
IR drop VSS                      1.13%                            0.92% (6.45 mV)
Setup func SS / TT / FF          +11.1 / - / - ps                 +6.5 / +145.5 / +207.9 ps
Setup shift SS / TT / FF         +6.27 / - / - ns                 +6.32 / +6.50 / +6.60 ns
Hold func and shift FF           +13.4 ps                         +8.5 ps
Hold func and shift TT           +21.8 ps                         +14.5 ps
Hold func and shift SS           +33.2 ps                         +18.6 ps
Cells after synthesis            75,715 (resynthesis)             76,342
Placed cells                     86,387                           85,598
SLVT share                       4.6%                             5.7% (4,873 cells)
Scan chains                      16; chain 4 533, chain 5 526,    16; chains 0, 5 and 10 523, the
                                 chain 0 522, others 523 and 101  other twelve on ``clk`` 524,
                                 (661 shift cycles)               chain 15 101 (652 shift cycles)
Clock skew, sign-off             -                                66.3 ps
Port registers from the mean     within 30.9 ps                   47.0 ps ``core_clk`` (limit 48.8),
                                                                  47.8 ps ``ctl_clk`` (limit 97.7)
Clock slew at TT, worst pin      under 60 ps (``clocks`` passed)  61.9 ps, over the 60 ps limit
================================ ================================ ================================

The SRAM row reads 3.66 mW from the macros' Liberty models in release 1.2:
at their measured duty (the specification, Power) each macro draws its
clock energy only in the cycles of its accesses. Every other group moves
by less than 0.2 mW.

Port timing and insertion latency of the timing models, from ``make
views-check``, release 1.1 (run 16's excerpt, which run 17 gave again) /
release 1.2 (``20-views-check-1.2.txt``), in ps
(``checks/compare_views.py``):

.. table:: Port timing and insertion latency, release 1.1 / release 1.2 (ps)

   =================== =================== ============= ============= =============
   Ports               Figure              slow          typical       fast         
   =================== =================== ============= ============= =============
   rx_*, window_*      setup, used         302.4 / 313.0 210.2 / 215.0 167.4 / 168.3
   rx_*, window_*      setup slack         204.2 / 193.6 296.4 / 291.5 339.2 / 338.2
   rx_*, window_*      hold slack          58.7 / 43.5   37.1 / 28.9   21.8 / 15.1  
   ref_valid, ref_data setup, used         352.4 / 366.4 250.2 / 256.6 195.0 / 200.0
   ref_valid, ref_data setup slack         59.2 / 45.1   161.3 / 155.0 216.5 / 211.6
   ref_valid, ref_data hold slack          66.8 / 66.0   41.4 / 38.7   25.2 / 20.3  
   rst_n               setup, used         367.9 / 359.7 290.3 / 265.3 250.6 / 219.3
   rst_n               setup slack         90.4 / 98.6   168.0 / 192.9 207.7 / 239.0
   rst_n               hold slack          38.9 / 8.3    32.4 / 9.9    23.5 / 8.5   
   axi_* inputs        setup slack         296.0 / 333.2 459.3 / 497.7 549.1 / 585.8
   axi_* inputs        hold slack          47.8 / 53.5   34.1 / 41.6   20.3 / 30.7  
   ctl_rst_n           setup slack         488.2 / 465.4 619.1 / 601.2 690.5 / 675.5
   ctl_rst_n           hold slack          47.3 / 60.3   31.1 / 42.8   20.1 / 30.0  
   clean_*             clock to output     222.7 / 252.5 154.2 / 174.7 117.1 / 132.9
   ref_ready           clock to output     180.6 / 203.7 124.2 / 141.3 93.0 / 107.1 
   axi_* outputs       clock to output     167.7 / 168.9 117.5 / 117.5 89.2 / 89.0  
   clk                 insertion, earliest 248.0 / 250.1 188.9 / 187.9 154.8 / 152.4
   clk                 insertion, latest   328.5 / 326.6 250.8 / 245.5 206.1 / 201.3
   ctl_clk             insertion, earliest 310.3 / 294.5 230.7 / 220.7 184.4 / 177.4
   ctl_clk             insertion, latest   372.5 / 362.7 279.6 / 272.8 225.7 / 220.8
   =================== =================== ============= ============= =============

Every port group passes at every corner in both releases. Hold at
``rst_n`` falls from +38.9 to +8.3 ps at slow and from +23.5 to +8.5 ps at
fast; why was not traced. ``clean_*`` and ``ref_ready`` leave up to 30 ps
later. The earliest ``ctl_clk`` register comes 15.8 ps earlier at slow.

Own checks and views
--------------------

On the final database the floorplan check passed (frozen outline, 50.1%
utilization, every pin on its side, signals on M2 to M7, 4,873 of 85,596
cells SLVT, 5.7%, 16 chains with all 7,958 scan flops), the scan shift
simulation shifted its pattern through all 16 chains in 652 cycles, and the
four-state reset check passed on the synthesized and the final netlists.

``make views-check`` failed on one item alone, the empty SRAM cell, as in
every release; ``ref_valid``, which failed in run 19's slow model, passes
with +45.1 ps, since the ECO added no useful skew here::

    FAIL gds/references: 1 referenced cells without geometry in the view or the libraries: fakeram_256x128 (10 placed at the top)
    views check: FAIL, 1 items failed (gds/references), 16 s

The LEF of the views equals ``views/echo_canceller.lef`` byte for byte,
``make pin-map`` passed with the same edges and spans as release 1.1, and
``make views-check-fails`` on these views failed on each of its five
damages, as it must. The
whole views check log is ``20-views-check-1.2.txt``.

``make power-units`` split the sign-off power by group, unit and register
(``20-power-units.rst``): 45.96 mW, of which the SRAMs 28.66 mW (25.00 of
it fixed), the clock network 5.78 mW, the sequential cells 6.08 mW and the
combinational cells 5.43 mW.

What failed or was not run
--------------------------

* Sign-off's ``clocks`` check: one clock pin at 61.9 ps of slew at TT
  against 60 ps, so release 1.2 is not signed off. The repair of commit
  da34e45 ran only on this run's databases, without routing.
* ``make signoff`` took 4 h 28 min against the project's 4 hours.
* ``make views-check`` fails on the empty SRAM cell.
* The causes of the lower hold at ``rst_n`` in the timing models and of
  the 12.3 ps that routing took from the global route's setup are not
  traced beyond the comparison above.
* ``.ci/run`` did not run beside this run.
