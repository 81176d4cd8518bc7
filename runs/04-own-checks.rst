Scan shift and four-state reset checks
======================================

The project's own checks in ``checks/`` stand beside ``signoff``, which does
not trace scan chains or simulate with unknown values.

Scan shift
----------

``make scan-shift`` on the placed database of run 03 B traced all 16 chains
from the netlist and shifted alternating bits, a walking one, a walking zero
and random bits through them in Verilator, 648 shift cycles in about 50 s:

========================== ========= ======== ==================
Chains                     Clock     Length   Output
========================== ========= ======== ==================
0-2, 4-6, 8-10, 12, 13     clk       519      inverted
3, 7, 11, 14               clk       520      true
15                         ctl_clk   108      true
========================== ========= ======== ==================

The output polarity follows the number of inverting SDFH stages. The check
fails, as it must, on a copy with one SI cut (chain 5 cannot be traced), two
SI swapped between chains 2 and 3, and one SE tied low (chain 7 misses from
cycle 522).

Four-state reset check
----------------------

``make reset-xcheck`` simulates the synthesized netlist in Icarus from
unknown flip-flops, with each reset alone and then both together, and then a
register write, four reads and a coefficient write and read. Each control
output must be known by the fourth edge of its clock after its reset is
sampled low.

On the netlist of commit 7c53b7b's parent the check failed: after the
power-up reset the first coefficient access never completed, and every AXI
handshake output went unknown. The canceller's access state took its reset
value from ``coef_req`` (``coef_req ? ACCESS_HOLD : ACCESS_IDLE``), which
synthesis turned into a term Q and not Q that four-state simulation cannot
resolve, so ``access_state[1]`` stayed unknown. Silicon would have reset, but
gate simulation from random starts could not be trusted on it. The wait for
an abandoned request is now a flag of its own on the ungated clock (commit
7c53b7b), and the check passes: ``ref_ready`` and every AXI ready and valid
are known at the first edge after their reset, and the coefficient reads back
``0x00004000``. The check fails, as it must, on a copy whose ``axi_bvalid``
holds its own value.

Both checks, with their failing copies, run in CI.
