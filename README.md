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

The routed ECO database of run 08 ([runs/08-signoff-after-eco.rst](runs/08-signoff-after-eco.rst)),
RTL b20ddad with the flow of commit 9a79c2a: history SRAMs brown, working
SRAMs dark blue and coefficient SRAMs green; flip-flops of the transform
engine blue, of the canceller and updater green, of the tracker orange and of
the control port purple; other cells grey. The run record also has the
congestion and IR drop maps.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles in all ten bench runs | bench, commit f606fa4 |
| Three transforms of a window, from its descriptor | at most 19,296 cycles (10% inside 21,440) | 15,173 in the sustained run, 16,220 worst (after a 6,141-cycle burst) | bench, commit f606fa4 |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | ECO database, sign-off: setup -5.1 ps in func (1 endpoint, `rst_n` to an SRAM address), +6.51 ns in shift | [run 08](runs/08-signoff-after-eco.rst), RTL b20ddad, flow 9a79c2a |
| Hold, every corner | 0 ps | met: +1.6 ps at FF, +6.2 ps at SS, both modes | run 08 |
| Clock tree | skew and port registers per sign-off | clocks check passes; core_clk mean 351 ps at SS, skew 121 ps, port registers within 24 ps; ctl_clk port registers within 39 ps | run 08 |
| Size | about 50,000 cells | 75,640 after synthesis, 82,353 logic cells in the ECO database (see below) | run 08 |
| Outline | 2:1 at 48% utilization | post-scan cell area 9,936 um2 (run 07); core 319.7 x 157.7 um, die 324.0 x 162.0 um; 47.9% at the floorplan, 49.5% routed | run 08 |
| Routing | signals on M1 to M7, no DRC | no overflow, 0 router violations, 601,629 um of wire, nothing above M7; LVS passes; the kit deck finds no judged marker on 113 of 561 windows | run 08 |
| SLVT share | at most 25% of cells | 7.0% of the logic cells | run 08 |
| I/O budgets | 440, 535, 390 and 980 ps | in `constraints/func.sdc`; the sdc, constrained and exceptions checks pass | run 08 |
| Static IR drop | at most 3% per rail, aim 1.5% | 1.18% on VDD (8.26 mV of 0.7 V), 1.11% on VSS; power 71.4 mW at TT | run 08 |
| Bit-exact against the model | every output | every cleaned subcarrier and coefficient read back, ten runs, W = 4 and 8 | bench |
| Cancellation with the edge correction | | -22.6 dB at G = 64 against -14.6 dB without | `model/test_channels.py` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90% (default draw), 100% on seed 2 | [run 02](runs/02-mutants.rst), run 08 |
| Line and branch coverage | 90% each | 98.9% and 97.3% (96.6% of branches by the design's own bench) | run 08 |

## Status

RTL freeze: the RTL is frozen at commit b20ddad. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.
CI runs the coverage check from the freeze on.

Closed: the specification, interface and review documents; the bit-exact
model with its bank check, channel and convergence tests; the RTL of every
unit at ENGINE_WIDTH 4 and 8; the self-checking bench, which passes every run;
mutants and coverage above their bars; the constraints of both modes; the
scan shift and four-state reset checks, each seen to fail on a damaged
input; the flow from RTL to GDS with the project's hooks, the ECO stage and
the hand-off views; and `make signoff` from an empty build folder to its end
([run 08](runs/08-signoff-after-eco.rst)). In that run every check of the
sign-off command passes but slack and electrical (and three that failed only
because their pending rows no longer failed, since removed), hold is met at
every corner in both modes, and the floorplan, scan shift and reset checks
pass.

Open:

* The block is not signed off: `signoff run` ended SIGNOFF FAIL in run 08.
  Setup misses by 5.1 ps at SS in func on one endpoint (`rst_n` through
  three hold buffers into the address of coefficient SRAM 0), and the scan
  enable slews up to 0.351 ns at FF on 15 pins (limit 0.32 ns). The ECO
  stage's slew repair ran without wire parasitics (OpenROAD's EST-0027) and
  found nothing, and its hold repair ran the same way; the run record gives
  the fix. Each miss stands in
  `signoff/pending` with its figure. After the structure, clocks and record rows
  were removed, only structure and clocks were run again, and passed; record
  is judged by the next full run.
* The detailed route reads timing 38 ps worse than global route in run 08
  (23 ps better in run 07), so the clock repairs that close timing at global
  route leave the miss to the ECO, which then routes the whole block again
  (100 minutes).
* The size is over the plan. W = 4 gives 75,640 cells after synthesis and
  W = 8 107,119. The corrected planned size is about 75,000 cells at W = 4,
  the delivered width. The locked limits give `cells = 100000`, which
  misstates the requirements' 50,000; it stands as an open item in
  `signoff/pending`.
* Survivors 7, 18, 98 and 101 of the default mutant draw (7, 17, 97 and 100
  in run 02, the same lines of code) change nothing at the ports; the
  arguments are in [run 02](runs/02-mutants.rst).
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
| `make ci` | the test command: model tests, unit benches, sign-off of lock, design, bench, mutants and coverage, and the flow through global placement with `signoff --early` and the floorplan check |
| `make model-test` | bit-exact model, bank check, channel and convergence tests |
| `make unit` | the unit benches of the engine, canceller, tracker and control port |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place place-done cts grt route final eco views` | the flow stages, each rerun only when the content of its inputs changes; every stage runs on 12 threads (`FLOW_CORES`), so that a run repeats exactly |
| `make signoff` | every stage to GDS, the views, the sign-off command and the project's own checks; `FLOW_SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
