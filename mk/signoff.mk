include tools/sim.mk

OWN_SIGNOFF ?= $(BUILD)/own_signoff
# The top whose layout the own checks read: release 1.2's (cassiopeia_me), the first metal change's
# (cassiopeia_me_eco, make own-signoff-eco) or the second's (cassiopeia_me_eco2, make own-signoff-eco2, with
# its constraints in TOP_SDC_DIR).
TOP_LEVEL ?= cassiopeia_me
OWN_SCRIPTS := scripts/signoff
SIGNOFF_OUT := $(BUILD)/signoff
# Release 1.4: release 1.2's tile, and its top changed in metal twice, first for release 1.3 (mk/eco.mk)
# and then for release 1.4 (mk/eco2.mk). Release 1.2's and 1.3's tops are built and held to their hashes
# as the bases of the changes.
SIGNOFF_LEVELS := me_tile cassiopeia_me_eco2
SIGNOFF_TOPS := cassiopeia_me_eco2
SIGNOFF_OWN := own-signoff-eco2
SIGNOFF_BUILD := me_tile-gds views cassiopeia_me-gds cassiopeia_me-scan-check eco-base-check cassiopeia_me_eco-gds \
    eco2-base-check cassiopeia_me_eco2-gds eco2-source $(BUILD)/cassiopeia_me_eco2/1_synth.v
OWN_CHECKS := own-flat-timing own-port-skew own-clock-slew own-scan-shift own-four-state own-slvt own-ir-sum \
    own-spare-cells sim-gate-latency

# LIMITS
# The specification's: SLVT at most 28 % of the cells at each level (Clocks and test), and static IR
# drop at most 3 % a rail over both levels together (Floorplan).
SLVT_LIMIT_PCT := 28
IR_LIMIT_PCT := 3

# Each level's final netlist and parasitics are the ones that the sign-off command wrote in its run.
final_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
final_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef

# SIGN-OFF
# A failed build stops make signoff. After it, each sign-off run and each own check goes on whatever the
# others gave, and the target fails if any of them failed. A level counts only with the verdict SIGNOFF
# PASS, since an open item also exits 0. SIGNOFF_FLAGS passes --record or --release to every level's run.
# The tile goes first, since each top's levels check reads the tile's run; the tops then run side by side
# with SIGNOFF_TOP_JOBS cores each, and the own checks of SIGNOFF_OWN after them.
SIGNOFF_FLAGS ?=
SIGNOFF_TOP_JOBS ?= $(SIGNOFF_JOBS)
# make runs every recipe line that names $(MAKE) even under -n, and this one also holds the sign-off runs,
# so it calls make through a copy of the variable.
SIGNOFF_MAKE := $(MAKE)
.PHONY: signoff own-signoff own-signoff-eco own-signoff-eco2 $(OWN_CHECKS) own-signoff-selftest
signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	@status=0; failed=; \
	mkdir -p $(SIGNOFF_OUT); \
	$(SIGNOFF) run signoff/me_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_OUT)/me_tile.log || true; \
	for level in $(SIGNOFF_TOPS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$$level.log 2>&1 & \
	done; \
	wait; \
	for level in $(SIGNOFF_TOPS); do cat $(SIGNOFF_OUT)/$$level.log; done; \
	for level in $(SIGNOFF_LEVELS); do \
	    grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$$level.log || { status=1; failed="$$failed $$level"; }; \
	done; \
	$(SIGNOFF_MAKE) --no-print-directory $(CELL_MODELS) $(CLOCK_GATE_MODELS) || status=1; \
	for target in $(SIGNOFF_OWN); do \
	    $(SIGNOFF_MAKE) --no-print-directory $$target > $(SIGNOFF_OUT)/$$target.log 2>&1 & \
	done; \
	wait; \
	for target in $(SIGNOFF_OWN); do \
	    cat $(SIGNOFF_OUT)/$$target.log; \
	    tail -1 $(SIGNOFF_OUT)/$$target.log | grep -q "^own sign-off checks: all pass" || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed:$$failed"; else echo "make signoff: every level and check passes"; fi; \
	exit $$status

# The own checks on the metal change's top, in a folder of their own, then its GDS against release 1.2's
# layer by layer and the clock arrivals and scan hops of the edited nets (mk/eco.mk, mk/eco_checks.mk).
own-signoff-eco:
	@status=0; failed=; \
	$(MAKE) --no-print-directory own-signoff TOP_LEVEL=cassiopeia_me_eco OWN_SIGNOFF=$(BUILD)/own_signoff_eco \
	    GATE_LATENCY_DIR=$(BUILD)/own_signoff_eco/latency || { status=1; failed="$$failed own-signoff"; }; \
	for target in eco-gds-compare eco-clock-arrivals; do \
	    $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "own sign-off checks of the changed top failed:$$failed"; \
	else echo "own sign-off checks: all pass"; fi; \
	exit $$status

# The own checks on the second metal change's top, then the four-state reset check at the minimum reset
# lengths and its GDS against release 1.3's layer by layer. No clock net changes, so there are no clock
# arrivals to compare.
own-signoff-eco2: $(ECO2_USED)
	@status=0; failed=; \
	$(MAKE) --no-print-directory own-signoff TOP_LEVEL=cassiopeia_me_eco2 OWN_SIGNOFF=$(BUILD)/own_signoff_eco2 \
	    TOP_SDC_DIR=constraints/cassiopeia_me_eco2 GATE_LATENCY_DIR=$(BUILD)/own_signoff_eco2/latency \
	    || { status=1; failed="$$failed own-signoff"; }; \
	$(MAKE) --no-print-directory own-four-state-min TOP_LEVEL=cassiopeia_me_eco2 OWN_SIGNOFF=$(BUILD)/own_signoff_eco2 \
	    FOUR_STATE_MIN_DIR=$(BUILD)/own_signoff_eco2/four_state_min || { status=1; failed="$$failed own-four-state-min"; }; \
	$(MAKE) --no-print-directory eco-gds-compare ECO_CHECKS_DIR=$(BUILD)/eco2_checks \
	    ECO_RELEASE_GDS=$(BUILD)/cassiopeia_me_eco/11_final.gds ECO_CHANGE_GDS=$(ECO2_BUILD)/11_final.gds \
	    ECO_ALLOWED_LAYERS="M1..M6 V1..V5" \
	    || { status=1; failed="$$failed eco-gds-compare"; }; \
	if [ $$status -ne 0 ]; then echo "own sign-off checks of the changed top failed:$$failed"; \
	else echo "own sign-off checks: all pass"; fi; \
	exit $$status

own-signoff:
	@status=0; failed=; \
	for target in $(OWN_CHECKS) ci-floorplan; do \
	    $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "own sign-off checks failed:$$failed"; else echo "own sign-off checks: all pass"; fi; \
	exit $$status

# FLAT TIMING
# The top's final netlist linked with the tile's as a module, each level's extracted parasitics (the
# tile's under each of its eight instances), and the top's SDC of each mode. One session a corner and
# mode, one after another, each within the flow's thread share. A session that stops leaves an error
# in its report, and the reader fails on it.
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_TOP_NETLIST ?= $(call final_netlist,$(TOP_LEVEL))
FLAT_TILE_NETLIST ?= $(call final_netlist,me_tile)
FLAT_TOP_SPEF ?= $(call final_spef,$(TOP_LEVEL),$(1))
FLAT_TILE_SPEF ?= $(call final_spef,me_tile,$(1))
FLAT_LIBS_SS = $(KIT_LIBS_SLOW) $(KIT_LIB_DIR)/fakeram7_256x256.lib
FLAT_LIBS_FF = $(KIT_LIBS_FAST) $(KIT_LIB_DIR)/fakeram7_256x256.lib
FLAT_DIR = $(OWN_SIGNOFF)/flat
FLAT_REPORTS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode).rpt))
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))

.NOTPARALLEL: own-flat-timing own-port-skew
$(FLAT_DIR)/%.rpt: $(OWN_SCRIPTS)/flat_timing.tcl $(wildcard constraints/cassiopeia_me/*.sdc $(TOP_SDC_DIR)/*.sdc) \
        $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(SIGNOFF_OUT)/*/parasitics/*.spef)
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $@
	-FLAT_CORNER=$(call flat_corner,$*) FLAT_MODE=$(call flat_mode,$*) FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" \
	FLAT_SDC=$(TOP_SDC_DIR)/$(call flat_mode,$*).sdc FLAT_REPORT=$@ TOP_CELL=cassiopeia_me TILE_CELL=me_tile \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TOP_SPEF=$(call FLAT_TOP_SPEF,$(call flat_corner,$*)) TILE_SPEF=$(call FLAT_TILE_SPEF,$(call flat_corner,$*)) \
	$(call run_pnr,$(OWN_SCRIPTS)/flat_timing.tcl,$(FLAT_DIR)/logs/$*.log)

own-flat-timing: $(FLAT_REPORTS)
	python3 $(OWN_SCRIPTS)/flat_timing.py $(FLAT_REPORTS)

# PORT SKEW
# Clock arrival at the port registers of the top and of every tile, from the flat sessions.
own-port-skew: $(FLAT_REPORTS)
	python3 $(OWN_SCRIPTS)/port_skew.py $(FLAT_REPORTS)

# CLOCK-PATH SLEW
# Measured on the flat sessions where an SDC sets a clock-path limit. Without one, the check says so.
CLOCK_SLEW_SDC ?= $(wildcard constraints/*/*.sdc)
own-clock-slew:
	python3 $(OWN_SCRIPTS)/clock_slew.py --sdc $(CLOCK_SLEW_SDC) --reports $(wildcard $(FLAT_REPORTS))

# CELL MODELS
# Every cell as its Liberty function, for the simulator, and the clock gates, which that leaves out,
# from their Liberty pins.
CELL_MODELS = $(BUILD)/own_signoff/cells/cells.v
CLOCK_GATE_MODELS = $(BUILD)/own_signoff/cells/clock_gates.sv
CELL_MODEL_FILES = $(CELL_MODELS) $(CLOCK_GATE_MODELS) sim/fakeram7_256x256.sv
$(CELL_MODELS): $(KIT_LIBS_SLOW)
	@mkdir -p $(dir $@)
	yosys -q -p '$(foreach lib,$(KIT_LIBS_SLOW),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	    > $(dir $@)cells.log 2>&1 || { tail -20 $(dir $@)cells.log; exit 1; }
$(CLOCK_GATE_MODELS): $(KIT_LIBS_SLOW) $(OWN_SCRIPTS)/clock_gate_models.py
	@mkdir -p $(dir $@)
	python3 $(OWN_SCRIPTS)/clock_gate_models.py --output $@ $(KIT_LIBS_SLOW)

# SCAN SHIFT
# A stream shifted through every chain of each level's final netlist with the scan enable high, checked
# at the scan outputs for each chain's length and inversion from the flow's chain reports.
SCAN_LEVELS ?= me_tile cassiopeia_me
SCAN_TILE_NETLIST ?= $(call final_netlist,me_tile)
SCAN_TOP_NETLIST ?= $(call final_netlist,$(TOP_LEVEL))
SCAN_CHAINS_me_tile ?= $(BUILD)/me_tile/reports/scan_chains.rpt
SCAN_CHAINS_cassiopeia_me ?= $(BUILD)/$(TOP_LEVEL)/reports/scan_check.rpt
SCAN_KIND_me_tile := tile
SCAN_KIND_cassiopeia_me := top
SCAN_NETLISTS_me_tile = $(SCAN_TILE_NETLIST)
SCAN_NETLISTS_cassiopeia_me = $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
SCAN_DIR = $(OWN_SIGNOFF)/scan

define scan_shift_level
@mkdir -p $(SCAN_DIR)/$(1)
@rm -f $(SCAN_DIR)/$(1)/scan_shift.trace
@printf '%s\n' $(abspath $(CELL_MODEL_FILES) $(SCAN_NETLISTS_$(1)) tests/signoff/$(1)_scan_tb.sv) > $(SCAN_DIR)/$(1)/files.f
@for file in $(SCAN_NETLISTS_$(1)); do [ -f $$file ] || { echo "FAIL scan shift $(1): no netlist at $$file"; touch $(SCAN_DIR)/failed; }; done
-cycles=$$(python3 $(OWN_SCRIPTS)/scan_shift.py cycles --chains $(SCAN_CHAINS_$(1)) --kind $(SCAN_KIND_$(1))) && \
$(call run_sim,$(SCAN_DIR)/$(1),$(SCAN_DIR)/$(1)/files.f,$(1)_scan_tb,+cycles=$$cycles,$(SCAN_DIR)/$(1)/sim.log)
python3 $(OWN_SCRIPTS)/scan_shift.py check --chains $(SCAN_CHAINS_$(1)) --kind $(SCAN_KIND_$(1)) --level $(1) \
    --trace $(SCAN_DIR)/$(1)/scan_shift.trace || touch $(SCAN_DIR)/failed

endef

own-scan-shift: $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	@rm -f $(SCAN_DIR)/failed
	$(foreach level,$(SCAN_LEVELS),$(call scan_shift_level,$(level)))
	@[ ! -f $(SCAN_DIR)/failed ]

# FOUR-STATE RESET
# The top's final netlist from unknown state through both resets and a few APB accesses. Where the final
# netlist is missing, the synthesized one stands in and the check says so.
FOUR_STATE_FINAL ?= $(call final_netlist,$(TOP_LEVEL))
FOUR_STATE_NETLIST ?= $(if $(wildcard $(FOUR_STATE_FINAL)),$(FOUR_STATE_FINAL),$(BUILD)/cassiopeia_me/1_synth.v)
FOUR_STATE_TILE ?= $(call final_netlist,me_tile)
FOUR_STATE_DIR = $(OWN_SIGNOFF)/four_state

own-four-state: $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	@mkdir -p $(FOUR_STATE_DIR)
	@rm -f $(FOUR_STATE_DIR)/four_state.trace
	@printf '%s\n' $(abspath $(CELL_MODEL_FILES) $(FOUR_STATE_TILE) $(FOUR_STATE_NETLIST) tests/signoff/cassiopeia_me_four_state_tb.sv) \
	    > $(FOUR_STATE_DIR)/files.f
	-$(call run_sim,$(FOUR_STATE_DIR),$(FOUR_STATE_DIR)/files.f,cassiopeia_me_four_state_tb,,$(FOUR_STATE_DIR)/sim.log)
	python3 $(OWN_SCRIPTS)/four_state.py --trace $(FOUR_STATE_DIR)/four_state.trace --netlist $(FOUR_STATE_NETLIST) \
	    --final $(FOUR_STATE_FINAL) --tile $(FOUR_STATE_TILE)

# SLVT SHARE
SLVT_NETLISTS ?= me_tile=$(call final_netlist,me_tile) cassiopeia_me=$(call final_netlist,$(TOP_LEVEL))
own-slvt:
	python3 $(OWN_SCRIPTS)/slvt_share.py --netlist $(SLVT_NETLISTS) --macro me_tile fakeram7_256x256 \
	    --limit-pct $(SLVT_LIMIT_PCT)

# IR DROP OF BOTH LEVELS
IR_REPORTS ?= me_tile=$(SIGNOFF_OUT)/me_tile/report.json cassiopeia_me=$(SIGNOFF_OUT)/$(TOP_LEVEL)/report.json
own-ir-sum:
	python3 $(OWN_SCRIPTS)/ir_sum.py --report $(IR_REPORTS) --limit-pct $(IR_LIMIT_PCT)

# TILE OF RELEASE 1.0
# Release 1.1 kept the tile of release 1.0, and this check held it there. Release 1.2 places the tile again
# with its spare cells, so the check is no longer part of make signoff.
own-tile-release:
	python3 $(OWN_SCRIPTS)/release_hashes.py --expect runs/me_tile-release-1.0.hashes --label "tile of release 1.0"

# RELEASE HASHES
# make release-hashes writes each level's synthesized netlist, final DEF and final GDS (write times aside)
# as hashes, for a later metal-only release to compare against. RELEASE names the release.
RELEASE ?= 1.2
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: release-hashes
release-hashes:
	@for level in $(SIGNOFF_LEVELS); do \
	    python3 $(OWN_SCRIPTS)/release_hashes.py --write --label "$$level of release $(RELEASE)" \
	        --expect runs/$$level-release-$(RELEASE).hashes --path netlist=$(BUILD)/$$level/1_synth.v \
	        --path def=$(BUILD)/$$level/11_final.def --path gds=$(BUILD)/$$level/11_final.gds \
	        --comment "The $$level of release $(RELEASE) (commit $(RELEASE_COMMIT)): SHA-256 of the synthesized netlist and of" \
	        --comment "the final DEF, and of the final GDS with its write times set to zero (scripts/gds_hash.py)." \
	        --comment "Written by make release-hashes." || exit 1; \
	done

# SELF-TEST
# Each case of tests/cases/signoff/cases.tsv runs a check on a generated input and must print its line
# and fail, or pass where the line is PASS. The cases' own outputs go to a build folder of their own.
SIGNOFF_CASES := tests/cases/signoff
own-signoff-selftest: $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	@failed=0; cases=0; \
	while IFS=$$'\t' read -r name command expected; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); \
	    status=0; output=$$(eval "$$command" 2>&1) || status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        if [ $$status -eq 0 ] && ! grep -q '^FAIL' <<< "$$output"; then echo "ok   $$name: passes"; \
	        else echo "FAIL $$name: a good input failed"; echo "$$output" | tail -20; failed=$$((failed + 1)); fi; \
	    elif [ $$status -ne 0 ] && grep -qF -- "$$expected" <<< "$$output"; then \
	        echo "ok   $$name: $$(grep -F -- "$$expected" <<< "$$output" | head -1)"; \
	    else \
	        echo "FAIL $$name: exit $$status without the line: $$expected"; echo "$$output" | tail -20; failed=$$((failed + 1)); \
	    fi; \
	done < $(SIGNOFF_CASES)/cases.tsv; \
	echo "own sign-off check cases: $$cases run, $$failed failed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]
