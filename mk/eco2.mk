# SECOND METAL CHANGE (RELEASE 1.4)
# Release 1.3's top changed again in metal alone. Its RTL, model and bench are release 1.2's files with the
# patches of eco/ and then those of eco2/ applied, in a copy under the change's own build folder.
ECO2_SOURCE := $(BUILD)/eco2_source
ECO2_BUILD := $(BUILD)/cassiopeia_me_eco2
ECO2_RTL_PATCHES := eco/rtl.patch eco2/rtl.patch
ECO2_BENCH_PATCHES := eco/model.patch eco/bench.patch $(wildcard eco2/model.patch) eco2/bench.patch

.PHONY: eco2-source eco2-rtl
eco2-rtl: $(ECO2_SOURCE)/rtl.applied
eco2-source: $(ECO2_SOURCE)/applied

$(ECO2_SOURCE)/rtl.applied: $(ECO2_RTL_PATCHES) $(shell find rtl -type f)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl $(ECO2_SOURCE)/
	$(call apply_patches,$(ECO2_SOURCE),$(ECO2_RTL_PATCHES))
	touch $@

$(ECO2_SOURCE)/applied: $(ECO2_SOURCE)/rtl.applied $(ECO2_BENCH_PATCHES) $(shell find model tb -type f)
	rm -rf $(ECO2_SOURCE)/model $(ECO2_SOURCE)/tb
	cp -r model tb $(ECO2_SOURCE)/
	$(call apply_patches,$(ECO2_SOURCE),$(ECO2_BENCH_PATCHES))
	touch $@

# SYNTHESIS OF THE CHANGED RTL
# The reference of the change's equivalence check, built with the top's own settings and the change's
# constraints from the patched copy. Synthesis reads no SDC outside the folder of the one that it is given
# and keeps no variable from one file to the next, so it takes the function mode's constraints as one
# file, the top's settings, its constraints and the reset gate in a row.
ECO2_RTL = $(addprefix $(ECO2_SOURCE)/,$(cassiopeia_me_rtl))
ECO2_SDC := $(ECO2_BUILD)/synth.sdc

$(ECO2_SDC): constraints/cassiopeia_me/func.sdc constraints/cassiopeia_me/top.sdc constraints/cassiopeia_me_eco2/reset_gate.sdc
	@mkdir -p $(dir $@)
	grep -v '^source ' constraints/cassiopeia_me/func.sdc > $@.new
	cat constraints/cassiopeia_me/top.sdc constraints/cassiopeia_me_eco2/reset_gate.sdc >> $@.new
	mv $@.new $@

$(ECO2_BUILD)/1_synth.v: export SYNTH_TOP = $(cassiopeia_me_top)
$(ECO2_BUILD)/1_synth.v: export SYNTH_FILES = $(ECO2_RTL)
$(ECO2_BUILD)/1_synth.v: export SYNTH_SDC = $(ECO2_SDC)
$(ECO2_BUILD)/1_synth.v: export SYNTH_EFFORT = $(cassiopeia_me_synth_effort)
$(ECO2_BUILD)/1_synth.v: export SYNTH_SAME_POLARITY = $(cassiopeia_me_same_polarity)
$(ECO2_BUILD)/1_synth.v: export SYNTH_TRIES = $(cassiopeia_me_synth_tries)
$(ECO2_BUILD)/1_synth.v: export SYNTH_GOAL = $(cassiopeia_me_synth_goal)
$(ECO2_BUILD)/1_synth.v: export SYNTH_LIBS = $(KIT_LIBS_SLOW)
$(ECO2_BUILD)/1_synth.v: export SYNTH_MACRO_LIBS = $(cassiopeia_me_macro_libs)
$(ECO2_BUILD)/1_synth.v: export SYNTH_BLACKBOXES = $(cassiopeia_me_blackboxes)
$(ECO2_BUILD)/1_synth.v: export SYNTH_DONT_USE = $(KIT_DONT_USE)
$(ECO2_BUILD)/1_synth.v: export SYNTH_TIE_HIGH = $(KIT_TIE_HIGH)
$(ECO2_BUILD)/1_synth.v: export SYNTH_TIE_LOW = $(KIT_TIE_LOW)
$(ECO2_BUILD)/1_synth.v: $(ECO2_SOURCE)/rtl.applied $(cassiopeia_me_macro_libs) $(ECO2_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO2_BUILD)/logs
	$(call run_synth,$(BUILD)/synth_cassiopeia_me_eco2,$(ECO2_BUILD)/logs/1_synth.log)
	cp $(BUILD)/synth_cassiopeia_me_eco2/netlist.v $@

# BASE
# Release 1.3's top, rebuilt by the flow from release 1.2's and the first change, must hash as release 1.3
# did before the second change is applied.
ECO2_BASE := $(ECO_BUILD)
ECO2_BASE_HASHES := runs/cassiopeia_me_eco-release-1.3.hashes

.PHONY: eco2-base-check
eco2-base-check: $(ECO2_BASE)/11_final.gds $(ECO2_BASE)/1_synth.v | eco-base-check
	python3 scripts/signoff/release_hashes.py --expect $(ECO2_BASE_HASHES) --label "top of release 1.3"

# THE CHANGE'S STAGE
# As the first change's stage (mk/eco.mk), on a copy of release 1.3's database, with the change's own
# constraints. The change moves no clock pin, so the clock pass has no net to route and its input, with
# every net held, stands for its output. The request net runs on M6 between the APB registers and the
# synchronizer, and loses the synchronizer's pin, so it is routed again on M2 to M5 and its M6 wire and
# V5 vias are removed: the change's masks are M1 to M6 and V1 to V5.
ECO2_HIGH_NETS := _040380_
ECO2_STAGE_FILES := $(ECO_STAGE_FILES) eco2/change_list.tsv eco2/config.tcl $(wildcard constraints/cassiopeia_me_eco2/*.sdc) \
    $(ECO2_BASE_HASHES)
eco2_session = LEVEL_CONFIG=eco2/config.tcl STAGE=$(2) STAGE_IN=$(3) STAGE_OUT=$(ECO2_BUILD)/$(2) \
    REPORT_DIR=$(ECO2_BUILD)/reports ECO_DIR=$(ECO2_BUILD) $(call run_pnr,$(1),$(ECO2_BUILD)/logs/$(2).log)

$(ECO2_BUILD)/keys/eco.key: $(ECO2_BASE)/11_final.odb $(ECO2_STAGE_FILES) FORCE
	$(call update_key,$@,$(filter-out FORCE,$^),$(KIT_LIBS_SLOW) $(KIT_LEFS) $(KIT_DONT_USE) $(TOOL_VERSIONS),true)

.PHONY: cassiopeia_me_eco2 cassiopeia_me_eco2-gds
cassiopeia_me_eco2: $(ECO2_BUILD)/11_final.odb
$(ECO2_BUILD)/11_final.odb: export ECO_CHANGES = eco2/change_list.tsv
$(ECO2_BUILD)/11_final.odb: export ECO_BASE_HASHES := $(ECO2_BASE_HASHES)
$(ECO2_BUILD)/11_final.odb: export ECO_BASE_NETLIST = $(ECO2_BASE)/1_synth.v
$(ECO2_BUILD)/11_final.odb: export ECO_BASE_GDS = $(ECO2_BASE)/11_final.gds
$(ECO2_BUILD)/11_final.odb: $(ECO2_BUILD)/keys/eco.key | eco2-base-check
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	cp $(ECO2_BASE)/reports/planned_*.tsv $(ECO2_BUILD)/reports/
	ECO_HIGH_NETS="$(ECO2_HIGH_NETS)" $(call eco2_session,eco/apply_changes.tcl,eco_changes,$(ECO2_BASE)/11_final.odb)
	python3 eco/route_edit.py prepare --stage signals --changed $(ECO2_BUILD)/changed.def \
	    --clocks $(ECO2_BUILD)/clock_nets.json --out $(ECO2_BUILD)/signals_in.def
	ECO_ROUTE_NETS=$(ECO2_BUILD)/signal_nets.txt ECO_ROUTED=$(ECO2_BUILD)/signals_routed.def ECO_ROUTE_RANGE=M2-M5 \
	    $(call eco2_session,eco/route_changes.tcl,eco_route_signals,$(ECO2_BUILD)/signals_in.def)
	python3 eco/route_edit.py prepare --stage clocks --changed $(ECO2_BUILD)/changed.def \
	    --signals $(ECO2_BUILD)/signals_routed.def --clocks $(ECO2_BUILD)/clock_nets.json \
	    --out $(ECO2_BUILD)/clocks_in.def --state $(ECO2_BUILD)/clock_wires.json
	@if [ -n "$$(tr -d '[:space:]' < $(ECO2_BUILD)/clock_gain_nets.txt)" ]; then \
	    echo "the change moves clock pins, which this stage does not route"; exit 1; fi
	cp $(ECO2_BUILD)/clocks_in.def $(ECO2_BUILD)/clocks_routed.def
	python3 eco/route_edit.py merge --base $(ECO2_BUILD)/base.def --changed $(ECO2_BUILD)/changed.def \
	    --signals $(ECO2_BUILD)/signals_routed.def --stubs $(ECO2_BUILD)/clocks_routed.def \
	    --clocks $(ECO2_BUILD)/clock_nets.json --state $(ECO2_BUILD)/clock_wires.json --out $(ECO2_BUILD)/merged.def \
	    --report $(ECO2_BUILD)/reports/changed_nets.rpt --high-nets $(ECO2_HIGH_NETS)
	$(call eco2_session,eco/final_checks.tcl,11_final,$(ECO2_BUILD)/merged.def)
	LEVEL_CONFIG=eco2/config.tcl STAGE=scan_check STAGE_IN=$@ STAGE_OUT=$(ECO2_BUILD)/scan_check \
	    REPORT_DIR=$(ECO2_BUILD)/reports $(call run_pnr,flow/cassiopeia_me/scan_check.tcl,$(ECO2_BUILD)/logs/scan_check.log)

cassiopeia_me_eco2-gds: $(ECO2_BUILD)/11_final.gds
$(ECO2_BUILD)/11_final.gds: private export KIT_LEFS := $(KIT_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(VIEWS_DIR)/me_tile.lef
$(ECO2_BUILD)/11_final.gds: private export GDS_ALLOW_EMPTY := fakeram7_256x256
$(ECO2_BUILD)/11_final.gds: $(ECO2_BUILD)/11_final.odb flow/common/stream.py $(BUILD)/me_tile/11_final.gds $(VIEWS_DIR)/me_tile.lef
	rm -f $@
	$(call run_stream,flow/common/stream.py,$(ECO2_BUILD)/11_final.def,$(KIT_GDS) $(cassiopeia_me_macro_gds),$@,$(ECO2_BUILD)/logs/stream.log)
	@test -f $@ || { echo "no GDS written: $(ECO2_BUILD)/logs/stream.log"; exit 1; }

# The spares that either change uses, for the spare cell check of the changed top.
ECO2_USED := $(ECO2_BUILD)/used_spares.tsv
$(ECO2_USED): eco/change_list.tsv eco2/change_list.tsv
	@mkdir -p $(dir $@)
	cat $^ > $@

# HAND-OFF OF THE CHANGED TOP
.PHONY: handoff-eco2
handoff-eco2:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD)/handoff_eco2 HANDOFF_TOP_BUILD=$(ECO2_BUILD) \
	    HANDOFF_TOP_SIGNOFF=$(SIGNOFF_OUT)/cassiopeia_me_eco2 TOP_SDC_DIR=constraints/cassiopeia_me_eco2

# PICTURES OF THE CHANGE
# Release 1.4's changed top whole, with its changed area framed, and that area with the shapes that the
# change added and removed on M1 to M6 against release 1.3's GDS, each changed window (from make
# own-signoff-eco2's GDS comparison), the two used spares, and the request net and the new net to the
# synchronizer named.
ECO2_CHECKS_DIR := $(BUILD)/eco2_checks
.PHONY: eco2-pictures
eco2-pictures:
	GDS=$(ECO2_BUILD)/11_final.gds BASE_GDS=$(ECO_BUILD)/11_final.gds WINDOWS=$(ECO2_CHECKS_DIR)/changed.windows \
	LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp WIDTH=480 ZOOM_WIDTH=1800 DEF=$(ECO2_BUILD)/11_final.def LEFS="$(KIT_LEFS)" \
	SPARES="$$(awk -F'\t' '$$1 ~ /^spare_/ && $$2 != "SI" {print $$1}' eco2/change_list.tsv | sort -u | tr '\n' ' ')" \
	CLOCK_NETS="_040380_ eco_request_to_pixel" CHANGE_TOP_METAL=6 \
	NET_LABELS="request, routed again below M6|new, gated request to the synchronizer" \
	WHOLE=doc/images/cassiopeia_me_eco2.png ZOOM=doc/images/cassiopeia_me_eco2_change.png \
	    klayout -zz -r scripts/eco/change_picture.py
	@test -s doc/images/cassiopeia_me_eco2.png && test -s doc/images/cassiopeia_me_eco2_change.png
