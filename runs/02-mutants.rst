Mutants on the bench
====================

``signoff run signoff/echo_canceller.toml --only mutants`` draws 30 mutants
over all modules and 20 in control logic, and runs every bench run on each.

First run: the baseline failed
------------------------------

With no mutant on, the RTL as Yosys reads it failed every run from the second
cancelled burst::

    error run: with no mutant on, run test=workload of echo_canceller_tb does
    not pass on the RTL as Yosys reads it: BENCH FAIL, after: cycle 44614

Lanes 1 to 3 of every coefficient row written back came out as zero. The
updater inserted each new word with a variable part-select in a non-blocking
assignment (``write_row[32 * index +: 32] <= new_word``), which Verilator
reads as intended and the mutant check's reading of Yosys did not. Each lane
now has its own register with its own enable (commit 33edac8), and the
baseline passes.

Second run: 90% and 90%
-----------------------

=================== ============ ============== ======================================
Draw                All          Control        Survivors
=================== ============ ============== ======================================
default, first      27 of 30     18 of 20       2, 7, 17, 97, 100
default, now        28 of 30     18 of 20       7, 17, 97, 100
seed 2, first       28 of 30     18 of 20       14, 20, 90, 97
seed 2, now         30 of 30     20 of 20       none
=================== ============ ============== ======================================

The bench gained four directed checks, each from the specification: the
time-out to the cycle (a burst at 24,640 cycles is cancelled, one at 24,641
passes through), full-scale square tones that saturate S = A + B in both
directions, a descriptor queue overflowed seventeen times, and trains of
coefficient writes that race the prefetch start. Survivor 2 (the tracker's
age counter) is caught by ``timeout``; 14 by ``edge0``; 20 and 97 by
``lost``; 90 by ``axi``.

The exact time-out probe found an RTL fault: a burst starting 24,639 or
24,640 cycles after its descriptor was cancelled and then flushed by the
time-out, and the canceller's assertion fired (``estimate queue popped while
empty``). The tracker now counts the owner's burst as started from its own
input tap (commit 5aab954). The ``timeout`` run fails on the old tracker and
passes on the new one.

Survivors that change nothing at the ports
------------------------------------------

The four survivors left on the default draw were each worked through against
the RTL and the interface document. None changes a port in any allowed case,
so they are recorded here instead of being answered by a test.

* 7, ``bank_address.sv:63`` (``pass[0]`` inverted in a group row layout): the
  mutated row only feeds the digit sum that chooses the row of a group for
  index 0. Both layouts give every group bit the same weight in the digit
  sum, so the selected row and its write slot are the same.
* 17, ``canceller.sv:440`` (the prefetch never marks itself done): the
  prefetch runs past index 2,047 for at most eight entries, which only the
  flush that follows the owner's burst end removes. No subcarrier pops them.
  Runs with cancelled bursts cut at 2,041, 2,045 and 2,047 subcarriers also
  passed with this mutant on.
* 97, ``row_permutation.sv:38`` (a transpose slot load stuck at 1): the extra
  loads happen only in cycles with no arriving row, and every slot is loaded
  again before its next use.
* 100, ``bank_address.sv:346`` (working macro 0 enabled in every idle cycle):
  it adds reads only, and no read data is used except in the cycle after a
  real read; the RTL assertions check this in every run, and the model's bank
  check covers it for every pass.

The mutant check takes about 3.5 minutes on six cores and runs in CI.
