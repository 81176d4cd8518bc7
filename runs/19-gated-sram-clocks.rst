Run 19: gated SRAM clocks
=========================

Run 19 is the first implementation of release 1.2 from RTL: the folded
tree of release 1.1 with a clock gate per SRAM (the specification, Power),
every signal pin at its position in ``views/echo_canceller.lef``, the SRAM
clock step that hangs each gate on the register tree, and the hold mend at
global route. It ran the flow of commit 7b4b977 (RTL 0819e65) stage by
stage with ``make views`` into one build folder, every stage on 12
threads, on the 15-core, 47 GB machine, with ``make function``, the unit
benches, a synthesis on 2 threads and ``.ci/run`` beside the first stages.
It is not a release run. The sign-off command then ran on its final
database with its own ``--out``.

The assertion guard of commit 9413ad5 came after the run's synthesis. It
changes no logic, but synthesis reads the assertions as check cells before
it drops them, and the netlist of 9413ad5 differs from 0819e65's (76,342
against 76,074 cells, each synthesized on 2 threads; 0819e65's on 2 threads
equals the run's on 12). Run 19's layout is therefore 0819e65's, and the
release run rebuilds from its own commit.

What changed
------------

* RTL 0819e65: each SRAM wrapper holds a clock gate enabled by the macro's
  chip enable, with its test enable on ``scan_en`` (the specification,
  Memories and Power). The bench's SRAM model and activity checks take a
  macro without a clock edge as idle (commit 1e5a808).
* Flow 7b4b977: every signal pin is placed, fixed, at its position in
  ``views/echo_canceller.lef``; the clock step hangs each SRAM on the
  register tree through its gate (ICGx4) beside the branch buffer and a
  BUFx8 beside the macro; ``report_sram_clocks`` gives each macro clock pin
  against the register mean and its gate's enable slack; at global route
  an endpoint that repair leaves under the hold margin gets a buffer beside
  its pin.
* During the run, commit 6784243 raised the ECO's setup margin from 10 to
  30 ps and f0b7b5b made the ECO section of the flow settings part of the
  ECO stage's hash (below), and the ECO and threshold swap ran again.

Stages
------

``make views`` stage by stage, 12 threads:

============================ ============ ============ ============= ======== ===================================
Stage                        Setup WNS    Setup TNS    Hold WNS      Time     Notes
                             (SS, ps)     (SS, ps)     (ps)          (s)
============================ ============ ============ ============= ======== ===================================
Synthesis                    -            -            -             178      76,074 cells
Floorplan                    -            -            -             87       frozen outline
Global placement             -            -            -             393      288 pins placed from the abstract
Placement repair             -            -            -             482
Clock tree                   -6.3         -10          +8.3          1,127    SRAM clocks within -9.0 to +75.2
                                                                              ps of the register mean
Global route                 +15.7        0            +17.6         2,629    hold repair reached 18.0 ps in one
                                                                              call; no endpoint to mend
Routed, flow's own report    -19.3        -70          +9.5          1,668    13 slew misses
Final                        -            -            -             378
ECO, margin 10 ps            -9.5         -21          +12.3         2,588    62 cells, repaired to +10.1 ps on
                                                                              the estimate
Threshold swap               -9.6         -14          +12.3         -        1 cell to SLVT; every cell of the
                                                                              failing paths was SLVT already
ECO, margin 30 ps            +2.0         0            +13.3         2,464    190 cells, 65 useful skew buffers,
                                                                              repaired to +30.0 ps on the estimate
Threshold swap               +1.9         0            +13.3         609      1 cell to SLVT
Views                        -            -            -             283
============================ ============ ============ ============= ======== ===================================

One pass at the ECO's new margin takes 10,298 s (2.9 h): 6,942 s to the
final database, 2,464 for the ECO, 609 for the threshold swap with its
reports and 283 for the views.

Where the routed setup went. Global route read +15.7 ps and the routed
block -19.3 ps, against +15.4 and +10.1 ps in run 17. The worst routed path
ran from history SRAM 1's read data along the south edge of the die, under
the macro row, to a buffer 300 um east and back west to the row
permutation (``final_worst_path`` of the flow's report). The ECO then
repaired to +10.1 ps on the global route estimate of the changed nets, and
routing the block again took 19.6 ps of it; at 30 ps it took 28.0 ps. The
fitted global-route wire values of ``flow/wire_rc.tcl`` come from run 08's
database and read this placement 20 to 35 ps optimistic. That is not
traced further here.

A flow defect found on the way. The ECO section's first comment line has no
period, and the stage hash took every comment line without a period for a
section title, so ``ECO_SETUP_MARGIN`` was never part of the ECO stage's
hash and ``make views`` kept the first ECO after the margin changed. A
section now begins only after a blank line; every other section hashes as
before.

SRAM clocks
-----------

The flow's clock report on the final database, in functional mode, gives
each macro's clock pin against the mean of the ``core_clk`` registers and
its gate's enable slack (slew at slow, in ps):

================ ============ ============ ====== ============ ============
Macro            Slow (ps)    Fast (ps)    Slew   Enable setup Enable hold
================ ============ ============ ====== ============ ============
history 0        +13.1        +8.9         37.7   220.6        135.0
history 1        +11.7        +6.9         36.8   286.1        132.0
history 2        +1.5         -0.3         37.7   265.2        133.7
history 3        -4.7         -3.6         36.5   302.8        115.6
working 0        +16.0        +7.0         37.5   76.7         109.3
working 1        +12.9        +8.2         36.6   239.8        109.4
working 2        +15.5        +9.4         37.7   115.5        104.2
working 3        +17.0        +7.6         36.4   95.3         122.7
coefficient 0    +39.0        +23.8        37.3   131.9        152.2
coefficient 1    +48.0        +29.2        37.0   84.9         145.8
================ ============ ============ ====== ============ ============

The coefficient pair's nearest leaf buffers lie 67 and 87 um away, so their
gates drive longer wires; in run 17 their stand-in buffers put them +46.1
and +56.2 ps after the mean at slow. The register trees: ``core_clk`` mean
355.4 ps at slow (327.1 to 473.6 ps, skew 146.5 ps) and 177.0 ps at fast
(skew 75.2 ps); ``ctl_clk`` mean 369.6 ps at slow (skew 82.0 ps) and 192.6
ps at fast (skew 49.5 ps). The ECO's useful skew buffers set the late end
of ``core_clk``; the tree as built had 48.6 ps of skew at slow.

Sign-off
--------

``signoff run signoff/echo_canceller.toml -j 12`` on the final database,
with the locked limits beside the tree::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 46.155, recorded as 71.404 (within 1.43)
    SIGNOFF FAIL echo_canceller (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check passed but ``record``, which holds the figures to those that
``runs/signoff.csv`` recorded from release 1.1, and the power figure moved
by design. ``signoff run --record`` on the same database then renewed
``runs/signoff.csv``.

========================== ============================== ==============================
Figure                     Release 1.1 (run 17)           Run 19
========================== ============================== ==============================
Power at TT                71.44 mW                       46.16 mW
SRAMs (with 25.0 fixed)    53.98 mW                       28.66 mW
Clock network              5.94 mW                        5.94 mW
Sequential cells           6.07 mW                        6.06 mW
Combinational cells        5.44 mW                        5.49 mW
Setup, func SS / TT / FF   +11.1 / - / - ps               +1.9 / +130.2 / +185.4 ps
Setup, shift SS            +6.27 ns                       +6.25 ns
Hold, FF / TT / SS         +13.4 / +21.8 / +33.2 ps       +13.3 / +21.6 / +27.8 ps
                           (both modes)                   (both modes)
IR drop VDD / VSS          1.19% / 1.13%                  0.89% / 0.85%
Cells after synthesis      75,715                         76,074
Placed cells               86,387                         86,791
SLVT share                 4.6%                           6.5% (5,614)
Utilization                50.2%                          50.3%
Longest scan chain         533                            524
Clock skew, core_clk SS    -                              137.9 ps (sign-off figure)
Port registers from mean   within 30.9 ps                 within 24.6 ps (core_clk),
                                                          55.7 ps (ctl_clk, limit 97.7)
Coverage, lines/branches   99.6% / 98.0%                  99.6% / 98.0%
Mutants, all / control     96.7% / 90.0%                  96.7% / 90.0%
========================== ============================== ==============================

The worst setup path at SS runs in the canceller's multiplier, from
``spectrum_s[21]`` to ``product_ii_low[23]``; the worst hold at FF is at
coefficient SRAM 0's address. The SRAMs took 3.67 mW from their Liberty
models: 0.63 to 0.65 mW a working macro, 0.17 mW a history macro and 0.21
mW a coefficient macro, against 2.89 to 2.92 mW each in run 17, which
matches the estimate of 28.6 mW for the SRAM figure (the specification,
Power). The ten gates take 0.012 mW.

Own checks on the final database: the floorplan check passes (50.3%, 6.5%
SLVT, every pin on its side), the scan shift passes through all 16 chains
(7,958 flip-flops, 652 shift cycles), and the four-state reset check passes
on the synthesized and the final netlists.

.. image:: 19-routed.png

The routed database; ``19-ir-drop.png`` is its IR drop map, and
``19-power-units.rst`` (written by ``checks/power_units.py``) splits its
power by group, unit and register.

Views
-----

``make views-check`` fails on two items. The empty SRAM cell fails as in
every release. The slow timing model's ``ref_valid`` setup takes 436.2 of
411.6 ps: the check launches the neighbour at the latest register clock,
398.3 ps at slow against 328.5 ps in release 1.1, since the ECO's useful
skew buffers delay some registers well past the mean. Flat timing from the
mean, as sign-off counts the budget, gives ``ref_valid`` to ``ref_ready``
+30.5 ps at SS. The abstract equals ``views/echo_canceller.lef`` (sign-off's
rebuilt check), and ``make pin-map`` gives the same edges and spans as
release 1.1. The port timing of the views, release 1.1 (run 16's excerpt)
against run 19, from ``checks/compare_views.py``, in ps:

.. table:: Port timing and insertion latency, release 1.1 / run 19 (ps)

   =================== =================== ============= ============= =============
   Ports               Figure              slow          typical       fast         
   =================== =================== ============= ============= =============
   rx_*, window_*      setup, used         302.4 / 395.0 210.2 / 280.3 167.4 / 220.7
   rx_*, window_*      setup slack         204.2 / 111.5 296.4 / 226.3 339.2 / 285.8
   rx_*, window_*      hold slack          58.7 / 45.8   37.1 / 29.9   21.8 / 18.6  
   ref_valid, ref_data setup, used         352.4 / 436.2 250.2 / 307.6 195.0 / 236.2
   ref_valid, ref_data setup slack         59.2 / -24.6  161.3 / 104.0 216.5 / 175.3
   ref_valid, ref_data hold slack          66.8 / 69.6   41.4 / 42.4   25.2 / 27.1  
   rst_n               setup, used         367.9 / 434.7 290.3 / 337.0 250.6 / 284.9
   rst_n               setup slack         90.4 / 23.6   168.0 / 121.3 207.7 / 173.4
   rst_n               hold slack          38.9 / 18.8   32.4 / 16.5   23.5 / 13.6  
   axi_* inputs        setup slack         296.0 / 237.4 459.3 / 412.5 549.1 / 505.0
   axi_* inputs        hold slack          47.8 / 43.3   34.1 / 28.2   20.3 / 17.7  
   ctl_rst_n           setup slack         488.2 / 464.8 619.1 / 604.2 690.5 / 676.6
   ctl_rst_n           hold slack          47.3 / 49.3   31.1 / 33.4   20.1 / 22.6  
   clean_*             clock to output     222.7 / 235.7 154.2 / 160.5 117.1 / 119.4
   ref_ready           clock to output     180.6 / 189.5 124.2 / 131.3 93.0 / 99.0  
   axi_* outputs       clock to output     167.7 / 185.4 117.5 / 129.8 89.2 / 98.6  
   clk                 insertion, earliest 248.0 / 246.6 188.9 / 187.9 154.8 / 154.2
   clk                 insertion, latest   328.5 / 398.3 250.8 / 298.8 206.1 / 241.1
   ctl_clk             insertion, earliest 310.3 / 314.1 230.7 / 234.0 184.4 / 187.4
   ctl_clk             insertion, latest   372.5 / 402.3 279.6 / 303.3 225.7 / 246.1
   =================== =================== ============= ============= =============


What failed or was not run
--------------------------

* ``make signoff`` was not run: the run went stage by stage, with the ECO
  run twice, so it gives no figure against the 4-hour target.
* ``make views-check``: ``ref_valid`` setup in the slow model and the empty
  SRAM cell.
* The global-route hold mend did not act, so it is shown working only on a
  test copy of run 17's global route database, where it buffered five
  endpoints under a -10 ps margin.
* ``make rc-compare`` was not run on run 19.
