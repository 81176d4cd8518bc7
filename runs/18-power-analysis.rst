Run 18: where release 1.1's power goes
======================================

Release 1.1 takes 71.4 mW at TT on the sustained workload, against the
goal of 50.0 mW for release 1.2 (the specification, Power). Before any
change, its power was split by group, unit and register from the sign-off
run of release 1.1's release run (run 17, ``echo_canceller_access_bound``
with ``--release``), whose RTL, model and testbench the tree now holds as
its own. The split is ``checks/power_units.py`` on that run's per-instance
power table, its report and the final netlist; its whole output is
``runs/18-power-units-run17.rst``. The SRAM access duty comes from the
bench, which now counts every macro's reads, writes and clock edges, in the
``workload`` run on the folded tree (free-running macro clocks, as in
release 1.1).

::

    python3 checks/power_units.py --instances build/signoff/echo_canceller_access_bound/power/instances.tsv \
      --report build/signoff/echo_canceller_access_bound/report.json \
      --netlist build/flow/results/asap7/echo_canceller/access_bound_trim/6_final.v --out ...
    power units: the table adds up to 46.4371 mW plus 25.0 mW for the macros, 71.4371 mW

Where the power goes
--------------------

================================ ========= ======
Group                            mW        Share
================================ ========= ======
SRAMs, ten macros from Liberty   28.984    40.6%
SRAMs, fixed 2.5 mW a macro      25.000    35.0%
Clock network                    5.938     8.3%
Sequential cells (7,958)         6.075     8.5%
Combinational cells (76,418)     5.440     7.6%
Total                            71.437
================================ ========= ======

Sign-off's own figures agree: internal 39.25 mW, switching 5.76, leakage
1.43, clock 5.94, sequential 6.07, combinational 5.44 and macro 53.98 mW.
Every macro takes 2.887 to 2.921 mW from its Liberty model: 2.757 to 2.763
mW internal, 0.001 to 0.030 mW switching and 0.129 mW leakage.

By unit, the transform engine takes 7.27 mW of the logic (its row
permutations 2.71), the canceller 2.23, the updater 0.76, the tracker 0.77
and the control port 0.03 mW; the clock network 5.94 mW. The twenty register
groups that take the most power hold 4,300 bits and take 3.16 mW, most of it
the internal power of the flip-flops' clock pins, which a register that
holds its value still draws (the transpose collection 0.44 mW, of which
0.38 internal).

The estimate against the figures
--------------------------------

================================== ================== ===================
Item                               Estimate           Run 17 or bench
================================== ================== ===================
Clock energy of a free macro       2 x 1.345 pJ x     2.757 to 2.763 mW
                                   1.024 GHz = 2.75   internal
Leakage of a macro                 0.13 mW            0.129 mW
Pin transitions of a macro         about 0.01 mW      0.001 to 0.030 mW
Duty, working macro                26% (schedule)     17.53%
Duty, history macro                about 2%           1.43%
Duty, coefficient macro            2.4%               2.78%
Duty over the ten                  about 12%          8.1%
================================== ================== ===================

The bench's lines (``workload`` run, 276,083 judged cycles) read, for
example::

    activity: u_working_0 27648 reads 20736 writes 276083 edges 227699 idle edges of 276083 cycles, access duty 17.53%
    activity: u_history_0 2592 reads 1368 writes 276083 edges 272123 idle edges of 276083 cycles, access duty 1.43%
    activity: u_coefficient_0 4352 reads 3328 writes 276083 edges 268403 idle edges of 276083 cycles, access duty 2.78%

The working macros are busy less than the schedule's 26%, because the
workload's windows come further apart than the shortest period.

What follows from it
--------------------

Only the macros' clock energy is large and reachable: 27.5 mW of free
clock edges for 2.2 mW of edges with an access. A clock gate per macro
therefore comes first, estimated at 25.3 mW saved and about 46 mW for the
block. Holding idle registers saves at most their switching power, 0.41 mW
for all registers, and the switching of the logic behind them (2.75 mW for
all combinational cells), because a held register's clock pin still draws
its internal power. It was not taken into this release: the goal is
reached by the gates on the estimate, and each hold would be a change of
function to prove. It stays the next lever if the measured figure misses.

Not run: sign-off of the folded tree's own layout, which does not exist
yet. The split rests on release 1.1's database, whose netlist is the ECO of
release 1.0 and has the same function.

The script fails, as it must, on a power table cut short (a line with two
fields, or 219 netlist cells with no row), on a report without its power
check, and on a report whose total is 0.05 mW above the table's; each was
run once.
