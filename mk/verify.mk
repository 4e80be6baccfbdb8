# SIGN-OFF AND VERIFICATION TARGETS
# Every `signoff run` that checks only some groups gets its own output folder, because a run empties
# its folder first.
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_CI := $(BUILD)/signoff_ci

# Function checks that need only the sources.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: check-tools ci-function ci-early ci-floorplan bench signoff
check-tools:
	@for tool in $(SIGNOFF) verilator yosys openroad $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

ci-function:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_CI)/$(LEVEL)-function

# Constraints and taps before routing, on each level's stitched placement, and for the top with the
# tile's views at every corner. The top's scan exceptions only match paths once its chains are stitched.
EARLY_INPUT_me_tile = $(BUILD)/me_tile/6_stitch.def
EARLY_INPUT_cassiopeia_me = $(BUILD)/cassiopeia_me/7_detail.def
EARLY_VIEWS_cassiopeia_me = views
ci-early: $(EARLY_INPUT_$(LEVEL):.def=.odb) $(EARLY_VIEWS_$(LEVEL))
	@test -f $(EARLY_INPUT_$(LEVEL))
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(EARLY_INPUT_$(LEVEL)) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_CI)/$(LEVEL)-early

# FLOORPLAN AND SCAN TARGETS
# Both levels unless LEVEL is given on the command line. Each level is placed first if it is out of date,
# the top with the tile's views.
FLOORPLAN_CHECK := scripts/check_floorplan.py
FLOORPLAN_LEVELS ?= $(if $(filter command line,$(origin LEVEL)),$(LEVEL),me_tile cassiopeia_me)
FLOORPLAN_DEF_me_tile = $(BUILD)/me_tile/7_detail.def
FLOORPLAN_DEF_cassiopeia_me = $(BUILD)/cassiopeia_me/7_detail.def
FLOORPLAN_LEFS_me_tile = $(KIT_LEFS)
FLOORPLAN_LEFS_cassiopeia_me = $(KIT_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(BUILD)/views/me_tile.lef
FLOORPLAN_NETLIST_me_tile = --netlist $(BUILD)/me_tile/1_synth.v
floorplan_command = python3 $(FLOORPLAN_CHECK) --level $(1) --def $(2) --lef $(3) --settings $(4) $(5)

ci-floorplan: $(foreach level,$(FLOORPLAN_LEVELS),$(BUILD)/$(level)/7_detail.odb)
	@status=0; \
	$(foreach level,$(FLOORPLAN_LEVELS),$(call floorplan_command,$(level),$(FLOORPLAN_DEF_$(level)),$(FLOORPLAN_LEFS_$(level)),flow/$(level)/config.tcl,$(FLOORPLAN_NETLIST_$(level))) || status=1;) \
	exit $$status

# Each case in the list is a generated input with the line that the check must print, or PASS where
# every check must pass.
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_CASE_LEFS_me_tile = $(KIT_LEFS)
FLOORPLAN_CASE_LEFS_cassiopeia_me = $(KIT_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(FLOORPLAN_CASES)/tile_abstract.lef
FLOORPLAN_CASE_NETLIST_me_tile = --netlist $(FLOORPLAN_CASES)/tile.synth.v

.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@failed=0; cases=0; \
	while IFS=$$'\t' read -r name level def settings expected; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); \
	    case "$$level" in \
	        me_tile) lefs="$(FLOORPLAN_CASE_LEFS_me_tile)"; netlist="$(FLOORPLAN_CASE_NETLIST_me_tile)";; \
	        cassiopeia_me) lefs="$(FLOORPLAN_CASE_LEFS_cassiopeia_me)"; netlist="";; \
	        *) echo "FAIL $$name: unknown level $$level"; failed=$$((failed + 1)); continue;; \
	    esac; \
	    status=0; output=$$($(call floorplan_command,$$level,$$def,$$lefs,$$settings,$$netlist) 2>&1) || status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        if [ $$status -eq 0 ] && ! grep -q '^FAIL' <<< "$$output"; then echo "ok   $$name: every check passes"; \
	        else echo "FAIL $$name: a good input failed"; echo "$$output"; failed=$$((failed + 1)); fi; \
	    elif [ $$status -ne 0 ] && grep -qF -- "$$expected" <<< "$$output"; then \
	        echo "ok   $$name: $$(grep -F -- "$$expected" <<< "$$output" | head -1)"; \
	    else \
	        echo "FAIL $$name: exit $$status without the line: $$expected"; echo "$$output"; failed=$$((failed + 1)); \
	    fi; \
	done < $(FLOORPLAN_CASES)/cases.tsv; \
	echo "floorplan check cases: $$cases run, $$failed failed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]

# INVERTERS BY CAUSE
# The inverters of a level's synthesized netlist, sorted by what they sit between, with the largest groups
# of each class by driving register. The count fails only on a netlist that can't be read.
INVERTER_DETAIL ?= 12
%-inverters: $(BUILD)/%/1_synth.v
	python3 scripts/inverter_causes.py $< --top $* --detail $(INVERTER_DETAIL)

# Bad inputs must stop the count, and a small good netlist must pass.
INVERTER_CASES := tests/cases/inverters
inverters-selftest:
	@status=0; \
	python3 scripts/inverter_causes.py $(INVERTER_CASES)/good.v --top pipe || status=1; \
	for case in not_verilog no_cells; do \
	    if python3 scripts/inverter_causes.py $(INVERTER_CASES)/$$case.v > /dev/null 2>&1; then \
	        echo "FAIL inverter count: $$case was read"; status=1; \
	    else echo "ok   inverter count: $$case stops the count"; fi; \
	done; \
	exit $$status
