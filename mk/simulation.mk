# BENCH RUNS OUTSIDE SIGN-OFF
# Each target writes to its own folder under build/sim. A bench passes when its log ends with BENCH PASS
# and holds no BENCH FAIL, as sign-off reads it.
SIM_DIR := $(BUILD)/sim

bench_passed = tail -1 $(1) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

# TILE LATENCY ON THE FINAL NETLISTS
# The top's final netlist linked with the tile's and the cells' functions, from unknown state, every row
# on with all its keys. Each of the eight tile instances is measured at its own ports against the
# reference model's result, and the target fails on a latency other than the model's, on an instance
# that could not be measured and on a missing netlist. GATE_LATENCY_MORE adds files, for the cases below.
GATE_TOP_NETLIST ?= $(call final_netlist,cassiopeia_me)
GATE_TILE_NETLIST ?= $(call final_netlist,me_tile)
GATE_LATENCY_DIR ?= $(SIM_DIR)/gate_latency
GATE_LATENCY_MORE ?=
TILE_INSTANCES := 8
LATENCY_BENCH := model/me_model_pkg.sv tb/me_tile_latency_probe.sv tb/cassiopeia_me_latency_tb.sv

.PHONY: sim-gate-latency sim-gate-latency-selftest
sim-gate-latency: $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	@for file in $(GATE_TOP_NETLIST) $(GATE_TILE_NETLIST); do \
	    [ -f $$file ] || { echo "FAIL latency: no netlist at $$file"; exit 1; }; done
	@mkdir -p $(GATE_LATENCY_DIR)
	@rm -f $(GATE_LATENCY_DIR)/sim.log
	@sha256sum $(GATE_TOP_NETLIST) $(GATE_TILE_NETLIST) | sed 's/^/netlist /'
	@printf '%s\n' $(abspath $(CELL_MODEL_FILES) $(GATE_TILE_NETLIST) $(GATE_LATENCY_MORE) $(GATE_TOP_NETLIST) \
	    $(LATENCY_BENCH)) > $(GATE_LATENCY_DIR)/files.f
	-$(call run_sim,$(GATE_LATENCY_DIR),$(GATE_LATENCY_DIR)/files.f,cassiopeia_me_latency_tb,$(call sim_defines,NETLIST),$(GATE_LATENCY_DIR)/sim.log)
	@grep -E '^(PASS|FAIL|ERROR)' $(GATE_LATENCY_DIR)/sim.log || true
	@[ "$$(grep -c '^PASS latency' $(GATE_LATENCY_DIR)/sim.log)" -eq $(TILE_INSTANCES) ] && \
	    $(call bench_passed,$(GATE_LATENCY_DIR)/sim.log) || \
	    { echo "FAIL latency: fewer than $(TILE_INSTANCES) tile instances at the model's latency"; exit 1; }

# Each case replaces the module of one tile instance in a copy of the top netlist and must fail with its
# line, or pass where the line is PASS.
LATENCY_CASES := tests/cases/latency
sim-gate-latency-selftest: $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	@failed=0; cases=0; \
	while IFS=$$'\t' read -r name instance module expected; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); \
	    folder=$(GATE_LATENCY_DIR)/cases/$$name; \
	    mkdir -p $$folder; \
	    top=$(GATE_TOP_NETLIST); \
	    more=; \
	    if [ "$$module" != - ]; then \
	        pattern=$$(printf '%s' "$$instance" | sed 's/[].[]/\\&/g'); \
	        top=$$folder/cassiopeia_me.v; \
	        more=$(LATENCY_CASES)/$$module.v; \
	        sed "s/^ me_tile \\\\$$pattern / $$module \\\\$$instance /" $(GATE_TOP_NETLIST) > $$top; \
	        if [ "$$(grep -cF " $$module \\$$instance " $$top)" != 1 ]; then \
	            echo "FAIL $$name: $$instance is not a tile instance of $(GATE_TOP_NETLIST)"; failed=$$((failed + 1)); continue; \
	        fi; \
	    fi; \
	    status=0; \
	    output=$$($(MAKE) --no-print-directory sim-gate-latency GATE_LATENCY_DIR=$$folder GATE_TOP_NETLIST=$$top \
	        GATE_LATENCY_MORE=$$more 2>&1) || status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        if [ $$status -eq 0 ]; then echo "ok   $$name: passes"; \
	        else echo "FAIL $$name: a good input failed"; echo "$$output" | tail -20; failed=$$((failed + 1)); fi; \
	    elif [ $$status -ne 0 ] && grep -qF -- "$$expected" <<< "$$output"; then \
	        echo "ok   $$name: $$(grep -F -- "$$expected" <<< "$$output" | head -1)"; \
	    else \
	        echo "FAIL $$name: exit $$status without the line: $$expected"; echo "$$output" | tail -20; failed=$$((failed + 1)); \
	    fi; \
	done < $(LATENCY_CASES)/cases.tsv; \
	echo "latency check cases: $$cases run, $$failed failed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]
