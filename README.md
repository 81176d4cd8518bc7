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

<img src="runs/routed.png" width="600" alt="Routed layout">

The final database of release 1.0 (run 15,
[runs/15-release.rst](runs/15-release.rst)), commit 17ef35c with RTL 964ea4b:
history SRAMs brown, working SRAMs dark blue and coefficient SRAMs green;
flip-flops of the transform engine blue, of the canceller and updater green,
of the tracker orange and of the control port purple; other cells grey.

## Targets and results

Release 1.0's figures are those of run 15, its release run: `make signoff`
from an empty build folder in a fresh clone of commit 17ef35c (RTL 964ea4b),
then `signoff run --record` and `signoff run --release` on its final
database, all on 12 threads. Release 1.1's are those of run 17
([runs/17](runs/17-release-1.1.rst)), its release run: `make signoff
FLOW_SIGNOFF_ARGS=--release` from an empty build folder in a fresh clone of
commit 2b53787, which rebuilt release 1.0, made the ECO on it and signed off
both, on 12 threads. Run 17 repeated every figure of run 16
([runs/16](runs/16-access-bound-eco.rst)), which brought the ECO up.

| Target | Limit | Release 1.0 (run 15) | Release 1.1 (run 17) | Source |
|---|---|---|---|---|
| Coefficient access, presented to an idle control port | answered within a bounded time | no bound while a cancelled burst stops short | within 19,201 core cycles at W = 4, 23,553 at W = 8; longest seen 11,888 (`axi` run) | interface document; bench assertion in every run |
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles in all nine bench runs | 4 cycles in all twelve bench runs | bench, sign-off goals |
| Three transforms of a window, from its descriptor | at most 19,296 cycles | 15,173 in the sustained run (16,220 worst) | 15,173 | bench, sign-off goals |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | setup +7.7 ps in func, +6.28 ns in shift | setup +11.1 ps in func, +6.27 ns in shift | sign-off |
| Hold, every corner | 0 ps; 5 ps at FF for the top | +10.8 ps at FF in both modes, +21.9 at TT, +32.3 at SS | +13.4 ps at FF in both modes, +21.8 at TT, +33.2 at SS | sign-off |
| Size | ceiling 100,000 cells | 76,020 after synthesis; 86,225 placed cells | 75,715 after resynthesis; 86,387 placed cells | sign-off |
| Frozen layout | no cell of 1.0 moved or removed; pins, outline, M8 and M9 kept | - | frozen check passes: 162 cells added, none moved or removed, 47 given SLVT twins, 36,883 of 86,896 nets rerouted | sign-off frozen check |
| Outline | frozen 324.0 x 162.0 um (52,488 um2) | 48.03% at the floorplan; 50.2% final | the same outline and abstract (`views/echo_canceller.lef`) | sign-off rebuilt check |
| Routing | signals on M1 to M7, no DRC | no overflow, 0 router violations; LVS passes; the kit deck finds no judged marker on 113 of 561 windows | 0 router violations, LVS and the DRC deck pass; every signal net routed again by the ECO | sign-off |
| SLVT share | at most 25% of cells | 4.6% of the placed cells | 4.6% (4,010 of 86,385) | floorplan check |
| Static IR drop | at most 3% per rail, aim 1.5% | 1.19% on VDD, 1.13% on VSS; 71.4 mW at TT, an estimate | 1.19% on VDD, 1.13% on VSS; 71.4 mW at TT, an estimate | sign-off |
| Bit-exact against the model | every output | every cleaned subcarrier, coefficient read-back and AXI response, nine runs | the same, twelve runs, with stalled bursts, the limit against a late subcarrier, a tag change and both resets | bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95%; survivors 7 and 98 | 96.7% and 90.0%; survivors 7, 96 and 99 | sign-off |
| Line and branch coverage, the design's own bench | 90% each | 99.6% and 97.3% (98.0% with the W = 8 runs; run 16's reading, where run 15 quoted only the 98.0%) | 99.6% and 98.0% in the release run (1,208 of 1,213 lines, 434 of 443 branches; 1.0's configuration 1,200 of 1,205 and 430 of 439); run 16 read 97.3% of branches without the W = 8 runs | sign-off |
| Hand-off views read back | every item | every item but the empty SRAM cell | every item but the empty SRAM cell; the abstract equals release 1.0's | `make views-check` |
| `make signoff`, empty build | under 4 hours | missed: 4.3 hours | missed: 4.3 hours (15,484 s) for both releases, release 1.0 rebuilt included | run 15, run 17 |

## Status

The tree now holds release 1.1's function as its own: the model, RTL,
testbench and cases that release 1.1 applied as patches to a copy of release
1.0 are folded in, and the testbench is release 1.1's, which the
specification's locked files hold. Every bench run passes bit-exact on the
folded tree, with latency 4 and 15,173 transform cycles as in run 17. Work
on release 1.2 (power recovery, the specification's Power section) starts
from this tree. No routed database of the folded tree exists yet, so the
flow figures in the table above are release 1.0's and 1.1's.

Closed for release 1.0 in run 15 ([runs/15](runs/15-release.rst)) and for
release 1.1 in run 17 ([runs/17](runs/17-release-1.1.rst)), each a release
run from an empty build folder in a fresh clone of its commit that ended
`SIGNOFF PASS` with `--release`. Release 1.1 was made as an ECO on release
1.0's final database (R31 of the design review).

Open:

* `make signoff` from an empty build took 4.3 hours in run 15 (release 1.0)
  and in run 17 (both releases), against the 4-hour target. The hold repair
  at global route leaves one endpoint (`core_rst_n_q`) at 1.9 ps and a
  second call inserts nothing, so the flow's ECO routes the whole block
  again; the cause is not traced.
* The sign-off command refuses `--record` and `--release` in one run, so
  `make signoff` makes release runs or record runs, not both.
* `make views-check` fails on one item in both releases: the kit has no
  layout for the SRAM, so its cell in the GDS is empty.
* Mutant 99 (a transpose slot loaded in idle cycles) survives, since no port
  or macro pin shows it; 7 is equivalent. Mutant 96 (bit 3 of the burst age
  inverted where the increment reads it) survives and is not decided by the
  sign-off's proof. An RTL build with random initial values stops at time 0
  on an assertion in the canceller (`canceller.sv:755`).
* `make rc-compare` does not judge the drivers that its parasitic
  annotation reports as unannotated.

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
