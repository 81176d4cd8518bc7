Release run of release 1.1
==========================

Run 17 is the release run of release 1.1: a fresh clone of main at commit
2b53787, with ``build/`` a link to an empty folder, on a new 15-core, 47 GB
machine, every flow stage on 12 threads. It ran

1. ``make signoff FLOW_SIGNOFF_ARGS=--release``: release 1.0's stages to
   GDS and views, the patched copy and its resynthesis, the 1.1 ECO up to
   its routed database, then release 1.0's sign-off in the background on 3
   threads while the ECO's threshold swap and views and release 1.1's
   sign-off ran, and the project's own checks on both final databases;
2. ``signoff run --release`` again on both final databases, each with its
   own ``--out`` and 6 threads, side by side, with the locked limits beside
   the clone, since step 1's clone had none and both runs of step 1 gave
   ``lock`` as not applicable (below);
3. ``make views-check``, ``make views-check-fails`` and ``make pin-map`` on
   release 1.1's views, and ``make views-check`` on release 1.0's.

The test command ``.ci/run`` ran in a second clone of 2b53787 with an empty
``HOME`` during the first 17 minutes of step 1 and passed in 1,007 s; so
the machine was not quiet for synthesis, the floorplan and the first part
of global placement.

Commit 2b53787 differs from run 16's flow only in ``make signoff``: release
1.0's sign-off now starts once the ECO has routed, since the ECO's detailed
route took 35.7 GB of the machine's 47 GB in run 16 and a sign-off beside it
could run the machine out of memory.

.. image:: access_bound_eco.png

The ECO's final database of run 16, with the cells that release 1.0's
final database lacks marked red. Run 17 gave the same figures at every
stage (below), so the picture was not made again.

``make signoff``
----------------

``make signoff`` ended ``signoff: both releases' sign-off and the project's
checks passed`` with exit status 0 after 15,484 s (4 h 18 min), with a peak
of 36.7 GB in one process (the ECO's detailed route) and 556% of a core on
average.

============================ ============ ============ ============= ======== =========================
Stage                        Setup WNS    Setup TNS    Hold WNS      Time     Notes
                             (SS, ps)     (SS, ps)     (ps)          (s)
============================ ============ ============ ============= ======== =========================
Synthesis                    -            -            -             146      with ``.ci/run`` beside it
Floorplan                    -            -            -             72       frozen outline, 48.17%
Global placement             -            -            -             348
Placement repair             -            -            -             314
Clock tree                   -            -            -             663
Global route                 +15.4        0            +1.9          2,590    hold repair called twice,
                                                                              1.9 ps both times
Routed, flow's own report    +10.1        0            -1.4          1,466
Final                        -            -            -             351
1.0 ECO, routed again        +7.7         0            +10.8         2,645    57 cells added, 109 nets
                                                                              changed, 28.2 min routing
1.0 threshold swap           +7.7         0            +10.8         688      0 cells to SLVT
1.0 views                    -            -            -             338
1.1 patched copy             -            -            -             24
1.1 resynthesis              -            -            -             202      75,715 cells
1.1 ECO, whole block routed  -7.5         -34          +13.4         2,582    162 cells added, 241 nets
                                                                              changed, 27.8 min routing
1.1 threshold swap           +11.1        0            +13.4         763      56 cells to SLVT
1.1 views                    -            -            -             271
1.1 sign-off, ``--release``  +11.1        0            +13.4         1,020    SIGNOFF PASS, 12 threads
1.0 sign-off, ``--release``  +7.7         0            +10.8         2,794    SIGNOFF PASS, 3 threads,
                                                                              beside the 1.1 steps
Own checks, both releases    -            -            -             248      all pass
============================ ============ ============ ============= ======== =========================

Hold is the flow's own figure, the worst over the slow and fast corners, up
to the threshold swap rows, and the ECO's own timing on its extracted
parasitics on the ECO rows; on the sign-off rows it is at FF. Every figure
that run 16 also gives is the same here: the global route's hold stops at
1.9 ps at ``core_rst_n_q``, release 1.0's ECO adds 57 cells and reads +7.7
ps and +10.8 ps, and release 1.1's ECO adds 162 cells, reads -7.5 ps (total
-34 ps) after routing and +11.1 ps after the threshold swap, which gives the
same 56 cells their SLVT twins. The ECO's own lines::

    eco: 162 cells added, 241 nets changed
    eco: full routing took 27.8 minutes, 241 nets changed
    eco: the detailed router left no violation
    eco: after the ECO, setup worst -7.5 ps, total -34 ps, hold worst 13.4 ps, total 0 ps, 0 slew violations
    trim: round 1, 21 paths under 5 ps, 56 cells to SLVT, setup worst 11.1 ps, total 0 ps, hold worst 13.4 ps, total 0 ps

Release 1.0's stages to its views took 9,621 s (2.7 hours), and the 1.1
steps after them, to the end of ``make signoff``, 5,863 s.

Sign-off
--------

Step 1's two sign-off runs ended::

    SIGNOFF PASS echo_canceller_access_bound: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS echo_canceller: 29 passed; not applicable: lock, frozen, antenna, levels, faults

and ``record`` passed 16 of 16 items in each, against the figures of
``runs/signoff.csv``. ``lock`` was not applicable in both, with ``there is
no ../shared/lock, so nothing was compared``: the fresh clone lay in a
folder without the locked limits beside it. Step 2 put the locked limits
beside the clone, as run 15 had them, and ran ``signoff run --release`` on
both final databases again, side by side, in 22 and 23 minutes; ``lock``
passed in both (2 of 2 items for release 1.0, 1 of 1 for release 1.1),
``record`` passed 16 of 16 in both, nothing was open and nothing left
unrun::

    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS echo_canceller_access_bound: 31 passed; not applicable: antenna, levels, faults

So release 1.1 is signed off, and release 1.0's configuration still passes
on its rebuilt database.

The check lines of both step 2 runs are in ``17-signoff-release.txt``.

Release 1.1's figures, read by the sign-off command in step 1 and the same
as run 16's ``--record`` row::

    figures: bench_latency_cycles=4 bench_transform_cycles=15173 synth_cells=75715 die_area_um2=52488 core_area_um2=50407 cell_area_um2=11076 wire_length_um=6.028e+05 power_mw=71.437 period_ns=0.97656 setup_slack_ns=0.011102 hold_slack_ns=0.013413 timed_endpoints=34794 exceptions=2 excepted_endpoints=0

Among its 30 passing checks, ``frozen`` (9 of 9: ports, pins, pin order,
outline, placement with no start cell moved or removed, and the supply
layers), ``rebuilt`` (the abstract equals ``views/echo_canceller.lef``),
``coverage`` (99.6% of lines, 1,208 of 1,213, and 98.0% of branches, 434
of 443; release 1.0's configuration 1,200 of 1,205 and 430 of 439),
``equiv`` (the ECO's netlist against the resynthesized patched RTL, with
scan off), ``mutants`` (survivors 7, 96 and 99, as in run 16) and ``drc``
(no judged marker on 113 of 561 windows; 30,981 markers in 17 rules that
stock blocks break are not judged).

Own checks and views
--------------------

On release 1.1's final database the floorplan check passed (16 chains with
all 7,958 scan flops, chain 4 at 533 and chain 5 at 526), the scan shift
simulation shifted its pattern through all 16 chains in 661 cycles, and the
four-state reset check passed on the resynthesized netlist and on the ECO's
final netlist (0 unknown samples of control outputs, 0 access failures,
with either reset first). On release 1.0's final database the same checks
passed with 7,945 flops and 651 shift cycles.

``make views-check`` on each release's views failed on one item alone, the
empty SRAM cell, as in run 16::

    FAIL gds/references: 1 referenced cells without geometry in the view or the libraries: fakeram_256x128 (10 placed at the top)
    views check: FAIL, 1 items failed (gds/references), 5 s

The other 63 items passed, and every line of run 16's excerpts
(``16-views-check-1.0.txt`` and ``16-views-check-1.1.txt``) came out the
same, so the port timing and insertion latency tables of the integration
notes stand for run 17 too. Both views' LEF equals
``views/echo_canceller.lef`` byte for byte. ``make views-check-fails`` on
release 1.1's views failed on each of its five damages, as it must, and
``make pin-map`` on its LEF passed.

What failed or was not run
--------------------------

* ``make signoff`` took 4 h 18 min against the target of 4 hours, with
  ``.ci/run`` beside its first 17 minutes. Release 1.0's sign-off on 3
  threads (47 minutes) outlasted release 1.1's steps by 12 minutes.
* Step 1's sign-off runs did not compare the locked limits, since the clone
  had none beside it; step 2 stands in for that comparison.
* ``make views-check`` fails on the empty SRAM cell in both releases' GDS.
* ``make rc-compare`` and ``make pictures`` were not run.
* The release runs read 98.0% of branches for release 1.1, the figure that
  run 16 read with the W = 8 runs, though the sign-off command's help says
  that an extra bench does not count at a release; run 16 read 97.3%
  without them. Why the two agree was not traced.
* The items that run 16 left open stay open: the ECO routes the whole block
  again, it adds 160 cells where resynthesis spends 47, the longest scan
  chain grows to 533, and mutant 96 survives.
