Sign-off run on the ECO database
================================

Run 08 takes the frozen RTL (commit b20ddad) from synthesis to GDS with the
flow of commit 9a79c2a, starting from an empty build folder, with
``make signoff FLOW_SIGNOFF_ARGS=--record``: every stage, the ECO stage, the
hand-off views, every check of ``signoff`` on the ECO database, and the
project's own checks. Every stage ran on 12 threads. It is the first run
that repairs the clocks at global route: the useful skew and far clock sink
buffers that run 07 left to the ECO now come before the one detailed route.

.. image:: routed.png

The routed ECO database: history SRAMs brown, working SRAMs dark blue and
coefficient SRAMs green; flip-flops of the transform engine blue, of the
canceller and updater green, of the tracker orange and of the control port
purple; other cells grey.

Stages
------

============================ ============ ============ ============= =================
Stage                        Setup WNS    Setup TNS    Hold WNS      Notes
                             (SS, ps)     (SS, ps)     (FF, ps)
============================ ============ ============ ============= =================
Detailed placement           -10.0        -32          -             ideal clocks
Clock tree, before repair    -91.2        -7,660       -51.8
Clock tree, after repair     -47.2        -294         +9.8          25 skew buffers
Global route, stock repair   -66.5        -807         +10.0         254 buffers,
                                                                     202 hold buffers
Global route, clock repairs  -0.5         -1           +9.5          48 skew and 6
                                                                     far-sink buffers
Routed, flow's own report   -39.0        -148         -6.4          extracted
ECO, on routed parasitics    +10.2        0            -             10 skew buffers,
                                                                     269 hold buffers
After the ECO, routed again  -3.5         -3           +0.5          flow's own report
Sign-off, ECO database      -5.1         -5           +1.6          1 endpoint
============================ ============ ============ ============= =================

Synthesis gave 75,640 cells; the floorplan is run 07's (core 319.7 x 157.7
um in a die of 324.0 x 162.0 um, 47.9% by the floorplan check). The ECO
database holds 82,353 logic cells by the floorplan check, 10,737 um2 of cell
area by sign-off, 49.5% of the core with the macros and taps; 7.0% of its
logic cells are SLVT.

On 12 threads the stages took 5 minutes for synthesis, 2 for the floorplan,
30 for placement, 37 for the clock tree with its repair, 32 for global
routing with its repairs (8 of them in the project's clock repairs),
59 for detailed routing, 11 for the final stage and 100 for the ECO stage
(most of it detailed routing again), 8 for the views and 29 for
``signoff run``. Synthesis, placement, the tree and global route gave the
same figures as on 8 threads. The detailed router left 16,303 violations
after its first pass, 1,419, 806 and 9 after the next three, and none at
the end, in 59 minutes and 33.4 GB at the peak; routing again in the ECO it
left 16,520, 1,557, 907, 21, 3 and none.

Global routing used 16.6% of the resources on M2 to M7 (M2 30.9%, M3 31.5%,
M4 19.9%, M5 10.1%, M6 9.0%, M7 0.6%) with no overflow.
Sign-off measures 601,629 um of signal wire, nothing above M7.

.. image:: congestion.png

Congestion after global routing, from the usage and capacity that the router
left on its gcell grid, summed over M2 to M7 (blue empty, green, yellow, red
full; macros grey). No gcell is over capacity.

Clock repairs at global route
-----------------------------

Run 07 left the useful skew of the missing registers and the buffers of far
clock sinks to the ECO stage, which then had to route the whole block again.
A test on run 07's routed database showed that the ECO cannot route only the
changed nets: with ``global_route -start_incremental``, the wires of the 481
changed nets destroyed and ``-end_incremental``, the detailed router read
750,081 guides and met 881,645 violations at 30% of its first pass (35 GB),
and was stopped there. The repairs therefore moved to the global route
stage's hook (``flow/global_route_repair.tcl``, with the procedures in
``flow/clock_repairs.tcl``), where they cost an incremental global route:

* after the stock repair, the hook delays the clock of each register group
  that misses setup by up to 45 ps where the paths that it launches have
  the time, in three rounds (29, 12 and 7 groups: -66.5, -45.1, -22.2 and
  -0.6 ps);
* it gives each group of clock sinks over 40 um from its leaf driver a
  BUFx6f three quarters of the way from the driver to the group (six, all on
  the control port's ``edge_length`` registers);
* it repairs slew with a 20% margin (23 nets, 33 buffers), since at 5% the
  repair found 2 misses where run 07's sign-off found 26 scan enable pins
  over the limit; then hold with a 10 ps margin (54 buffers).

The split buffer's cell and place came from trials on run 07's global route
database, reading the slow-corner clock slew at the far sinks and the ctl_clk
port registers' distance from the mean arrival (limit about 98 ps): BUFx4 at
the group's centre gave 59 ps and 95 ps, BUFx6f three quarters of the way
51 and 62 ps, BUFx12f there 55 and 66 ps, BUFx12f half way 77 and 54 ps, and
BUFx12f at the group 65 and 91 ps.

Worst paths
-----------

From ``timing/MODE/CORNER`` of the sign-off run:

====== ====== ========== ======== =====================================================
Mode   Corner Check      Slack    Path
====== ====== ========== ======== =====================================================
func   SS     setup      -5.1 ps  ``rst_n`` to ``u_coefficient_0.u_macro/addr_in[2]``
func   TT     setup      +110 ps  ``u_history_2.u_macro`` to
                                  ``u_row_permutation.low_row[1]`` of engine unit 0
func   FF     setup      +162 ps  the same
func   SS     hold       +6.2 ps  ``scan_in[2]`` to ``u_canceller.align_difference_q[8]``
                                  (SI)
func   TT     hold       +5.8 ps  the same
func   FF     hold       +1.6 ps  the same
shift  SS     setup      +6.51 ns ``rst_n`` to ``u_coefficient_0.u_macro/addr_in[2]``
shift  FF     hold       +1.6 ps  ``scan_in[2]`` to ``u_canceller.align_difference_q[8]``
                                  (SI)
====== ====== ========== ======== =====================================================

One endpoint misses, by 5.1 ps: the synchronous reset's path into the
address of coefficient SRAM 0. The reset's budget is half the period from
the mean arrival (488 ps of input delay at SS), and the path's last stages
are three hold buffers, the last of them 52 ps on the SRAM's address pin,
whose Liberty asks 50 ps of setup and of hold. Hold is met at every corner
in both modes.

Tool lines
----------

From the clock tree stage::

    clock: 5 delay buffers on ctl_clk, core_clk later by 12.3 ps at slow and -7.4 ps at fast
    skew: 25 buffers
    timing: after repair, setup worst -47.2 ps, total -294 ps, hold worst 9.8 ps, total 0 ps

From the global route stage::

    timing: global route before the clock repairs, setup worst -66.5 ps, total -807 ps, hold worst 10.0 ps
    skew: grt_skew round 1 delayed 29 register groups, setup worst -45.1 ps, total -308 ps
    skew: grt_skew round 2 delayed 12 register groups, setup worst -22.2 ps, total -67 ps
    skew: grt_skew round 3 delayed 7 register groups, setup worst -0.6 ps, total -1 ps
    timing: 48 useful skew buffers, 6 buffers for far clock sinks
    clock: core_clk at slow: 7844 registers, mean 406.8 ps, 373.5 to 500.4 ps, skew 126.9 ps, port registers within 25.8 ps
    clock: ctl_clk at slow: 101 registers, mean 390.4 ps, 366.3 to 429.4 ps, skew 63.1 ps, port registers within 39.0 ps
    slvt: global route, worst slack -0.5 ps, total negative slack -1 ps, SLVT 5734 of 88330 cells (6.5%)
    timing: global route, setup worst -0.5 ps, total -1 ps, hold worst 9.5 ps, total 0 ps

From the ECO stage::

    eco: routed, setup worst -39.0 ps, total -148 ps, hold worst -5.0 ps, total -13 ps
    skew: eco_skew round 1 delayed 6 register groups, setup worst -15.8 ps, total -57 ps
    skew: eco_skew round 2 delayed 2 register groups, setup worst 6.8 ps, total 0 ps
    skew: eco_skew round 3 delayed 2 register groups, setup worst 10.2 ps, total 0 ps
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 246 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 269 hold buffers.
    clock: after the ECO, core_clk at slow: 7844 registers, mean 350.6 ps, 322.2 to 442.7 ps, skew 120.6 ps, port registers within 23.7 ps
    clock: after the ECO, ctl_clk at slow: 101 registers, mean 349.7 ps, 324.2 to 388.7 ps, skew 64.5 ps, port registers within 39.0 ps
    eco: after the ECO, setup worst -3.5 ps, total -3 ps, hold worst 0.5 ps, total 0 ps

From ``signoff run`` (the pending reasons cut)::

    OPEN  electrical   fail slew/func/FF: 15 pins over; worst u_transform_engine.u_bank_address.spectrum_arrival_macro[0]$_DFF_P_/SE 0.3513 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.005119 ns (at least 0), rst_n to u_coefficient_0.u_macro/addr_in[2]; 1 of 17274 endpoints miss
    FAIL  structure    fail pending/*: nothing fails under the pending row echo_canceller:structure: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row echo_canceller:clocks: remove the row
    FAIL  record       fail pending/*: nothing fails under the pending row echo_canceller:record: remove the row
    SIGNOFF FAIL echo_canceller (not signed off): 24 passed; failed: structure, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Results by check
----------------

=============== ======== ==========================================================
Check           Result   Figure or cause
=============== ======== ==========================================================
lock, design,   pass
size, goals
bench           pass     12 of 12 items
coverage        pass     98.9% of lines, 97.3% of branches (96.6% by the
                         design's own bench alone)
gatesim         pass     16 of 16 runs
placement       pass     4 of 4 items
macros          pass
grid            pass
routing         pass     601,629 um of wire, nothing above M7
antenna         N/A      the kit has no antenna rules
lvs             pass     metal and vias traced to every pin; SRAMs as black boxes
drc             pass     no judged marker on 113 of 561 windows; 30,895 markers in
                         17 rules that stock blocks break are not judged
equiv           pass     compared with ``scan_en`` at 0
rtl             pass     339 of 25,340 compare points by 20,000 random cycles
                         (multiplier products), the rest by proof
crossings,      pass
parasitics,
corners, sdc,
constrained,
exceptions
power           pass     71.4 mW on the workload at TT
ir              pass     8.26 mV on VDD (1.18% of 0.7 V), 7.80 mV on VSS (1.11%)
mutants         pass     93.3% of 30 and 90% of 20 in control; survivors 7,
                         18, 98 and 101 as in run 07
slack           open     setup -5.1 ps at SS in func on one endpoint; hold met
electrical      open     scan enable slew up to 0.351 ns at FF on 15 pins, 0.330
                         at SS on 9 (limit 0.32 ns)
structure       fail     only because its pending row no longer fails: the
                         tree stage now keeps each port on its own net
clocks          fail     only because its pending row no longer fails: the far
                         control registers have their own buffer
record          fail     only because its pending row no longer fails: this
                         run wrote ``runs/signoff.csv``
=============== ======== ==========================================================

The command asked for the removal of the structure, clocks and record rows,
and they are removed from ``signoff/pending`` after this run. On that file,
``signoff run --only structure,clocks,record`` on the same database passed
structure (7 of 7) and clocks (16 of 16); record gave an error, since a run
of only those checks yields no figure for it, so record is judged again only
by the next full run. The slack and electrical rows now give this
run's figures.

The project's own checks, run by ``make signoff`` on the ECO database: the
floorplan check passes (47.94% at the floorplan, 49.5% in this database, die
2:1, macros, channels, keep-outs, pin sides and layers, grid layers, signal
layers, 7.0% SLVT, 16 chains holding all 7,945 scan flops); the scan shift
simulation shifted its pattern through all 16 chains (651 cycles); the
four-state reset check found no unknown control output once its reset had
acted. ``make signoff`` ran from an empty build folder to its end and exited
with a failure for the ``signoff`` step alone.

.. image:: ir_drop.png

Static IR drop at the workload's power, worst of each 4 um tile, VDD left and
VSS right, from blue (none) to red (8.26 mV).

Causes and next fixes
---------------------

* Routed setup. Global route read -0.5 ps, the routed base database -39.0
  ps: the worst routed path runs from history SRAM 1's read data through an
  INVx1 that took 257 ps on its routed net into the row permutation of
  engine unit 0. Run 07 had routed 23 ps better than global route; this
  run, whose clock repairs had closed timing on the global route estimate,
  routed 38 ps worse. The ECO's useful skew on the routed parasitics took it
  to +10.2 ps with 10 buffers.
* The ECO's repairs without parasitics. Before its slew and hold repairs
  OpenROAD printed EST-0027 (no estimated parasitics, wire load models), so
  those repairs judged the nets that they touched without wires. The slew
  repair found nothing, while sign-off finds scan enable slew over the limit
  on 15 pins. The hold repair met -35.7 ps at the scan input of
  ``slot[398]``, whose clock the skew had just delayed, and inserted 269
  buffers; this run does not show how many of them the missing parasitics
  account for. The one setup miss that remains runs through three hold
  buffers into an SRAM address. The ECO must give the resizer parasitics
  (the global route estimate on the routed database) before it repairs, and
  repair hold with a setup margin.

Not run or not checked
----------------------

The full ``signoff run`` was not run again after the three pending rows
were removed; only structure and clocks were, as above. The congestion map shows the global router's figures, not the
detailed router's. The hand-off views were written (abstract and one
Liberty per corner, each corner in a session of its own) and were not read
back by a top-level run.
