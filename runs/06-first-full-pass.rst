First full pass to GDS
======================

The first pass takes the netlist synthesized from the RTL of commit 9df4951
(before the reference input register of commit b20ddad) from the placed
database through the clock tree,
global and detailed routing, fill and GDS, and runs every check of
``signoff`` on the result (``-D final=6_final``, the base variant, without the
ECO stage), group by group.

Stages
------

============================ ============ ============ ============= ==========
Stage                        Setup WNS    Setup TNS    Hold WNS      Notes
                             (SS, ps)     (SS, ps)     (FF, ps)
============================ ============ ============ ============= ==========
Detailed placement           -17.5        -66          -             ideal clocks
Clock tree, before repair    -70.1        -13,757      -46.5
Clock tree, after repair     -29.0        -76          +9.9
Global route                 -49.5        -4,324       -4.6          no overflow
Sign-off, routed             -17.6        -141         -7.5          33 and 3
                                                                     endpoints
============================ ============ ============ ============= ==========

Global routing used 16.3% of the resources on M2 to M7 (M2 30.6%, M3 30.9%,
M4 20.5%) with no overflow. Detailed routing reached 0 violations in its
fourth iteration, from 16,384 after the first, in 38 minutes on 8 threads
and 30 GB.

Tool lines
----------

From the clock tree stage, before and after the first fix below::

    slvt: before repair, worst slack -215.8 ps ... (scan_en setup at the func budget)
    slvt: before repair, worst slack -70.1 ps, total negative slack -13757 ps
    clock: core_clk at slow: 7804 registers, mean 392.0 ps, 363.0 to 459.5 ps, skew 96.5 ps

From ``signoff run --only timing``::

    fail setup/func/SS: -0.017622 ns (at least 0), u_canceller.u_coefficient_updater.product_iq_low[2]
         to u_canceller.u_coefficient_updater.product_q[33]; 33 of 17195 endpoints miss, by 0.1413 ns in all
    fail hold/func/FF: -0.00745 ns (at least 0), u_canceller.align_regressor[16] to
         u_transform_engine.sum_row[42] (SI); 3 of 17195 endpoints miss
    fail SS: 20 of 83282 loaded nets have no or partial parasitics: u_coefficient_0_u_macro_clock_branch, ...
    fail slew/func/SS: 13 pins over; worst clone_1_u_control_port.u_register_gate.u_icg/ENA 0.51 ns (at most 0.32)
    fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[1], scan_out[0], ...

Results by check
----------------

=============== ======== ==========================================================
Check           Result   Figure or cause
=============== ======== ==========================================================
sdc             pass
constrained     pass
exceptions      pass
corners         pass
clocks          pass     latency 325 ps, skew 84 ps, port skew 21 ps, clock slew 36 ps
slack           fail     setup -17.6 ps at SS in func; hold -7.5 ps at FF, 3 endpoints
parasitics      fail     20 SRAM clock nets; the nets added by the tree hook share
                         names with their buffers, so the SPEF nodes are misread
electrical      fail     slew on a cloned clock gate's enable (0.51 ns); 15 scan
                         ports with no buffer
placement       pass     82,610 cells, 49.5% utilization
macros          pass
routing         pass     598 mm of wire, 796,952 vias, nothing above M7
antenna         N/A      the kit has no antenna rules
grid            fail     3,952 supply pins of clock tree buffers on no net
power, ir       error    Yosys cannot read the final netlist: a cell and a net are
                         both named u_coefficient_0_u_macro_clock
equiv, rtl,     error    the same netlist name clash
structure,
crossings
size            pass
lvs             pass     metal and vias traced to every pin; SRAMs as black boxes
drc             fail     102 markers of M6.W.2 (M6 over 640 nm wide) and 16 of
                         V7.M7.EN.1 (V7 enclosure by M7), at the grid's via stacks
                         from M5 to M8, on 113 of 561 windows; 25,003 markers in 15
                         rules that stock blocks also break are not judged
=============== ======== ==========================================================

Causes and fixes
----------------

* scan_en setup. The tree's repair first chased scan_en to 7,900 scan enable
  pins and the clock gates' test pins at the functional port budget, a path
  that is constant in both sign-off modes. The tree's constraints now leave
  scan_en's setup out (``flow/clock_tree.sdc``), which took the worst slack
  before repair from -215.8 to -70.1 ps.
* The reference port. The worst path after the tree ran from ``ref_valid``
  into the enable of the sample count (-66.3 ps). The RTL now registers the
  reference at the port (commit b20ddad); this pass does not have it.
* The control port's clock gate. Repair cloned the gate, and the clone's
  enable slewed at 0.51 ns, although its enable already came from the AXI
  valids and the state alone (commit 9df4951). Repair must not clone clock
  gates; this is open.
* Repair after global route stopped on that clone (RSZ-3006, it is dont_touch
  inside the tree), so it is skipped, and the ECO stage repairs instead.
* The SRAM clock buffers. The tree hook of this pass named each new net like
  its buffer; the hook committed in 0a9a249 names the buffers ``..._buffer``. That clash broke the parasitics
  and every check that reads the final netlist.
* Supply pins of the clock tree buffers and the scan ports' buffers are not
  handled by the flow yet.
* The power grid's connections from M5 to M8 stack vias whose M6 and M7
  pads break M6.W.2 and V7.M7.EN.1; the via arrays need limits or
  intermediate straps.

Not run in this pass: the ECO stage, the hand-off views, ``make signoff`` from
a clean checkout, gatesim on the final netlist, IR drop and power (blocked by
the netlist name clash), and the congestion and IR drop maps.
