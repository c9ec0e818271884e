export DESIGN_NAME = beam
export DESIGN_NICKNAME = beam
export PLATFORM = sky130hd

export BEAM_FLOW = flow/beam
export VERILOG_FILES = rtl/beam.v
export SDC_FILE = $(BEAM_FLOW)/beam.sdc
export DESIGN_SDC = $(SDC_FILE)

# corners
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export CORNERS = slow fast
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# synthesis
# Yosys maps against the typical library, and the slow corner is about 1.95
# times slower, so ABC gets half the period as its target.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 6500

# floorplan
# The core holds the synthesized cells (about 149,000 um2) at 50% utilization.
# The plan's width of 500 um is kept, so the partition row keeps its
# positions, and 223 rows of 2.72 um give the height.
export DIE_AREA = 0 0 500 617.44
export CORE_AREA = 5.06 5.44 494.94 612.00
export FOOTPRINT_TCL = $(BEAM_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BEAM_FLOW)/scan_replace.tcl
export PDN_TCL = $(BEAM_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BEAM_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/tie_padding.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/tie_padding.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BEAM_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antennas.tcl
