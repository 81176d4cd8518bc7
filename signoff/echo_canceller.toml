include = "signoff/echo_canceller.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "ctl_clk"]]

# The final stage can be set to an earlier database while the flow is under way
# The threshold swap after the ECO writes the final database and GDS in an ORFS variant of its own.
[vars]
results = "build/flow/results/asap7/echo_canceller/base"
final = "../trim/6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after synthesis"

[[extra_bench]]
top = "echo_canceller_tb"
files = ["tb/echo_canceller_tb.sv"]
defines = ["ECHO_ENGINE_WIDTH=8"]
plusargs = ["+test=w8", "+test=lost", "+test=stall", "+test=abandonqueue"]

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
built = "build/flow/views/echo_canceller.lef"

# Power at TT on the sustained workload, 30% below release 1.1's 71.4 mW (the specification, Power)
[[goal]]
figure = "power_mw"
max = 50.0
