# BENCH RUNS OUTSIDE SIGN-OFF
# Each target writes to its own folder under build/sim. A bench passes when its log ends with BENCH PASS
# and holds no BENCH FAIL, as sign-off reads it.
SIM_DIR := $(BUILD)/sim
SIM_MODELS := sim/asap7_icg.sv sim/fakeram7_256x256.sv

design_key = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(2); \
    print(value if isinstance(value, str) else " ".join(value))' designs/$(1).json)
design_files = $(call design_key,$(1),["files"])
bench_files = $(call design_key,$(1),["bench"]["files"])
bench_top = $(call design_key,$(1),["bench"]["top"])
bench_runs = $(call design_key,$(1),["bench"]["plusargs"])
bench_passed = tail -1 $(1) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
latency_passed = [ "$$(grep -c '^PASS latency' $(1))" -eq $(TILE_INSTANCES) ] && $(call bench_passed,$(1))

# TILE LATENCY ON THE FINAL NETLISTS
# The top's final netlist linked with the tile's and the cells' functions, from unknown state, every row
# on with all its keys. Each of the eight tile instances is measured at its own ports against the
# reference model's result, and the target fails on a latency other than the model's, on an instance
# that could not be measured and on a missing netlist. GATE_LATENCY_MORE adds files, for the cases below.
GATE_TOP_NETLIST ?= $(call final_netlist,$(TOP_LEVEL))
GATE_TILE_NETLIST ?= $(call final_netlist,me_tile)
GATE_LATENCY_DIR ?= $(SIM_DIR)/gate_latency
GATE_LATENCY_MORE ?=
TILE_INSTANCES := 8
LATENCY_BENCH := model/me_model_pkg.sv tb/me_tile_latency_probe.sv tb/cassiopeia_me_latency_tb.sv

.PHONY: sim-gate-latency sim-gate-latency-selftest sim-rtl-latency sim-keyers3 sim-keyers3-verilator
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
	@$(call latency_passed,$(GATE_LATENCY_DIR)/sim.log) || \
	    { echo "FAIL latency: fewer than $(TILE_INSTANCES) tile instances at the model's latency"; exit 1; }

# The same bench on the RTL at the design's own KEYERS.
RTL_LATENCY_DIR := $(SIM_DIR)/rtl_latency
sim-rtl-latency:
	@mkdir -p $(RTL_LATENCY_DIR)
	@rm -f $(RTL_LATENCY_DIR)/sim.log
	@printf '%s\n' $(abspath $(call design_files,cassiopeia_me) $(SIM_MODELS) $(LATENCY_BENCH)) > $(RTL_LATENCY_DIR)/files.f
	-$(call run_sim,$(RTL_LATENCY_DIR),$(RTL_LATENCY_DIR)/files.f,cassiopeia_me_latency_tb,,$(RTL_LATENCY_DIR)/sim.log)
	@grep -E '^(PASS|FAIL|ERROR)' $(RTL_LATENCY_DIR)/sim.log || true
	@$(call latency_passed,$(RTL_LATENCY_DIR)/sim.log) || \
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

# KEYERS = 3
# The tile is hardened with its own default of KEYERS, and the top does not pass its value to the tiles,
# so a build at 3 needs both defaults changed. Copies of the two files with a default of 3 stand in for
# them. A copy in which that line was not found exactly once fails.
KEYERS3_DIR := $(SIM_DIR)/keyers3
KEYERS3_LEVELS := me_tile cassiopeia_me
KEYERS3_COPIES := $(KEYERS3_DIR)/rtl/me_tile.sv $(KEYERS3_DIR)/rtl/cassiopeia_me.sv
keyers3_rtl = $(patsubst rtl/tile/me_tile.sv,$(KEYERS3_DIR)/rtl/me_tile.sv,$(patsubst \
    rtl/top/cassiopeia_me.sv,$(KEYERS3_DIR)/rtl/cassiopeia_me.sv,$(call design_files,$(1))))
keyers3_files = $(abspath $(call keyers3_rtl,$(1)) $(SIM_MODELS) $(call bench_files,$(1)))

$(KEYERS3_DIR)/rtl/me_tile.sv: rtl/tile/me_tile.sv
$(KEYERS3_DIR)/rtl/cassiopeia_me.sv: rtl/top/cassiopeia_me.sv
$(KEYERS3_COPIES):
	@mkdir -p $(dir $@)
	sed -E 's/^( *parameter int KEYERS = )4\b/\13/' $< > $@
	@[ "$$(diff $< $@ | grep -c '^>')" -eq 1 ] || { echo "FAIL KEYERS = 3: no single default of 4 for KEYERS in $<"; rm -f $@; exit 1; }

# Every run of each level's bench, then the tile latency bench on the RTL, in the simulator. The latency
# bench must also fail on the top at 3 over the tile at its own default, the one mix that every other
# run passes.
define keyers3_level
@mkdir -p $(KEYERS3_DIR)/$(1)
@printf '%s\n' $(call keyers3_files,$(1)) > $(KEYERS3_DIR)/$(1)/files.f
@for run in $(call bench_runs,$(1)); do \
    name=$${run#+test=}; \
    log=$(KEYERS3_DIR)/$(1)/$$name.log; \
    if ( $(call run_sim,$(KEYERS3_DIR)/$(1),$(KEYERS3_DIR)/$(1)/files.f,$(call bench_top,$(1)),$(call sim_parameters,KEYERS=3) $$run +period_ns=0.842,$(KEYERS3_DIR)/$(1)/$$name.log) ) > /dev/null && \
        $(call bench_passed,$$log); then \
        echo "PASS $(1) KEYERS = 3 $$run: $$(grep -hE '^(FIGURE|CHECKED)' $$log | tr '\n' ' ')"; \
    else \
        echo "FAIL $(1) KEYERS = 3 $$run, see $$log"; grep -E 'MISMATCH|ERROR|MISSED|MODEL' $$log | head -5; \
        touch $(KEYERS3_DIR)/failed; \
    fi; \
done

endef

sim-keyers3: $(KEYERS3_COPIES)
	@rm -f $(KEYERS3_DIR)/failed
	$(foreach level,$(KEYERS3_LEVELS),$(call keyers3_level,$(level)))
	@mkdir -p $(KEYERS3_DIR)/latency
	@printf '%s\n' $(abspath $(call keyers3_rtl,cassiopeia_me) $(SIM_MODELS) $(LATENCY_BENCH)) > $(KEYERS3_DIR)/latency/files.f
	@if ( $(call run_sim,$(KEYERS3_DIR)/latency,$(KEYERS3_DIR)/latency/files.f,cassiopeia_me_latency_tb,$(call sim_parameters,KEYERS=3),$(KEYERS3_DIR)/latency/sim.log) ) > /dev/null && \
	    $(call latency_passed,$(KEYERS3_DIR)/latency/sim.log); then \
	    echo "PASS cassiopeia_me KEYERS = 3 tile latency: $$(grep -c '^PASS latency' $(KEYERS3_DIR)/latency/sim.log) instances at the model's"; \
	else \
	    grep -E '^(FAIL|ERROR)' $(KEYERS3_DIR)/latency/sim.log; touch $(KEYERS3_DIR)/failed; fi
	@mkdir -p $(KEYERS3_DIR)/latency_mixed
	@printf '%s\n' $(abspath $(patsubst $(KEYERS3_DIR)/rtl/me_tile.sv,rtl/tile/me_tile.sv,$(call keyers3_rtl,cassiopeia_me)) \
	    $(SIM_MODELS) $(LATENCY_BENCH)) > $(KEYERS3_DIR)/latency_mixed/files.f
	@if ( $(call run_sim,$(KEYERS3_DIR)/latency_mixed,$(KEYERS3_DIR)/latency_mixed/files.f,cassiopeia_me_latency_tb,$(call sim_parameters,KEYERS=3),$(KEYERS3_DIR)/latency_mixed/sim.log) ) > /dev/null; then \
	    echo "FAIL KEYERS = 3: the latency bench passed a top at 3 over a tile built for 4 keys"; touch $(KEYERS3_DIR)/failed; \
	elif grep -q 'the tile is built for 4 keys, the top for 3' $(KEYERS3_DIR)/latency_mixed/sim.log; then \
	    echo "PASS cassiopeia_me KEYERS = 3 over a tile built for 4 keys: fails as it must"; \
	else \
	    echo "FAIL KEYERS = 3: the top over a tile built for 4 keys failed for another reason"; \
	    tail -5 $(KEYERS3_DIR)/latency_mixed/sim.log; touch $(KEYERS3_DIR)/failed; fi
	@if [ -f $(KEYERS3_DIR)/failed ]; then echo "KEYERS = 3: some runs failed"; exit 1; fi
	@echo "KEYERS = 3: every run passes"

# The same runs built by Verilator, as sign-off builds the benches. Each build takes one or two minutes.
# Verilator prints its own report after the bench's last line, and those lines start with "- ".
VERILATOR_JOBS := 3
verilator_passed = grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
define keyers3_verilator_level
@mkdir -p $(KEYERS3_DIR)/verilator/$(1)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(VERILATOR_JOBS) --timescale 1ns/1ps \
    --top-module $(call bench_top,$(1)) -GKEYERS=3 -Mdir $(KEYERS3_DIR)/verilator/$(1)/obj $(call keyers3_files,$(1)) \
    > $(KEYERS3_DIR)/verilator/$(1)/build.log 2>&1 || { tail -20 $(KEYERS3_DIR)/verilator/$(1)/build.log; exit 1; }
@for run in $(call bench_runs,$(1)); do \
    log=$(KEYERS3_DIR)/verilator/$(1)/$${run#+test=}.log; \
    if $(KEYERS3_DIR)/verilator/$(1)/obj/V$(call bench_top,$(1)) $$run +period_ns=0.842 > $$log 2>&1 && \
        $(call verilator_passed,$$log); then \
        echo "PASS $(1) KEYERS = 3 $$run: $$(grep -hE '^(FIGURE|CHECKED)' $$log | tr '\n' ' ')"; \
    else \
        echo "FAIL $(1) KEYERS = 3 $$run, see $$log"; touch $(KEYERS3_DIR)/verilator/failed; \
    fi; \
done

endef

sim-keyers3-verilator: $(KEYERS3_COPIES)
	@mkdir -p $(KEYERS3_DIR)/verilator
	@rm -f $(KEYERS3_DIR)/verilator/failed
	$(foreach level,$(KEYERS3_LEVELS),$(call keyers3_verilator_level,$(level)))
	@if [ -f $(KEYERS3_DIR)/verilator/failed ]; then echo "KEYERS = 3 in Verilator: some runs failed"; exit 1; fi
	@echo "KEYERS = 3 in Verilator: every run passes"
