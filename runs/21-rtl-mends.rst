Run 21: flow from the mended RTL, stopped at global route
=========================================================

Run 21 ran the flow from RTL 4e86428, which mends three rules of the
interface document (below), in a fresh clone of main at that commit, with
``build/`` a link to an empty folder and the specification's locked files
beside the clone, on a 15-core, 47 GB machine (``nproc`` 15), every stage on
12 threads: ``make signoff FLOW_SIGNOFF_ARGS=--release``. It was stopped in
the global route stage, whose setup repair made no progress at -118.8 ps,
so no routed database, views or sign-off exist for this RTL.

The RTL
-------

* ``control_port``: a coefficient access presented while a request
  abandoned by a control reset is still raised waits in its own state,
  latched in a pending slot that a control reset keeps and a core reset
  clears, and is judged against every core reset as a waiting access. Before,
  it stayed unlatched in ``PORT_IDLE``, so a second control reset lost a
  write, and a one-cycle core reset between control edges was not seen.
* ``boundary_tracker``: a run of one tag ends only at a subcarrier of
  another tag or at a core reset, no longer after 2,048 subcarriers counted
  from its first. A segment count keeps that end for the owner's time-out.
* ``boundary_tracker``: every late burst start is judged. The two watches
  became a 1,600-cycle delay line of late starts, in fifty 32-bit shift
  registers, each clocked through a clock gate of its own only while the
  pointer selects it.

The unit benches of the tracker and the control port gained cases that
fail on the RTL before the mend (12 and 31 checks) and pass on it; the model
ends a run only at a tag change or a reset, and ``stalledge`` expects
``BURST_LENGTH_ERRORS`` 4 where it expected 5. ``make model-test``,
``make bench`` and ``make function`` passed at the commit, and CI's model
tests, unit benches and ``make function`` at 2a2c2b2, which has the same RTL.

The flow
--------

================ ============ ============ ============= ======== ===================================
Stage            Setup WNS    Setup TNS    Hold WNS      Time     Notes
                 (SS, ps)     (SS, ps)     (ps)          (s)
================ ============ ============ ============= ======== ===================================
Synthesis        -            -            -             388      78,996 cells with the SRAMs
                                                                  (run 20: 76,342)
Floorplan        -            -            -             210      49.29% utilization (CI's
                                                                  floorplan check, same RTL)
Global placement -            -            -             999
Placement repair -4.4         -6           -             1,245    86,908 cells
Clock tree       -100.7       -1,470       +4.4          3,282    97,287 cells; 7,460 hold buffers
Global route     -118.8       -18,374      -             stopped  repair at iteration 410, 113
                                                                  endpoints, no progress
================ ============ ============ ============= ======== ===================================

From the clock tree's log::

    clock: core_clk at slow: 9448 registers, mean 498.6 ps, 473.9 to 614.1 ps, skew 140.2 ps, port registers within 51.1 ps
    timing: hold before repair, worst -96.8 ps, total -62866 ps
    slvt: after useful skew, worst slack -100.7 ps, total negative slack -1463 ps, SLVT 5827 of 89827 cells (6.5%)
    timing: after repair, setup worst -100.7 ps, total -1470 ps, hold worst 4.4 ps, total 0 ps

The worst path, timed on the clock tree database with the flow's wire
values (an OpenSTA probe, not a flow stage), runs from
``u_canceller.update_regressor[27]`` on the register tree to
``u_canceller.u_coefficient_updater.product_qi_high[24]`` on the
canceller's gated tree, -79.7 ps: the launch clock arrives at 515.0 ps,
through eight delay buffers at the root of the register tree, and the
capture clock at 410.7 ps, about 100 ps earlier, through the canceller's
clock gate. The clock tree's hold repair inserted 7,460 buffers, of which
865 drive tracker endpoints, where run 14's clock tree inserted 4,145.

Cause and change
----------------

The fifty clock gates of the delay line each brought a gated subtree of 32
flip-flops into the clock tree. The tree builder took the gates apart from
the registers and delayed the register tree at its root, and the
canceller's gated tree was left about 100 ps early, which no repair could
recover. Commit 1b05b25 makes the delay line one ungated shift register of
1,601 bits on the register tree, with a fill count that masks its top bit
for 1,601 cycles after a core reset, so that no clock gate is added to
release 1.2's clock structure. It costs the clock power of 1,601 flip-flops
that are clocked in every cycle, estimated at 1 to 2 mW, which is not yet
measured. Run 22 runs the flow of that commit.

That the gates caused the imbalance is inferred from the clock tree's
structure and the one path above; run 22's clock tree is the test.

Not run
-------

Detailed route, the ECO, the views, sign-off and the own checks on a final
database, for this RTL. The floorplan check failed in CI at 2a2c2b2
(``utilization/floorplan: 49.29% at the floorplan, target 48.0% within
1.0``); its target is 49% since 30bb72e.
