# Release 1.2: one functional ECO on release 1.0's routed top. rtl/, tb/
# and the unit tests stay as released; the change is the patches below,
# applied to copies.
ECO_PATCHES = eco/assertion.patch eco/snapshot.patch eco/ring.patch eco/rebuild.patch eco/copy_held.patch eco/swap.patch eco/bench.patch \
	eco/ring_unit.patch
ECO_FAULT_PATCHES = eco/assertion.patch eco/bench.patch
ECO_PREVIOUS_PATCHES = eco/assertion.patch eco/snapshot.patch eco/bench.patch
ECO_SOURCE = build/eco/source
ECO_RELEASED = build/eco/released
ECO_PREVIOUS = build/eco/previous
ECO_ORFS = $(ORFS) DESIGN_CONFIG=flow/combiner/config.mk WORK_HOME=build/flow_combiner_eco \
	BEAM_VIEWS=$(BEAM_VIEWS) RTL_DIR=$(ECO_SOURCE)/rtl
ECO_SYNTH = build/flow_combiner_eco/results/sky130hd/combiner/base/1_2_yosys.v

.PHONY: eco-source eco-released eco-previous eco-synth

# patched copies of the RTL and testbench; a file whose content is
# unchanged keeps its date, so the synthesis below is not redone for nothing
define eco_copy
	rm -rf $(1).new && mkdir -p $(1).new $(1)
	cp -r rtl tb $(1).new/
	mkdir -p $(1).new/tests && cp -r tests/unit $(1).new/tests/
	set -e; for patch in $(2); do patch -s -p1 -d $(1).new --no-backup-if-mismatch < $$patch; done
	rsync -rc --delete $(1).new/ $(1)/
	rm -rf $(1).new
endef

eco-source:
	$(call eco_copy,$(ECO_SOURCE),$(ECO_PATCHES))

# release 1.0's RTL with the assertion and the bench runs
eco-released:
	$(call eco_copy,$(ECO_RELEASED),$(ECO_FAULT_PATCHES))

# release 1.1's RTL with the bench runs
eco-previous:
	$(call eco_copy,$(ECO_PREVIOUS),$(ECO_PREVIOUS_PATCHES))

# synthesis of the patched RTL, the reference of the ECO's equivalence
eco-synth: eco-source
	$(ECO_ORFS) synth

# The ECO stage on release 1.0's routed top, then the flow's own report and
# GDS steps on its result. It reads the released database as it stands and
# does not rebuild it.
ECO_RESULTS = build/flow_combiner_eco/results/sky130hd/combiner/base
ECO_LOGS = build/flow_combiner_eco/logs/sky130hd/combiner/base
ECO_REPORTS = build/flow_combiner_eco/reports/sky130hd/combiner/base
ECO_THREADS ?= 8
ECO_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	build/views/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	$(BEAM_VIEWS)/beam.lef
SC_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_SRAM_LIBS = build/views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
ECO_SLOW_LIBS = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIBS) $(BEAM_VIEWS)/beam_slow.lib
ECO_FAST_LIBS = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ECO_SRAM_LIBS) $(BEAM_VIEWS)/beam_fast.lib
# where the patched RTL replaces the function of a kept net by another's
ECO_SUBSTITUTIONS = snap_en u_snapshot.snap_en_vector \
	u_ring_bridge.core_reset_now u_ring_bridge.core_reset_seen \
	u_ring_bridge.idle u_ring_bridge.ready \
	u_qr.copy_asked u_qr.copy_taken

.PHONY: combiner-eco
combiner-eco:
	@test -s $(COMBINER_RESULTS)/6_final.odb -a -s $(COMBINER_RESULTS)/6_final.def \
	    || { echo "combiner-eco: no released $(COMBINER_RESULTS)/6_final.odb and .def"; exit 1; }
	@test -s $(ECO_SYNTH) || { echo "combiner-eco: no patched synthesis, run make eco-synth"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(COMBINER_RESULTS)/5_route.sdc $(COMBINER_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(PYTHON) flow/combiner_eco/patch_loop.py $(ECO_LIBERTY) $(COMBINER_RESULTS)/1_2_yosys.v $(ECO_SYNTH) \
	    $(ECO_RESULTS)/eco_cells.tcl $(ECO_SUBSTITUTIONS) > $(ECO_LOGS)/6_0_patch.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/6_0_patch.log; exit 1; }
	grep '^patch_loop:' $(ECO_LOGS)/6_0_patch.log
	START_ODB=$(COMBINER_RESULTS)/6_final.odb START_DEF=$(COMBINER_RESULTS)/6_final.def \
	ECO_CELLS=$(ECO_RESULTS)/eco_cells.tcl PYTHON=$(PYTHON) ECO_LEFS="$(ECO_LEFS)" \
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	ECO_THREADS=$(ECO_THREADS) openroad -no_init -no_splash -exit flow/combiner_eco/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep '^eco:' $(ECO_LOGS)/6_0_eco.log
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds

# the own checks on the ECO database
.PHONY: scan-shift-eco flat-timing-eco sram-capture-eco
scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift COMBINER_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_SHIFT_DIR=build/scan_shift_eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_timing_eco FLAT_TOP_RESULTS=$(ECO_RESULTS)
sram-capture-eco:
	$(MAKE) --no-print-directory sram-capture SRAM_CAPTURE_DIR=build/sram_capture_eco SRAM_CAPTURE_RESULTS=$(ECO_RESULTS)

# The new bench run, built as the sign-off builds the bench, on a patched
# copy. The clock-gate cell takes the project's own model. --assert is added
# because Verilator 5.032 leaves immediate assertions off without it (5.046
# checks them by default).
# -O0: the bench is some 18 MB of C++, which -O1 took 13 minutes or more to
# compile; the runs take seconds either way
ECO_BENCH_OPT ?= -O0
ECO_BENCH_ARGS = +verilator+seed+1 +test=clear +then=snap_enable +period_ns=13.02
ECO_BENCH_LOG = run.test=clear,then=snap_enable.log
ECO_BENCH_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/combiner.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
ECO_FAULT_DIR = build/eco/fault
ECO_BENCH_DIR = build/eco/bench

define eco_bench
	rm -rf $(2) && mkdir -p $(2)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --assert --Mdir $(2)/obj --cc --main --exe \
	    --prefix Vbench --top-module combiner_tb -o bench --x-initial unique --x-assign unique \
	    --output-groups 4 --output-split-cfuncs 1000 -I$(1)/tb/models -I$(1)/tb -I$(1)/rtl -I$(1) \
	    $(1)/tb/power_clock_gate.v $(addprefix $(1)/,$(ECO_BENCH_FILES)) > $(2)/build.log 2>&1 \
	    || { tail -20 $(2)/build.log; exit 1; }
	MAKEFLAGS= make -s -C $(2)/obj -f Vbench.mk -j 4 OPT_FAST=$(ECO_BENCH_OPT) OPT_GLOBAL=$(ECO_BENCH_OPT) OBJCACHE= > $(2)/compile.log 2>&1 \
	    || { tail -20 $(2)/compile.log; exit 1; }
	timeout 300 $(2)/obj/bench $(ECO_BENCH_ARGS) > $(2)/$(ECO_BENCH_LOG) 2>&1; echo "exit $$?" >> $(2)/$(ECO_BENCH_LOG)
endef

.PHONY: eco-fault eco-bench

# Release 1.0 must fail the run at the step that reproduces review finding C7:
# SNAP_EN rising on beat 3 with the array idle, by the assertion or by the
# bench's own checks.
eco-fault: eco-released
	$(call eco_bench,$(ECO_RELEASED),$(ECO_FAULT_DIR))
	@log=$(ECO_FAULT_DIR)/$(ECO_BENCH_LOG); \
	step=$$(awk '/snapshot enable, /{ step = $$0 } /combiner\.v:[0-9]+: Assertion failed/{ print step; exit }' $$log); \
	if grep -q '^BENCH PASS' $$log; then \
	    echo "eco-fault: release 1.0 passes the run, see $$log"; exit 1; \
	elif echo "$$step" | grep -q 'array idle, SNAP_EN rising on beat 3$$'; then \
	    grep -m 1 'Assertion failed' $$log; echo "ECO-FAULT PASS"; \
	elif grep -q '^BENCH FAIL' $$log && grep -q '^error: .*array idle, SNAP_EN rising on beat 3' $$log; then \
	    grep -m 1 '^error: .*array idle, SNAP_EN rising on beat 3' $$log; echo "ECO-FAULT PASS"; \
	else \
	    echo "eco-fault: release 1.0 did not fail at SNAP_EN rising on beat 3 with the array idle, see $$log"; exit 1; \
	fi

eco-bench: eco-source
	$(call eco_bench,$(ECO_SOURCE),$(ECO_BENCH_DIR))
	@log=$(ECO_BENCH_DIR)/$(ECO_BENCH_LOG); \
	if grep -v '^- ' $$log | grep -v '^exit ' | tail -n 1 | grep -qx 'BENCH PASS' && grep -qx 'exit 0' $$log; then \
	    grep '^note: .*: vector ' $$log; echo "ECO-BENCH PASS"; \
	else \
	    grep -m 5 '^error\|Assertion failed' $$log; echo "eco-bench: the run fails on the patched RTL, see $$log"; exit 1; \
	fi

# the ECO's cells as a table, and a picture of the layout around them
.PHONY: combiner-eco-image
combiner-eco-image:
	ODB=$(ECO_RESULTS)/6_final.odb CELLS=$(ECO_RESULTS)/eco_cells.tcl BOXES=build/flow_combiner_eco/eco.boxes \
	    ECO_LOG=$(ECO_LOGS)/6_0_eco.log \
	    openroad -no_init -no_splash -exit flow/combiner_eco/eco_cells.tcl | grep -v '^\[INFO' > build/flow_combiner_eco/eco_cells.rst
	$(PYTHON_EXE) flow/combiner_eco/eco_image.py $(ECO_RESULTS)/6_final.gds $(LYP) build/flow_combiner_eco/eco.boxes \
	    build/flow_combiner_eco/combiner_eco.png

# the bench and unit runs of release 1.2's repairs
include eco/repairs.mk
