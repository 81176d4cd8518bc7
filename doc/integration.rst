Integration notes
=================

The node-chip top places six instances of ``echo_canceller``, one for each
96 MHz channel. Each instance is a hard block with its own clocks, resets,
control port and scan chains. These notes give what you need to place,
connect, time and power the six copies. The behaviour at the ports is in the
interface document, and the floorplan, grid and clock tree behind the
figures here are in the specification, Floorplan and clocking.

Every figure below names the run that made it. The figures here are those
of run 15, the release run of release 1.0 (commit 17ef35c, RTL 964ea4b,
``runs/15-release.rst``), unless another run is named; release 1.2's are
under Changes from release 1.1, and release 1.3's (run 23) under Changes
from release 1.2. The views that you
integrate are the ones that ``make signoff`` writes at that commit from an
empty build folder. When you take views from a later run, read its own
figures from ``make views-check``, ``make pin-map`` and its run record.

Views
-----

``make views`` writes the views of the final (ECO) database into
``build/flow/views/``:

================================ ==============================================================
View                             Content
================================ ==============================================================
``echo_canceller.gds``           layout, with the kit's cells and the SRAMs as references
``echo_canceller.lef``           abstract with pins, supply pins and obstructions
``echo_canceller_CORNER.lib``    timing model for ``slow``, ``typical`` and ``fast``
``echo_canceller.v``             netlist with scan
``echo_canceller_CORNER.spef``   parasitics, one file per corner name
``echo_canceller.sdc``           the functional constraints that the block was closed to
``echo_canceller_shift.sdc``     the shift-mode constraints, with the same reference pins
================================ ==============================================================

Each Liberty file is written in an OpenROAD session of its own, with only
its corner's libraries loaded, because a session with several corners gave
a fast model the slow corner's clock-to-output times. The models are
written from the functional constraints with the driving cell taken off
every input, the clock ports included, so that your own clock buffer is not
counted twice. The Liberty files carry timing only, with no power data.

``make views-check`` reads the views back as a top reads them, and fails on
any item that does not hold:

* the LEF, with the kit's technology LEF: the class, the size against the
  frozen die, every port of the interface document with its direction, the
  edge and layer of every pin, the supply pins on M9, and obstructions that
  cover the die on M1 to M7;
* each Liberty file, linked in OpenSTA under a small top with every port of
  the interface document: setup and hold of every input group and clock to
  output of every output group against the port budgets, with the
  neighbours' clocks launched at the block's latest register clock for
  setup and at its earliest for hold, and the insertion latency of both
  clocks, which must fall from slow to typical to fast;
* the GDS, with the kit's cell libraries: one top cell, its bounding box
  against the LEF, every referenced cell with geometry, and the scan pins
  east of the SRAM row.

``make views-check-fails`` damages a copy of the views five ways (LEF size,
a pin moved into the die, a setup arc over budget, a renamed top cell, an
emptied via) and expects each to fail with its own message.

On run 15's views the check fails on one item: the SRAM cell has no geometry
(see Known limits). Every other item passes.

Clocks
------

``clk`` and ``ctl_clk`` of an instance must come from one source with
rising edges aligned, because the paths between them are timed as
synchronous, one core period wide. The block balances its two trees
to each other at its crossing registers. At the pins of an instance,
``ctl_clk`` may arrive at most 18.9 ps after ``clk`` and at most 24.9 ps
before it. These are the least, over the three corners, of the setup and
hold slack of the paths each way between the two clocks in the sign-off
timing of run 23 (``make crossing-skew``; fast binds both, slow allows 56.5
and 35.0 ps, typical 34.3 and 40.0 ps). Figures for run 15 were not
measured; this block's figures hold for the views of run 23
(``runs/23-operands-on-gated-clock.rst``).

The timing models give the insertion latency of each clock as a minimum and
a maximum clock tree path, from an ideal edge at the pin to the earliest and
the latest register.

.. table:: Insertion latency in the timing models, run 15 (ps)

   ============ ================= ================= =================
   Clock pin    Slow              Typical           Fast
                0.63 V, 100 C     0.70 V, 25 C      0.77 V, 0 C
   ============ ================= ================= =================
   ``clk``      244.8 to 327.3    185.2 to 249.9    150.9 to 205.4
   ``ctl_clk``  310.4 to 372.0    230.8 to 279.2    184.4 to 225.3
   ============ ================= ================= =================

Every port budget counts from the mean clock arrival at the block's
registers, not from the earliest or the latest. The views' SDC names, for
each clock, the register whose arrival lies nearest that mean at every
corner, as the reference pin of each input and output delay. In run 15 these
are ``u_transform_engine.g_unit[0].product_imag[0][128]$_DFF_P_/CLK`` for
``core_clk`` and ``u_control_port.axi_rdata[1]$_SDFFE_PN0P_/CLK`` for
``ctl_clk``. The timing models do not carry the mean, so you must balance
each instance as follows:

1. Time the top with each instance's netlist and SPEF, not with its timing
   model, while you build and balance the top's clock tree.
2. Balance the clock so that the arrival at the reference register of each
   instance equals the arrival at the neighbours' registers (the upstream
   FFT, the demapper, the reference source and the control master).
3. Check the result with the timing models at every corner. If you time
   with the models alone, launch the neighbours' clocks at the maximum for
   setup and at the minimum for hold, as the views check does. The margins
   of run 15 in that pairing are under Port timing.

The flow's own clock reports give the mean arrival at slow and fast (the
specification, Clock tree). They are measured from a port driven through
the constraints' BUFx2 driving cell, so they read later than the timing
models and are not a figure to balance to.

Port timing
-----------

============================== ================ ============ ==========================================
Ports                          Budget           Clock        Neighbour
============================== ================ ============ ==========================================
``rx_*``, ``window_*``         440 ps input     ``clk``      abutting upstream FFT, west edge
``ref_valid``, ``ref_data``    535 ps input     ``clk``      downstream reference across the die,
                                                             west edge
``ref_ready``                  535 ps output    ``clk``      the same
``clean_*``                    390 ps output    ``clk``      adjacent demapper, east edge
``axi_*``                      980 ps each way  ``ctl_clk``  control master, north edge
``rst_n``                      half the period  ``clk``
``ctl_rst_n``                  half the period  ``ctl_clk``
``scan_*`` of chains 0 to 14   half the period  ``clk``      scan controller, south edge
``scan_*`` of chain 15         half the period  ``ctl_clk``  the same
============================== ================ ============ ==========================================

The budget is the delay outside the block, counted from the mean register
clock. Inside, the block has the period less the budget and the setup
uncertainty. In shift mode every port has 3 ns of input or output delay.

.. table:: Views check on run 15's timing models (ps)

   ============================ ============================== ======== ======== ========
   Ports                        Check                          Slow     Typical  Fast
   ============================ ============================== ======== ======== ========
   ``rx_*``, ``window_*``       setup, used of 506.6           301.7    209.5    162.5
   ``rx_*``, ``window_*``       setup slack                    204.9    297.0    344.1
   ``rx_*``, ``window_*``       hold slack                     50.6     30.9     18.2
   ``ref_valid``, ``ref_data``  setup, used of 411.6           352.0    250.3    195.1
   ``ref_valid``, ``ref_data``  setup slack                    59.6     161.3    216.5
   ``ref_valid``, ``ref_data``  hold slack                     64.4     39.2     21.8
   ``rst_n``                    setup, used of 458.3           364.7    287.5    247.9
   ``rst_n``                    hold slack                     36.9     29.3     19.9
   ``axi_*`` inputs             setup slack                    295.9    454.4    543.1
   ``axi_*`` inputs             hold slack                     48.2     34.6     20.7
   ``ctl_rst_n``                hold slack                     47.6     31.3     20.2
   ``clean_*``                  clock to output, of 556.6      229.6    157.5    120.3
   ``ref_ready``                clock to output, of 411.6      186.7    130.0    98.6
   ``axi_*`` outputs            clock to output, of 943.1      166.0    116.3    88.4
   ============================ ============================== ======== ======== ========

"Used" is the time that the block takes inside, from the pin to the register
or from the clock to the pin, against what the budget leaves it.

Hold
----

Hold at the ports is met at every corner in run 15. The least slack is at
fast, with 18.2 ps on ``rx_valid`` and 19.9 to 21.8 ps on the other inputs,
each input changing at the block's earliest register clock (table above).

Inside the block, hold is met with +10.8 ps at FF in both modes (run 15,
sign-off), on the path from ``coef_rdata[30]`` in the canceller to
``axi_rdata[30]`` in the control port. The sign-off command's own notes
on closing report that flat timing at a top of ASAP7 blocks of this size
read hold inside a block 4 to 6 ps worse than the block alone. No run of
this block measures that loss, so treat it as a planning figure. With it,
expect hold inside each instance at +4.8 to +6.8 ps at FF when you time
the top flat. The flow repairs hold in the ECO to 15 ps and keeps a routed
database without repair only where hold at FF is 5 ps or more (the
specification, Margins), so a later run of the block keeps at least 5 ps,
which covers most of that loss. Time hold flat with each instance's netlist and SPEF before
tape-out, because only that timing shows the top's own clock skew between
instances.

Resets
------

``rst_n`` (core) and ``ctl_rst_n`` (control) are active low and synchronous
to their own clocks, so both clocks must run while a reset is low. A reset
acts at the first edge of its clock at which it is sampled low, and a
control reset must therefore cover at least one rising edge of ``ctl_clk``.

At power-up, with both clocks running, assert both resets together. Release
them together, or the core reset first, because coefficient and counter
accesses answer SLVERR while the core is in reset. In the first cycle after
either reset ends, every port accepts transfers. The control registers then
hold their defaults, with the coefficients frozen and ``step`` at 3. The
coefficients themselves are undefined until written, because no reset
clears the SRAMs, so write all 2,048 of them (zeros, for example) before
you clear ``freeze``.

Each reset can also be used alone in mid-traffic. A core reset clears the
windows, the engine, the sample count and the counters and keeps the
coefficients and the control registers. A control reset returns the
registers to their defaults and leaves the data path running. The interface
document, Resets, gives both in full. Coefficient accesses follow the
interface document, Registers. They wait while a burst uses the
coefficients, and a core reset answers SLVERR to an access that the core
has not yet made and OKAY to one already made. From release 1.1 no access
waits longer than 19,201 core cycles at W = 4, or 23,553 at W = 8.

Scan
----

Every flip-flop is a scan flip-flop, 7,945 in all, in the chains that the
specification describes (Clocks, resets, modes and test). Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and the chains have the same lengths in
runs 08, 13 and 15.

=========== =========== ======================
Chains      Clock       Flip-flops per chain
=========== =========== ======================
0           ``clk``     522
1 to 14     ``clk``     523
15          ``ctl_clk`` 101
=========== =========== ======================

A pattern therefore loads in 523 shift cycles. In shift mode ``scan_en`` is
1 and both clocks run at 100 MHz. ``scan_en`` also drives the test enable
of the four clock gates, through a buffer tree of its own from its one
pin. Only two modes are timed, with ``scan_en`` a constant 0 in func and 1
in shift. Switch ``scan_en`` and capture with the clocks at the shift
period, because an at-speed capture is not timed.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, each 0.024 um wide at the die edge. The pin placer places the
pins of each group within its span, in no fixed bit order, so take the
positions from the LEF of the views that you integrate.

.. table:: Pin map of run 15's LEF (``make pin-map``)

   ===== ===== ==== ============================== ==================================================
   Edge  Layer Pins Ports                          Position
   ===== ===== ==== ============================== ==================================================
   west  M4    62   ``rx_*``, ``window_*``         y = 66.3 to 105.7 um
   west  M4    34   ``ref_valid``, ``ref_data``,   y = 91.0 to 98.1 um
                    ``ref_ready``
   east  M4    41   ``clean_*``                    y = 85.3 to 95.5 um
   north M5    2    ``clk``, ``rst_n``             x = 166.9 to 167.0 um, near the centre
   north M5    116  ``ctl_clk``, ``ctl_rst_n``,    x = 180.3 to 323.1 um, except ``axi_rresp[0]``
                    ``axi_*``                      (15.9 um) and ``axi_bresp[0]`` (24.7 um)
   south M5    33   ``scan_en``, ``scan_in``,      x = 217.9 to 221.0 um, east of the SRAM row
                    ``scan_out``
   ===== ===== ==== ============================== ==================================================

Some ports are constant or unread, as the interface document specifies:

================================================= ====================================================
Ports                                             Behaviour
================================================= ====================================================
``axi_bresp[0]``, ``axi_rresp[0]``                always 0, since a response is OKAY (0) or SLVERR (2)
``axi_araddr[1:0]``, ``axi_awaddr[1:0]``          unread, since only aligned 32-bit accesses exist
``axi_wstrb``                                     unread, since every write is a whole word
================================================= ====================================================

These ports have no timing arc in the models. You can tie the unread
inputs, and you will see no transition on the constant outputs.

Power
-----

VDD and VSS are block pins on the straps of the M9 mesh (the specification,
Power grid), 15 of each, 157.7 um long. The VSS straps are centred from
x = 4.16 um to 306.56 um, and each VDD strap 3.2 um east of its VSS strap.
The LEF obstructs M1 to M9 over the whole die, the supply pins included, so
connect the top's grid on M9 directly over the pins.

The static IR limit is 3% per rail, shared between the block and the top
because their drops add, and the plan gives the block half of it (the
specification, Power grid). With the supplies ideal at its M9 pins and the
sign-off workload at TT, the block drops:

========= ============= =============== =====================================
Rail      Block drop    Share of 0.7 V  Left to the top of the 3% (21.0 mV)
========= ============= =============== =====================================
VDD       8.34 mV       1.19%           12.66 mV (1.81%)
VSS       7.88 mV       1.13%           13.12 mV (1.87%)
========= ============= =============== =====================================

These are run 15's figures. The worst drop lies at the north edge, at the
clock buffer of coefficient SRAM 1. Budget your grid to the other half at each
instance's pins, so that a later run of the block may use its full half.

One instance takes 71.4 mW at TT on the sign-off workload (run 15), 54.0 mW
of it in the SRAMs, about 102 mA at 0.7 V, so six instances take 428 mW.
The SRAMs' share comes from the kit's typical-only SRAM model, so the
figure is an estimate. Release 1.2 takes 46.0 mW (run 20, under Changes
from release 1.1).

Changes from release 1.0
------------------------

Release 1.1 is an ECO on release 1.0's final database: it adds the limit on
a burst's length that bounds every coefficient access (the interface
document, Changes from release 1.0). The outline, the pins and their shapes,
the supply grid on M8 and M9, and the place of every cell of release 1.0
stay as they are, and the LEF abstract is the same file
(``views/echo_canceller.lef``), so an instance of release 1.0 in the top's
floorplan takes release 1.1 without change. Every signal net is routed
again, so take the netlist, the SPEF and the timing models of release 1.1
together, and time the top again with them.

The ports keep their budgets at every corner. The figures of both releases'
timing models, from ``make views-check`` on each in run 16, as release 1.0 /
release 1.1 in ps; run 17, the release run of release 1.1
(``runs/17-release-1.1.rst``), gave every line of both excerpts again (``checks/compare_views.py`` on the excerpts
``runs/16-views-check-1.0.txt`` and ``runs/16-views-check-1.1.txt``):

.. table:: Port timing and insertion latency, release 1.0 / release 1.1 (run 16, ps)

   =================== =================== ============= ============= =============
   Ports               Figure              slow          typical       fast         
   =================== =================== ============= ============= =============
   rx_*, window_*      setup, used         301.7 / 302.4 209.5 / 210.2 162.5 / 167.4
   rx_*, window_*      setup slack         204.9 / 204.2 297.0 / 296.4 344.1 / 339.2
   rx_*, window_*      hold slack          50.6 / 58.7   30.9 / 37.1   18.2 / 21.8  
   ref_valid, ref_data setup, used         352.0 / 352.4 250.3 / 250.2 195.1 / 195.0
   ref_valid, ref_data setup slack         59.6 / 59.2   161.3 / 161.3 216.5 / 216.5
   ref_valid, ref_data hold slack          64.4 / 66.8   39.2 / 41.4   21.8 / 25.2  
   rst_n               setup, used         364.7 / 367.9 287.5 / 290.3 247.9 / 250.6
   rst_n               setup slack         93.6 / 90.4   170.8 / 168.0 210.3 / 207.7
   rst_n               hold slack          36.9 / 38.9   29.3 / 32.4   19.9 / 23.5  
   axi_* inputs        setup slack         295.9 / 296.0 454.4 / 459.3 543.1 / 549.1
   axi_* inputs        hold slack          48.2 / 47.8   34.6 / 34.1   20.7 / 20.3  
   ctl_rst_n           setup slack         488.8 / 488.2 619.6 / 619.1 690.9 / 690.5
   ctl_rst_n           hold slack          47.6 / 47.3   31.3 / 31.1   20.2 / 20.1  
   clean_*             clock to output     229.6 / 222.7 157.5 / 154.2 120.3 / 117.1
   ref_ready           clock to output     186.7 / 180.6 130.0 / 124.2 98.6 / 93.0  
   axi_* outputs       clock to output     166.0 / 167.7 116.3 / 117.5 88.4 / 89.2  
   clk                 insertion, earliest 244.8 / 248.0 185.2 / 188.9 150.9 / 154.8
   clk                 insertion, latest   327.3 / 328.5 249.9 / 250.8 205.4 / 206.1
   ctl_clk             insertion, earliest 310.4 / 310.3 230.8 / 230.7 184.4 / 184.4
   ctl_clk             insertion, latest   372.0 / 372.5 279.2 / 279.6 225.3 / 225.7
   =================== =================== ============= ============= =============

Hold at the inputs improves by up to 8.1 ps and setup at the inputs moves
by at most 4.9 ps. The earliest register clock of ``clk`` comes 3.2 to 3.9
ps later, since every net of the tree is routed again and four leaves
carry the change's 13 flip-flops, and the latest moves by at most 1.2 ps, so the balance of
``clk`` against ``ctl_clk`` at the crossing registers stays as it was. The
views' SDC names its own reference registers, so take them from the views
of release 1.1.

The change adds 13 scan flip-flops, 7,958 in all. Each joins the chain of
its nearest flip-flop, on the same clock, so chain 4 grows by 10 and chain 5
by 3, and a pattern loads in 533 shift cycles instead of 523 (the scan shift
check, run 16):

=========== =========== ==================== ====================
Chains      Clock       Release 1.0          Release 1.1
=========== =========== ==================== ====================
0           ``clk``     522                  522
1 to 3      ``clk``     523                  523
4           ``clk``     523                  533
5           ``clk``     523                  526
6 to 14     ``clk``     523                  523
15          ``ctl_clk`` 101                  101
=========== =========== ==================== ====================

Power and IR drop stay as they were: 71.4 mW at TT on the sign-off workload
in both releases (71.40 against 71.44 mW), and a static drop of 1.19% on VDD
and 1.13% on VSS, 8.34 and 7.88 mV, at the same place (run 16, sign-off).
Inside the block, hold at FF is +13.4 ps in release 1.1 against +10.8 ps,
and setup at SS +11.1 ps against +7.7 ps. Coefficient accesses answer within
the access time of the interface document, Registers, also while a burst
stops short.

Changes from release 1.1
------------------------

Release 1.2 is a new implementation from RTL with release 1.1's function,
cycle timing, outline, pins and abstract. Its release run, run 20 at commit
d59409b (``runs/20-release-1.2.rst``), passed every sign-off check but
``clocks``: one control register's clock pin has 61.9 ps of clock slew at
TT against the limit of 60 ps. Release 1.2 is therefore not signed off, and
its views are a candidate for your planning, not a release. Every figure in
this section is run 20's. When release 1.2 is released, take its netlist,
SPEF, timing models and SDC together, and time the top again with them.

What changed:

* Each SRAM is clocked through a clock gate of its own (ICGx4 beside its
  branch buffer of the register tree, with a BUFx8 beside the macro), only
  in a cycle with an access. The gate's test enable is ``scan_en``, so in
  shift every macro sees the shift clock as the registers do. The SRAM
  contents are not kept through a scan shift, as in release 1.1.
* Every signal pin is placed, fixed, at its position in
  ``views/echo_canceller.lef``. Sign-off's rebuilt check finds the new
  abstract equal to that file, and the LEF of run 20's views equals it
  byte for byte, so the instances in the top's floorplan take release 1.2
  without change. ``make pin-map`` gives the same edges and spans as
  release 1.1.
* Every cell is placed anew, so nothing of release 1.1's placement or
  routing is kept; the supply grid on M8 and M9 is the same.

For your power and IR budget: one instance takes 46.0 mW at TT on the
sign-off workload (28.7 mW of it in the SRAMs, 25.0 mW of that the
fixed 2.5 mW a macro), about 66 mA at 0.7 V, so six instances take
276 mW, against 428 mW with release 1.1. The static drop is 0.91% on VDD (6.38 mV) and 0.92% on VSS (6.45 mV), the worst at a clock buffer at (222.0, 94.2) um,
which leaves the top 14.6 and 14.5 mV of the 3%. Both figures rest on the SRAM's
typical-only model and are estimates.

The ports keep their budgets at every corner. The figures of both releases'
timing models from ``make views-check``, release 1.1 (run 16's excerpt,
which run 17 gave again) / release 1.2 (run 20), in ps
(``checks/compare_views.py`` on ``runs/16-views-check-1.1.txt`` and
``runs/20-views-check-1.2.txt``):

.. table:: Port timing and insertion latency, release 1.1 / release 1.2 (runs 16 and 20, ps)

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

Hold at ``rst_n`` is the least of any input in release 1.2: +8.3 ps at
slow, +9.9 ps at typical and +8.5 ps at fast, after the check's 8 ps hold
uncertainty, where release 1.1 had +23.5 ps or more. It is met at every
corner with the neighbour launched at the block's earliest register clock;
why it fell was not traced. The outputs ``clean_*`` and ``ref_ready`` leave
up to 30 ps later than in release 1.1 and stay within their budgets. The
views check passes every port group at every corner, and fails only on the
empty SRAM cell, as in every release. The insertion latency of ``clk``
moves by at most 5.3 ps and that of ``ctl_clk`` by up to 15.8 ps (earliest
register at slow). The views' SDC names release 1.2's own reference
registers, so take them from its views and balance the clocks to them as
under Clocks.

The scan chains keep their number and clocks. Synthesis and placement
are new, so each chain holds 523 or 524 flip-flops on ``clk`` (chains 0,
5 and 10 hold 523) and chain 15 holds 101 on ``ctl_clk``, 7,958 in all,
and a pattern loads in 652 shift cycles instead of 661 (the scan shift
check, run 20).

Changes from release 1.2
------------------------

The views of run 23 (``runs/23-operands-on-gated-clock.rst``) are those of
the RTL on main after release 1.2, which mends three rules of the interface
document (Resets and Registers, Conditions on the neighbours). Every pin,
the outline, the supply grid and the routing obstructions are release
1.2's; the abstract also obstructs the RVTN and RVTP implant layers, since
the final database now holds RVT logic cells. Placement and routing are
new. Every figure in this section is run 23's; take its netlist, SPEF,
timing models and SDC together, and time the top again with them.

* Power: 49.79 mW at TT on the sign-off workload, 28.67 mW of it in the
  SRAMs with the fixed 25.0 mW, about 71 mA at 0.7 V; the delay line of
  1,601 flip-flops added for the burst timing count takes 2.06 mW.
* Static drop: 0.92% on VDD (6.44 mV) and 0.90% on VSS (6.31 mV).
* Skew between ``clk`` and ``ctl_clk`` at the pins: see Clocks.
* Scan: chains 0 to 14 hold 629 or 630 flip-flops on ``clk`` and chain 15
  holds 147 on ``ctl_clk``, 9,593 in all (the flow's floorplan check).

Port timing and insertion latency of the timing models from ``make
views-check``, release 1.2 (run 20) / run 23, in ps (``checks/compare_views.py``
on ``runs/20-views-check-1.2.txt`` and ``runs/23-views-check.txt``):

.. table:: Port timing and insertion latency, run 20 / run 23 (ps)

   =================== =================== ============= ============= =============
   Ports               Figure              slow          typical       fast
   =================== =================== ============= ============= =============
   rx_*, window_*      setup slack         193.6 / 97.8  291.5 / 219.4 338.2 / 280.4
   rx_*, window_*      hold slack          43.5 / 89.8   28.9 / 53.6   15.1 / 32.7
   ref_valid, ref_data setup slack         45.1 / 34.8   155.0 / 145.5 211.6 / 207.7
   ref_valid, ref_data hold slack          66.0 / 81.8   38.7 / 49.2   20.3 / 30.7
   rst_n               setup slack         98.6 / 85.7   192.9 / 180.8 239.0 / 233.8
   rst_n               hold slack          8.3 / 24.9    9.9 / 18.8    8.5 / 15.6
   axi_* inputs        setup slack         333.2 / 136.4 497.7 / 391.8 585.8 / 533.3
   axi_* inputs        hold slack          53.5 / 95.6   41.6 / 58.7   30.7 / 39.3
   ctl_rst_n           setup slack         465.4 / 314.3 601.2 / 512.6 675.5 / 616.7
   ctl_rst_n           hold slack          60.3 / 122.4  42.8 / 80.7   30.0 / 53.5
   clean_*             clock to output     252.5 / 282.4 174.7 / 187.3 132.9 / 133.9
   ref_ready           clock to output     203.7 / 178.9 141.3 / 121.8 107.1 / 90.2
   axi_* outputs       clock to output     168.9 / 168.4 117.5 / 113.7 89.0 / 81.5
   clk                 insertion, earliest 250.1 / 268.7 187.9 / 203.1 152.4 / 165.7
   clk                 insertion, latest   326.6 / 363.1 245.5 / 272.8 201.3 / 220.2
   ctl_clk             insertion, earliest 294.5 / 334.8 220.7 / 248.8 177.4 / 198.9
   ctl_clk             insertion, latest   362.7 / 425.6 272.8 / 317.4 220.8 / 254.8
   =================== =================== ============= ============= =============

Every port group passes at every corner; the views check fails only on the
empty SRAM cell. Both clocks' insertion latency is up to 63 ps later than in
release 1.2, so balance to the reference registers of run 23's SDC.

Known limits
------------

* The kit has no layout of ``fakeram_256x128``, so its cell in the GDS is
  empty at all ten placements, and the views check fails on it. Replace the
  cell with the SRAM's layout, or accept an empty reference (run 15).
* The SRAM has a typical timing model only, derated by 10% each way in
  every mode. Its read and write paths, the power and the IR drop are
  therefore estimates (run 15).
* The LEF obstructs M1 to M9 over the whole die, with the M9 supply pins
  inside the obstruction. Connect on M9 directly over the pins. You cannot
  route over the block on any layer, M8 and M9 included (run 15).
* The timing models are written without a driving cell on the clock ports,
  so their insertion latency is lower than the flow's clock reports. They
  give the earliest and the latest register, not the mean, so balance to
  the reference register with the netlist and SPEF, as under Clocks
  (run 15).
* The three SPEF files hold one extraction, made with the kit's rules for
  a single corner, so the parasitics do not vary by corner (run 15).
* The register taken as the reference of the port budgets is the one
  nearest the mean arrival when the constraints are read, so two timing
  sessions on the same database can pick different ones. On run 14's
  routed database the choice moved hold at the ``rst_n`` register by about
  7 ps at slow. Time the ports with the reference pins that the views'
  SDC names (run 14, ``runs/15-release.rst``).
* The loss of hold inside the block under flat timing is a planning
  figure from the sign-off command's notes, not a measurement of this
  block (see Hold).
