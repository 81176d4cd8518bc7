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

Release 1.2, in work, recovers power with release 1.1's function, cycle
timing, outline, pins and abstract: each SRAM is clocked only in a cycle with
an access, through a clock gate in its wrapper, since the kit's SRAM model
charges its clock energy on every edge (the specification, Power). It is a
new implementation from RTL, with every pin placed where
`views/echo_canceller.lef` has it.

<img src="runs/19-routed.png" width="600" alt="Routed layout">

The final database of run 19 ([runs/19](runs/19-gated-sram-clocks.rst)),
release 1.2 work at RTL 0819e65: history SRAMs brown, working SRAMs dark
blue and coefficient SRAMs green; flip-flops of the transform engine blue,
of the canceller and updater green, of the tracker orange and of the
control port purple; other cells grey. Release 1.0's picture, run 15, is
`runs/routed.png`.

## Targets and results

Release 1.1's figures are those of run 17 ([runs/17](runs/17-release-1.1.rst)),
its release run: `make signoff FLOW_SIGNOFF_ARGS=--release` from an empty
build folder in a fresh clone of commit 2b53787. Release 1.0's, run 15's,
are in [runs/15](runs/15-release.rst). The release 1.2 column is run 19
([runs/19](runs/19-gated-sram-clocks.rst)): the flow of commit 7b4b977 (RTL
0819e65) stage by stage in one build folder, with the ECO run again at
commit 6784243, then `signoff run` on its final database, on 12 threads. It
is a development run, not a release run.

| Target | Limit | Release 1.1 (run 17) | Release 1.2 work (run 19) | Source |
|---|---|---|---|---|
| Power at TT, sign-off workload | at most 50.0 mW (release 1.2) | 71.4 mW, 54.0 of it in the SRAMs | 46.2 mW, 28.7 of it in the SRAMs | sign-off power, an estimate |
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles in all twelve bench runs | 4 cycles, the locked bench unchanged | bench, sign-off goals |
| Three transforms of a window, from its descriptor | at most 19,296 cycles | 15,173 | 15,173 | bench, sign-off goals |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | setup +11.1 ps in func, +6.27 ns in shift | setup +1.9 ps in func, +6.25 ns in shift | sign-off |
| Hold, every corner | 0 ps; 5 ps at FF for the top | +13.4 ps at FF in both modes | +13.3 ps at FF in both modes, +21.6 at TT, +27.8 at SS | sign-off |
| Size | ceiling 100,000 cells | 75,715 after resynthesis; 86,387 placed cells | 76,074 after synthesis; 86,789 placed cells | sign-off |
| Outline and abstract | frozen 324.0 x 162.0 um; `views/echo_canceller.lef` | the same outline and abstract | the same outline; the rebuilt abstract equals `views/echo_canceller.lef` | sign-off rebuilt check |
| Routing | signals on M1 to M7, no DRC | 0 router violations, LVS and the DRC deck pass | 0 router violations, LVS and the DRC deck pass | sign-off |
| SLVT share | at most 25% of cells | 4.6% | 6.5% (5,614 of 86,789) | floorplan check |
| Static IR drop | at most 3% per rail, aim 1.5% | 1.19% on VDD, 1.13% on VSS | 0.89% on VDD, 0.85% on VSS (6.2 and 6.0 mV) | sign-off |
| Bit-exact against the model | every output | twelve runs | the same twelve runs of the locked bench, and the W = 8 runs | bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0%; survivors 7, 96 and 99 | 96.7% and 90.0%; survivors 7, 96 and 99 | sign-off |
| Line and branch coverage | 90% each | 99.6% and 98.0% | 99.6% and 98.0% (1,208 of 1,213 lines, 437 of 446 branches) | sign-off |
| Scan | every chain shifts | 16 chains, longest 533 | 16 chains, longest 524 (652 shift cycles) | scan shift check |
| Hand-off views read back | every item | every item but the empty SRAM cell | fails on the empty SRAM cell and on `ref_valid` setup in the slow model (-24.6 ps, below) | `make views-check` |
| `make signoff`, empty build | under 4 hours | missed: 4.3 hours (both releases) | not run; one pass of the stages takes 2.9 h | run 17, run 19 |

## Status

Release 1.2 is not released. Its RTL, bench changes, flow and a first
implementation are in the tree; the release run (the specification's
locked files beside a fresh clone, `make signoff FLOW_SIGNOFF_ARGS=--release`
from an empty build folder) has not been made.

Done for release 1.2:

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
* Run 19: every check of the sign-off command passed but `record`, whose figures from run 17 (71.4 mW) the run moved; a `--record` run on the same database renewed `runs/signoff.csv`; 46.2 mW at TT; the rebuilt abstract equals
  `views/echo_canceller.lef`; the floorplan check, the scan shift through
  all 16 chains and the four-state reset check (synthesized and final
  netlists) pass.
* An RTL build started from all ones no longer stops on the canceller's
  slip assertion: the assertions also wait for the reset port (commit
  9413ad5, after run 19's synthesis).
* Mutant 96 is equivalent (below).

Open:

* The release run of release 1.2, and with it `make signoff` from an empty
  build in one configuration against the 4-hour target. Run 19's stages
  take 2.9 h in one pass at the ECO's new margin.
* Routed setup came back 20 to 35 ps below the global-route estimate in
  run 19 (5 ps in run 17), so the ECO routed the whole block twice; its
  setup margin is now 30 ps. The cause is not traced.
* `make views-check` fails on the slow timing model's `ref_valid` setup
  (-24.6 ps): the check launches the neighbour at the latest register clock
  (398.3 ps), which the ECO's 65 useful skew buffers moved 43 ps past the
  mean, where flat timing from the mean passes with +30.5 ps. It also fails,
  as in every release, on the empty SRAM cell.
* The hold mend at global route did not act in run 19: the repair reached
  its 18 ps margin in one call, so the cause of run 17's stuck endpoint at
  `core_rst_n_q` is still not traced.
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

Every release keeps the abstract `views/echo_canceller.lef`. You rebuild a
release from its own commit, in a clone with an empty build folder:

```
git clone <this repository> release && cd release
git checkout 17ef35c            # release 1.0, or 2b53787 for release 1.1
make signoff FLOW_SIGNOFF_ARGS=--release
```

At 17ef35c this builds and signs off release 1.0. At 2b53787 it rebuilds
release 1.0, makes the 1.1 ECO on it and signs off both
(`signoff/echo_canceller_access_bound.toml` is release 1.1's
configuration). The specification's locked files now hold release 1.1's
testbench, which neither commit has in `tb/`, so with the locked files
beside the clone the `lock` check of those runs fails on
`tb/echo_canceller_tb.sv`. Their release sign-off is therefore run with no
locked files beside the clone, where `lock` does not apply, as CI runs, and
every other check judges as at release.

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
