# Idle power in a downlink slot against full-load uplink power. IDLE_POWER_STAGE
# picks the netlists (synth, or final once both levels are routed), and
# IDLE_POWER_OPTIONS takes --swap-windows or --drop-saif uplink|downlink to see
# the check fail.
IDLE_POWER_STAGE ?= synth
IDLE_POWER_OPTIONS ?=

.PHONY: idle-power
idle-power:
	bash scripts/idle_power.sh --stage $(IDLE_POWER_STAGE) $(IDLE_POWER_OPTIONS)
