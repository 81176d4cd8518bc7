# Armavir-EC: partial-symbol echo canceller

`echo_canceller` removes the echo of the node's own downstream signal from one
96 MHz full-duplex upstream channel of a DOCSIS 4.0 fiber-node PHY. For each
upstream window it computes the spectrum of the downstream reference as the
window sees it, a windowed correction for the non-cyclic window edge, and the
edge residual; it subtracts the coefficient-weighted estimate from the 2,048
received subcarriers and adapts the coefficients by complex LMS. The block is
hardened flat in ASAP7 at 1.024 GHz with ten 256 x 128 SRAMs, and is handed to
the node-chip top as GDS, abstract, Liberty, netlist, SPEF and SDC. The node
chip carries six instances.

Release 1.1 adds one rule to release 1.0: a burst of subcarriers that has not
ended 4,096 cycles after its first subcarrier ends in the next cycle, so that
a burst that stops short can no longer hold coefficient access from the
control port without bound (the interface document, Received and cleaned
subcarriers and Registers). It is made as an ECO on release 1.0's final
database, with the same outline, pins and abstract.

Release 1.2 recovers power with release 1.1's function, cycle timing,
outline, pins and abstract: each SRAM is clocked only in a cycle with an
access, through a clock gate in its wrapper, since the kit's SRAM model
charges its clock energy on every edge (the specification, Power). It is a
new implementation from RTL, with every pin placed where
`views/echo_canceller.lef` has it, and takes 46.0 mW at TT on the
sign-off workload against release 1.1's 71.4 mW.

The RTL on main after release 1.2's candidate mends three rules of the
interface document: a coefficient access presented while an access abandoned
by a control reset is still outstanding is a waiting access in every respect,
and one presented while the port holds two abandoned accesses is refused at
once (Resets and Registers), a run of subcarriers of one tag ends only at another
tag or a core reset, and every late burst start is counted in
`BURST_TIMING_ERRORS` (Conditions on the neighbours). This RTL has no signed-off
layout yet (Status).

<img src="runs/20-routed.png" width="600" alt="Routed layout">

The final database of release 1.2's release run, run 20
([runs/20](runs/20-release-1.2.rst)), at commit d59409b: history SRAMs
brown, working SRAMs dark blue and coefficient SRAMs green; flip-flops of
the transform engine blue, of the canceller and updater green, of the
tracker orange and of the control port purple; other cells grey. Release
1.0's picture, run 15, is `runs/routed.png`.

## Targets and results

Release 1.2's figures are those of run 20 ([runs/20](runs/20-release-1.2.rst)),
its release run: `make signoff FLOW_SIGNOFF_ARGS=--release` from an empty
build folder in a fresh clone of commit d59409b, with the specification's
locked files beside it, on 12 threads. Release 1.1's are run 17's
([runs/17](runs/17-release-1.1.rst)), and release 1.0's, run 15's, are in
[runs/15](runs/15-release.rst).

| Target | Limit | Release 1.1 (run 17) | Release 1.2 (run 20) | Source |
|---|---|---|---|---|
| Power at TT, sign-off workload | at most 50.0 mW (release 1.2) | 71.4 mW, 54.0 of it in the SRAMs | 46.0 mW (45.96), 28.7 of it in the SRAMs | sign-off power, an estimate |
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles in all twelve bench runs | 4 cycles, the locked bench unchanged | bench, sign-off goals |
| Three transforms of a window, from its descriptor | at most 19,296 cycles | 15,173 | 15,173 | bench, sign-off goals |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | setup +11.1 ps in func, +6.27 ns in shift | setup +6.5 ps in func, +6.32 ns in shift; +145.5 ps at TT, +207.9 ps at FF | sign-off |
| Hold, every corner | 0 ps; 5 ps at FF for the top | +13.4 ps at FF in both modes | +8.5 ps at FF in both modes, +14.5 at TT, +18.6 at SS | sign-off |
| Clock slew, skew and port registers | clock slew at most 60 ps at TT; port registers within 5% of their clock's period from the mean | met | missed: one pin at 61.9 ps of slew at TT (`u_control_port.edge_length[5]`); clock skew 66.3 ps, port registers within 47.0 ps (`clk`, limit 48.8) and 47.8 ps (`ctl_clk`, limit 97.7) | sign-off clocks check |
| Size | ceiling 100,000 cells | 75,715 after resynthesis; 86,387 placed cells | 76,342 after synthesis; 85,598 placed cells | sign-off |
| Outline and abstract | frozen 324.0 x 162.0 um; `views/echo_canceller.lef` | the same outline and abstract | the same outline; the rebuilt abstract equals `views/echo_canceller.lef`, and run 20's LEF equals it byte for byte | sign-off frozen and rebuilt checks |
| Routing | signals on M1 to M7, no DRC | 0 router violations, LVS and the DRC deck pass | 0 router violations, LVS and the DRC deck pass | sign-off |
| SLVT share | at most 25% of cells | 4.6% | 5.7% (4,873 of 85,596) | floorplan check |
| Static IR drop | at most 3% per rail, aim 1.5% | 1.19% on VDD, 1.13% on VSS | 0.91% on VDD, 0.92% on VSS (6.38 and 6.45 mV) | sign-off |
| Bit-exact against the model | every output | twelve runs | the same twelve runs of the locked bench | bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0%; survivors 7, 96 and 99 | 96.7% and 90.0%; survivors 7, 96 and 99 | sign-off |
| Line and branch coverage | 90% each | 99.6% and 98.0% | 99.6% and 98.0% (1,208 of 1,213 lines, 434 of 443 branches) | sign-off |
| Scan | every chain shifts | 16 chains, longest 533 | 16 chains, longest 524 (652 shift cycles) | scan shift check |
| Hand-off views read back | every item | every item but the empty SRAM cell | every item but the empty SRAM cell | `make views-check` |
| `make signoff`, empty build | under 4 hours | missed: 4.3 hours (both releases) | missed: 4 h 28 min on a 15-core machine, with the ECO keeping the routed database | run 17, run 20 |

## Status

The RTL on main (after release 1.2's candidate d59409b) has no layout that
has passed sign-off. Run 21 ([runs/21](runs/21-rtl-mends.rst)) and run 22
([runs/22](runs/22-ungated-delay-line.rst)) were stopped at global route,
where the coefficient updater's products missed setup by up to 118.8 and
47.6 ps: they launched on the register tree and were captured on the
canceller's gated branch. Commit 2d2b620 loads the updater's operands on the
gated clock, so that those paths launch and capture on one branch. Run 23
([runs/23](runs/23-operands-on-gated-clock.rst)) ran the flow of 2d2b620
from an empty build: placement repair ended at 0.0 ps, the clock tree at
-0.4 ps with 92,725 cells and 43.3 ps of core_clk skew at slow, and global
route with no overflow at +15.3 ps and hold at +17.7 ps. Routing ended with
0 violations at -12.5 ps of setup (total -182 ps) and +9.8 ps of hold. The
ECO, which this run needed, was stopped in its reroute, so the views,
sign-off and the own checks of this RTL have not run.

Function at the RTL on main, from `make function` at 61517ea: lock, design,
bench (the twelve runs of the locked bench bit-exact, latency 4 cycles,
15,173 transform cycles), coverage (99.6% of lines and 97.5% of branches by
the design's own bench) and mutants (96.7% of 30 and 90.0% of 20 in
control; survivors 7, 96 and 99) pass. The unit benches and the model tests
pass.

Release 1.2 is not signed off. Its release run, run 20
([runs/20](runs/20-release-1.2.rst)), a fresh clone of commit d59409b with
an empty build folder and the specification's locked files beside it, ended
`SIGNOFF FAIL echo_canceller (not signed off): 29 passed; failed: clocks`:
one control register's clock pin, `u_control_port.edge_length[5]`, had 61.9
ps of clock slew at TT against the limit of 60 ps. Every other check passed,
`record` and `lock` among them, with 46.0 mW at TT against the goal of
50.0 mW, and the project's own checks passed. The flow's ECO kept the
routed database because its keep condition judged only the Liberty slew
limit. Commit da34e45 holds every register clock pin to 60 ps of slew at the
slow corner at global route and in the ECO; on run 20's databases it finds
this pin and its two neighbours at global route and after routing, and one
split buffer brings all three under the limit, routed globally at global
route and on the placement estimate after routing. It has not
run in a full flow; the next release run, of the RTL on main, carries it.

What release 1.2 changed, from release 1.1:

* The tree holds release 1.1's model, RTL, testbench and cases as its own,
  and the testbench equals the specification's locked copy. Every bench run
  passes bit-exact on the folded tree and on the gated RTL.
* Where the power goes, from run 17's sign-off and the bench's per-macro
  activity ([runs/18](runs/18-power-analysis.rst)): 27.5 mW of the SRAMs'
  54.0 mW was clock energy on free-running macro clocks, and an access falls
  in 8.1% of the macro cycles.
* Each SRAM is clocked only in a cycle with an access (the specification,
  Memories and Power; review rows P1 to P4 and Q1 to Q5). The bench's
  activity checks hold with stopped macro clocks and fail an access that
  gets no clock edge (`tests/unit/run_activity_checks.sh`).
* Every signal pin is placed, fixed, at its position in
  `views/echo_canceller.lef`, and the flow hangs each SRAM's gate on the
  register tree beside its branch buffer, with a buffer beside the macro.
* Run 19, the first implementation, and run 20, the release run: power
  from 71.4 mW to 46.2 and 46.0 mW at TT (the specification, Power, gives
  the estimate and each measured figure).
* An RTL build started from all ones no longer stops on the canceller's
  slip assertion: the assertions also wait for the reset port (commit
  9413ad5).
* Mutant 96 is equivalent (below).

Open:

* A signed-off layout of the RTL on main: run 23's ECO, threshold swap and
  views, and `make signoff FLOW_SIGNOFF_ARGS=--release` in a fresh clone,
  then the README's targets table, status and releases from that run. Run
  23 lost 27.8 ps of setup from global route to routing, and its ECO added
  132 useful skew buffers, with no limit on them in the flow.
* The hold repair at global route took about 75 minutes on one thread in
  run 23 for 6,397 endpoints under its 18 ps margin, most of them scan
  inputs, which puts `make signoff` from an empty build further over its
  4 hours.
* The power of the ungated delay line of 1,601 flip-flops, estimated at 1 to
  2 mW and not yet measured, against the 50.0 mW goal.
* The case `abandonqueue`, which holds the accesses refused behind two
  abandoned ones, runs only as the width-8 extra bench of the mutants and
  coverage checks (`make function`), not in `make bench`; the control port's
  unit bench checks the same rule at the port.
* The design's own bench cannot place an access in the cycle in which the
  pending slot launches, so only the control port's unit bench covers that
  boundary.
* A run of one tag that resumes long after any descriptor is never judged
  for timing, as the interface document gives it, although the canceller
  treats it as a new burst.
* The integration notes give no figure yet for the skew between the `clk`
  and `ctl_clk` pins that the top may leave; it is to be taken from the
  slack of the paths between the two clocks at each corner in the sign-off
  timing of the next signed-off run.
* `make signoff` from an empty build took 4 h 28 min in run 20 against the
  project's 4 hours, on a machine where synthesis of the same netlist took
  311 s against run 19's 178 s. One configuration, and the ECO kept the
  routed database, so no stage ran twice.
* Routed setup came back 12.3 ps below the global-route estimate in run 20
  (+15.2 to +2.9 ps; run 19: 35 ps). `make rc-compare` on run 20 reads the
  fitted wire values of `flow/wire_rc.tcl` 9.7 ps short on the net delays
  of a path on average (standard deviation 10.8 ps) and the clock arrivals
  35 ps late; the values are not fitted again.
* Where the ECO must repair setup, its useful skew can move the latest
  register clock past the mean, as in run 19, where `make views-check`
  failed on `ref_valid` setup in the slow model. Run 20 kept its routed
  database and passes that item; no limit on the useful skew is in the flow.
* The hold mend at global route did not act in runs 19 and 20, since the
  repair reached its 18 ps margin in one call, so the cause of runs 14 and
  17's stuck endpoint at `core_rst_n_q` is still not traced.
* Hold at the `rst_n` port in run 20's timing models is +8.3 ps at slow and
  +8.5 ps at fast, against +38.9 and +23.5 ps in release 1.1; why it fell
  is not traced.
* `make views-check` fails, as in every release, on the empty SRAM cell.
* Holding idle registers was not taken: it saves at most their switching
  power (0.41 mW for all registers in release 1.1).
* The sign-off command refuses `--record` and `--release` in one run.
* Mutant 99 (a transpose slot loaded in idle cycles) survives, since no port
  or macro pin shows it; 7 is equivalent.
* `make rc-compare` does not judge the drivers that its parasitic
  annotation reports as unannotated.

Mutant 96 of `mutants.csv`, `96,control,survived,,"rtl/canceller.sv:282:
u_canceller.burst_age[3] inverted in 'burst_age + 13'd1', in the logic of
u_canceller.burst_age (Yosys's $add, pin A, bit 3 of 13)"`, inverts bit 3
of the age where the increment reads it, so the count steps as (x XOR 8) +
1. Every burst start sets the age to 0. From an even count, (x XOR 8) + 1
equals (x + 1) XOR 8, and from an odd one (x XOR 8 XOR 8) + 1 equals x + 1,
so the mutated count differs from the true one only in bit 3, after an odd
number of cycles. Bit 12, the only bit read and only while a burst is in
progress, therefore rises 4,096 cycles after the start as without the
mutant, and the mutant is equivalent. A simulation of both counts from 0
over 40,000 cycles found bit 12 equal in every cycle (the same count with
bit 3 inverted at the sum instead sets bit 12 at 4,088), and every bench run
passes with the mutant in the sign-off's mutant check, `stall` among them.

## Releases

| Release | Commit | Made by | Signed off |
|---|---|---|---|
| 1.0 | 17ef35c (RTL 964ea4b) | run 15, flow from RTL | `SIGNOFF PASS echo_canceller` with `--release` |
| 1.1 | 2b53787 | run 17, ECO on release 1.0's final database | `SIGNOFF PASS echo_canceller_access_bound` with `--release` |
| 1.2 (candidate) | d59409b | run 20, flow from RTL | not signed off: run 20 ended `SIGNOFF FAIL` on `clocks` alone (one clock pin at 61.9 ps of slew at TT against 60) |

Every release keeps the abstract `views/echo_canceller.lef`. You rebuild a
release from its own commit, in a clone with an empty build folder:

```
git clone <this repository> release && cd release
git checkout 17ef35c            # release 1.0, or 2b53787 for release 1.1
make signoff FLOW_SIGNOFF_ARGS=--release
make views-check
```

At 17ef35c this builds and signs off release 1.0. At 2b53787 it rebuilds
release 1.0, makes the 1.1 ECO on it and signs off both
(`signoff/echo_canceller_access_bound.toml` is release 1.1's
configuration). The specification's locked files hold release 1.1's
testbench, which neither commit has in `tb/`, so with the locked files
beside the clone the `lock` check of those runs fails on
`tb/echo_canceller_tb.sv`. Their release sign-off is therefore run with no
locked files beside the clone, where `lock` does not apply, as CI runs, and
every other check judges as at release.

From the tree, the same two commands build release 1.2 in one
configuration, `signoff/echo_canceller.toml`, whose testbench equals the
locked one, so with the locked files beside the clone every check, `lock`
among them, judges as at release. Run 20 did so at d59409b.

## Using the repository

Tools that the project needs: the sign-off command `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3 with
NumPy, and the ASAP7 kit of the flow's platform. `.ci/run` installs the rest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off of lock, design, bench, mutants and coverage, and the flow through global placement with `signoff --early`, the floorplan check and the port path check |
| `make model-test` | bit-exact model, bank check, channel and convergence tests |
| `make unit` | the unit benches of the engine, canceller, tracker and control port |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place place-done cts grt route final eco trim views` | the flow stages, each rerun only when the content of its inputs changes; every stage runs on 12 threads (`FLOW_CORES`), so that a run repeats exactly |
| `make signoff` | every stage to GDS and the views, the sign-off run, and the project's own checks on the final database; `FLOW_SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `FLOW_SIGNOFF_ARGS=--release` makes it a release run |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make views-lef` | writes `views/echo_canceller.lef` from the built views (only where the abstract is meant to change) |
| `make port-paths` | lists every path from a port to a macro pin or to a port, in both modes, and fails on any (placed database) |
| `make rc-compare` | global-route estimate against the routed extraction, as RST tables |
| `make clock-slew` | lists the register clock pins over the flow's clock slew limit at slow on the routed (or, with `CLOCK_SLEW_STAGE=global_route`, the global route) database and fails on any; `CLOCK_SLEW_SPLIT=1` splits them as the ECO does and lists them again on the estimate |
| `make views-check`, `make views-check-fails` | reads the hand-off views back as a top would, and shows the check failing on damaged copies |
| `make pin-map` | the LEF's signal pins by edge, layer and port group, as an RST table; fails on a pin off the die edge |
| `make pictures` | the routed layout, congestion and IR drop pictures of the last run |
| `python3 model/gen_cases.py` | writes the bench's cases in `tests/cases/`, which are committed |

Build results go to `build/`, which is not part of the repository.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `views/` | release 1.0's LEF abstract, which every release must keep |
| `rtl/` | SystemVerilog, one module per file; `twiddle_rom.svh` is generated |
| `model/` | bit-exact model, bank check, channel and convergence tests, case generator |
| `tb/`, `tests/` | the testbench and the project's SRAM model; generated cases; unit benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
