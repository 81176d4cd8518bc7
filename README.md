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

<img src="runs/routed.png" width="600" alt="Routed layout">

The final database of release 1.0 (run 15,
[runs/15-release.rst](runs/15-release.rst)), commit 17ef35c with RTL 964ea4b:
history SRAMs brown, working SRAMs dark blue and coefficient SRAMs green;
flip-flops of the transform engine blue, of the canceller and updater green,
of the tracker orange and of the control port purple; other cells grey.

## Targets and results

Figures are those of run 15, the release run, unless the source says
otherwise: `make signoff` from an empty build folder in a fresh clone of
commit 17ef35c (RTL 964ea4b), then `signoff run --record` and `signoff run
--release` on its final database, all on 12 threads.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles in all nine bench runs | bench, sign-off goals |
| Three transforms of a window, from its descriptor | at most 19,296 cycles | 15,173 in the sustained run (16,220 worst) | bench, sign-off goals |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | setup +7.7 ps in func, +6.28 ns in shift | sign-off |
| Hold, every corner | 0 ps; 5 ps at FF for the top | +10.8 ps at FF in both modes, +21.9 at TT, +32.3 at SS | sign-off |
| Clock tree | skew and port registers per sign-off | clocks check passes; core_clk mean 324.8 ps at SS, port registers within 30.9 ps; ctl_clk within 25.8 ps; clock slew 39.8 ps at TT | sign-off |
| Size | ceiling 100,000 cells; planned about 75,000 | 76,020 after synthesis; 86,225 placed cells in the final database | sign-off |
| Outline | frozen 324.0 x 162.0 um (52,488 um2), 48% at the floorplan | 48.03% at the floorplan; 50.2% in the final database with macros and taps | floorplan check, sign-off |
| Routing | signals on M1 to M7, no DRC | no overflow, 0 router violations; 600,010 um of wire, nothing above M7; LVS passes; the kit deck finds no judged marker on 113 of 561 windows | sign-off |
| SLVT share | at most 25% of cells | 4.6% of the placed cells | floorplan check |
| Paths from a port to a macro pin or a port | none | none in either mode at placement | `make port-paths` in `make ci` |
| Scan enable slew | Liberty limit 0.32 ns | electrical check passes: worst slew 0.310 ns at FF, on a logic pin; the scan enable tree is 279 buffers in 6 levels | sign-off; [the tree](runs/11-scan-enable-tree.rst) |
| Static IR drop | at most 3% per rail, aim 1.5% | 1.19% on VDD (8.34 mV of 0.7 V), 1.13% on VSS; power 71.4 mW at TT, an estimate | sign-off |
| Bit-exact against the model | every output | every cleaned subcarrier, coefficient read-back and AXI response, nine runs at W = 4 and 8 | bench |
| Cancellation with the edge correction | | -22.6 dB at G = 64 against -14.6 dB without | `model/test_channels.py` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95% (default draw); survivors 7 and 98 | sign-off; [run 10](runs/10-mutant-survivors.rst) |
| Line and branch coverage | 90% each | 99.6% and 98.0% | sign-off |
| Hand-off views read back | every item | every item but one: the SRAM cell in the GDS is empty | `make views-check` |
| `make signoff`, empty build | under 4 hours | missed: 4.3 hours (15,369 s) with the sign-off run, 67 minutes of it the ECO stage | run 15 |

## Status

RTL: frozen at b20ddad, changed once after freeze at 964ea4b, because run
08's slack report showed the reset port driving coefficient SRAM pins through
logic ([runs/09](runs/09-reset-to-sram.rst)).

Closed in run 15 ([runs/15](runs/15-release.rst)): from an empty build
folder in a fresh clone of commit 17ef35c, every stage of `make signoff`
runs to GDS and the views, and the sign-off command ends `SIGNOFF PASS
echo_canceller` with `--record` and with `--release`. Every check of the
sign-off command passes or has nothing to judge, `signoff/pending` is empty,
and the floorplan check, the scan shift through all 16 chains and the
four-state reset check pass. Hold at FF is +10.8 ps in both modes, over
the 5 ps that a top timing six instances needs. The port path check finds
no path from a port to a macro pin or a port. Global route predicts routed
setup within 5.3 ps with the fitted wire values
([runs/12](runs/12-route-correlation.rst)) and repairs hold to margins set
from the routed loss at flip-flops and SRAM inputs
([runs/14](runs/14-empty-build-signoff.rst)); the scan enable is a designed
buffer tree ([runs/11](runs/11-scan-enable-tree.rst)); the ECO repairs on
parasitics and stops on a wire-load fallback. Mutant survivors 18 and 101
are caught by the bench's SRAM activity checks
([runs/10](runs/10-mutant-survivors.rst)). The hand-off views are read
back as a top would read them, and the integration notes
([doc/integration.rst](doc/integration.rst)) give run 15's figures.

Open:

* `make signoff` from an empty build took 4.3 hours, against the 4-hour
  target. The hold repair at global route leaves one endpoint
  (`core_rst_n_q`, behind the `rst_n` port) at 1.9 ps, and a second call
  of the repair in the same session inserts nothing, so the ECO repairs it
  and routes the whole block again (43 minutes). The cause of the second
  call's refusal is not traced. The stages ran about 30% faster on run
  15's machine than on run 14's, where the same stages took 6.1 hours.
* The sign-off command refuses `--record` and `--release` in one run, so
  `make signoff FLOW_SIGNOFF_ARGS="--record --release"` ends with status 1
  after its stages and own checks; a release takes the two sign-off runs
  after `make signoff`, as run 15 made them.
* The ECO routes the whole block again when it changes anything. Routing
  only the changed nets was tried and each of the router's first passes
  still took about as long as a full one ([runs/12](runs/12-route-correlation.rst)).
* The ECO's own timing and the flow's final report read hold at
  `core_rst_n_q` about 7 ps apart on the same routed database, because each
  picks its own register near the mean clock arrival as the reference of
  the `rst_n` budget ([runs/15](runs/15-release.rst)). Not changed.
* `make views-check` fails on one item: the kit has no layout for the SRAM,
  so its cell in the GDS is empty.
* Mutant 98 (a transpose slot loaded in idle cycles) survives, since no port
  or macro pin shows it and sign-off refuses a bench that looks inside the
  design; 7 is equivalent. An RTL build with random initial values stops at
  time 0 on an assertion in the canceller (``canceller.sv:755``), which the
  bench does not use.
* `make rc-compare` does not judge the drivers that its parasitic
  annotation reports as unannotated.
* A cancelled burst that stops short of 2,048 subcarriers with no tag change
  holds coefficient access from the control port until the next subcarrier,
  another tag or a core reset; the interface document states this.

## Release

Release 1.0 is commit 17ef35c (RTL 964ea4b), made by run 15
([runs/15](runs/15-release.rst)) from a fresh clone with an empty build
folder: `make signoff`, then `signoff run signoff/echo_canceller.toml
--record` and `signoff run signoff/echo_canceller.toml --release` on its
final database, then `make views-check` on its views. The block is signed
off: the release run ended `SIGNOFF PASS echo_canceller`. The views are
those that `make views` writes from that run's final database. They are
not in the repository, and `make signoff` at the release commit rebuilds
them. `make views-check` on them fails only on the empty SRAM cell, which
the kit does not lay out.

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
| `make signoff` | every stage to GDS, the views, the sign-off command and the project's own checks; `FLOW_SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
| `rtl/` | SystemVerilog, one module per file; `twiddle_rom.svh` is generated |
| `model/` | bit-exact model, bank check, channel and convergence tests, case generator |
| `tb/`, `tests/` | the testbench and the project's SRAM model; generated cases; unit benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
