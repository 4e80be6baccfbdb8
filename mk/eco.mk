# METAL CHANGE OF RELEASE 1.3
# Release 1.2 stays the frozen design. The change's RTL, model and bench are release 1.2's files with the
# patches of eco/ applied, in a copy under the change's own build folder: the RTL first, for synthesis and
# layout, then the model and bench.
ECO_SOURCE := $(BUILD)/eco_source
ECO_BUILD := $(BUILD)/cassiopeia_me_eco

define apply_patches
	for patch in $(2); do \
	    [ -s $$patch ] || { echo "$$patch is missing or empty"; exit 1; }; \
	    patch -d $(1) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
endef

.PHONY: eco-source eco-rtl
eco-rtl: $(ECO_SOURCE)/rtl.applied
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/rtl.applied: eco/rtl.patch $(shell find rtl -type f)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	$(call apply_patches,$(ECO_SOURCE),eco/rtl.patch)
	touch $@

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/rtl.applied eco/model.patch eco/bench.patch $(shell find model tb -type f)
	rm -rf $(ECO_SOURCE)/model $(ECO_SOURCE)/tb
	cp -r model tb $(ECO_SOURCE)/
	$(call apply_patches,$(ECO_SOURCE),eco/model.patch eco/bench.patch)
	touch $@

# SYNTHESIS OF THE CHANGED RTL
# The reference of the change's equivalence check, built with the top's own settings from the patched copy.
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(cassiopeia_me_rtl))

$(ECO_BUILD)/1_synth.v: export SYNTH_TOP = $(cassiopeia_me_top)
$(ECO_BUILD)/1_synth.v: export SYNTH_FILES = $(ECO_RTL)
$(ECO_BUILD)/1_synth.v: export SYNTH_SDC = $(cassiopeia_me_sdc)
$(ECO_BUILD)/1_synth.v: export SYNTH_EFFORT = $(cassiopeia_me_synth_effort)
$(ECO_BUILD)/1_synth.v: export SYNTH_SAME_POLARITY = $(cassiopeia_me_same_polarity)
$(ECO_BUILD)/1_synth.v: export SYNTH_TRIES = $(cassiopeia_me_synth_tries)
$(ECO_BUILD)/1_synth.v: export SYNTH_GOAL = $(cassiopeia_me_synth_goal)
$(ECO_BUILD)/1_synth.v: export SYNTH_LIBS = $(KIT_LIBS_SLOW)
$(ECO_BUILD)/1_synth.v: export SYNTH_MACRO_LIBS = $(cassiopeia_me_macro_libs)
$(ECO_BUILD)/1_synth.v: export SYNTH_BLACKBOXES = $(cassiopeia_me_blackboxes)
$(ECO_BUILD)/1_synth.v: export SYNTH_DONT_USE = $(KIT_DONT_USE)
$(ECO_BUILD)/1_synth.v: export SYNTH_TIE_HIGH = $(KIT_TIE_HIGH)
$(ECO_BUILD)/1_synth.v: export SYNTH_TIE_LOW = $(KIT_TIE_LOW)
$(ECO_BUILD)/1_synth.v: $(ECO_SOURCE)/rtl.applied $(cassiopeia_me_macro_libs) $(wildcard constraints/cassiopeia_me/*.sdc) \
        tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_BUILD)/logs
	$(call run_synth,$(BUILD)/synth_cassiopeia_me_eco,$(ECO_BUILD)/logs/1_synth.log)
	cp $(BUILD)/synth_cassiopeia_me_eco/netlist.v $@

# BASE
# Release 1.2's levels, rebuilt by the flow, must hash as the release did before the change is applied.
ECO_BASE := $(BUILD)/cassiopeia_me
ECO_BASE_HASHES := runs/cassiopeia_me-release-1.2.hashes
ECO_TILE_HASHES := runs/me_tile-release-1.2.hashes

.PHONY: eco-base-check
eco-base-check: $(ECO_BASE)/11_final.gds $(BUILD)/me_tile/11_final.gds
	python3 scripts/signoff/release_hashes.py --expect $(ECO_TILE_HASHES) --label "tile of release 1.2"
	python3 scripts/signoff/release_hashes.py --expect $(ECO_BASE_HASHES) --label "top of release 1.2"

# THE CHANGE'S STAGE
# On a copy of the base database: the change list applied and the touched signal nets' wires taken out
# (apply_changes.tcl); the signal nets routed on M2 to M5 around the clock nets as they were; the clock
# nets that gain sinks cut back to their driver's wire below V5 and given stubs on M2 to M5
# (route_edit.py prepare, route_changes.tcl); the clock nets put back whole with their stubs and every
# changed net held to the layer rules (route_edit.py merge); then the final stage's checks, extraction
# and reports (final_checks.tcl) and the scan chain check.
ECO_STAGE_FILES := tools/eco/net_layers.tcl eco/change_list.tsv eco/apply_changes.tcl eco/route_changes.tcl eco/final_checks.tcl eco/open_def.tcl \
    eco/route_edit.py flow/common/setup.tcl flow/common/kit.tcl $(wildcard flow/cassiopeia_me/*.tcl) \
    $(wildcard constraints/cassiopeia_me/*.sdc) scripts/signoff/release_hashes.py $(ECO_BASE_HASHES) tools/tools.mk
eco_session = LEVEL_CONFIG=flow/cassiopeia_me/config.tcl STAGE=$(2) STAGE_IN=$(3) STAGE_OUT=$(ECO_BUILD)/$(2) \
    REPORT_DIR=$(ECO_BUILD)/reports ECO_DIR=$(ECO_BUILD) $(call run_pnr,$(1),$(ECO_BUILD)/logs/$(2).log)

$(ECO_BUILD)/keys/eco.key: $(ECO_BASE)/11_final.odb $(ECO_STAGE_FILES) FORCE
	$(call update_key,$@,$(filter-out FORCE,$^),$(KIT_LIBS_SLOW) $(KIT_LEFS) $(KIT_DONT_USE) $(TOOL_VERSIONS),true)

.PHONY: cassiopeia_me_eco cassiopeia_me_eco-gds
cassiopeia_me_eco: $(ECO_BUILD)/11_final.odb
$(ECO_BUILD)/11_final.odb: export ECO_CHANGES = eco/change_list.tsv
$(ECO_BUILD)/11_final.odb: export ECO_BASE_HASHES := $(ECO_BASE_HASHES)
$(ECO_BUILD)/11_final.odb: export ECO_BASE_NETLIST = $(ECO_BASE)/1_synth.v
$(ECO_BUILD)/11_final.odb: export ECO_BASE_GDS = $(ECO_BASE)/11_final.gds
$(ECO_BUILD)/11_final.odb: $(ECO_BUILD)/keys/eco.key | eco-base-check
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $(ECO_BASE)/reports/planned_*.tsv $(ECO_BUILD)/reports/
	$(call eco_session,eco/apply_changes.tcl,eco_changes,$(ECO_BASE)/11_final.odb)
	python3 eco/route_edit.py prepare --stage signals --changed $(ECO_BUILD)/changed.def \
	    --clocks $(ECO_BUILD)/clock_nets.json --out $(ECO_BUILD)/signals_in.def
	ECO_ROUTE_NETS=$(ECO_BUILD)/signal_nets.txt ECO_ROUTED=$(ECO_BUILD)/signals_routed.def ECO_ROUTE_RANGE=M2-M5 \
	    $(call eco_session,eco/route_changes.tcl,eco_route_signals,$(ECO_BUILD)/signals_in.def)
	python3 eco/route_edit.py prepare --stage clocks --changed $(ECO_BUILD)/changed.def \
	    --signals $(ECO_BUILD)/signals_routed.def --clocks $(ECO_BUILD)/clock_nets.json \
	    --out $(ECO_BUILD)/clocks_in.def --state $(ECO_BUILD)/clock_wires.json
	ECO_ROUTE_NETS=$(ECO_BUILD)/clock_gain_nets.txt ECO_ROUTED=$(ECO_BUILD)/clocks_routed.def ECO_ROUTE_RANGE=M2-M5 \
	    $(call eco_session,eco/route_changes.tcl,eco_route_clocks,$(ECO_BUILD)/clocks_in.def)
	python3 eco/route_edit.py merge --base $(ECO_BUILD)/base.def --changed $(ECO_BUILD)/changed.def \
	    --signals $(ECO_BUILD)/signals_routed.def --stubs $(ECO_BUILD)/clocks_routed.def \
	    --clocks $(ECO_BUILD)/clock_nets.json --state $(ECO_BUILD)/clock_wires.json --out $(ECO_BUILD)/merged.def \
	    --report $(ECO_BUILD)/reports/changed_nets.rpt
	$(call eco_session,eco/final_checks.tcl,11_final,$(ECO_BUILD)/merged.def)
	LEVEL_CONFIG=flow/cassiopeia_me/config.tcl STAGE=scan_check STAGE_IN=$@ STAGE_OUT=$(ECO_BUILD)/scan_check \
	    REPORT_DIR=$(ECO_BUILD)/reports $(call run_pnr,flow/cassiopeia_me/scan_check.tcl,$(ECO_BUILD)/logs/scan_check.log)

# Streamed as the top of release 1.2 is (flow/cassiopeia_me/rules.mk). The stream script can stop without
# an exit status under KLayout, so the rule also asks for the file.
cassiopeia_me_eco-gds: $(ECO_BUILD)/11_final.gds
$(ECO_BUILD)/11_final.gds: private export KIT_LEFS := $(KIT_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(VIEWS_DIR)/me_tile.lef
$(ECO_BUILD)/11_final.gds: private export GDS_ALLOW_EMPTY := fakeram7_256x256
$(ECO_BUILD)/11_final.gds: $(ECO_BUILD)/11_final.odb flow/common/stream.py $(BUILD)/me_tile/11_final.gds $(VIEWS_DIR)/me_tile.lef
	rm -f $@
	$(call run_stream,flow/common/stream.py,$(ECO_BUILD)/11_final.def,$(KIT_GDS) $(cassiopeia_me_macro_gds),$@,$(ECO_BUILD)/logs/stream.log)
	@test -f $@ || { echo "no GDS written: $(ECO_BUILD)/logs/stream.log"; exit 1; }

# TRIAL OF THE CHANGE LIST
# The sign-off equivalence and RTL checks on the base netlist with the change list applied (the stage's
# first session, before routing), where the refused flag is a spare flop that keeps its own name: once
# against the RTL that names its complement (refused_n), and once against a copy of the RTL that stores
# the flag itself (eco/trial/refused_stored_true.patch), which the spare flop's inverted output cannot
# match register for register.
ECO_TRIAL := $(BUILD)/eco_trial
.PHONY: eco-trial
eco-trial: $(ECO_BUILD)/11_final.odb $(ECO_BUILD)/1_synth.v $(ECO_SOURCE)/applied
	rm -rf $(ECO_TRIAL)/stored_true
	mkdir -p $(ECO_TRIAL)/stored_true
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_TRIAL)/stored_true/
	$(call apply_patches,$(ECO_TRIAL)/stored_true,eco/trial/refused_stored_true.patch)
	sed 's#"$(ECO_SOURCE)/rtl/#"$(ECO_TRIAL)/stored_true/rtl/#' designs/cassiopeia_me_eco.json > $(ECO_TRIAL)/stored_true/design.json
	sed 's#^design = .*#design = "$(ECO_TRIAL)/stored_true/design.json"#; s#^include = #name = "cassiopeia_me_eco_stored_true"\ninclude = #' \
	    signoff/cassiopeia_me_eco.toml > $(ECO_TRIAL)/stored_true/trial.toml
	-$(SIGNOFF) run signoff/cassiopeia_me_eco.toml --only equiv,rtl -D layout=$(ECO_BUILD)/changed -j $(SIGNOFF_JOBS) \
	    --out $(ECO_TRIAL)/spare_name 2>&1 | tee $(ECO_TRIAL)/spare_name.log
	-$(SIGNOFF) run $(ECO_TRIAL)/stored_true/trial.toml --only rtl -D layout=$(ECO_BUILD)/changed -j $(SIGNOFF_JOBS) \
	    --out $(ECO_TRIAL)/stored_true/out 2>&1 | tee $(ECO_TRIAL)/stored_true.log
	@grep -h "^SIGNOFF\|^PASS\|^FAIL" $(ECO_TRIAL)/spare_name.log $(ECO_TRIAL)/stored_true.log

# CLOCK ARRIVALS AND SCAN HOPS
# The clock arrival at every sink of the two edited clock nets, before and after the change, late and
# early at the slow and the fast corner, on each layout's own extraction; and the hold slack at the fast
# corner in shift mode of the scan hops that the change made or rejoined, with their release 1.2 forms.
ECO_CLOCK_NETS := clknet_leaf_78_pix_clk clknet_leaf_3_apb_clk
ECO_MOVED_PINS := spare_59_flop1/CLK
ECO_ACK := u_control.u_config_pixel.ack$$_DFFE_PP_/CLK
ECO_META := u_control.u_config_apb.u_ack_sync.meta$$_DFF_P_/CLK
ECO_SYNC := u_control.u_config_apb.u_not_loaded_sync.sync$$_DFF_P_/SI
ECO_HOPS_base := $(ECO_ACK),spare_59_flop1/SI spare_59_flop1/CLK,spare_59_flop0/SI $(ECO_META),$(ECO_SYNC)
ECO_HOPS_eco := $(ECO_ACK),spare_59_flop0/SI $(ECO_META),spare_59_flop1/SI spare_59_flop1/CLK,$(ECO_SYNC)
ECO_LAYOUT_base := $(ECO_BASE)/11_final
ECO_LAYOUT_eco := $(ECO_BUILD)/11_final
ECO_ARRIVALS := $(foreach layout,base eco,$(foreach corner,slow fast,$(ECO_BUILD)/reports/arrivals_$(layout)_$(corner).tsv))
ECO_HOP_REPORTS := $(foreach layout,base eco,$(ECO_BUILD)/reports/hops_$(layout).tsv)

.PHONY: eco-clock-arrivals
eco-clock-arrivals: $(ECO_ARRIVALS) $(ECO_HOP_REPORTS)
	python3 eco/compare_arrivals.py --arrivals $(ECO_ARRIVALS) --hops $(ECO_HOP_REPORTS) \
	    --report $(ECO_BUILD)/reports/clock_arrivals.rpt

$(ECO_BUILD)/reports/arrivals_%.tsv: $(ECO_BUILD)/11_final.odb eco/clock_arrivals.tcl
	ARRIVAL_LAYOUT=$(word 1,$(subst _, ,$*)) ARRIVAL_CORNER=$(word 2,$(subst _, ,$*)) \
	ARRIVAL_SPEF=$(ECO_LAYOUT_$(word 1,$(subst _, ,$*))).spef ARRIVAL_NETS="$(ECO_CLOCK_NETS)" \
	ARRIVAL_PINS="$(ECO_MOVED_PINS)" ARRIVAL_OUT=$@ \
	$(call eco_session,eco/clock_arrivals.tcl,arrivals_$*,$(ECO_LAYOUT_$(word 1,$(subst _, ,$*))).odb)

$(ECO_BUILD)/reports/hops_%.tsv: $(ECO_BUILD)/11_final.odb eco/scan_hops.tcl
	HOP_LAYOUT=$* HOP_CORNER=fast HOP_SDC=constraints/cassiopeia_me/shift.sdc HOP_SPEF=$(ECO_LAYOUT_$*).spef \
	HOP_PAIRS='$(ECO_HOPS_$*)' HOP_OUT=$@ $(call eco_session,eco/scan_hops.tcl,hops_$*,$(ECO_LAYOUT_$*).odb)

# SELF-TEST OF THE ROUTE EDIT
# Each case of tests/cases/eco_route/cases.tsv merges generated passes, on its base DEF and with its options
# where it names them, and must print its line and fail, or pass where the line is PASS.
ECO_ROUTE_CASES := tests/cases/eco_route
.PHONY: eco-route-selftest
eco-route-selftest:
	@folder=$(BUILD)/eco_route_cases; rm -rf $$folder; \
	python3 $(ECO_ROUTE_CASES)/generate.py $$folder || exit 1; \
	failed=0; cases=0; \
	while IFS=$$'\t' read -r name changed signals stubs expected base options; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); status=0; \
	    output=$$(python3 eco/route_edit.py merge --base $$folder/$${base:-base.def} --changed $$folder/$$changed \
	        --signals $$folder/$$signals --stubs $$folder/$$stubs --clocks $$folder/clocks.json --state $$folder/state.json \
	        --out $$folder/$$name.out.def --report $$folder/$$name.rpt $$options 2>&1) || status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        if [ $$status -eq 0 ]; then echo "ok   $$name: passes"; else echo "FAIL $$name: a good input failed"; failed=$$((failed + 1)); fi; \
	    elif [ $$status -ne 0 ] && grep -qF -- "$$expected" <<< "$$output"; then \
	        echo "ok   $$name: $$(grep -F -- "$$expected" <<< "$$output" | head -1)"; \
	    else \
	        echo "FAIL $$name: exit $$status without the line: $$expected"; failed=$$((failed + 1)); \
	    fi; \
	done < $(ECO_ROUTE_CASES)/cases.tsv; \
	echo "route edit cases: $$cases run, $$failed failed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]

# HAND-OFF OF THE CHANGED TOP
# The top's views written again from the changed layout and its sign-off run, and read back; the tile's
# are release 1.2's.
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_TOP_BUILD=$(ECO_BUILD) \
	    HANDOFF_TOP_SIGNOFF=$(SIGNOFF_OUT)/cassiopeia_me_eco
