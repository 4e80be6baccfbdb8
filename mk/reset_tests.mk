# RESET TESTS OF RELEASE 1.4
# The top bench's overlap and power-up tests on two copies of the sources: the mended RTL (the patches of
# eco/, then eco2/) and release 1.3's RTL (eco/ alone). Both copies take the model and bench of both
# patch sets, so the unmended copy must fail each test where the mended one passes.
RESET_TESTS := $(BUILD)/reset_tests
RESET_RTL_PATCHES_mended := eco/rtl.patch eco2/rtl.patch
RESET_RTL_PATCHES_unmended := eco/rtl.patch
RESET_BENCH_PATCHES := eco/model.patch eco/bench.patch eco2/model.patch eco2/bench.patch

# Power-up from a random start state, over seeds at the minimum lengths and over a few longer resets
# (SEED:PIXEL:APB, in cycles of each reset's own clock). Release 1.3 fails at seeds 3, 6, 7, 8, 11, 12,
# 13, 19, 20, 21, 22 and 23 of the first list, and at 3:8:120, 6:30:4, 12:4:200 and 45:20:50.
RESET_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
RESET_LONG_POWER_UPS := 3:8:120 6:30:4 12:4:200 45:20:50 31:4:350 40:84:4 26:84:350
RESET_RUNS := reset_overlap reset_power_up $(foreach seed,$(RESET_SEEDS),reset_power_up:$(seed):4:4) \
    $(addprefix reset_power_up:,$(RESET_LONG_POWER_UPS))
RESET_SOURCES := $(shell find rtl model tb -type f)

$(RESET_TESTS)/%/applied: $(RESET_SOURCES) eco/rtl.patch eco2/rtl.patch $(RESET_BENCH_PATCHES)
	rm -rf $(RESET_TESTS)/$*/rtl $(RESET_TESTS)/$*/model $(RESET_TESTS)/$*/tb
	mkdir -p $(RESET_TESTS)/$*
	cp -r rtl model tb $(RESET_TESTS)/$*/
	$(call apply_patches,$(RESET_TESTS)/$*,$(RESET_RTL_PATCHES_$*) $(RESET_BENCH_PATCHES))
	touch $@

reset_files = $(abspath $(addprefix $(RESET_TESTS)/$(1)/,$(call design_files,cassiopeia_me)) $(SIM_MODELS) \
    $(addprefix $(RESET_TESTS)/$(1)/,$(call bench_files,cassiopeia_me)))

# $(call reset_runs,COPY): every run on the copy, one line each in COPY/results.tsv: PASS, FAIL where the
# bench gave its verdict, or BROKEN where it did not (a compile error, a crash). A run with a seed starts
# the top from a random state drawn from it.
define reset_runs
@$(if $(value sim_random_start),,$(error the simulator settings give no random start state (sim_random_start)))
@mkdir -p $(RESET_TESTS)/$(1)/sim $(RESET_TESTS)/$(1)/runs
@rm -f $(RESET_TESTS)/$(1)/results.tsv
@printf '%s\n' $(call reset_files,$(1)) > $(RESET_TESTS)/$(1)/files.f
@for run in $(RESET_RUNS); do \
    IFS=: read -r test seed pixel apb <<< "$$run"; \
    name=$$test; \
    words="+test=$$test"; \
    if [ -n "$$seed" ]; then \
        name=$${test}_seed$${seed}_$${pixel}_$${apb}; \
        words="$$words $(call sim_random_start,$$seed,cassiopeia_me) +seed=$$seed +pixel_reset_cycles=$$pixel +apb_reset_cycles=$$apb"; \
    fi; \
    log=$(RESET_TESTS)/$(1)/runs/$$name.log; \
    start=$$(date +%s); \
    ( $(call run_sim,$(RESET_TESTS)/$(1)/sim,$(RESET_TESTS)/$(1)/files.f,$(call bench_top,cassiopeia_me),$$words,$(RESET_TESTS)/$(1)/runs/$$name.log) ) > /dev/null || true; \
    seconds=$$(( $$(date +%s) - start )); \
    if $(call bench_passed,$$log); then verdict=PASS; \
    elif [ "$$(tail -1 $$log)" = "BENCH FAIL" ]; then verdict=FAIL; \
    else verdict=BROKEN; fi; \
    printf '%s\t%s\t%s\t%s\n' $$test $$name $$verdict $$seconds >> $(RESET_TESTS)/$(1)/results.tsv; \
    echo "$$verdict $(1) $$name ($$seconds s): $$(grep -hE '^(CHECKED|FAILED)' $$log | head -3 | tr '\n' ' ')"; \
done
endef

.PHONY: sim-reset-tests sim-reset-tests-unmended own-four-state-min
sim-reset-tests: $(RESET_TESTS)/mended/applied
	$(call reset_runs,mended)
	@results=$(RESET_TESTS)/mended/results.tsv; \
	missed=$$(awk -F'\t' '$$3 != "PASS" {print $$2 " " $$3}' $$results); \
	if [ -n "$$missed" ]; then echo "reset tests on the mended RTL: missed:"; echo "$$missed"; exit 1; fi; \
	echo "reset tests on the mended RTL: all $$(wc -l < $$results) runs pass"

# Each test must fail on release 1.3's RTL: the overlap run, and the power-up in at least one of its runs.
# A run that broke proves nothing, so it fails the target.
sim-reset-tests-unmended: $(RESET_TESTS)/unmended/applied
	$(call reset_runs,unmended)
	@results=$(RESET_TESTS)/unmended/results.tsv; status=0; \
	broken=$$(awk -F'\t' '$$3 == "BROKEN" {print $$2}' $$results | tr '\n' ' '); \
	if [ -n "$$broken" ]; then echo "reset tests on release 1.3's RTL: runs without a verdict: $$broken"; status=1; fi; \
	for test in reset_overlap reset_power_up; do \
	    failed=$$(awk -F'\t' -v test=$$test '$$1 == test && $$3 == "FAIL" {print $$2}' $$results | tr '\n' ' '); \
	    if [ -n "$$failed" ]; then echo "$$test fails on release 1.3's RTL, as it must: $$failed"; \
	    else echo "$$test has no failing run on release 1.3's RTL, so it does not show the fault"; status=1; fi; \
	done; \
	exit $$status

# FOUR-STATE MINIMUM RESET
# A netlist of the top from unknown state, both resets at their minimum length from time 0: every vout_
# bit known and black, and STATUS exactly 3 at its first read. FOUR_STATE_MIN_NETLIST names the top's
# netlist and FOUR_STATE_MIN_TILE the tile's, by default those of own-four-state. Release 1.3's top fails.
FOUR_STATE_MIN_NETLIST ?= $(FOUR_STATE_NETLIST)
FOUR_STATE_MIN_TILE ?= $(FOUR_STATE_TILE)
FOUR_STATE_MIN_DIR ?= $(RESET_TESTS)/four_state_min

own-four-state-min:
	@$(MAKE) --no-print-directory $(CELL_MODELS) $(CLOCK_GATE_MODELS)
	@for file in "$(FOUR_STATE_MIN_NETLIST)" "$(FOUR_STATE_MIN_TILE)"; do \
	    [ -f $$file ] || { echo "FAIL four-state minimum reset: no netlist at $$file"; exit 1; }; done
	@mkdir -p $(FOUR_STATE_MIN_DIR)
	@rm -f $(FOUR_STATE_MIN_DIR)/four_state_min.trace
	@sha256sum $(FOUR_STATE_MIN_NETLIST) $(FOUR_STATE_MIN_TILE) | sed 's/^/netlist /'
	@printf '%s\n' $(abspath $(CELL_MODEL_FILES) $(FOUR_STATE_MIN_TILE) $(FOUR_STATE_MIN_NETLIST) \
	    tests/signoff/cassiopeia_me_four_state_min_tb.sv) > $(FOUR_STATE_MIN_DIR)/files.f
	-$(call run_sim,$(FOUR_STATE_MIN_DIR),$(FOUR_STATE_MIN_DIR)/files.f,cassiopeia_me_four_state_min_tb,,$(FOUR_STATE_MIN_DIR)/sim.log)
	python3 $(OWN_SCRIPTS)/four_state_minimum.py --trace $(FOUR_STATE_MIN_DIR)/four_state_min.trace \
	    --netlist $(FOUR_STATE_MIN_NETLIST) --tile $(FOUR_STATE_MIN_TILE)
