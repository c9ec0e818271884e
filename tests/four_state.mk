# four-state simulation of the top after reset, in Icarus
# FOUR_STATE_ARGS="+inject_x=ring" shows the check failing
FOUR_STATE_ARGS ?=

.PHONY: four-state
four-state:
	bash scripts/four_state.sh $(FOUR_STATE_ARGS)
