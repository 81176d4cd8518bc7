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

![Routed layout](runs/routed.png)

The routed ECO database of run 13 ([runs/13-closure-signoff.rst](runs/13-closure-signoff.rst)),
RTL 964ea4b, signed off at commit 6706e94: history SRAMs brown, working SRAMs dark blue and
coefficient SRAMs green; flip-flops of the transform engine blue, of the
canceller and updater green, of the tracker orange and of the control port
purple; other cells grey.

## Targets and results

Figures are run 13's (RTL 964ea4b; sign-off at commit 6706e94) unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles in all nine bench runs | bench, sign-off goals, run 13 |
| Three transforms of a window, from its descriptor | at most 19,296 cycles | 15,173 in the sustained run (16,220 worst) | bench, sign-off goals, run 13 |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | sign-off: setup +8.9 ps in func, +6.28 ns in shift | [run 13](runs/13-closure-signoff.rst) |
| Hold, every corner | 0 ps; 5 ps at FF for the top | met: +4.5 ps at FF in both modes (0.5 ps short of the 5 ps for the top), +16.0 at TT, +23.8 at SS | run 13 |
| Clock tree | skew and port registers per sign-off | clocks check passes; core_clk mean 324.5 ps at SS, port registers within 33.7 ps; ctl_clk within 32.4 ps; clock slew 38.9 ps at TT | run 13 |
| Size | ceiling 100,000 cells; planned about 75,000 | 76,030 after synthesis | run 13 |
| Outline | frozen 324.0 x 162.0 um (52,488 um2), 48% at the floorplan | 48.17% at the floorplan; 49.6% routed with macros and taps | run 13 |
| Routing | signals on M1 to M7, no DRC | no overflow, 0 router violations after the ECO's route; 597,710 um of wire, nothing above M7; LVS passes; the kit deck finds no judged marker on 113 of 561 windows | run 13 |
| SLVT share | at most 25% of cells | 4.8% of the placed cells | run 13 |
| Paths from a port to a macro pin or a port | none | none in either mode at placement (20 a mode in run 08) | [make port-paths](runs/09-reset-to-sram.rst), run 13 |
| Scan enable slew | Liberty limit 0.32 ns | electrical check passes: worst slew 0.285 ns at FF, on a logic pin; the scan enable tree is 279 buffers in 6 levels (run 08: 0.351 ns on the scan enable) | [run 13](runs/11-scan-enable-tree.rst) |
| Static IR drop | at most 3% per rail, aim 1.5% | 1.19% on VDD (8.33 mV of 0.7 V), 1.13% on VSS; power 71.3 mW at TT | run 13 |
| Bit-exact against the model | every output | every cleaned subcarrier, coefficient read-back and AXI response, nine runs at W = 4 and 8 | bench |
| Cancellation with the edge correction | | -22.6 dB at G = 64 against -14.6 dB without | `model/test_channels.py` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95% (default draw); survivors 7 and 98 | [run 10](runs/10-mutant-survivors.rst), run 13 |
| Line and branch coverage | 90% each | 99.6% and 98.0% | run 13 |
| Global route against routed setup | within about 10 ps | +15.4 against +9.2 ps (run 08: -0.5 against -39.0) | [run 12](runs/12-route-correlation.rst) |
| `make signoff`, empty build | under 4 hours | not measured from empty in one go; stage sum 5.6 hours, 90 minutes of it the ECO stage | run 13 |

## Status

RTL: frozen at b20ddad, changed once after freeze at 964ea4b, because run
08's slack report showed the reset port driving coefficient SRAM pins through
logic ([runs/09](runs/09-reset-to-sram.rst)).

Closed in run 13 (RTL 964ea4b, flow of commits b115ef8 to 8da3ebe, sign-off at
commit 6706e94): `signoff run` ends SIGNOFF PASS for `echo_canceller`. Every check of the sign-off command passes or
has nothing to judge, `signoff/pending` is empty, and the floorplan check, the
scan shift through all 16 chains and the four-state reset check pass. The port
path check finds no path from a port to a macro pin or a port. Global route
predicted the routed setup within 6.2 ps with the fitted wire values
([runs/12](runs/12-route-correlation.rst)); the scan enable is a designed
buffer tree ([runs/11](runs/11-scan-enable-tree.rst)); the ECO repairs on
parasitics and stops on a wire-load fallback; a threshold swap after it closes
the last setup misses without routing again. Mutant survivors 18 and 101 are
caught by the bench's SRAM activity checks ([runs/10](runs/10-mutant-survivors.rst)).

Open:

* Run 13 was made stage by stage while the later stages' scripts were
  written, not in one `make signoff` from an empty build folder, and its
  early stages shared the machine. The release run from a fresh clone is
  still to be made, so the 4-hour target for `make signoff` is not measured;
  run 13's stages add up to 5.6 hours.
* Hold at FF is +4.5 ps, 0.5 ps short of the 5 ps margin that a top timing
  six instances needs; the ECO's full reroute took 5.5 ps of its repaired
  10 ps ([runs/13](runs/13-closure-signoff.rst)).
* The ECO routes the whole block again (67 minutes in run 13). Routing only
  the changed nets was tried and each of the router's first passes still took
  about as long as a full one ([runs/12](runs/12-route-correlation.rst)).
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
| `make synth floorplan place place-done cts grt route final eco views` | the flow stages, each rerun only when the content of its inputs changes; every stage runs on 12 threads (`FLOW_CORES`), so that a run repeats exactly |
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
