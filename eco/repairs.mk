# one sign-off run for each repair of release 1.2, the repair's phase
# following the run's plan
comma := ,
REPAIRS_RUNS = test=core_reset,then=cut_access test=clamp,then=rebuild_solve+reset_rebuild test=symbols,then=close_strobes
REPAIRS_FIRST = $(firstword $(REPAIRS_RUNS))
REPAIRS_FAULT_DIR = build/eco/repairs_fault
REPAIRS_BENCH_DIR = build/eco/repairs_bench

.PHONY: eco-repairs-fault eco-repairs-bench eco-unit eco-unit-fault

# eco_bench builds the bench and runs the first run, the others follow here
eco-repairs-fault eco-repairs-bench: ECO_BENCH_ARGS = +verilator+seed+1 +$(subst $(comma), +,$(REPAIRS_FIRST)) +period_ns=13.02
eco-repairs-fault eco-repairs-bench: ECO_BENCH_LOG = run.$(REPAIRS_FIRST).log

define repairs_runs
	for run in $(wordlist 2,$(words $(REPAIRS_RUNS)),$(REPAIRS_RUNS)); do \
	    log=$(1)/run.$$run.log; \
	    timeout 300 $(1)/obj/bench +verilator+seed+1 $$(echo +$$run | sed 's/,/ +/g') +period_ns=13.02 > $$log 2>&1; \
	    echo "exit $$?" >> $$log; \
	done
endef

# The first error of each run must be its defect: a cut access that runs on
# the freshly reset core or hangs the bridge, the solve during a rebuild
# copying the partly replayed factor, and no miss at strobes 1 or 2 cycles
# after a marker. Release 1.1 fails the run of the rebuild repairs in its
# first phase.
eco-repairs-fault: eco-previous
	$(call eco_bench,$(ECO_PREVIOUS),$(REPAIRS_FAULT_DIR))
	$(call repairs_runs,$(REPAIRS_FAULT_DIR))
	@failed=0; \
	for run in $(REPAIRS_RUNS); do \
	    log=$(REPAIRS_FAULT_DIR)/run.$$run.log; \
	    case $$run in \
	        *cut_access) defect='core reset in a ring (read|write), pulse [-0-9.]+ ns from the edge of beat 3: (accepted and cut|a later write)';; \
	        *reset_rebuild) defect='SOLVE_SEQ of the solve requested during the rebuild';; \
	        *close_strobes) defect='SWAP_MISS_COUNT after a downlink strobe [12] cycles? after the marker';; \
	    esac; \
	    first=$$(grep -m 1 '^error: ' $$log); \
	    if ! grep -q '^BENCH FAIL' $$log; then \
	        echo "eco-repairs-fault: release 1.1 does not fail $$run, see $$log"; failed=1; \
	    elif echo "$$first" | grep -Eq "$$defect"; then \
	        echo "$$run: $$first"; \
	    else \
	        echo "eco-repairs-fault: release 1.1 fails $$run before its defect, see $$log"; failed=1; \
	    fi; \
	done; \
	test $$failed = 0 && echo "ECO-REPAIRS-FAULT PASS"

eco-repairs-bench: eco-source
	$(call eco_bench,$(ECO_SOURCE),$(REPAIRS_BENCH_DIR))
	$(call repairs_runs,$(REPAIRS_BENCH_DIR))
	@failed=0; \
	for run in $(REPAIRS_RUNS); do \
	    log=$(REPAIRS_BENCH_DIR)/run.$$run.log; \
	    if grep -v '^- ' $$log | grep -v '^exit ' | tail -n 1 | grep -qx 'BENCH PASS' && grep -qx 'exit 0' $$log; then \
	        echo "$$run: BENCH PASS"; \
	        grep -o 'ring [a-z]*, .*: status [13], [a-z ]*' $$log | sed 's/, pulse .*: /: /' | sort | uniq -c; \
	        grep '^note: .*: \(solve [0-9]*, m = \|pilot strobe\)' $$log; \
	    else \
	        grep -m 5 '^error\|Assertion failed' $$log; \
	        echo "eco-repairs-bench: $$run fails on release 1.2, see $$log"; failed=1; \
	    fi; \
	done; \
	test $$failed = 0 && echo "ECO-REPAIRS-BENCH PASS"

# The ring unit test runs on copies of its own, so that it takes
# eco/ring_unit.patch whether or not the patch lists hold it. The copy's
# run.sh finds the copy's rtl/ and writes under the copy.
ECO_UNIT = build/eco/unit
ECO_UNIT_PREVIOUS = build/eco/unit_previous
ECO_UNIT_PATCHES = $(filter-out eco/ring_unit.patch,$(ECO_PATCHES)) eco/ring_unit.patch
ECO_UNIT_PREVIOUS_PATCHES = $(filter-out eco/ring_unit.patch,$(ECO_PREVIOUS_PATCHES)) eco/ring_unit.patch

eco-unit:
	$(call eco_copy,$(ECO_UNIT),$(ECO_UNIT_PATCHES))
	@log=$(ECO_UNIT)/build/unit_ring/ring_tb.log; \
	if sh $(ECO_UNIT)/tests/unit/ring/run.sh; then \
	    echo "ECO-UNIT PASS"; \
	else \
	    echo "eco-unit: failed checks of release 1.2, see $$log"; \
	    grep '^FAIL' $$log | sed 's/ at [0-9]*$$//' | sort | uniq -c; \
	    exit 1; \
	fi

# Release 1.1 must fail the new checks and only those.
eco-unit-fault:
	$(call eco_copy,$(ECO_UNIT_PREVIOUS),$(ECO_UNIT_PREVIOUS_PATCHES))
	@log=$(ECO_UNIT_PREVIOUS)/build/unit_ring/ring_tb.log; \
	if sh $(ECO_UNIT_PREVIOUS)/tests/unit/ring/run.sh > $(ECO_UNIT_PREVIOUS)/run.log 2>&1; then \
	    echo "eco-unit-fault: release 1.1 passes the ring unit test, see $$log"; exit 1; \
	fi; \
	grep '^FAIL' $$log | sed 's/ at [0-9]*$$//' | sort | uniq -c; \
	grep '^  \(core reset sweep\|sampled copy\):\|^[0-9]* passed' $$log; \
	if grep '^FAIL' $$log | grep -qv '^FAIL \(core reset sweep\|sampled copy\)'; then \
	    echo "eco-unit-fault: release 1.1 fails checks other than the new ones, see $$log"; exit 1; \
	fi; \
	grep -q '^  sampled copy: [0-9]* rises, [1-9][0-9]* changes' $$log \
	    || { echo "eco-unit-fault: release 1.1's copy of the core reset was not caught, see $$log"; exit 1; }; \
	echo "ECO-UNIT-FAULT PASS"

# The copy kept during a rebuild must be one taken since the core reset:
# release 1.2 without eco/copy_held.patch must fail the rebuild run at the
# first solve requested during a rebuild after a core reset, and only there.
HELD_RUN = test=clamp,then=rebuild_solve+reset_rebuild
HELD_FAULT = build/eco/held_fault
HELD_FAULT_PATCHES = $(filter-out eco/copy_held.patch,$(ECO_PATCHES))

.PHONY: eco-held-fault
eco-held-fault: ECO_BENCH_ARGS = +verilator+seed+1 +$(subst $(comma), +,$(HELD_RUN)) +period_ns=13.02
eco-held-fault: ECO_BENCH_LOG = run.$(HELD_RUN).log
eco-held-fault:
	$(call eco_copy,$(HELD_FAULT)/source,$(HELD_FAULT_PATCHES))
	$(call eco_bench,$(HELD_FAULT)/source,$(HELD_FAULT)/bench)
	@log=$(HELD_FAULT)/bench/run.$(HELD_RUN).log; \
	first=$$(grep -m 1 '^error: ' $$log); \
	if ! grep -q '^BENCH FAIL' $$log; then \
	    echo "eco-held-fault: release 1.2 without the copy's reset flag passes, see $$log"; exit 1; \
	elif echo "$$first" | grep -q 'SOLVE_SEQ of the solve requested during the rebuild after a core reset is 0,'; then \
	    echo "$$first"; grep -c '^error: ' $$log; echo "ECO-HELD-FAULT PASS"; \
	else \
	    echo "eco-held-fault: release 1.2 without the copy's reset flag fails before its defect, see $$log"; exit 1; \
	fi
