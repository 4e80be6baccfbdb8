# SIGN-OFF AND VERIFICATION TARGETS
# Every `signoff run` that checks only some groups gets its own output folder, because a run empties
# its folder first.
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_CI := $(BUILD)/signoff_ci

# Function checks that need only the sources.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: check-tools ci-function ci-early ci-floorplan bench signoff
check-tools:
	@for tool in $(SIGNOFF) verilator yosys openroad $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

ci-function:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_CI)/$(LEVEL)-function

# Constraints and taps before routing: the tile on its stitched placement, the top on its
# synthesized netlist.
EARLY_INPUT_me_tile = $(BUILD)/me_tile/6_stitch.def
EARLY_INPUT_cassiopeia_me = $(BUILD)/cassiopeia_me/1_synth.v
ci-early: $(EARLY_INPUT_$(LEVEL))
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(EARLY_INPUT_$(LEVEL)) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_CI)/$(LEVEL)-early
