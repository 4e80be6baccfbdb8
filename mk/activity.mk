# REGISTER ACTIVITY
# The top's bench run with a value trace of the top's own registers inside the bench's measuring
# window. The script finds each register bank and its clock in the RTL and counts, over the window,
# the cycles in which the bank's clock rises and those in which its value changes.
ACTIVITY_SCRIPT := scripts/register_activity.py
ACTIVITY_DIR ?= $(BUILD)/activity
ACTIVITY_RUN := +test=workload
ACTIVITY_WINDOW := cassiopeia_me_tb.measuring
ACTIVITY_RTL ?= $(call design_files,cassiopeia_me)
ACTIVITY_DUMP = $(ACTIVITY_DIR)/register_activity_dump.sv
ACTIVITY_DUMP_TOP := register_activity_dump
ACTIVITY_OPTIONS ?=
activity_command = python3 $(ACTIVITY_SCRIPT) --rtl $(1) --top $(2) --instance $(3) $(if $(4),--leaves $(4)) --clocks $(5)
activity_top = $(call activity_command,$(ACTIVITY_RTL),cassiopeia_me,$(call bench_top,cassiopeia_me).dut,$(subst \
    $(space),$(comma),$(call design_key,cassiopeia_me,["macros"])),pix_clk$(comma)apb_clk)
comma := ,
space := $(empty) $(empty)

.PHONY: cassiopeia_me-activity cassiopeia_me-activity-selftest
cassiopeia_me-activity:
	@mkdir -p $(ACTIVITY_DIR)
	@rm -f $(ACTIVITY_DIR)/activity.vcd $(ACTIVITY_DIR)/sim.log
	$(activity_top) dump --window $(ACTIVITY_WINDOW) --output $(ACTIVITY_DUMP)
	@printf '%s\n' $(abspath $(ACTIVITY_RTL) $(SIM_MODELS) $(call bench_files,cassiopeia_me) $(ACTIVITY_DUMP)) \
	    > $(ACTIVITY_DIR)/files.f
	$(call run_sim,$(ACTIVITY_DIR),$(ACTIVITY_DIR)/files.f,$(call bench_top,cassiopeia_me),$(call \
	    sim_trace_top,$(ACTIVITY_DUMP_TOP)) $(ACTIVITY_RUN),$(ACTIVITY_DIR)/sim.log)
	@$(call bench_passed,$(ACTIVITY_DIR)/sim.log) || { echo "FAIL register activity: the bench run $(ACTIVITY_RUN) failed, see $(ACTIVITY_DIR)/sim.log"; exit 1; }
	$(activity_top) report --trace $(ACTIVITY_DIR)/activity.vcd --run "$(ACTIVITY_RUN) ($(ACTIVITY_WINDOW) window)" \
	    --report $(ACTIVITY_DIR)/cassiopeia_me.rpt $(ACTIVITY_OPTIONS)

# Each case is a small RTL and a generated trace, with the line that the script must print: a failure,
# or after PASS a line of a report that must be written.
ACTIVITY_CASES := tests/cases/activity
cassiopeia_me-activity-selftest:
	@failed=0; cases=0; \
	while IFS=$$'\t' read -r name top rtl trace expected; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); \
	    status=0; \
	    output=$$($(call activity_command,$${rtl//$(comma)/ },$$top,act_bench.dut,,pix_clk$(comma)apb_clk) report \
	        --trace $$trace --run case 2>&1) || status=$$?; \
	    if [ "$${expected%% *}" = PASS ]; then \
	        if [ $$status -eq 0 ] && grep -qF -- "$${expected#PASS }" <<< "$$output"; then echo "ok   $$name: $${expected#PASS }"; \
	        else echo "FAIL $$name: a good input did not give: $${expected#PASS }"; echo "$$output"; failed=$$((failed + 1)); fi; \
	    elif [ $$status -ne 0 ] && grep -qF -- "$$expected" <<< "$$output"; then \
	        echo "ok   $$name: $$output"; \
	    else \
	        echo "FAIL $$name: exit $$status without the line: $$expected"; echo "$$output"; failed=$$((failed + 1)); \
	    fi; \
	done < $(ACTIVITY_CASES)/cases.tsv; \
	echo "register activity cases: $$cases run, $$failed failed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]
