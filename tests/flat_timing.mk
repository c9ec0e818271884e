.PHONY: flat-timing flat-timing-clean

FLAT_DIR = build/flat_timing
FLAT_SUMMARY = $(FLAT_DIR)/summary.txt
FLAT_THREADS ?= 2
FLAT_MODES = func shift bist
FLAT_CORNERS = ss ff
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# read after each mode's SDC to show a check failing; no run with it passes
FLAT_EXTRA_SDC ?=

# A stage before routing (4_cts, say) has its parasitics estimated from
# placement.
FLAT_TOP_STAGE ?= 6_final
FLAT_BEAM_STAGE ?= 6_final
FLAT_TOP_RESULTS ?= build/flow_combiner/results/sky130hd/combiner/base
FLAT_BEAM_RESULTS ?= build/flow_beam/results/sky130hd/beam/base

# slow corner with maximum RC, fast with minimum
FLAT_RCX_ss = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
FLAT_RCX_ff = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# $(call flat_netlist,LEVEL,STAGE) and $(call flat_spef,LEVEL,STAGE,CORNER)
flat_netlist = $(FLAT_DIR)/$(1)_$(2).v
flat_spef = $(if $(filter 6_final,$(2)),$(FLAT_DIR)/$(1)_6_final_$(3).spef,$(FLAT_DIR)/$(1)_$(2)_estimate.spef)

# A file given on the command line (FLAT_BEAM_SPEF_ss=...) replaces the
# level's own.
FLAT_TOP_NETLIST ?= $(call flat_netlist,combiner,$(FLAT_TOP_STAGE))
FLAT_BEAM_NETLIST ?= $(call flat_netlist,beam,$(FLAT_BEAM_STAGE))
FLAT_TOP_SPEF_ss ?= $(call flat_spef,combiner,$(FLAT_TOP_STAGE),ss)
FLAT_TOP_SPEF_ff ?= $(call flat_spef,combiner,$(FLAT_TOP_STAGE),ff)
FLAT_BEAM_SPEF_ss ?= $(call flat_spef,beam,$(FLAT_BEAM_STAGE),ss)
FLAT_BEAM_SPEF_ff ?= $(call flat_spef,beam,$(FLAT_BEAM_STAGE),ff)

FLAT_OPENROAD = openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl
FLAT_INPUTS = $(sort $(call flat_netlist,combiner,$(FLAT_TOP_STAGE)) $(call flat_netlist,beam,$(FLAT_BEAM_STAGE)) \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,combiner,$(FLAT_TOP_STAGE),$(corner)) $(call flat_spef,beam,$(FLAT_BEAM_STAGE),$(corner))))
FLAT_RESULTS = $(addprefix $(FLAT_DIR)/,$(addsuffix .result,$(FLAT_SESSIONS)))

# Errors in the steps below are ignored, and a database that is not there
# is no prerequisite, so that every failure reaches the summary's verdict.
flat-timing: $(FLAT_RESULTS)
	@FLAT_DIR=$(FLAT_DIR) FLAT_SUMMARY=$(FLAT_SUMMARY) tclsh scripts/flat_timing.tcl

flat-timing-clean:
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.result $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.floating $(FLAT_SUMMARY) \
	    $(foreach mode,func shift bist,$(FLAT_DIR)/$(mode)_*.log)

# one session for each mode and corner, always run
.PHONY: $(FLAT_RESULTS)
$(FLAT_RESULTS): $(FLAT_DIR)/%.result: $(FLAT_INPUTS) | flat-timing-clean
	-FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$@ \
	FLAT_TOP_DB=$(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).odb FLAT_BEAM_DB=$(FLAT_BEAM_RESULTS)/$(FLAT_BEAM_STAGE).odb \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BEAM_NETLIST=$(FLAT_BEAM_NETLIST) FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(word 2,$(subst _, ,$*))) FLAT_BEAM_SPEF=$(FLAT_BEAM_SPEF_$(word 2,$(subst _, ,$*))) \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	    tail -1 $(FLAT_DIR)/$*.log

# extracted parasitics of a routed level
$(FLAT_DIR)/combiner_6_final_%.spef: $(wildcard $(FLAT_TOP_RESULTS)/6_final.odb) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	-FLAT_ODB=$(FLAT_TOP_RESULTS)/6_final.odb FLAT_SPEF=$@.tmp FLAT_RCX_RULES=$(FLAT_RCX_$*) \
	    $(FLAT_OPENROAD) > $(@:.spef=.log) 2>&1 && mv $@.tmp $@; tail -1 $(@:.spef=.log)
$(FLAT_DIR)/beam_6_final_%.spef: $(wildcard $(FLAT_BEAM_RESULTS)/6_final.odb) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	-FLAT_ODB=$(FLAT_BEAM_RESULTS)/6_final.odb FLAT_SPEF=$@.tmp FLAT_RCX_RULES=$(FLAT_RCX_$*) \
	    $(FLAT_OPENROAD) > $(@:.spef=.log) 2>&1 && mv $@.tmp $@; tail -1 $(@:.spef=.log)

# The flow's 6_final.v leaves out the antenna diodes, whose pins are in the
# extracted SPEF, so each level's netlist is written here.
$(FLAT_DIR)/combiner_%.v: $(wildcard $(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).odb) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	-FLAT_ODB=$(FLAT_TOP_RESULTS)/$*.odb FLAT_NETLIST=$@.tmp $(FLAT_OPENROAD) > $(@:.v=.log) 2>&1 \
	    && mv $@.tmp $@; tail -1 $(@:.v=.log)
$(FLAT_DIR)/beam_%.v: $(wildcard $(FLAT_BEAM_RESULTS)/$(FLAT_BEAM_STAGE).odb) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	-FLAT_ODB=$(FLAT_BEAM_RESULTS)/$*.odb FLAT_NETLIST=$@.tmp $(FLAT_OPENROAD) > $(@:.v=.log) 2>&1 \
	    && mv $@.tmp $@; tail -1 $(@:.v=.log)

# estimated parasitics of a level before routing
$(FLAT_DIR)/combiner_%_estimate.spef: $(wildcard $(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).odb) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	-FLAT_ODB=$(FLAT_TOP_RESULTS)/$*.odb FLAT_SPEF=$@.tmp FLAT_EXTRA_LIBS=build/flow_beam/abstract/beam_slow.lib \
	    $(FLAT_OPENROAD) > $(@:.spef=.log) 2>&1 && mv $@.tmp $@; tail -1 $(@:.spef=.log)
$(FLAT_DIR)/beam_%_estimate.spef: $(wildcard $(FLAT_BEAM_RESULTS)/$(FLAT_BEAM_STAGE).odb) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	-FLAT_ODB=$(FLAT_BEAM_RESULTS)/$*.odb FLAT_SPEF=$@.tmp \
	    $(FLAT_OPENROAD) > $(@:.spef=.log) 2>&1 && mv $@.tmp $@; tail -1 $(@:.spef=.log)

# Boundary slack split by partition instance and port group, the SRAM paths
# and the other figures of the integration manual, from the same files. The
# flat-timing sessions run first, because the split is checked against them.
FLAT_RUN ?=
BOUNDARY_RESULTS = $(addprefix $(FLAT_DIR)/boundary_,$(addsuffix .result,$(FLAT_SESSIONS)))

.PHONY: flat-boundary
flat-boundary: $(BOUNDARY_RESULTS)
	-@FLAT_DIR=$(FLAT_DIR) FLAT_SUMMARY=$(FLAT_SUMMARY) tclsh scripts/flat_timing.tcl > $(FLAT_DIR)/summary.log
	@BOUNDARY_DIR=$(FLAT_DIR) BOUNDARY_RUN=$(FLAT_RUN) BOUNDARY_RST=$(FLAT_DIR)/boundary.rst \
	    BOUNDARY_NOTES=$(FLAT_DIR)/boundary.txt tclsh scripts/boundary_slack.tcl

.PHONY: $(BOUNDARY_RESULTS)
$(BOUNDARY_RESULTS): $(FLAT_DIR)/boundary_%.result: $(FLAT_RESULTS)
	-FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) BOUNDARY_OUT=$@ \
	FLAT_TOP_DB=$(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).odb FLAT_BEAM_DB=$(FLAT_BEAM_RESULTS)/$(FLAT_BEAM_STAGE).odb \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BEAM_NETLIST=$(FLAT_BEAM_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(word 2,$(subst _, ,$*))) FLAT_BEAM_SPEF=$(FLAT_BEAM_SPEF_$(word 2,$(subst _, ,$*))) \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/boundary_slack.tcl > $(FLAT_DIR)/boundary_$*.log 2>&1; \
	    tail -1 $(FLAT_DIR)/boundary_$*.log
