# Echo canceller flow settings

export FLOW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = echo_canceller
export DESIGN_NICKNAME = echo_canceller
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(FLOW_RTL)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = $(FLOW_ROOT)/rtl
export SDC_FILE = $(FLOW_ROOT)/flow/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
# Booth multipliers: the default array mapping left the canceller's 8 x 17 products 60 ps short at placement.
export SYNTH_ARGS = -noabc -booth
export ABC_CLOCK_PERIOD_IN_PS = 976
# The twiddle table is a constant table, which Yosys infers as a 512 x 16 ROM before it maps it to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# Analysis corners
# The R driver named by the port constraints needs its library, and its cells are on the dont-use list.
DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_LIB_SLOW) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_LIB_FAST) $(ADDITIONAL_LIBS)

# Floorplan
# The outline frozen at RTL b20ddad (run 08): a die of 324.0 x 162.0 um, 2 to 1, with the core 2.16 um inside it.
# It was sized then for 48% utilization at that netlist; flow/floorplan.tcl now only reports the utilization.
# The target follows the netlist in that outline: 49% since RTL 4e86428, whose delay line of late burst starts
# (1,600 flip-flops) took the floorplan to 49.3%, outside 48% within 1.0.
export DIE_AREA = 0 0 324.000 162.000
export CORE_AREA = 2.160 2.160 321.840 159.840
export FLOORPLAN_UTILIZATION = 49
export FLOORPLAN_ASPECT = 2
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan_slvt.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_CHANNEL = 20
# The SRAMs are placed by script. With no halo, the macro placer finds them all fixed and skips.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/supply_check.tcl

# Placement
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/detail_place.tcl
export SLVT_SHARE_LIMIT = 25

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/layer_rc.tcl

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(FLOW_ROOT)/flow/clock_tree.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route_repair.tcl
# Setup margin of the useful skew and sizing that follow the flow's repair at global route, in ps.
# With the wire values of flow/wire_rc.tcl, the global route slack of run 08's worst register paths was within
# 1.3 ps of the routed slack on average, with a standard deviation of 7.8 ps, and the margin covers two of them.
export GRT_SETUP_MARGIN = 15
# Hold margins of the repair at global route, in ps, at flip-flops and at SRAM inputs. On run 13's databases
# the routed extraction read hold at FF lower than the global route estimate by 0.3 ps on average at
# flip-flops (worst 11.3 ps, 51 of 9,300 endpoints by more than 5 ps) and by 2.6 ps at SRAM inputs (worst
# 14.0 ps); each margin is the 5 ps that the top needs, plus that worst loss and about 2 ps.
export GRT_HOLD_MARGIN = 18
export GRT_SRAM_HOLD_MARGIN = 24
# Clock slew at the slow corner, in ps, for the clock repairs at global route and in the ECO. Sign-off's
# limit is 60 ps at TT, which the flow does not load; run 20's one clock pin over it read 61.9 ps at TT and
# 69.2 ps at SS, so 60 ps at SS leaves about 6 ps at TT.
export CLOCK_SLEW_LIMIT = 60

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Final
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_timing.tcl

# ECO
# The ECO routes the whole block again, which moved hold by up to 8 ps against the repaired figure, and took
# 5.5 ps of the worst hold in run 13. Setup repaired to +10.1 ps on the estimate came back at -9.5 ps once
# routed again in run 19, so setup is repaired to 30 ps.
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN = 15
# The routed database is kept without a reroute where hold has the 5 ps that the top needs at FF, since the
# routed extraction is sign-off's within 0.1%; a repair still aims at the full margin.
export ECO_HOLD_KEEP = 5

# Trim
# Setup margin of the threshold swap on the routed ECO database, in ps. Rerouting in the ECO moved setup by
# up to 13 ps against the repaired figure in run 13.
export TRIM_SETUP_MARGIN = 5
# Power swap to RVT: a logic cell's worst setup path must have TRIM_RVT_SLACK to spare, in ps, and a path
# that falls under TRIM_RVT_FLOOR gets its swapped cells back. The floor is the ECO's setup margin.
export TRIM_RVT_SLACK = 100
export TRIM_RVT_FLOOR = 30

# Views
DRIVER_LIB_TYPICAL = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(DRIVER_LIB_TYPICAL) $(ADDITIONAL_LIBS)
