include = "signoff/echo_canceller.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/flow/results/asap7/echo_canceller/base/1_2_yosys.v"
odb = "build/flow/results/asap7/echo_canceller/base/6_final.odb"
gds = "build/flow/results/asap7/echo_canceller/base/6_final.gds"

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
plusargs = ["+test=w8", "+test=lost"]
