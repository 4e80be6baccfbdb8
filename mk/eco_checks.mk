# METAL CHANGE CHECKS
# The change's GDS against release 1.2's, layer by layer, and the changed windows against the windows that
# the sign-off DRC runs checked. ECO_DRC_RUNS names the output folders of those runs, for example of
# several seeds, each with its report.json and drc/ folder.
PYTHON_EXE ?= python3
ECO_CHECKS_DIR ?= $(BUILD)/eco_checks
ECO_SCRIPTS := scripts/eco
ECO_RELEASE_GDS ?= $(BUILD)/cassiopeia_me/11_final.gds
ECO_CHANGE_GDS ?= $(BUILD)/cassiopeia_me_eco/11_final.gds
ECO_ALLOWED_LAYERS ?= M1..M5 V1..V4
ECO_DRC_RUNS ?= $(BUILD)/signoff/cassiopeia_me_eco
# The sign-off DRC samples windows that are stretched to fit the die (9.954 x 9.720 um on the top), so
# the changed windows are taken on the same grid, and each of them is one sample window.
ECO_COMPARE_FLAGS ?= --fit-windows

.PHONY: eco-gds-compare eco-drc-windows eco-drc-draw eco-clock-stub eco-checks-selftest
eco-gds-compare:
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) $(ECO_SCRIPTS)/gds_compare.py $(ECO_RELEASE_GDS) $(ECO_CHANGE_GDS) --layer-map $(KIT_LAYERS) \
	    --allowed $(ECO_ALLOWED_LAYERS) $(ECO_COMPARE_FLAGS) --report $(ECO_CHECKS_DIR)/gds_compare.txt \
	    --windows $(ECO_CHECKS_DIR)/changed.windows

# The changed windows are those that make eco-gds-compare wrote last, which it writes also where it fails.
eco-drc-windows:
	$(PYTHON_EXE) $(ECO_SCRIPTS)/drc_windows.py --windows $(ECO_CHECKS_DIR)/changed.windows --layer-map $(KIT_LAYERS) \
	    --gds $(ECO_CHANGE_GDS) --report $(ECO_CHECKS_DIR)/drc_windows.txt $(ECO_DRC_RUNS)

# The changed windows that each run's draw holds, for runs stopped once their deck began as well as finished
# ones; it lists and does not judge coverage (eco-drc-windows does).
eco-drc-draw:
	$(PYTHON_EXE) $(ECO_SCRIPTS)/drc_draw.py --windows $(ECO_CHECKS_DIR)/changed.windows --layer-map $(KIT_LAYERS) \
	    $(ECO_DRC_RUNS)

# The APB clock leaf's stub: its length and layers and its least spacing to neighbouring wires, against
# the default spacing and the clock rule's.
ECO_STUB_NET ?= clknet_leaf_3_apb_clk
eco-clock-stub:
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) $(ECO_SCRIPTS)/clock_stub.py --net $(ECO_STUB_NET) --def $(BUILD)/cassiopeia_me_eco/11_final.def \
	    --base-def $(BUILD)/cassiopeia_me/11_final.def --gds $(ECO_CHANGE_GDS) --tech-lef $(firstword $(KIT_LEFS)) \
	    --report $(ECO_CHECKS_DIR)/clock_stub.txt

# SELF-TEST
# Each case of tests/cases/eco/cases.tsv runs a check on inputs that generate.py writes into the self-test
# folder at every run, and must print its line and fail, or pass where the line is PASS.
ECO_CASES := tests/cases/eco
ECO_SELFTEST := $(ECO_CHECKS_DIR)/selftest
eco-checks-selftest:
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)
	$(PYTHON_EXE) $(ECO_CASES)/generate.py --out $(ECO_SELFTEST)
	@failed=0; cases=0; \
	while IFS=$$'\t' read -r name command expected; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); \
	    command=$${command//@SELFTEST@/$(ECO_SELFTEST)}; \
	    command=$${command//@PYTHON@/$(PYTHON_EXE)}; \
	    status=0; output=$$(eval "$$command" 2>&1) || status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        if [ $$status -eq 0 ] && ! grep -q '^FAIL' <<< "$$output"; then echo "ok   $$name: passes"; \
	        else echo "FAIL $$name: a good input failed"; echo "$$output" | tail -20; failed=$$((failed + 1)); fi; \
	    elif [ $$status -ne 0 ] && grep -qF -- "$$expected" <<< "$$output"; then \
	        echo "ok   $$name: $$(grep -F -- "$$expected" <<< "$$output" | head -1)"; \
	    else \
	        echo "FAIL $$name: exit $$status without the line: $$expected"; echo "$$output" | tail -20; failed=$$((failed + 1)); \
	    fi; \
	done < $(ECO_CASES)/cases.tsv; \
	echo "metal change check cases: $$cases run, $$failed failed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]

# PICTURES OF THE CHANGE
# The whole changed top with its changed area framed, and that area with each changed window outlined,
# from the windows that make eco-gds-compare wrote.
.PHONY: eco-pictures
ECO_USED_SPARES ?= $(shell awk -F'\t' '$$1 ~ /^spare_/ && $$2 != "SI" {print $$1}' eco/change_list.tsv | sort -u)
eco-pictures:
	GDS=$(ECO_CHANGE_GDS) BASE_GDS=$(ECO_RELEASE_GDS) WINDOWS=$(ECO_CHECKS_DIR)/changed.windows LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	WIDTH=480 ZOOM_WIDTH=1800 DEF=$(BUILD)/cassiopeia_me_eco/11_final.def LEFS="$(KIT_LEFS)" SPARES="$(ECO_USED_SPARES)" \
	CLOCK_NETS="$(ECO_STUB_NET) clknet_leaf_78_pix_clk" \
	WHOLE=doc/images/cassiopeia_me_eco.png ZOOM=doc/images/cassiopeia_me_eco_change.png \
	    klayout -zz -r scripts/eco/change_picture.py
	@test -s doc/images/cassiopeia_me_eco.png && test -s doc/images/cassiopeia_me_eco_change.png
