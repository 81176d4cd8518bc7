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

![Placed layout](runs/placed.png)

The placed database of run 03 B ([runs/03-first-placement.rst](runs/03-first-placement.rst)),
commit 098e460: history SRAMs brown, working SRAMs dark blue and coefficient
SRAMs green; flip-flops of the transform engine blue, of the canceller and
updater green, of the tracker orange and of the control port purple; other
cells grey.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Subcarrier latency, every subcarrier | at most 9 cycles | 4 cycles in all ten bench runs | bench, commit f606fa4 |
| Three transforms of a window, from its descriptor | at most 19,296 cycles (10% inside 21,440) | 15,173 in the sustained run, 16,220 worst (after a 6,141-cycle burst) | bench, commit f606fa4 |
| Core clock at SS, 0.63 V, 100 C | 976.6 ps, both modes | routed, sign-off: setup -17.6 ps in func (33 endpoints), +6.35 ns in shift; placed: -4.7 ps | [run 06](runs/06-first-full-pass.rst), RTL 9df4951; [run 03 B](runs/03-first-placement.rst) |
| Hold, every corner | 0 ps | -7.5 ps at FF, 3 endpoints | run 06 |
| Clock tree | skew and port registers per sign-off | latency 325 ps, skew 84 ps, port registers within 21 ps of the mean, clock slew 36 ps (passes) | run 06 |
| Size | about 50,000 cells | 75,103 after synthesis, 82,201 placed (see below) | [run 01](runs/01-first-synthesis.rst), run 03 B |
| Outline | 2:1 at 48% utilization | die 323.5 x 161.7 um, 47.9% at the floorplan, 49.5% routed | runs 03 B and 06 |
| Routing | signals on M1 to M7, no DRC | no overflow, 0 router violations, nothing above M7; LVS passes; the kit deck finds 118 markers at the grid's M5-M8 via stacks | run 06 |
| SLVT share | at most 25% of cells | 5.0% placed, 5.5% after the tree | runs 03 B and 06 |
| I/O budgets | 440, 535, 390 and 980 ps | in `constraints/func.sdc`; `signoff --early` passes; full timing not run | CI |
| Static IR drop | at most 3% per rail | not measured yet | |
| Bit-exact against the model | every output | every cleaned subcarrier and coefficient read back, ten runs, W = 4 and 8 | bench |
| Cancellation with the edge correction | | -22.6 dB at G = 64 against -14.6 dB without | `model/test_channels.py` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90% (default draw), 100% on seed 2 | [run 02](runs/02-mutants.rst) |
| Line and branch coverage | 90% each | 98.9% and 97.3% | `signoff --only coverage`, commit b20ddad |

## Status

Closed: the specification, interface and review documents; the bit-exact
model with its bank check, channel and convergence tests; the RTL of every
unit at ENGINE_WIDTH 4 and 8; the self-checking bench, which passes every run
under `signoff run --only lock,design,bench`; mutants and coverage above their
bars; the constraints of both modes; the flow through detailed placement,
with placed timing at SS within 5 ps of the period; the scan shift and
four-state reset checks; and a first pass to GDS.

Open:

* The block is not signed off. The first full pass
  ([run 06](runs/06-first-full-pass.rst)) misses setup by 17.6 ps and hold by
  7.5 ps, and a name clash in the tree hook stopped the parasitics, power,
  IR drop and netlist checks; each miss stands in `signoff/pending`. The
  ECO stage, the hand-off views and `make signoff` from a clean checkout
  have not run yet, and the first pass predates the RTL's reference input
  register (commit b20ddad). RTL freeze is not declared.
* The size is over the plan. Neither width comes near the planned 50,000
  cells: W = 4 gives 75,103 after synthesis and W = 8 107,119 (with array
  multipliers). The corrected planned size is about 75,000 cells at W = 4,
  the delivered width. The locked limits give `cells = 100000`, which
  misstates the requirements' 50,000; it stands as an open item in
  `signoff/pending`.
* Survivors 7, 17, 97 and 100 of the default mutant draw change nothing at
  the ports; the arguments are in [run 02](runs/02-mutants.rst).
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
| `make ci` | the test command: model tests, unit benches, sign-off of lock, design, bench and mutants, and the flow through global placement with `signoff --early` and the floorplan check |
| `make model-test` | bit-exact model, bank check, channel and convergence tests |
| `make unit` | the unit benches of the engine, canceller, tracker and control port |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan place place-done` | the flow stages, each rerun only when the content of its inputs changes |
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
