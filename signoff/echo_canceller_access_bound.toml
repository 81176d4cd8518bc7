include = "signoff/echo_canceller.limits.toml"
design = "build/access_bound/design.json"
related_clocks = [["core_clk", "ctl_clk"]]

# The threshold swap after the ECO writes the final database and GDS in an ORFS variant of its own.
[vars]
release = "build/flow/results/asap7/echo_canceller/trim"
results = "build/flow/results/asap7/echo_canceller/access_bound_trim"
copy = "build/access_bound/src"

[files]
synth = "build/access_bound/flow/results/asap7/echo_canceller/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO changes logic and signal routing only, on release 1.0's final database.
# Signals route up to M7, so every shape on V7 and above belongs to the supply mesh.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["$copy/tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after synthesis"

[[extra_bench]]
top = "echo_canceller_tb"
files = ["$copy/tb/echo_canceller_tb.sv"]
defines = ["ECHO_ENGINE_WIDTH=8", "ECHO_CASE_DIR=\"build/access_bound/src/tests/cases/\""]
plusargs = ["+test=w8", "+test=lost", "+test=stall"]

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the control port answers only OKAY (0) or SLVERR (2), as the interface document specifies, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb"]
reason = "only aligned 32-bit accesses exist: the two low address bits and the write strobes are ignored, as the interface document specifies"

[[rebuilt]]
committed = "views/echo_canceller.lef"
built = "build/flow/views_access_bound/echo_canceller.lef"

# Figures of the change against release 1.0's database
# No cell of release 1.0 moves or goes; the threshold swap may give some an SLVT twin of the same footprint. The ECO adds 160 cells: 13 flip-flops, 119 gates, and 28 buffers
# through which it reads release 1.0's registers. Its repairs may add 40 more. Fill cells are not counted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
