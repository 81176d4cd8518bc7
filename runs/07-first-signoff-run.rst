First sign-off run
==================

Run 07 takes the RTL at freeze (commit b20ddad) from synthesis to GDS with the
flow of commit 199be6e, starting from an empty build folder, and runs every
check of ``signoff`` on the routed base database (``-D final=6_final``,
before the ECO stage). It is the first run with the grid's M6 and M7 straps,
the supply connection of cells added by the tree, the port buffers and no
clock gate cloning.

.. image:: routed.png

The routed base database: history SRAMs brown, working SRAMs dark blue and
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
Global route                 -60.9        -618         +10.0         no overflow
Routed, flow's own report    -37.4        -269         -5.5          extracted
Sign-off, routed base        -37.4        -269         -3.9          14 and 6
                                                                     endpoints
============================ ============ ============ ============= =================

Synthesis gave 75,640 cells. After scan the cell area is 9,936 um2, so the
floorplan script set a core of 319.7 x 157.7 um in a die of 324.0 x 162.0 um
(48.1% with the macros and taps by the script's own count, 47.9% by the
floorplan check). The routed block
holds 81,938 cells without fill, 49.5% of the core with the macros and
taps; 7.0% of its logic cells are SLVT.

On 8 threads the stages took 5 minutes for synthesis, 3 for the floorplan,
33 for placement, 35 for the clock tree with its repair, 24 for global
routing with repair, 93 for detailed routing and 14 for the final stage. The
detailed router left 16,595 violations after its first pass, 1,565, 779 and
10 after the next three, and none at the end, in 84 minutes and 30.8 GB at
the peak.

Global routing used 16.6% of the resources on M2 to M7 (M2 30.9%, M3 31.5%,
M4 19.8%, M5 10.1%, M6 9.0%, M7 0.7%) with no overflow. Sign-off measures
601,346 um of signal wire, most of it on M3 (230,476 um), and 798,897 vias.

.. image:: congestion.png

Congestion after global routing, from the usage and capacity that the router
left on its gcell grid, summed over M2 to M7 (blue empty, green, yellow, red
full; macros grey). The grid's usage includes what the supply straps, macros
and layer adjustments hold back. No gcell is over capacity; the busiest
places are the mouths of the SRAM channels and the logic above the working
pairs.

Worst paths
-----------

From ``timing/MODE/CORNER`` of the sign-off run:

====== ====== ========== ======== =====================================================
Mode   Corner Check      Slack    Path
====== ====== ========== ======== =====================================================
func   SS     setup      -37.4 ps ``u_canceller.update_regressor[18]`` to
                                  ``u_coefficient_updater.product_qi_high[24]``
func   TT     setup      +120 ps  ``u_history_2.u_macro`` to ``row_permutation.slot[256]``
func   FF     setup      +174 ps  the same
func   SS     hold       +0.4 ps  ``scan_in[0]`` to ``u_canceller.align_regressor[3]`` (SI)
func   TT     hold       -0.7 ps  the same
func   FF     hold       -3.9 ps  the same
shift  SS     setup      +6.29 ns
shift  FF     hold       -3.9 ps  ``scan_in[0]`` to ``u_canceller.align_regressor[3]`` (SI)
====== ====== ========== ======== =====================================================

The setup misses are all multiplier products of the coefficient updater (14
endpoints). They are launched from registers on the ungated tree and captured
on the canceller's gated tree, whose leaves arrive about 80 ps earlier at the
slow corner once the derates are counted, and the products' own paths on to
the accumulators have over 600 ps to spare. The hold misses are the first
flip-flop of scan chain 0 and five others behind the scan inputs.

Tool lines
----------

From the clock tree stage::

    clock: 5 delay buffers on ctl_clk, core_clk later by 12.3 ps at slow and -7.4 ps at fast
    slvt: after LVT setup repair, worst slack -75.2 ps, total negative slack -4383 ps
    skew: 25 buffers
    timing: after repair, setup worst -47.2 ps, total -294 ps, hold worst 9.8 ps, total 0 ps

From the final stage::

    clock: core_clk at slow: 7844 registers, mean 353.3 ps, 323.6 to 433.9 ps, skew 110.3 ps
    clock: ctl_clk at slow: 101 registers, mean 340.3 ps, 323.9 to 365.8 ps, skew 41.9 ps
    timing: final, setup worst -37.4 ps, total -269 ps, hold worst -5.5 ps, total -9 ps

From ``signoff run`` (the pending reasons cut)::

    OPEN  slack   fail setup/func/SS: -0.037449 ns (at least 0), u_canceller.update_regressor[18]$_DFFE_PP_/QN
                  to u_canceller.u_coefficient_updater.product_qi_high[24]$_DFF_P_/D; 14 of 17274 endpoints miss
                  fail hold/func/FF: -0.003853 ns (at least 0), scan_in[0] to u_canceller.align_regressor[3]$_DFFE_PP_/SI
    FAIL  clocks  fail slew/func/TT: 133.49 ps (at most 60), u_control_port.edge_length[3]$_SDFFE_PN0P_/CLK; 18 of 7945 pins over
    OPEN  electrical  fail slew/func/SS: 26 pins over; worst u_transform_engine.u_bank_address.spectrum_arrival_macro[0]$_DFF_P_/SE 0.3658 ns (at most 0.32)
    OPEN  structure   fail drivers: 16 nets with drivers that can fight ...: scan_in[0], scan_in[10], ...
                      fail undriven: 16 undriven nets and pins ...: hold21651.A, hold21787.A, ...

Results by check
----------------

=============== ======== ==========================================================
Check           Result   Figure or cause
=============== ======== ==========================================================
lock, design    pass
bench           pass     12 of 12 items
coverage        pass     98.9% of lines, 97.3% of branches (96.6% by the
                         design's own bench alone)
gatesim         pass     16 of 16 runs
size            pass     75,640 cells after synthesis
placement       pass     81,938 cells, 10,699 um2, 49.5% utilization
macros          pass
grid            pass     every supply pin connected (3,952 were not in run 06)
routing         pass     601,346 um of wire, nothing above M7
antenna         N/A      the kit has no antenna rules
lvs             pass     metal and vias traced to every pin; SRAMs as black boxes
drc             pass     no judged marker on 113 of 561 windows; 31,026 markers in
                         17 rules that stock blocks break are not judged
equiv           pass     compared with ``scan_en`` at 0
rtl             pass     339 of 25,340 compare points by 20,000 random cycles
                         (multiplier products), the rest by proof
crossings       pass
parasitics      pass     every loaded net annotated
power           pass     71.3 mW on the workload at TT, 54.0 mW of it the SRAMs'
                         2.5 mW each and their Liberty figures
ir              pass     8.29 mV on VDD (1.18% of 0.7 V), 7.83 mV on VSS
corners, sdc,   pass
constrained,
exceptions
clocks          fail     clock slew 133 ps at TT (limit 60 ps) on 18 control
                         registers that placement pulled up to 148 um from their
                         leaf buffer on the control port's gated tree
slack           fail     setup -37.4 ps at SS in func (14 endpoints); hold -3.9 ps
                         at FF in both modes (6 endpoints)
electrical      fail     scan enable slew up to 0.39 ns at FF on 26 to 37 pins
                         (limit 0.32 ns)
structure       fail     the tree stage's port buffers left each scan input's
                         name on the net behind the buffer, so the netlist gives
                         the port and the buffer's output one name
mutants         pass     93.3% of 30 and 90% of 20 in control; survivors 7,
                         18, 98 and 101 are run 02's 7, 17, 97 and 100 (the same
                         lines of code, numbered after the new input register)
record          error    no row in ``runs/signoff.csv`` yet; it is written by
                         the first run with ``--record``
=============== ======== ==========================================================

Six pending rows of run 06 (grid, parasitics, power, ir, equiv, crossings)
no longer fail, and the command asked for their removal.

.. image:: ir_drop.png

Static IR drop at the workload's power, worst of each 4 um tile, VDD left and
VSS right, from blue (none) to red (8.29 mV). The worst tiles are at the
north edge between the coefficient SRAMs, where the mesh has no strap over
the channel, and over the logic above the working pairs.

Causes and fixes
----------------

* Setup. The misses sit where an ungated launch meets a gated capture, and
  the tree's useful skew left them because each of their leaf nets also
  clocks registers that cannot move. The ECO stage now gives the missing
  registers a buffer of their own on the clock pin where the paths that they
  launch have the time. On the routed base database that took the worst
  setup slack from -37.4 to +10.8 ps with 25 buffers, before routing again.
* Clock slew. The ECO gives the sinks of a clock net that lie over 40 um from
  its driver a buffer at the centre of each group of them (six buffers here).
* Scan enable slew. The ECO repairs slew and capacitance ahead of timing
  repair.
* Port net names. The ECO gives each port's net the port's name and renames
  the net behind the buffer. The tree stage's hook now keeps each port on
  its own net (a later commit than this run's flow), so the next run from the
  tree has no names to correct.
* Hold. The ECO repairs hold with a 10 ps margin after these changes.

Not run or not checked
----------------------

The project's own checks on the routed base database: the floorplan check
(utilization, outline, macro orientation, channels and keep-outs, pin sides
and layers, grid layers, signal layers, SLVT share and scan chains) passes,
and the four-state reset check passes. The scan shift check fails: Verilator
rejects the netlist, which assigns to the ``scan_in`` inputs because of the
port net names above.

The ECO stage was stopped and started again three times during this run to
take the fixes above;
its result, the hand-off views and a sign-off run on the ECO database come
in the next record. ``make signoff`` was started from this checkout with an
empty build folder and reached the ECO stage; it has not yet run to its end.
The congestion map shows the global router's figures, not the detailed
router's.
