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

The final database of run 14 ([runs/14-empty-build-signoff.rst](runs/14-empty-build-signoff.rst)),
commit 1329c53 with RTL 964ea4b: history SRAMs brown, working SRAMs dark blue and
coefficient SRAMs green; flip-flops of the transform engine blue, of the
canceller and updater green, of the tracker orange and of the control port
purple; other cells grey.

## Targets and results

Figures are run 14's unless the source says otherwise: one `make signoff
FLOW_SIGNOFF_ARGS=--record` from an empty build folder in a fresh clone of
commit 1329c53 (RTL 964ea4b), on 12 threads.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles in all nine bench runs | bench, sign-off goals, run 14 |
| Three transforms of a window, from its descriptor | at most 19,296 cycles | 15,173 in the sustained run (16,220 worst) | bench, sign-off goals, run 14 |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | sign-off: setup +7.7 ps in func, +6.28 ns in shift | run 14 |
| Hold, every corner | 0 ps; 5 ps at FF for the top | met: +10.8 ps at FF in both modes, +21.9 at TT, +32.3 at SS | run 14 |
| Clock tree | skew and port registers per sign-off | clocks check passes; core_clk mean 324.8 ps at SS, port registers within 30.9 ps; ctl_clk within 25.8 ps; clock slew 39.8 ps at TT | run 14 |
| Size | ceiling 100,000 cells; planned about 75,000 | 76,020 after synthesis; 86,225 placed cells in the final database | run 14 |
| Outline | frozen 324.0 x 162.0 um (52,488 um2), 48% at the floorplan | 48.03% at the floorplan; 50.2% in the final database with macros and taps | run 14 |
| Routing | signals on M1 to M7, no DRC | no overflow, 0 router violations after the ECO's route; 600,010 um of wire, nothing above M7; LVS passes; the kit deck finds no judged marker on 113 of 561 windows | run 14 |
| SLVT share | at most 25% of cells | 4.6% of the placed cells | run 14 |
| Paths from a port to a macro pin or a port | none | none in either mode at placement (20 a mode in run 08) | [make port-paths](runs/09-reset-to-sram.rst) on run 13, and in `make ci` |
| Scan enable slew | Liberty limit 0.32 ns | electrical check passes: worst slew 0.310 ns at FF, on a logic pin; the scan enable tree is 279 buffers in 6 levels (run 08: 0.351 ns on the scan enable) | run 14; [the tree](runs/11-scan-enable-tree.rst) |
| Static IR drop | at most 3% per rail, aim 1.5% | 1.19% on VDD (8.34 mV of 0.7 V), 1.13% on VSS; power 71.4 mW at TT | run 14 |
| Bit-exact against the model | every output | every cleaned subcarrier, coefficient read-back and AXI response, nine runs at W = 4 and 8 | bench |
| Cancellation with the edge correction | | -22.6 dB at G = 64 against -14.6 dB without | `model/test_channels.py` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95% (default draw); survivors 7 and 98 | [run 10](runs/10-mutant-survivors.rst), run 14 |
| Line and branch coverage | 90% each | 99.6% and 98.0% | run 14 |
| Global route against routed setup | within about 10 ps | +15.4 against +10.1 ps (run 08: -0.5 against -39.0) | `make rc-compare`, run 14 |
| `make signoff`, empty build | under 4 hours | missed: 6.1 hours (21,987 s), 100 minutes of it the ECO stage | run 14 |

## Status

RTL: frozen at b20ddad, changed once after freeze at 964ea4b, because run
08's slack report showed the reset port driving coefficient SRAM pins through
logic ([runs/09](runs/09-reset-to-sram.rst)).

Closed in run 14 ([runs/14](runs/14-empty-build-signoff.rst)): one `make
signoff FLOW_SIGNOFF_ARGS=--record` from an empty build folder, in a fresh
clone of commit 1329c53, ends `SIGNOFF PASS echo_canceller` and `flow:
sign-off and the project's checks passed`. Every check of the sign-off
command passes or has nothing to judge, `signoff/pending` is empty, and the
floorplan check, the scan shift through all 16 chains and the four-state
reset check pass. Hold at FF is +10.8 ps in both modes, over the 5 ps that a
top timing six instances needs. The port path check finds no path from a
port to a macro pin or a port. Global route predicts routed setup within
5.3 ps with the fitted wire values ([runs/12](runs/12-route-correlation.rst)),
and repairs hold to margins set from the routed loss at flip-flops and SRAM
inputs; the scan enable is a designed buffer tree
([runs/11](runs/11-scan-enable-tree.rst)); the ECO repairs on parasitics and
stops on a wire-load fallback. Mutant survivors 18 and 101 are caught by the
bench's SRAM activity checks ([runs/10](runs/10-mutant-survivors.rst)).

Open:

* `make signoff` from an empty build took 6.1 hours, against the 4-hour
  target. The hold repair at global route left one endpoint
  (`core_rst_n_q`, behind the `rst_n` port) at 2.0 ps, so the ECO repaired
  it and routed the whole block again (72 minutes). The flow now repeats
  the hold repair while it improves (commits fe9200a and 9a03662); a full
  run with that change has not been made.
* Release 1.0 is not made (see Release).
* The ECO routes the whole block again when it changes anything. Routing
  only the changed nets was tried and each of the router's first passes
  still took about as long as a full one ([runs/12](runs/12-route-correlation.rst)).
* `make views-check` fails on one item: the kit has no layout for the SRAM,
  so its cell in the GDS is empty.
* Mutant 98 (a transpose slot loaded in idle cycles) survives, since no port
  or macro pin shows it and sign-off refuses a bench that looks inside the
  design; 7 is equivalent. An RTL build with random initial values stops at
  time 0 on an assertion in the canceller (``canceller.sv:755``), which the
  bench does not use.
* A cancelled burst that stops short of 2,048 subcarriers with no tag change
  holds coefficient access from the control port until the next subcarrier,
  another tag or a core reset; the interface document states this.
* The integration notes give run 13's figures; run 14's views differ from
  them by a few ps (its run record gives the views check's figures).

## Release

Release 1.0 is not made, and no release of the block is signed off under
`signoff run --release`. A release run is a fresh clone of main at the
release commit with an empty build folder, `make signoff
FLOW_SIGNOFF_ARGS=--record`, `signoff run signoff/echo_canceller.toml
--release`, and `make views-check` on its views, recorded in `runs/`. Run 14
made the first step at commit 1329c53 and passed; the flow has changed since
(the repeated hold repair), so the release run is to be made at a commit that
carries that change.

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
