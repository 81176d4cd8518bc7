Mutant survivors
================

Three of the four survivors of the default draw left the ports alone but made
the block do work that the specification does not call for: extra SRAM reads,
extra prefetch entries and extra register loads. The bench now judges every
read of a working SRAM against the Memories section of the specification, and
two of the three fail a run (commit 5b98d86). The mutant check numbers each mutant by its place
in the draw, and the numbers moved when the RTL changed, so the survivors are
named here by file and line as well. Numbers 18, 98 and 101 on the RTL of
commit 964ea4b are 17, 97 and 100 of run 02 (``runs/02-mutants.rst``).

The SRAM model records the pins of each macro at every clock edge, keyed by
its instance name (``history_N``, ``working_N`` or ``coefficient_N``). The
names hold in RTL, in the flattened RTL of the mutant check and in both
netlists, so the same check runs in all four. The bench itself does not look
inside the design, which the sign-off design check forbids (``bench/inside``).

Checks
------

Half a cycle after each edge, from the fifth cycle after the first core reset,
the bench takes the record and accepts a working SRAM read only as one of:

* a spectrum read, the same row of X and Y read in one cycle from neighbouring
  macros, at most four times for one window, once for each of the row's four
  subcarriers (the count starts again at the next engine write);
* an engine read whose row is written back to the same macro and address 18
  cycles later;
* the A row of the sum pass, written back 9 cycles later, or its B row, whose
  sum is written 18 cycles later to the X row in the macro below;
* a read cut off by a stop (an abandoned window or a core reset), where engine
  writes go on to the read's cycle or later and end before its write-back is
  due.

Any other read fails the run with ``BENCH ERROR activity``. A run also fails
when the record does not name all ten macros, because the check could not
run. With the working macros' name misspelt in a copy of the model, the
workload run failed with ``BENCH ERROR activity: 6 of 10 macros named, 4
unknown: the activity checks did not run``. Every run prints the counts before its verdict, for example the workload
run::

    activity: 110592 working macro reads, 36864 in 18432 spectrum pairs over 9 prefetches, 73728 written back, 0 cut by a stop

.. table:: Survivors of the default draw

   ====== ====== ============================== ================================ ======================
   Now    Run 02 Place and change               Check                            Result
   ====== ====== ============================== ================================ ======================
   7      7      ``bank_address.sv:63``,        none                             survives, equivalent
                 ``pass[0]`` inverted in a
                 group row layout
   18     17     ``canceller.sv:441``, the      a spectrum row is read at most   caught by ``timeout``
                 prefetch never marks itself    four times for one window
                 done
   98     97     ``row_permutation.sv:38``,     none that the bench may hold     survives
                 slot load stuck at 1
   101    100    ``bank_address.sv:346``,       every working read is used       caught by ``timeout``
                 working macro 0 enabled in
                 every idle cycle
   ====== ====== ============================== ================================ ======================

Results
-------

The first lines that each caught mutant printed in the mutant check::

    BENCH ERROR activity: spectrum row at working macro 0 address 0 read 5 times for one window in cycle 71072, at most 4 expected
    BENCH ERROR activity: working macro 0 read at address 0 in cycle 19 is not used: no spectrum partner, no write-back 9 or 18 cycles later

The workload run printed the same lines with each change made by hand in a
copy of the RTL.

.. table:: Mutant check and coverage, default draw

   ============================ =============== ===============
   Figure                       Before          After
   ============================ =============== ===============
   Mutants, all                 93.3%, 28 of 30 96.7%, 29 of 30
   Mutants, control             90%, 18 of 20   95%, 19 of 20
   Line coverage                (not rerun)     99.6%
   Branch coverage              (not rerun)     98.0%
   Mutant check time            497 s           515 s
   ============================ =============== ===============

Before is ``signoff run signoff/echo_canceller.toml --only
design,bench,mutants`` on commit b115ef8 (RTL of 964ea4b). After is the same
command with lock and coverage added, the checks of ``make function``, on
commit 445d8fb with the new checks. That commit has the same RTL and adds the
resetaccess run, which raised coverage from 99.1% and 97.3% (the new checks on
b115ef8). The checks add no stimulus and cannot move coverage. Both ran on
four cores. With the checks on, every bench run passes at W = 4 and W = 8, the
unit benches (``make unit``) pass with the new SRAM model, and sign-off's
gatesim check passed all 64 runs on the synthesized and final netlists of run
08 (635 s) with the counts of the RTL runs.

What stays open
---------------

Survivor 7 is equivalent, and the argument of the first run holds. The
inverted bit reaches only the target that selects a write matrix row two
cycles ahead of its write, and there only the digit sum of the group's index 0
row. In every layout the index digits sit at an even bit, so each group bit
keeps its weight (1, 2, 1, 2, 1, 2, 1 from bit 0 up) and the digit sum is the
same whichever layout the mutated compare picks. That covers pass 2 as well,
which the inverted bit also matches to the pass 3 layout and which the first
argument left out. The row of that target is never used.

Survivor 98 cannot be caught by the bench. It loads a transpose slot in cycles
without an arriving row, and every slot is loaded again before its next use,
so no port or macro pin changes. A check bound to the permutation caught it in
a copy of the RTL (``transpose slot 0 ... changed ... without an arriving
row``), but the design check refuses a bench that binds into the design, and
the mutant check simulates flattened RTL in which the permutation's registers
have no names. An assertion in the RTL would not help, because the mutant
check reads the RTL without its assertions. 98 stays listed with this
argument.

Not checked: the coefficient and history SRAMs, whose pins are recorded but
not judged, and the gate-level run of the resetaccess case, which the run 08
netlists predate.

A weakness found on the way and not fixed here: an RTL build run with
``+verilator+rand+reset+1`` (random initial register values) stops at time 0
on the assertion at ``canceller.sv:755`` ("slipped coefficient row read
blocked again"), with or without the new checks. The bench does not use
random initial values, so its runs do not show it.
