Release 1.1 ECO
===============

Run 16 makes release 1.1, the bound on coefficient access (the design
review, R31), as an ECO on release 1.0's final database. It ran in a new
checkout of main with ``build/`` a link to an empty folder on a 15-core
machine, every flow stage on 12 threads, with benches and trials of the
change on at most 4 threads beside it. It is not the release run of 1.1,
which starts from a fresh clone at the release commit.

1. ``make views`` rebuilt release 1.0 from the frozen flow, and ``make
   views-lef`` wrote ``views/echo_canceller.lef`` from it (commit a5ebb34).
2. ``make access-bound-source`` and ``make access-bound-synth`` patched a copy
   of the tree and resynthesized it. Without the patches the copy gives
   release 1.0's netlist byte for byte.
3. The ECO script was tried on the rebuild's clock tree database and, up to
   its repairs, on its routed base database, then run three times on the
   final database (``make access-bound-eco``), the third followed by the
   threshold swap and the views.
4. Both sign-off configurations, each with its own ``--out``, the project's
   own checks on the 1.1 database and ``make views-check`` on both views.

``make signoff`` as a whole was not run: its steps ran one by one while the
ECO was brought up, so its time is not measured.

.. image:: access_bound_eco.png

The ECO's final database, with the cells that release 1.0's final database
lacks marked red (``eco/access_bound/eco_picture.py``). SRAMs blue, other
cells grey.

Release 1.0 rebuilt
-------------------

============================ ======== ===============================================
Stage                        Time (s) Notes
============================ ======== ===============================================
Synthesis                    151      76,020 cells
Floorplan                    73
Global placement             302
Placement repair             362
Clock tree                   835
Global route                 2,874
Detailed route               1,742
Final                        385
ECO                          2,690    57 cells added, 109 nets changed, 29.1 min of
                                      routing; setup +7.7 ps, hold +10.8 ps
Threshold swap               669
Views                        311
Total                        10,394   2.9 hours
============================ ======== ===============================================

The ECO stage's figures are run 15's, so the rebuild repeats release 1.0.

The change on the clock tree database
-------------------------------------

The script was first tried with ``ECO_STOP=place`` on the rebuild's clock
tree database, and each try was judged by the sign-off equivalence check
against the resynthesized patched RTL (``--only equiv``, about 40 s):

* The first version put each term of the change after the register's last
  gate and built the length counter's incrementer again: 175 cells. The
  equivalence check passed, and the RTL check too (337 of 25,379 points on
  random runs). Its setup on the placement estimate read 4.7 ps at
  ``queue_ready``'s data input, whose last gate sets the slack, and a gate
  after it would have cost more than that.
* The second version walks each term back through the register's own AND-
  and OR-type gates onto the input with the most slack, and gives the
  counter's increment the limit at its one net: 132 cells. Equivalence
  passes.
* The same check on the unchanged database fails, as it must::

      fail registers: 49 of 7944 registers' next states differ from the synthesised netlist
      note: 14 registers of the synthesised netlist have no partner: u_boundary_tracker.stream_long, u_canceller.burst_age[0], ...

On the routed base database, up to the repairs, the frozen check counted no
fill cell as removed though the script takes them all up and places them
again, so the ECO's cells can take the free sites.

The ECO on release 1.0's final database
---------------------------------------

=========== ======================================= ============================================
Try         Routing                                 Result
=========== ======================================= ============================================
1           only the changed nets (211)             first pass at 907,080 violations by 30%, 37
                                                    GB, with release 1.0's sign-off running
                                                    beside it; killed by the system (exit 137)
2           the whole block again                   0 violations in 28.3 min; setup -82.1 ps,
                                                    22 slew violations
3           the whole block again, registers read   0 violations in 31.5 min; setup -7.5 ps
            through buffers                         (total -34 ps), hold +13.4 ps, 0 slew
                                                    violations
=========== ======================================= ============================================

Try 2's worst path starts at ``u_canceller.receive_tag[0]``, whose QN now
also drove a wire to the change's tag compare, and ends at a counter of the
tracker, through release 1.0's own compare of the received tag::

    3   18.25  234.19  155.88  523.37 ^ u_canceller.receive_tag[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    ...
                                 -82.11   slack (VIOLATED)

The repairs before routing had not seen it, because the extraction of
release 1.0 gave the changed nets their old wires. Try 3 reads each of the
28 register bits that the change uses through a BUFx2 placed beside the
flip-flop, and estimates the changed nets again from the global route.

Try 3's repairs saw the change's loads: setup read -20.7 ps on the
estimate before them and +7.7 ps after two buffers. After routing, the
worst path runs from ``u_canceller.classify_tag[2]`` through the change's
tag compare into the increment of ``BURST_LENGTH_ERRORS``'s adder, at -7.5
ps. As in release 1.0's flow, the threshold swap (``flow/vt_swap.tcl``, a
stage of its own in ``eco/access_bound/eco.mk``) then gave 56 cells on the
21 paths under 5 ps their SLVT twins, 7 of them the change's own::

    trim: routed ECO database, setup worst -7.5 ps, total -34 ps, hold worst 13.4 ps, total 0 ps
    trim: round 1, 21 paths under 5 ps, 56 cells to SLVT, setup worst 11.1 ps, total 0 ps, hold worst 13.4 ps, total 0 ps

The threshold swap was added after try 3's ECO stage had run, so its
database was kept and only the swap and the views ran again.

Release 1.0 against release 1.1
-------------------------------

Both sign-off runs of run 16 ended ``SIGNOFF PASS``: ``signoff run
signoff/echo_canceller.toml`` (30 passed, ``record`` 16 of 16 against run
15's figures, ``rebuilt`` passes) and ``signoff run
signoff/echo_canceller_access_bound.toml --record`` (30 passed; its figures
are the first rows of ``echo_canceller_access_bound`` in
``runs/signoff.csv``). On the 1.1 database the floorplan check, the scan
shift through all 16 chains and the four-state reset check (on the final
netlist and on the resynthesized one) pass, and ``make views-check`` fails
on the empty SRAM cell alone, as for release 1.0.

=============================== =================== ===================
Figure                          Release 1.0         Release 1.1
=============================== =================== ===================
Cells added                     -                   162: 13 flip-flops,
                                                    119 gates, 28 register
                                                    buffers, 2 repair
                                                    buffers
Cells removed, moved            -                   0, 0
Cells resized                   -                   47, to SLVT twins by
                                                    the threshold swap
Nets rerouted                   -                   36,883 of 86,896
Placed cells                    86,225              86,387
Scan flip-flops, longest chain  7,945, 523          7,958, 533
Setup at SS, func               +7.7 ps             +11.1 ps
Setup at TT, FF (func)          +131.1, +187.4 ps   +128.8, +185.2 ps
Setup at SS, shift              +6.28 ns            +6.27 ns
Hold at SS, TT, FF              +32.3, +21.9,       +33.2, +21.8,
                                +10.8 ps            +13.4 ps
Power at TT                     71.40 mW            71.44 mW
IR drop, VDD and VSS            1.19%, 1.13%        1.19%, 1.13%
SLVT share                      4.6%                4.6% (4,010 of 86,385)
Wire length                     600,010 um          602,803 um
Time                            10,394 s rebuild    4,037 s: ECO 2,936,
                                to the views        swap 765, views 336
=============================== =================== ===================

The frozen check kept ports, pins, pin order, outline, placement and the
supply layers V7, M8, V8 and M9 with no change. The 36,883 rerouted nets
are the cost of routing the whole block again: the router cannot yet keep
to the changed nets (try 1), and a net counts as rerouted when any of its
wires moved. The ECO's time is 39% of the rebuild's.

The change's size
-----------------

Resynthesis of the patched RTL gives 75,715 cells against release 1.0's
76,020: flat synthesis reorganizes the whole netlist, so the difference
does not measure the change. In the fan-in cones of the 63 registers that
the change touches, resynthesis has 299 cells against 265, so the change
costs it 34 gates and the 13 flip-flops. The ECO adds 160 cells before its
repairs. It cannot reach the terms that synthesis shares inside release
1.0's cones (the tag compare and the release compare), because the netlist
keeps no names for them, so it builds them again, and it reads 28 register
bits through buffers. The bound on added cells in the 1.1 configuration is
therefore the ECO's own 160 and 40 repair buffers, not the synthesized
size.

Not run or open
---------------

* ``make signoff`` as one command, and so its time; release 1.1's release
  run from a fresh clone.
* Routing only the changed nets (try 1) was not made to work; the ECO
  routes the whole block again.
* The 13 new flip-flops went to two chains, so the longest chain grew by
  10 flip-flops, where spreading them would have kept it at 524.
* Mutant 96 of the new burst age survives; the age is read only through
  bit 12, which the mutant never changes.
* ``make rc-compare`` and ``make pin-map`` were not run.
