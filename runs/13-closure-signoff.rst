Closure run
===========

Run 13 takes the RTL of commit 964ea4b, whose coefficient SRAM writes no
longer depend on the reset port (``runs/09-reset-to-sram.rst``), from
synthesis to GDS at the frozen outline, with the scan enable tree
(``runs/11-scan-enable-tree.rst``), the fitted global route wire values, the
long-net buffering and the ECO on parasitics (``runs/12-route-correlation.rst``).
The stages ran one after another into one build folder, each from the flow
of the commit that stood when it started, since the later stages' scripts
were finished while the earlier ones ran; sign-off then ran with ``make
signoff FLOW_SIGNOFF_ARGS="--record -v"`` at commit 8da3ebe, and again with
the pending rows removed (commit 6706e94). Every stage ran on 12
threads.

.. image:: routed.png

The routed ECO database: history SRAMs brown, working SRAMs dark blue and
coefficient SRAMs green; flip-flops of the transform engine blue, of the
canceller and updater green, of the tracker orange and of the control port
purple; other cells grey.

Stages
------

============================ ============ ============ ============= ======== =========================
Stage                        Setup WNS    Setup TNS    Hold WNS      Time     Notes
                             (SS, ps)     (SS, ps)     (FF, ps)      (s)
============================ ============ ============ ============= ======== =========================
Synthesis                    -            -            -             457      76,030 cells
Floorplan                    -            -            -             181      frozen outline, 48.17%
Global placement             -            -            -             1,460
Placement repair             +0.4         0            -             913      200 buffers on 196 nets
                                                                              over 150 um
Clock tree, before repair    -74.8        -5,235       -59.4         2,125    scan enable tree first
Clock tree, after repair     -0.6         -1           +9.2
Global route, stock repair   -1.0         -3           +10.0         1,710    217 hold buffers
Global route, clock repairs  +15.4        0            +10.0                  63 skew, 10 far-sink,
                                                                              104 hold buffers
Routed, flow's own report    +9.2         0            +0.8          3,874    0 violations, 64 min,
                                                                              33.1 GB
Final                        -            -            -             512
ECO, repaired on estimate    +10.7        0            +10.0         5,404    1 skew, 15 slew and
                                                                              144 hold buffers
ECO, routed again            -2.3         -6           +4.5                   308 cells added, 67 min
                                                                              of routing
Threshold swap               +8.9         0            +4.5          1,154    12 cells to SLVT, with
                                                                              the final report and GDS
Views                        -            -            -             530
Sign-off, final database     +8.9         0            +4.5          1,839    hold worst at FF in both
                                                                              modes
============================ ============ ============ ============= ======== =========================

The times of the stages up to global route were measured while other jobs
shared the machine, so they are up to twice run 08's (placement 1,460 s
against 729 s). Global route predicted the routed setup WNS within 6.2 ps
(+15.4 against +9.2 ps), where run 08 missed it by 38.5 ps. Hold lost 9.2 ps
from global route to the routed database, so the ECO repaired hold to its
10 ps margin and routed the block again. The reroute took 9.2 ps of hold
and 13.0 ps of setup from the repaired figures, which left setup 2.3 ps
short on three endpoints. A new stage after the ECO (commit 8da3ebe)
gave the LVT logic cells on the paths under 5 ps their SLVT twins, which keep
the footprint, so the block did not need a third route::

    trim: routed ECO database, setup worst -2.3 ps, total -6 ps, hold worst 4.5 ps, total 0 ps
    trim: round 1, 3 paths under 5 ps, 12 cells to SLVT, setup worst 8.9 ps, total 0 ps, hold worst 4.5 ps, total 0 ps

The ECO's figures are the flow's own on ``flow/clock_tree.sdc`` with both
corners loaded. Its repairs ran on the global route estimate with the
extraction read over it, and printed no EST-0027.

Sign-off
--------

The first ``signoff run`` on the final database passed every check but two,
and those two failed only because their pending rows, run 08's misses, no
longer failed::

    FAIL  electrical   13 of 14 items passed, 678 s
            fail pending/*: nothing fails under the pending row echo_canceller:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 687 s
            fail pending/*: nothing fails under the pending row echo_canceller:slack: remove the row
    SIGNOFF FAIL echo_canceller (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows were removed, leaving ``signoff/pending`` empty, and ``make signoff``
ran again on the same databases (every stage up to date)::

    SIGNOFF PASS echo_canceller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============== ======== ==========================================================
Check           Result   Figure
=============== ======== ==========================================================
slack           pass     setup +8.9 ps at SS in func (``spectrum_s[11]`` to
                         ``product_iq_high[21]`` in the canceller), +6.28 ns in
                         shift; hold +4.5 ps at FF in both modes
                         (``access_state[0]`` to coefficient SRAM 0's ``ce_in``),
                         +16.0 ps at TT, +23.8 ps at SS
electrical      pass     worst slew 0.285 ns at FF, 0.279 ns at SS, on logic pins
                         (limit 0.32 ns); no scan enable pin among the worst
clocks          pass     core_clk mean 324.5 ps at SS, port registers within
                         33.7 ps (limit 48.8), ctl_clk within 32.4 ps (limit 97.7);
                         clock slew 38.9 ps at TT (limit 60)
goals           pass     ``bench_transform_cycles`` 15,173 (at most 19,296),
                         ``bench_latency_cycles`` 4 (at most 9), ``die_area_um2``
                         52,488 (at most 52,488)
size            pass     76,020 cells after synthesis (ceiling 100,000)
bench           pass     13 of 13 items
coverage        pass     99.6% of lines, 98.0% of branches
mutants         pass     96.7% of 30, 95% of 20 in control
gatesim         pass     18 of 18 items
equiv, rtl      pass
drc             pass     no judged marker on 113 of 561 windows; 30,912 markers in
                         rules that stock blocks break are not judged
lvs             pass     SRAMs as black boxes
routing         pass     597,710 um of wire, 802,576 vias, nothing above M7
placement,      pass     82,132 placed cells, 10,757 um2 of cells, 49.6% of the
macros, grid             core with macros and taps
power           pass     71.3 mW on the workload at TT, 54.0 mW of it in the SRAMs
ir              pass     8.33 mV on VDD (1.19% of 0.7 V), 7.88 mV on VSS (1.13%)
crossings,      pass
parasitics,
corners, sdc,
constrained,
exceptions,
structure, lock,
design
frozen, antenna, N/A     nothing frozen; the kit has no antenna rules; no rebuilt
rebuilt, levels,         view, hardened block or fault list; record writes
faults, record           ``runs/signoff.csv``
=============== ======== ==========================================================

Synthesis counted 76,030 cells in Yosys's statistics and 76,020 by
sign-off's size check.

The goals were run with ``-v``, and each is judged on its measured figure::

    PASS  goals        3 of 3 items passed, 0 s
            pass bench_transform_cycles: 15173 (at most 19296)
            pass bench_latency_cycles: 4 (at most 9)
            pass die_area_um2: 52488 (at most 52488)

 An earlier run of lock, design, bench and goals alone
judged the two bench figures and gave ``error die_area_um2: this run measured
no figure die_area_um2``, since only layout measures it.

The second ``make signoff`` ended ``flow: sign-off and the project's checks
passed`` with exit status 0. The project's own checks on the final database,
in both runs: the floorplan check passes
(48.03% at the floorplan, the frozen outline, 16 chains holding all 7,945 scan
flops, 4.8% SLVT); the scan shift simulation shifted its pattern
through all 16 chains (651 cycles); the four-state reset check found no
unknown control output once its reset had acted.

Hold margin
-----------

Hold at FF is +4.5 ps in both modes, 0.5 ps short of the 5 ps that a top
timing six instances needs. The worst path is the canceller's access state
into coefficient SRAM 0's enable, against the SRAM's 50 ps hold. The ECO had
repaired hold to +10.0 ps on the estimate, and its full reroute took 5.5 ps of
that back. The threshold swap cannot add hold, since the only slower
threshold (RVT) is kept out of the design.

Views
-----

``make views-check`` on run 13's views passes every item but one::

    PASS lib/slow/rst_n/setup: 1 ports, worst rst_n takes 365.1 of 458.3 ps (976.6 - 488.3 - 30), slack 93.2 ps
    FAIL gds/references: 1 referenced cells without geometry in the view or the libraries: fakeram_256x128 (10 placed at the top)
    views check: FAIL, 1 items failed (gds/references), 19 s

The kit has no layout for the SRAM, so its cell in the GDS is empty; sign-off
takes it as a black box with its LEF pins.

What failed or was not run
--------------------------

* The run was not made from an empty build folder in one ``make signoff``:
  the stages ran one after another as their scripts were finished, and the
  early stages' times include other jobs on the machine. A release run from
  a fresh clone is still to be made, so the 4-hour target is not measured.
  The stage times above add up to about 5.6 hours, 90 minutes of it the
  ECO stage with its second full route.
* Hold at FF misses the 5 ps margin by 0.5 ps (above).
* The incremental ECO route was not seen to finish (``runs/12-route-correlation.rst``).
* ``make rc-compare`` does not judge the 810 drivers that its parasitic
  annotation reports as unannotated.
