SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD := build
LEVEL ?= me_tile

.PHONY: all help ci FORCE
all: me_tile-gds

help:
	@echo "make LEVEL-STAGE      one level through a stage, for example make me_tile-place"
	@echo "make STAGE            the same for LEVEL ($(LEVEL))"
	@echo "stages:               $(STAGES)"
	@echo "make LEVEL-ci         flow through stitching, its checks and equivalence"
	@echo "make LEVEL-equiv-final  equivalence of the routed netlist with the RTL"
	@echo "make LEVEL-clones     fanout and slack of the copied registers on the routed level"
	@echo "make LEVEL-hold-classes  hold cells of the routed level by the path that they delay"
	@echo "make LEVEL-gds        the routed level as GDS, with the kit's cells merged"
	@echo "make LEVEL-picture    layout picture of the placed level (PICTURE_STAGE=11_final: routed)"
	@echo "make LEVEL-image      small picture of the routed level in doc/images"
	@echo "make me_tile-power-sources  the tile's landing points as sign-off power sources"
	@echo "make cassiopeia_me-activity  load and clock activity of the top's register banks in the bench's workload run"
	@echo "make cassiopeia_me-activity-selftest  the activity script on its test cases"
	@echo "make LEVEL-inverters  inverters of the synthesized level by cause (inverters-selftest: its cases)"
	@echo "make timer-compare    one path of the top in the read-back's timer and sign-off's, arc by arc (HANDOFF_DIR: the views)"
	@echo "make flow-compare     every endpoint's slack in the flow's final session against sign-off's (flow-compare-selftest: its cases)"
	@echo "make eco-gds-compare  the metal change's top GDS against release 1.2's, with its changed windows"
	@echo "make eco-drc-windows  those windows against the windows of sign-off DRC runs (eco-checks-selftest: the cases of both)"
	@echo "make LEVEL-clean      removes the level's build folders"

include tools/tools.mk

# KIT
# ASAP7 at the slow corner. LVT comes first: it sets the units, and flops, clock gates and tie
# cells are LVT. SLVT is allowed for logic only.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
kit_libs = $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_*.lib) \
    $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)))
KIT_LIBS_SLOW := $(call kit_libs,SS)
KIT_LIBS_TYPICAL := $(call kit_libs,TT)
KIT_LIBS_FAST := $(call kit_libs,FF)
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
# Flops without a scan twin (DFFHQx4, negative edge, asynchronous set or clear), latches, scan
# flops (placed only by the scan stage), and the x1p and xp drives, whose pins crowd the M1 tracks.
KIT_DONT_USE := DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
KIT_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
KIT_TIE_LOW := TIELOx1_ASAP7_75t_L L
export PLATFORM_DIR KIT_LIBS_SLOW KIT_LIBS_TYPICAL KIT_LIBS_FAST KIT_LEFS KIT_DONT_USE KIT_LAYERS

# STAGE KEYS
# A stage is redone when the content of its inputs changes, not their dates. Each stage target
# depends on a key file that holds a hash of its inputs and that is rewritten only when the hash
# changes. $(call update_key,KEY,FILES,TEXT,COMMAND) hashes the files, the text and the output of
# the command.
define update_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; $(4); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1) changed"; fi
endef

# LEVELS
# Each level's flow/LEVEL/config.mk adds its name to LEVELS and sets LEVEL_top, LEVEL_rtl,
# LEVEL_sdc, LEVEL_synth_effort, LEVEL_same_polarity and the equivalence settings, may set LEVEL_synth_tries and
# LEVEL_synth_goal, and may set LEVEL_macro_libs
# (Liberty of macros and hardened blocks), LEVEL_macro_gds (their GDS, for the stream) and
# LEVEL_blackboxes. Its stage settings are in flow/LEVEL/config.tcl.
LEVELS :=
include $(wildcard flow/*/config.mk)

# The constraints of the top whose layout the own checks and the hand-off read: a metal change of the top
# brings its own (mk/signoff.mk).
TOP_SDC_DIR ?= constraints/cassiopeia_me

STAGES := synth floorplan scan power place stitch detail clone clock groute route final
STAGE_FILES := 2_floorplan 3_scan 4_power 5_place 6_stitch 7_detail 7_clone 8_clock 9_groute 10_route 11_final
STAGE_SCRIPTS := floorplan scan_swap power_grid global_place scan_stitch detail_place clone_registers clock_tree \
    global_route detail_route final
STAGE_INDEXES := $(shell seq $(words $(STAGE_FILES)))

# SYNTHESIS
define synth_rules
$(1)-synth: $(BUILD)/$(1)/1_synth.v

$(BUILD)/$(1)/keys/1_synth.key: $$($(1)_rtl) $$($(1)_macro_libs) $$(wildcard constraints/$(1)/*.sdc) tools/synth.tcl tools/tools.mk FORCE
	$$(call update_key,$$@,$$(filter-out FORCE,$$^),$$($(1)_top) $$($(1)_rtl) $$($(1)_sdc) $$($(1)_synth_effort) $$($(1)_synth_tries)$$(if $$($(1)_synth_goal), goal $$($(1)_synth_goal)) $$($(1)_same_polarity) $$($(1)_blackboxes) $(KIT_LIBS_SLOW) $(KIT_DONT_USE) $(TOOL_VERSIONS),true)

$(BUILD)/$(1)/1_synth.v: export SYNTH_TOP = $$($(1)_top)
$(BUILD)/$(1)/1_synth.v: export SYNTH_FILES = $$($(1)_rtl)
$(BUILD)/$(1)/1_synth.v: export SYNTH_SDC = $$($(1)_sdc)
$(BUILD)/$(1)/1_synth.v: export SYNTH_EFFORT = $$($(1)_synth_effort)
$(BUILD)/$(1)/1_synth.v: export SYNTH_SAME_POLARITY = $$($(1)_same_polarity)
$(BUILD)/$(1)/1_synth.v: export SYNTH_TRIES = $$($(1)_synth_tries)
$(BUILD)/$(1)/1_synth.v: export SYNTH_GOAL = $$($(1)_synth_goal)
$(BUILD)/$(1)/1_synth.v: export SYNTH_LIBS = $(KIT_LIBS_SLOW)
$(BUILD)/$(1)/1_synth.v: export SYNTH_MACRO_LIBS = $$($(1)_macro_libs)
$(BUILD)/$(1)/1_synth.v: export SYNTH_BLACKBOXES = $$($(1)_blackboxes)
$(BUILD)/$(1)/1_synth.v: export SYNTH_DONT_USE = $(KIT_DONT_USE)
$(BUILD)/$(1)/1_synth.v: export SYNTH_TIE_HIGH = $(KIT_TIE_HIGH)
$(BUILD)/$(1)/1_synth.v: export SYNTH_TIE_LOW = $(KIT_TIE_LOW)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/keys/1_synth.key
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call run_synth,$(BUILD)/synth_$(1),$(BUILD)/$(1)/logs/1_synth.log)
	cp $(BUILD)/synth_$(1)/netlist.v $$@

endef

# LAYOUT STAGES
# $(call stage_rules,LEVEL,STAGE,FILE,SCRIPT,INPUT)
define stage_rules
$(1)-$(2): $(BUILD)/$(1)/$(3).odb

$(BUILD)/$(1)/keys/$(3).key: $(5) flow/common/$(4).tcl flow/common/setup.tcl flow/common/kit.tcl \
        $$(wildcard flow/$(1)/*.tcl) $$(wildcard constraints/$(1)/*.sdc) tools/tools.mk $$(wildcard tools/*.tcl) \
        $$(if $$(filter stitch,$(2)),flow/common/spare_cells.tcl $$(wildcard flow/$(1)/spares.tsv)) FORCE
	$$(call update_key,$$@,$$(filter-out FORCE,$$^),$(KIT_LIBS_SLOW) $(KIT_LEFS) $(KIT_DONT_USE) $(TOOL_VERSIONS),tclsh flow/common/settings.tcl flow/$(1)/config.tcl $(2))

$(BUILD)/$(1)/$(3).odb: export LEVEL_CONFIG = flow/$(1)/config.tcl
$(BUILD)/$(1)/$(3).odb: export STAGE = $(3)
$(BUILD)/$(1)/$(3).odb: export STAGE_IN = $(5)
$(BUILD)/$(1)/$(3).odb: export STAGE_OUT = $(BUILD)/$(1)/$(3)
$(BUILD)/$(1)/$(3).odb: export REPORT_DIR = $(BUILD)/$(1)/reports
$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/keys/$(3).key
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call run_pnr,flow/common/$(4).tcl,$(BUILD)/$(1)/logs/$(3).log)
	@grep -h -A3 "^worst slack max" $(BUILD)/$(1)/reports/$(3).rpt | head -3

endef

stage_input = $(BUILD)/$(1)/$(word $(2),1_synth.v $(addsuffix .odb,$(STAGE_FILES)))

define level_rules
.PHONY: $(1)-synth $(addprefix $(1)-,$(filter-out synth,$(STAGES))) $(1)-gds $(1)-ci $(1)-equiv-final $(1)-clones $(1)-hold-classes $(1)-picture $(1)-image $(1)-clean
$(call synth_rules,$(1))
$(foreach index,$(STAGE_INDEXES),$(call stage_rules,$(1),$(word $(index),$(filter-out synth,$(STAGES))),$(word $(index),$(STAGE_FILES)),$(word $(index),$(STAGE_SCRIPTS)),$(call stage_input,$(1),$(index))))

# CI
# The flow through global placement and stitching, then its checks, then equivalence of the
# stitched netlist with the RTL. Both run at every call.
$(1)-ci: $(BUILD)/$(1)/6_stitch.odb
	@mkdir -p $(BUILD)/$(1)/ci
	LEVEL_CONFIG=flow/$(1)/config.tcl STAGE=checks STAGE_IN=$(BUILD)/$(1)/6_stitch.odb \
	STAGE_OUT=$(BUILD)/$(1)/ci/equiv REPORT_DIR=$(BUILD)/$(1)/ci \
	$$(call run_pnr,flow/common/checks.tcl,$(BUILD)/$(1)/ci/checks.log)
	@tail -8 $(BUILD)/$(1)/ci/checks.log
	$$(call run_equiv,$(BUILD)/$(1)/equiv,$$($(1)_top),$$($(1)_rtl),$(BUILD)/$(1)/ci/equiv.v,$$($(1)_clocks),$$($(1)_equiv_constants),$$($(1)_equiv_removed),$(BUILD)/synth_$(1)/stages,$(KIT_LIBS_SLOW),$(BUILD)/$(1)/ci/equiv.log)

# FINAL EQUIVALENCE
# The routed netlist against the RTL, with the scan outputs taken off as for the stitched one.
$(1)-equiv-final: $(BUILD)/$(1)/11_final.odb
	@mkdir -p $(BUILD)/$(1)/equiv_final
	LEVEL_CONFIG=flow/$(1)/config.tcl STAGE=equiv_netlist STAGE_IN=$(BUILD)/$(1)/11_final.odb \
	STAGE_OUT=$(BUILD)/$(1)/equiv_final/netlist REPORT_DIR=$(BUILD)/$(1)/equiv_final \
	$$(call run_pnr,flow/common/equiv_netlist.tcl,$(BUILD)/$(1)/equiv_final/netlist.log)
	$$(call run_equiv,$(BUILD)/$(1)/equiv_final/work,$$($(1)_top),$$($(1)_rtl),$(BUILD)/$(1)/equiv_final/netlist.v,$$($(1)_clocks),$$($(1)_equiv_constants),$$($(1)_equiv_removed),$(BUILD)/synth_$(1)/stages,$(KIT_LIBS_SLOW) $$($(1)_macro_libs),$(BUILD)/$(1)/equiv_final/equiv.log)

# CLONE RECORD
# Fanout and worst setup slack at the slow corner of each copied register, on the final database.
$(1)-clones: $(BUILD)/$(1)/11_final.odb
	LEVEL_CONFIG=flow/$(1)/config.tcl STAGE=clones STAGE_IN=$(BUILD)/$(1)/11_final.odb \
	STAGE_OUT=$(BUILD)/$(1)/clones REPORT_DIR=$(BUILD)/$(1)/reports \
	$$(call run_pnr,flow/common/clone_report.tcl,$(BUILD)/$(1)/logs/clones.log)
	@cat $(BUILD)/$(1)/reports/clones.rpt

# HOLD CELLS BY CLASS
# The hold repair's cells of the final database (HOLD_DB names another) counted by the path that each
# one delays. The count fails on a cell that fits no class.
$(1)-hold-classes: $$(or $$(HOLD_DB),$(BUILD)/$(1)/11_final.odb)
	LEVEL_CONFIG=flow/$(1)/config.tcl STAGE=hold_classes STAGE_IN=$$< \
	STAGE_OUT=$(BUILD)/$(1)/hold_classes REPORT_DIR=$$(or $$(HOLD_REPORT_DIR),$(BUILD)/$(1)/reports) \
	$$(call run_pnr,flow/common/hold_classes.tcl,$(BUILD)/$(1)/logs/hold_classes.log)
	@cat $$(or $$(HOLD_REPORT_DIR),$(BUILD)/$(1)/reports)/hold_classes.rpt

# GDS
# The routed DEF streamed with the kit's layer map, each cell taken from the kit's own GDS.
$(1)-gds: $(BUILD)/$(1)/11_final.gds
$(BUILD)/$(1)/11_final.gds: $(BUILD)/$(1)/11_final.odb flow/common/stream.py
	$$(call run_stream,flow/common/stream.py,$(BUILD)/$(1)/11_final.def,$$(KIT_GDS) $$($(1)_macro_gds),$$@,$(BUILD)/$(1)/logs/stream.log)

# PICTURES
# make LEVEL-picture draws the placed level, make LEVEL-picture PICTURE_STAGE=11_final the routed one.
PICTURE_STAGE ?= 7_detail
$(1)-picture: $(BUILD)/$(1)/reports/$$(PICTURE_STAGE).png
$(BUILD)/$(1)/reports/%.png: $(BUILD)/$(1)/%.odb flow/common/picture.tcl
	IMAGE=$$@ DEF=$(BUILD)/$(1)/$$*.def $$(call run_picture,flow/common/picture.tcl,$(BUILD)/$(1)/logs/picture.log)

# The routed level's picture in the documents, drawn by make LEVEL-image.
$(1)-image: doc/images/$(1).png
doc/images/$(1).png: $(BUILD)/$(1)/11_final.odb flow/common/picture.tcl
	@mkdir -p doc/images
	IMAGE=$$@ DEF=$(BUILD)/$(1)/11_final.def PICTURE_WIDTH=240 $$(call run_picture,flow/common/picture.tcl,$(BUILD)/$(1)/logs/image.log)

$(1)-clean:
	rm -rf $(BUILD)/$(1) $(BUILD)/synth_$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Stages of LEVEL by their plain names: make LEVEL=me_tile place
.PHONY: $(STAGES) picture
$(STAGES) picture:
	$(MAKE) $(LEVEL)-$@

ci: $(addsuffix -ci,$(CI_LEVELS))

FORCE:

# The routing stages write their extracted parasitics beside their database.
$(BUILD)/%.spef: $(BUILD)/%.odb
	@test -f $@ || { echo "$< was written without $@"; exit 1; }

# The top level's own rules (views of the tile, macro files) come with its configuration.
-include flow/cassiopeia_me/rules.mk

# Sign-off and verification targets.
include $(sort $(wildcard mk/*.mk))
