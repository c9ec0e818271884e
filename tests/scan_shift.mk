# scan shift at both levels
BEAM_NETLIST ?= build/flow_beam/results/sky130hd/beam/base/6_final.v
COMBINER_NETLIST ?= build/flow_combiner/results/sky130hd/combiner/base/6_final.v
SCAN_SHIFT_LEVELS ?= beam,combiner
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_ENABLE ?= scan_en

# BREAK=INSTANCE/PIN, or u_beamN/INSTANCE/PIN inside a partition at the top,
# holds that pin at 0. It is read with $(value) so that the $ in synthesized
# instance names survives.
BREAK ?=

.PHONY: scan-shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py --beam-netlist $(BEAM_NETLIST) --combiner-netlist $(COMBINER_NETLIST) \
	    --levels $(SCAN_SHIFT_LEVELS) --scan-enable $(SCAN_ENABLE) --out $(SCAN_SHIFT_DIR) --break '$(value BREAK)'

# chain tables of the integration manual, from the same run
SCAN_RUN ?=

.PHONY: scan-chain-tables
scan-chain-tables: scan-shift
	$(PYTHON) scripts/scan_chain_tables.py --scan-dir $(SCAN_SHIFT_DIR) --run '$(SCAN_RUN)' --out $(SCAN_SHIFT_DIR)/chains.rst
