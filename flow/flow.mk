# Physical design of both levels with OpenROAD-flow-scripts, run from the
# repository root. ORFS keeps each stage's database under build/flow_LEVEL,
# and make reruns only what is older than its inputs. After a change to a
# hook script, clean the stage it belongs to (make beam-clean-place, say) and
# the flow restarts there.
# The report, image and check targets read the databases as they stand.
# Had they depended on the stage targets, any newer RTL file would restart
# both levels from synthesis under them.

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif
FLOW_CORES ?= 4
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES)

BEAM_ORFS = $(ORFS) DESIGN_CONFIG=flow/beam/config.mk WORK_HOME=build/flow_beam
BEAM_RESULTS = build/flow_beam/results/sky130hd/beam/base
BEAM_VIEWS = build/flow_beam/abstract
BEAM_ABSTRACT_SOURCE ?= 6_final

COMBINER_ORFS = $(ORFS) DESIGN_CONFIG=flow/combiner/config.mk WORK_HOME=build/flow_combiner BEAM_VIEWS=$(BEAM_VIEWS)
COMBINER_RESULTS = build/flow_combiner/results/sky130hd/combiner/base
SRAM_LIBS = build/views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

SC_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
LEVEL_LEFS = $(SC_LEF)/sky130_fd_sc_hd.tlef $(SC_LEF)/sky130_fd_sc_hd_merged.lef

.PHONY: sram-views beam-synth beam-floorplan beam-place beam-cts beam-route beam-final \
	beam-abstract beam-report beam-image beam-placed-db \
	combiner-synth combiner-floorplan combiner-place combiner-cts combiner-route combiner-final combiner-report \
	combiner-cts-report combiner-image combiner-synth-netlist floorplan-check

# run-time copies of the SRAM views
sram-views: build/views/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
build/views/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef: scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl build/views/sram

# partition
beam-synth:
	$(BEAM_ORFS) synth
beam-floorplan:
	$(BEAM_ORFS) floorplan
beam-place:
	$(BEAM_ORFS) place
beam-cts:
	$(BEAM_ORFS) cts
beam-route:
	$(BEAM_ORFS) route
beam-final:
	$(BEAM_ORFS) finish
beam-clean-%:
	$(BEAM_ORFS) clean_$*
beam-placed-db:
	@echo $(BEAM_RESULTS)/3_place.odb

# One session for each corner, because a view written with several corners
# loaded gets the slow corner's clock-to-output. The views follow the
# database of BEAM_ABSTRACT_SOURCE: 6_final, or 4_cts or 3_place to start
# the top early.
BEAM_ABSTRACT_STAGE = $(if $(filter 3_place,$(BEAM_ABSTRACT_SOURCE)),place,$(if $(filter 4_cts,$(BEAM_ABSTRACT_SOURCE)),cts,finish))
BEAM_EXTRACT = $(if $(filter 6_final,$(BEAM_ABSTRACT_SOURCE)),1,0)
beam-abstract:
	$(BEAM_ORFS) $(BEAM_ABSTRACT_STAGE)
	$(MAKE) --no-print-directory $(BEAM_VIEWS)/beam_fast.lib
$(BEAM_VIEWS)/beam_fast.lib: $(BEAM_RESULTS)/$(BEAM_ABSTRACT_SOURCE).odb flow/beam/abstract.tcl constraints/beam_func.sdc
	@mkdir -p $(BEAM_VIEWS)
	for corner in slow typical fast; do \
	    ODB=$< CORNER=$$corner OUT_DIR=$(BEAM_VIEWS) EXTRACT=$(BEAM_EXTRACT) \
	        openroad -no_init -no_splash -exit flow/beam/abstract.tcl > $(BEAM_VIEWS)/$$corner.log 2>&1 \
	        || { tail -20 $(BEAM_VIEWS)/$$corner.log; exit 1; }; \
	done

beam-report:
	ODB=$(BEAM_RESULTS)/3_place.odb \
	MODES="func:constraints/beam_func.sdc shift:constraints/beam_shift.sdc" \
	    openroad -no_init -no_splash -exit flow/report_placed.tcl | tee build/flow_beam/placed_timing.txt

beam-image:
	ODB=$(BEAM_RESULTS)/3_place.odb BOXES=build/flow_beam/3_place.boxes \
	    openroad -no_init -no_splash -exit flow/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py build/flow_beam/3_place.boxes build/flow_beam/beam_placed.png

# top
combiner-synth: sram-views beam-abstract
	$(COMBINER_ORFS) synth
combiner-floorplan: sram-views beam-abstract
	$(COMBINER_ORFS) floorplan
combiner-place: sram-views beam-abstract
	$(COMBINER_ORFS) place
combiner-cts: sram-views beam-abstract
	$(COMBINER_ORFS) cts
combiner-route: sram-views beam-abstract
	$(COMBINER_ORFS) route
combiner-final: sram-views beam-abstract
	$(COMBINER_ORFS) finish
combiner-clean-%:
	$(COMBINER_ORFS) clean_$*
combiner-synth-netlist:
	@echo $(COMBINER_RESULTS)/1_2_yosys.v

combiner-report:
	ODB=$(COMBINER_RESULTS)/3_place.odb \
	EXTRA_SLOW_LIBS="$(SRAM_LIBS) $(BEAM_VIEWS)/beam_slow.lib" \
	EXTRA_FAST_LIBS="$(SRAM_LIBS) $(BEAM_VIEWS)/beam_fast.lib" \
	MODES="func:constraints/combiner_func.sdc shift:constraints/combiner_shift.sdc bist:constraints/combiner_bist.sdc" \
	    openroad -no_init -no_splash -exit flow/report_placed.tcl | tee build/flow_combiner/placed_timing.txt

combiner-cts-report:
	CLOCK_TREE=1 ODB=$(COMBINER_RESULTS)/4_cts.odb \
	EXTRA_SLOW_LIBS="$(SRAM_LIBS) $(BEAM_VIEWS)/beam_slow.lib" \
	EXTRA_FAST_LIBS="$(SRAM_LIBS) $(BEAM_VIEWS)/beam_fast.lib" \
	MODES="func:constraints/combiner_func.sdc shift:constraints/combiner_shift.sdc bist:constraints/combiner_bist.sdc" \
	    openroad -no_init -no_splash -exit flow/report_placed.tcl | tee build/flow_combiner/cts_timing.txt

combiner-image:
	ODB=$(COMBINER_RESULTS)/3_place.odb BOXES=build/flow_combiner/3_place.boxes \
	    openroad -no_init -no_splash -exit flow/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py build/flow_combiner/3_place.boxes build/flow_combiner/combiner_placed.png

# floorplan and scan targets of the placed partition, and of the top once
# it is placed
floorplan-check:
	LEVEL=beam ODB=$(BEAM_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	if [ -f $(COMBINER_RESULTS)/3_place.odb ]; then \
	    LEVEL=combiner ODB=$(COMBINER_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; \
	fi

# pictures of the routed layouts, metals and vias
LYP = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
beam-routed-image:
	$(PYTHON_EXE) flow/gds_image.py $(BEAM_RESULTS)/6_final.gds $(LYP) build/flow_beam/beam_routed.png
combiner-routed-image:
	$(PYTHON_EXE) flow/gds_image.py $(COMBINER_RESULTS)/6_final.gds $(LYP) build/flow_combiner/combiner_routed.png
