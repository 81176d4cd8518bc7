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

RTL: frozen at b20ddad, changed once after freeze at 964ea4b, because run
08's slack report showed the reset port driving coefficient SRAM pins through
logic ([runs/09](runs/09-reset-to-sram.rst)). Release 1.1 changes the
function once more, as patches in `eco/access_bound/` on a copy of the tree,
because a burst that stopped short held every coefficient access without
bound (the design review, R31). `rtl/`, `tb/`, `model/`, `tests/`, `flow/`
and `constraints/` stay as release 1.0 has them, so `make views` still
rebuilds release 1.0.

Closed for release 1.0 in run 15 ([runs/15](runs/15-release.rst)): from an
empty build folder in a fresh clone of commit 17ef35c, every stage runs to
GDS and the views, and the sign-off command ends `SIGNOFF PASS
echo_canceller` with `--record` and with `--release`. Run 16 rebuilt it in
this tree with the same figures (setup +7.7 ps, hold +10.8 ps, 57 cells in
its ECO).

Closed for release 1.1 in run 17 ([runs/17](runs/17-release-1.1.rst)), its
release run, with the same figures as run 16
([runs/16](runs/16-access-bound-eco.rst)):

* Bench: every coefficient access is answered within the bound of the
  interface document in all twelve runs (longest 11,888 cycles, in `axi`),
  with bursts stopped after their 1st, 1,000th and 2,047th subcarrier, the
  limit against a late subcarrier, a tag change, a core reset and a control
  reset, and every output bit-exact against the patched model. The earlier
  runs give release 1.0's output except where the limit acts: in `lost` a
  burst of 6,141 cycles is ended by the limit, and in `resetaccess` five
  passing bursts are counted in `BURST_LENGTH_ERRORS`.
* Sign-off: `SIGNOFF PASS echo_canceller_access_bound` with `--release`, and
  `SIGNOFF PASS echo_canceller` with `--release` on the rebuilt release 1.0,
  with equivalence of
  the ECO's netlist with the resynthesized patched RTL, the frozen check
  against release 1.0's final database, the rebuilt abstract, setup +11.1
  ps and hold +13.4 ps at FF in both modes.
* The floorplan check, the scan shift through all 16 chains and the
  four-state reset check pass on the ECO's database and netlist.
* The integration notes give the changes at the ports by group and corner
  (Changes from release 1.0).

Open:

* The ECO routes the whole block again (36,883 nets rerouted). Routing only
  the changed nets met 907,080 violations in the router's first pass and
  ran out of memory ([runs/16](runs/16-access-bound-eco.rst)).
* The ECO adds 160 cells where resynthesis spends 47 on the change, because
  it cannot reach the terms that synthesis shares inside release 1.0's
  logic; its bound on added cells is its own size and 40 repair buffers.
* The 13 new flip-flops went to two scan chains, so a pattern loads in 533
  shift cycles instead of 523.
* `make signoff` from an empty build took 4.3 hours for release 1.0 alone in
  run 15 and 4.3 hours (15,484 s) for both releases in run 17, against the
  4-hour target: release 1.0's stages to its views took 2.7 hours, the 1.1
  ECO 43 minutes, and release 1.0's sign-off on 3 threads beside the 1.1
  steps 47 minutes ([runs/17](runs/17-release-1.1.rst)). The hold repair at global route leaves one
  endpoint (`core_rst_n_q`) at 1.9 ps and a second call inserts nothing,
  so release 1.0's ECO routes the whole block again; the cause is not traced.
* The sign-off command refuses `--record` and `--release` in one run, so
  `make signoff` makes release runs or record runs, not both.
* In run 17 the clone had no locked limits beside it, so `make signoff`'s
  two sign-off runs gave `lock` as not applicable; `signoff run --release`
  ran again on both final databases with the limits beside the clone.
* Release 1.0's ECO and its final report read hold at `core_rst_n_q` about
  7 ps apart, because each picks its own reference register for the `rst_n`
  budget ([runs/15](runs/15-release.rst)). Not changed.
* `make views-check` fails on one item in both releases: the kit has no
  layout for the SRAM, so its cell in the GDS is empty.
* Mutant 98 of release 1.0 (99 in 1.1's draw, a transpose slot loaded in
  idle cycles) survives, since no port or macro pin shows it; 7 is
  equivalent. In 1.1, mutant 96 (bit 3 of the burst age inverted in its
  increment) survives: the age is read only through bit 12, which the
  mutant never changes, so no test can catch it, but the sign-off's proof
  does not decide it. An RTL build with random initial values stops at
  time 0 on an assertion in the canceller (`canceller.sv:755`).
* `make rc-compare` does not judge the drivers that its parasitic
  annotation reports as unannotated.

## Releases

Release 1.0 is commit 17ef35c (RTL 964ea4b), made by run 15
([runs/15](runs/15-release.rst)) from a fresh clone with an empty build
folder, and signed off: the release run ended `SIGNOFF PASS
echo_canceller`. You rebuild it at any later commit too with `make views`,
since its RTL and flow stay as released, and sign it off with `signoff run
signoff/echo_canceller.toml`. Its abstract is `views/echo_canceller.lef`.

Release 1.1 is commit 2b53787: release 1.0 and the access bound, made as an
ECO on release 1.0's final database (RTL 964ea4b with the patches of
`eco/access_bound/`). Run 17 ([runs/17](runs/17-release-1.1.rst)) made it
from a fresh clone with an empty build folder with `make signoff
FLOW_SIGNOFF_ARGS=--release`, and signed it off: `SIGNOFF PASS
echo_canceller_access_bound` with `--release`, and release 1.0's
configuration passed with `--release` beside it on the rebuilt database;
both `--release` runs passed again with the locked limits compared.
You rebuild it with `make access-bound-eco` after `make views`, and `make
signoff` builds and signs off both releases. Its abstract is release 1.0's,
`views/echo_canceller.lef`.

## Using the repository

Tools that the project needs: the sign-off command `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3 with
NumPy, and the ASAP7 kit of the flow's platform. `.ci/run` installs the rest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off of lock, design, bench, mutants and coverage for release 1.0 and for release 1.1 side by side, and the flow through global placement with `signoff --early`, the floorplan check and the port path check |
| `make model-test` | bit-exact model, bank check, channel and convergence tests |
| `make unit` | the unit benches of the engine, canceller, tracker and control port |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place place-done cts grt route final eco trim views` | the flow stages, each rerun only when the content of its inputs changes; every stage runs on 12 threads (`FLOW_CORES`), so that a run repeats exactly |
| `make signoff` | release 1.0's stages to GDS and views, the 1.1 ECO up to its routed database, then release 1.0's sign-off in the background while the ECO's threshold swap, views and 1.1's sign-off run, and the project's own checks on both final databases; `FLOW_SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `FLOW_SIGNOFF_ARGS=--release` makes both sign-off runs release runs |
| `make access-bound-source`, `access-bound-synth`, `access-bound-eco` | release 1.1: the patched copy of the tree in `build/access_bound/src` with its bench cases, its resynthesis with the released script, and the ECO, threshold swap and views on release 1.0's final database |
| `make functions` | the function groups of both sign-off configurations side by side |
| `make views-lef` | writes `views/echo_canceller.lef` from release 1.0's views |
| `make port-paths` | lists every path from a port to a macro pin or to a port, in both modes, and fails on any (placed database) |
| `make rc-compare` | global-route estimate against the routed extraction, as RST tables |
| `make views-check`, `make views-check-fails` | reads the hand-off views back as a top would, and shows the check failing on damaged copies |
| `make pin-map` | the LEF's signal pins by edge, layer and port group, as an RST table; fails on a pin off the die edge |
| `make pictures` | the routed layout, congestion and IR drop pictures of the last run |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` |

Build results go to `build/`, which is not part of the repository.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `eco/access_bound/` | release 1.1: model, RTL and bench patches, the ECO script, its make rules and pictures |
| `views/` | release 1.0's LEF abstract, which every release must keep |
| `rtl/` | SystemVerilog, one module per file; `twiddle_rom.svh` is generated |
| `model/` | bit-exact model, bank check, channel and convergence tests, case generator |
| `tb/`, `tests/` | the testbench and the project's SRAM model; generated cases; unit benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
