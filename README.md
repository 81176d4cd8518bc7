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

Release 1.3 is the RTL on main after release 1.2's candidate. It mends
three rules of the interface document: a coefficient access presented while
an access abandoned by a control reset is still outstanding is a waiting
access in every respect, and one presented while the port holds two
abandoned accesses is refused at once (Resets and Registers), a run of
subcarriers of one tag ends only at another tag or a core reset, and every
late burst start is counted in `BURST_TIMING_ERRORS` (Conditions on the
neighbours). It is a new implementation from RTL with release 1.2's
outline and pins, made by run 23 ([runs/23](runs/23-operands-on-gated-clock.rst)),
and takes 49.79 mW at TT on the sign-off workload against the 50.0 mW goal,
with logic cells that have setup to spare on RVT.

<img src="runs/23-routed.png" width="600" alt="Routed layout">

The final database of run 23 ([runs/23](runs/23-operands-on-gated-clock.rst)),
the layout of release 1.3, at commit 883de24: history SRAMs brown, working
SRAMs dark blue and coefficient SRAMs green; flip-flops of the transform
engine blue, of the canceller and updater green, of the tracker orange and
of the control port purple; other cells grey. Release 1.2's picture, run 20,
is `runs/20-routed.png`, and release 1.0's, run 15, `runs/routed.png`.

## Targets and results

Release 1.3's figures are those of run 23 ([runs/23](runs/23-operands-on-gated-clock.rst)):
the flow of commit 2d2b620 from an empty build folder in a fresh clone to
global route, resumed to the ECO at ff56b31, the trim and views at 883de24,
and sign-off at 0d1fab8 with the specification's locked files beside the
clone, on 12 threads. Release 1.2's are run 20's
([runs/20](runs/20-release-1.2.rst)), release 1.1's run 17's
([runs/17](runs/17-release-1.1.rst)) and release 1.0's run 15's
([runs/15](runs/15-release.rst)).

| Target | Limit | Release 1.2 (run 20) | Release 1.3 (run 23) | Source |
|---|---|---|---|---|
| Power at TT, sign-off workload | at most 50.0 mW | 46.0 mW (45.96), 28.7 of it in the SRAMs | 49.79 mW, 28.67 of it in the SRAMs, 2.06 in the delay line's registers | sign-off power, an estimate |
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles, the locked bench unchanged | 4 cycles | bench, sign-off goals |
| Three transforms of a window, from its descriptor | at most 19,296 cycles | 15,173 | 15,173 | bench, sign-off goals |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | setup +6.5 ps in func, +6.32 ns in shift | setup +22.7 ps in func, +6.14 ns in shift; +149.0 ps at TT, +210.9 ps at FF | sign-off |
| Hold, every corner | 0 ps; 5 ps at FF for the top | +8.5 ps at FF in both modes | +14.2 ps at FF in both modes, +24.4 at TT, +37.6 at SS | sign-off |
| Clock slew, skew and port registers | clock slew at most 60 ps at TT; port registers within 5% of their clock's period from the mean | missed: one pin at 61.9 ps of slew at TT | met: slew at most 26.7 ps at TT; clock skew 79.7 ps; port registers within 19.8 ps (`clk`, limit 48.8) and 69.0 ps (`ctl_clk`, limit 97.7) at SS | sign-off clocks check |
| Size | ceiling 100,000 cells | 76,342 after synthesis; 85,598 placed cells | 79,378 after synthesis (73,294 logic cells, 9,593 registers) | sign-off |
| Outline and abstract | frozen 324.0 x 162.0 um; `views/echo_canceller.lef` | the same outline; the rebuilt abstract equals `views/echo_canceller.lef` | the same outline and pins; the abstract adds the RVTN and RVTP implant layers to its obstructions, and the rebuilt abstract equals `views/echo_canceller.lef` | sign-off rebuilt check |
| Routing | signals on M1 to M7, no DRC | 0 router violations, LVS and the DRC deck pass | 0 router violations, LVS and the DRC deck pass | sign-off |
| SLVT share | at most 25% of cells | 5.7% (4,873 of 85,596) | 3.7% (3,475 of 93,371); 61,351 logic cells on RVT | floorplan check, trim log |
| Static IR drop | at most 3% per rail, aim 1.5% | 0.91% on VDD, 0.92% on VSS | 0.92% on VDD, 0.90% on VSS (6.44 and 6.31 mV) | sign-off |
| Bit-exact against the model | every output | the twelve runs of the locked bench | the twelve runs of the locked bench | bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0%; survivors 7, 96 and 99 | 96.7% and 90.0%; survivors 7, 96 and 99 | sign-off |
| Line and branch coverage | 90% each | 99.6% and 98.0% | 99.6% and 98.2% (1,221 of 1,226 lines, 439 of 447 branches) | sign-off |
| Scan | every chain shifts | 16 chains, longest 524 | 16 chains, longest 630 (758 shift cycles), every chain shifts its pattern | scan shift check |
| Hand-off views read back | every item | every item but the empty SRAM cell | every item but the empty SRAM cell | `make views-check` |
| Skew between `clk` and `ctl_clk` pins | none given | not measured | `ctl_clk` at most 18.9 ps after `clk` and 24.9 ps before it | `make crossing-skew` |
| `make signoff`, empty build | under 4 hours | missed: 4 h 28 min | missed: far over 4 hours (4 h 27 min to the routed database, then the ECO 78 min, the trim 32 min, the views 12 min and sign-off 34 min) | run 20, run 23 |

## Status

Release 1.3, the RTL on main, has a layout: run 23
([runs/23](runs/23-operands-on-gated-clock.rst)). The updater's operands
load on the canceller's gated clock (2d2b620), so that the coefficient
updater's products launch and capture on one branch; runs 21 and 22
([runs/21](runs/21-rtl-mends.rst), [runs/22](runs/22-ungated-delay-line.rst)),
where they did not, were stopped at global route. Run 23 ran the flow from
an empty build: placement repair ended at 0.0 ps, the clock tree at -0.4 ps
with 43.3 ps of core_clk skew at slow, global route with no overflow at
+15.3 ps, routing with 0 violations at -12.5 ps, and the ECO at +22.9 ps of
setup and +11.1 ps of hold on the routed extraction.

Its first sign-off, at ff56b31 with `--release`, failed on two checks: the
power goal (50.195 mW against 50.0) and the record, whose figures were
release 1.2's. The threshold swap now puts on RVT every logic cell whose
worst setup path has 100 ps to spare (883de24; the specification, Margins),
61,351 cells, which took power to 49.79 mW with setup at +22.7 ps and hold
at FF up to +14.2 ps. The record was renewed from that run
(`--record`, whose only failure was the abstract's two new implant layers),
and the abstract committed with them (0d1fab8).
The project's own checks of that run (`make signoff` at 883de24) pass on
the final database: the floorplan check (SLVT 3.7%, 16 chains with every
scan flop in one), the scan shift through all 16 chains (9,593 flops, 758
cycles) and the four-state reset check on the synthesized and final
netlists. `make views-check` passes every item but the empty SRAM cell
(`runs/23-views-check.txt`).

Release 1.3 is not signed off: its sign-off passed on run 23's build, and
no `make signoff` from a clean checkout at its commit has run. Its sign-off
at commit 0d1fab8, `signoff run signoff/echo_canceller.toml -j 12
--release` on run 23's build with the specification's locked files beside
the clone, ended `SIGNOFF PASS echo_canceller: 30 passed; not applicable:
frozen, antenna, levels, faults`, with `lock`, `rebuilt`, `goals` (49.788
mW) and `record` among the passed checks.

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
route and on the placement estimate after routing. Run 23
carries it, and its worst clock pin has 26.7 ps of slew at TT.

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

* Run 23's sign-off ran on its own build with `signoff run`, not with
  `make signoff`: the abstract's content changed after placement had read
  it (only its obstruction lines, which `flow/pins.tcl` does not read), so
  `make` at 0d1fab8 would place and route the block again. A fresh clone at
  0d1fab8 rebuilds the same flow inputs from RTL, but that rebuild has not
  run.
* Run 23 lost 27.8 ps of setup from global route to routing, and its ECO
  added 132 useful skew buffers, with no limit on them in the flow; its
  views check passes every port group all the same.
* The hold repair at global route took about 75 minutes on one thread in
  run 23 for 6,397 endpoints under its 18 ps margin, most of them scan
  inputs, and `make signoff` from an empty build is far over its 4 hours.
* Power has 0.21 mW of margin to the 50.0 mW goal. The delay line of 1,601
  flip-flops takes 2.06 mW in its registers, nearly all clock pin energy,
  since its data never toggles on the workload; it is not clock gated.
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
* `make crossing-skew` reads the final database with the flow's Liberty
  lists and sign-off's parasitics, not sign-off's own timing session; its
  `ctl_clk` to `core_clk` hold figures equal sign-off's worst endpoint
  slacks of that kind, and the other three directions have no such
  endpoint figure in sign-off's tables to compare with.
* `make rc-compare` was not run on run 23; in run 20 it read the fitted
  wire values of `flow/wire_rc.tcl` 9.7 ps short on the net delays of a
  path on average, and they are not fitted again.
* The hold mend at global route did not act in runs 19, 20 and 23, since
  the repair reached its 18 ps margin in one call, so the cause of runs 14
  and 17's stuck endpoint at `core_rst_n_q` is still not traced.
* `make views-check` fails, as in every release, on the empty SRAM cell.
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
| 1.3 | 0d1fab8 (flow to routing 2d2b620, trim and views 883de24) | run 23, flow from RTL | not signed off: `SIGNOFF PASS echo_canceller` with `--release` (on run 23's build, not from an empty build at that commit) |

Every release keeps the outline and pins of `views/echo_canceller.lef`;
release 1.3's abstract adds the RVTN and RVTP implant layers to its
obstructions. You rebuild a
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

At 0d1fab8 the same two commands build release 1.3 from RTL. Run 23 did
not run them from an empty build at that commit: it built at 2d2b620 to
the routed database and reached 0d1fab8 through commits that leave the
earlier stages' inputs unchanged but for the abstract's new obstruction
lines, and ran sign-off with `signoff run signoff/echo_canceller.toml -j 12
--release` on that build (Status, Open).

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
| `make crossing-skew` | the skew that the top may leave between the `clk` and `ctl_clk` pins, from the worst setup and hold slack each way between the two clocks at each corner, on the final database with sign-off's parasitics; fails where a corner leaves none or an input is missing |
| `make pin-map` | the LEF's signal pins by edge, layer and port group, as an RST table; fails on a pin off the die edge |
| `make pictures` | the routed layout, congestion and IR drop pictures of the last run |
| `python3 model/gen_cases.py` | writes the bench's cases in `tests/cases/`, which are committed |

Build results go to `build/`, which is not part of the repository.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `views/` | the LEF abstract, whose outline and pins every release keeps (release 1.3 adds two implant layers to its obstructions) |
| `rtl/` | SystemVerilog, one module per file; `twiddle_rom.svh` is generated |
| `model/` | bit-exact model, bank check, channel and convergence tests, case generator |
| `tb/`, `tests/` | the testbench and the project's SRAM model; generated cases; unit benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
