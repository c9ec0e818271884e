export DESIGN_NAME = combiner
export DESIGN_NICKNAME = combiner
export PLATFORM = sky130hd

export COMBINER_FLOW = flow/combiner
export VERILOG_FILES = $(filter-out rtl/beam.v,$(wildcard rtl/*.v))
export SDC_FILE = $(COMBINER_FLOW)/combiner.sdc
export DESIGN_SDC = $(SDC_FILE)

# macro views: run-time copies of the SRAMs and the partition's abstract
export SRAM_VIEWS ?= build/views/sram
export BEAM_VIEWS ?= build/flow_beam/abstract
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
    $(BEAM_VIEWS)/beam.lef
SRAM_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(BEAM_VIEWS)/beam_typical.lib

# corners
# The SRAMs have a typical view only, which serves both corners.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) $(BEAM_VIEWS)/beam_slow.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS) $(BEAM_VIEWS)/beam_fast.lib
export CORNERS = slow fast
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 6500

# floorplan
export DIE_AREA = 0 0 2840 1420
export CORE_AREA = 20 20 2820 1400
export FOOTPRINT_TCL = $(COMBINER_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(COMBINER_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(COMBINER_FLOW)/scan_replace.tcl
export PDN_TCL = $(COMBINER_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = met5

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(COMBINER_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/tie_padding.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/tie_padding.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/tie_padding.tcl
