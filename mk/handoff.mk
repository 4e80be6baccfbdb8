# HAND-OFF VIEWS
# Each view is taken from the databases and sign-off outputs that make signoff leaves, or written from them.
# The source folders can point at another build. Sources are named by their absolute paths, which no rule
# of the flow matches, so make handoff never rebuilds a stage: a missing source stops it instead.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TILE_BUILD ?= $(BUILD)/me_tile
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/me_tile
HANDOFF_TOP_BUILD ?= $(BUILD)/cassiopeia_me
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/cassiopeia_me
HANDOFF_VIEWS ?= $(BUILD)/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := scripts/handoff

HANDOFF_TILE_OUT := $(HANDOFF_DIR)/me_tile
HANDOFF_TOP_OUT := $(HANDOFF_DIR)/cassiopeia_me
HANDOFF_READBACK := $(HANDOFF_DIR)/readback

# The kit's Liberty of each corner. The SRAM has a typical view only, which stands for every corner.
handoff_kit_libs = $(if $(filter SS,$(1)),$(KIT_LIBS_SLOW),$(if $(filter TT,$(1)),$(KIT_LIBS_TYPICAL),$(KIT_LIBS_FAST)))
HANDOFF_SRAM_LEF := $(KIT_LEF_DIR)/fakeram7_256x256.lef
HANDOFF_SRAM_LIB := $(KIT_LIB_DIR)/fakeram7_256x256.lib

# SOURCES
# Each hand-off file that is a copy, paired with its source.
HANDOFF_COPIES := \
    $(HANDOFF_TILE_OUT)/me_tile.gds=$(HANDOFF_TILE_BUILD)/11_final.gds \
    $(HANDOFF_TILE_OUT)/me_tile.lef=$(HANDOFF_VIEWS)/me_tile.lef \
    $(HANDOFF_TILE_OUT)/me_tile.v=$(HANDOFF_TILE_SIGNOFF)/layout/final.v \
    $(HANDOFF_TOP_OUT)/cassiopeia_me.gds=$(HANDOFF_TOP_BUILD)/11_final.gds \
    $(HANDOFF_TOP_OUT)/cassiopeia_me.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_TILE_OUT)/me_tile_$(corner).lib=$(HANDOFF_VIEWS)/me_tile_$(corner).lib \
        $(HANDOFF_TILE_OUT)/me_tile_$(corner).spef=$(HANDOFF_TILE_SIGNOFF)/parasitics/$(corner).spef \
        $(HANDOFF_TOP_OUT)/cassiopeia_me_$(corner).spef=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef)
handoff_copy_target = $(word 1,$(subst =, ,$(1)))
handoff_copy_source = $(abspath $(word 2,$(subst =, ,$(1))))

define handoff_copy_rule
$(call handoff_copy_target,$(1)): $(call handoff_copy_source,$(1))
	@mkdir -p $$(dir $$@)
	cp --reflink=auto $$< $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy_rule,$(pair))))
HANDOFF_COPIED := $(foreach pair,$(HANDOFF_COPIES),$(call handoff_copy_target,$(pair)))

# CONSTRAINTS
# Each mode's SDC as plain commands, written in a session on the final netlist with its slow parasitics, so
# that the port budgets count from a register nearest the mean clock arrival at the slow corner, as sign-off's do.
HANDOFF_TILE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE_OUT)/me_tile_$(mode).sdc)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_OUT)/cassiopeia_me_$(mode).sdc)

$(HANDOFF_TILE_OUT)/me_tile_%.sdc: $(HANDOFF_TILE_OUT)/me_tile.v $(HANDOFF_TILE_OUT)/me_tile_SS.spef constraints/me_tile/%.sdc \
        constraints/me_tile/tile.sdc $(HANDOFF_SCRIPTS)/write_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_LIBS="$(KIT_LIBS_SLOW)" HANDOFF_NETLIST=$(HANDOFF_TILE_OUT)/me_tile.v HANDOFF_TOP=me_tile \
	HANDOFF_SPEF=$(HANDOFF_TILE_OUT)/me_tile_SS.spef HANDOFF_SDC_IN=constraints/me_tile/$*.sdc HANDOFF_SDC_OUT=$@ \
	$(call run_handoff,$(HANDOFF_SCRIPTS)/write_sdc.tcl,$(HANDOFF_DIR)/logs/me_tile_$*_sdc.log)

$(HANDOFF_TOP_OUT)/cassiopeia_me_%.sdc: $(HANDOFF_TOP_OUT)/cassiopeia_me.v $(HANDOFF_TOP_OUT)/cassiopeia_me_SS.spef $(HANDOFF_TILE_OUT)/me_tile_SS.lib \
        $(TOP_SDC_DIR)/%.sdc $(wildcard $(TOP_SDC_DIR)/*.sdc) constraints/cassiopeia_me/top.sdc $(HANDOFF_SCRIPTS)/write_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_LIBS="$(KIT_LIBS_SLOW) $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE_OUT)/me_tile_SS.lib" HANDOFF_NETLIST=$(HANDOFF_TOP_OUT)/cassiopeia_me.v \
	HANDOFF_TOP=cassiopeia_me HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/cassiopeia_me_SS.spef HANDOFF_SDC_IN=$(TOP_SDC_DIR)/$*.sdc \
	HANDOFF_SDC_OUT=$@ $(call run_handoff,$(HANDOFF_SCRIPTS)/write_sdc.tcl,$(HANDOFF_DIR)/logs/cassiopeia_me_$*_sdc.log)

# LEF OF THE TOP
# The top as a block, from the DEF that its sign-off read, with every layer closed apart from the pins.
$(HANDOFF_TOP_OUT)/cassiopeia_me.lef: export VIEWS_CELL = cassiopeia_me
$(HANDOFF_TOP_OUT)/cassiopeia_me.lef: export VIEWS_DB = $(abspath $(HANDOFF_TOP_BUILD)/11_final.def)
$(HANDOFF_TOP_OUT)/cassiopeia_me.lef: export VIEWS_LEFS = $(KIT_LEFS) $(HANDOFF_SRAM_LEF) $(abspath $(HANDOFF_TILE_OUT)/me_tile.lef)
$(HANDOFF_TOP_OUT)/cassiopeia_me.lef: export VIEWS_LEF_OUT = $@
$(HANDOFF_TOP_OUT)/cassiopeia_me.lef: $(abspath $(HANDOFF_TOP_BUILD)/11_final.def) $(HANDOFF_TILE_OUT)/me_tile.lef flow/views/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(call run_handoff,flow/views/abstract.tcl,$(HANDOFF_DIR)/logs/cassiopeia_me_lef.log)

HANDOFF_VIEW_FILES := $(HANDOFF_COPIED) $(HANDOFF_TILE_SDC) $(HANDOFF_TOP_SDC) $(HANDOFF_TOP_OUT)/cassiopeia_me.lef

# READ-BACKS
# $(call handoff_views_check,REPORT,CELL,PORT_NETLIST,LEFS,LIBS,NETLIST,TOP,COUNT,SDC,LOG): the block's LEF and
# Liberty linked into a design that places it; a dash leaves out the Liberty, the netlist or the SDC.
define handoff_views_check
	@mkdir -p $(dir $(1)) $(dir $(10))
	@rm -f $(1)
	HANDOFF_REPORT=$(strip $(1)) HANDOFF_CELL=$(strip $(2)) HANDOFF_PORTS=$(strip $(3)) HANDOFF_LEFS="$(strip $(4))" \
	HANDOFF_LIBS="$(strip $(5))" HANDOFF_NETLIST=$(strip $(6)) HANDOFF_TOP=$(strip $(7)) HANDOFF_COUNT=$(strip $(8)) \
	HANDOFF_SDC=$(strip $(9)) $(call run_handoff,$(HANDOFF_SCRIPTS)/views_check.tcl,$(strip $(10)))
endef

# $(call handoff_timing_check,REPORT,LIBS,NETLIST,TOP,SPEF,SDC,SIGNOFF_REPORT,LEVEL,LOG,MODE): a netlist with its
# parasitics at the slow corner in one mode, its worst slacks beside those of the level's sign-off.
# The written SDC fixes the reference register that its own session found nearest the mean clock arrival,
# and sign-off's timer takes another register near the mean (s3_slot_level[67] against [71] in the tile).
# Port paths then differ by the two registers' arrivals: 1.7 ps in the tile's shift setup and up to 0.6 ps
# in the top on the views of R06 and the top's second run, so the slacks must agree within 3 ps.
HANDOFF_WNS_TOLERANCE_PS ?= 3.0
define handoff_timing_check
	@mkdir -p $(dir $(1)) $(dir $(9))
	@rm -f $(1) $(1:.rpt=.txt)
	HANDOFF_REPORT=$(strip $(1)) HANDOFF_LIBS="$(strip $(2))" HANDOFF_NETLIST=$(strip $(3)) HANDOFF_TOP=$(strip $(4)) \
	HANDOFF_SPEF=$(strip $(5)) HANDOFF_SDC=$(strip $(6)) $(call run_handoff,$(HANDOFF_SCRIPTS)/timing_check.tcl,$(strip $(9)))
	python3 $(HANDOFF_SCRIPTS)/compare_timing.py --level $(strip $(8)) --report $(1) --signoff $(strip $(7)) --corner SS --mode $(strip $(10)) \
	    --tolerance-ps $(HANDOFF_WNS_TOLERANCE_PS) | tee $(1:.rpt=.txt)
endef

# $(call handoff_gds_check,REPORT,GDS,TOP,LAYERS,ABSTRACT_CELLS,BLOCKS): KLayout reads the stream.
define handoff_gds_check
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_check.py --gds $(2) --top $(3) --layer-map $(KIT_LAYERS) --require $(4) \
	    $(if $(strip $(5)),--abstract $(5)) $(if $(strip $(6)),--block $(6)) --report $(1)
endef

PYTHON_EXE ?= python3
HANDOFF_TILE_LAYERS := M1 M2 M3 M4 M5 V1 V2 V3 V4 M5.PIN BOUNDARY
HANDOFF_TOP_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 M4.PIN M5.PIN M9.PIN BOUNDARY

# The tile's LEF and Liberty at each corner, linked into the top's final netlist as the top reads them.
$(HANDOFF_READBACK)/views_me_tile_%.rpt: $(HANDOFF_TILE_OUT)/me_tile.lef $(HANDOFF_TILE_OUT)/me_tile_%.lib $(HANDOFF_TILE_OUT)/me_tile.v \
        $(HANDOFF_TOP_OUT)/cassiopeia_me.v $(HANDOFF_TOP_OUT)/cassiopeia_me_func.sdc $(HANDOFF_SCRIPTS)/views_check.tcl
	$(call handoff_views_check,$@,me_tile,$(HANDOFF_TILE_OUT)/me_tile.v,$(KIT_LEFS) $(HANDOFF_SRAM_LEF) $(HANDOFF_TILE_OUT)/me_tile.lef,\
	    $(call handoff_kit_libs,$*) $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE_OUT)/me_tile_$*.lib,$(HANDOFF_TOP_OUT)/cassiopeia_me.v,cassiopeia_me,8,\
	    $(HANDOFF_TOP_OUT)/cassiopeia_me_func.sdc,$(HANDOFF_DIR)/logs/views_me_tile_$*.log)

# The top's LEF, placed once in a wrapper, its pins held against the final netlist's ports.
$(HANDOFF_READBACK)/lef_cassiopeia_me.rpt: $(HANDOFF_TOP_OUT)/cassiopeia_me.lef $(HANDOFF_TOP_OUT)/cassiopeia_me.v $(HANDOFF_SCRIPTS)/views_check.tcl
	$(call handoff_views_check,$@,cassiopeia_me,$(HANDOFF_TOP_OUT)/cassiopeia_me.v,$(KIT_LEFS) $(HANDOFF_TOP_OUT)/cassiopeia_me.lef,-,-,-,1,-,\
	    $(HANDOFF_DIR)/logs/lef_cassiopeia_me.log)

# Each netlist with its slow parasitics and the written SDC of each mode.
$(HANDOFF_READBACK)/timing_me_tile_%.rpt: $(HANDOFF_TILE_OUT)/me_tile.v $(HANDOFF_TILE_OUT)/me_tile_SS.spef $(HANDOFF_TILE_OUT)/me_tile_%.sdc \
        $(abspath $(HANDOFF_TILE_SIGNOFF)/report.json) $(HANDOFF_SCRIPTS)/timing_check.tcl $(HANDOFF_SCRIPTS)/compare_timing.py
	$(call handoff_timing_check,$@,$(KIT_LIBS_SLOW),$(HANDOFF_TILE_OUT)/me_tile.v,me_tile,$(HANDOFF_TILE_OUT)/me_tile_SS.spef,\
	    $(HANDOFF_TILE_OUT)/me_tile_$*.sdc,$(abspath $(HANDOFF_TILE_SIGNOFF)/report.json),me_tile,$(HANDOFF_DIR)/logs/timing_me_tile_$*.log,$*)

$(HANDOFF_READBACK)/timing_cassiopeia_me_%.rpt: $(HANDOFF_TOP_OUT)/cassiopeia_me.v $(HANDOFF_TOP_OUT)/cassiopeia_me_SS.spef $(HANDOFF_TOP_OUT)/cassiopeia_me_%.sdc \
        $(HANDOFF_TILE_OUT)/me_tile_SS.lib $(abspath $(HANDOFF_TOP_SIGNOFF)/report.json) $(HANDOFF_SCRIPTS)/timing_check.tcl \
        $(HANDOFF_SCRIPTS)/compare_timing.py
	$(call handoff_timing_check,$@,$(KIT_LIBS_SLOW) $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE_OUT)/me_tile_SS.lib,$(HANDOFF_TOP_OUT)/cassiopeia_me.v,\
	    cassiopeia_me,$(HANDOFF_TOP_OUT)/cassiopeia_me_SS.spef,$(HANDOFF_TOP_OUT)/cassiopeia_me_$*.sdc,\
	    $(abspath $(HANDOFF_TOP_SIGNOFF)/report.json),cassiopeia_me,$(HANDOFF_DIR)/logs/timing_cassiopeia_me_$*.log,$*)

$(HANDOFF_READBACK)/gds_me_tile.rpt: $(HANDOFF_TILE_OUT)/me_tile.gds $(HANDOFF_SCRIPTS)/gds_check.py
	$(call handoff_gds_check,$@,$<,me_tile,$(HANDOFF_TILE_LAYERS))

# The kit's SRAM is an abstract without layout, so its cell stays empty in the stream.
$(HANDOFF_READBACK)/gds_cassiopeia_me.rpt: $(HANDOFF_TOP_OUT)/cassiopeia_me.gds $(HANDOFF_TILE_OUT)/me_tile.gds $(HANDOFF_SCRIPTS)/gds_check.py
	$(call handoff_gds_check,$@,$<,cassiopeia_me,$(HANDOFF_TOP_LAYERS),fakeram7_256x256,me_tile=$(HANDOFF_TILE_OUT)/me_tile.gds)

HANDOFF_READBACKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/views_me_tile_$(corner).rpt) \
    $(HANDOFF_READBACK)/lef_cassiopeia_me.rpt \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_READBACK)/timing_me_tile_$(mode).rpt $(HANDOFF_READBACK)/timing_cassiopeia_me_$(mode).rpt) \
    $(HANDOFF_READBACK)/gds_me_tile.rpt $(HANDOFF_READBACK)/gds_cassiopeia_me.rpt

# MANIFEST
# Every hand-off file with its source, the level's database and sign-off report, the commits whose sign-off
# inputs match that run, its sha256 and the read-backs' results. HANDOFF_COMMIT_me_tile and
# HANDOFF_COMMIT_cassiopeia_me name the commit of each level's run where it is known, and the manifest checks
# that its inputs match.
$(HANDOFF_DIR)/sources.tsv: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\t%s\n' $(foreach pair,$(HANDOFF_COPIES),$(call handoff_copy_target,$(pair)) $(call handoff_copy_source,$(pair))) \
	    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE_OUT)/me_tile_$(mode).sdc constraints/me_tile/$(mode).sdc \
	        $(HANDOFF_TOP_OUT)/cassiopeia_me_$(mode).sdc $(TOP_SDC_DIR)/$(mode).sdc) \
	    $(HANDOFF_TOP_OUT)/cassiopeia_me.lef $(abspath $(HANDOFF_TOP_BUILD)/11_final.def) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/MANIFEST.json: $(HANDOFF_DIR)/sources.tsv $(HANDOFF_VIEW_FILES) $(HANDOFF_SCRIPTS)/manifest.py FORCE
	python3 $(HANDOFF_SCRIPTS)/manifest.py --handoff $(HANDOFF_DIR) --sources $(HANDOFF_DIR)/sources.tsv \
	    --level me_tile=$(abspath $(HANDOFF_TILE_SIGNOFF)/report.json) \
	    --level cassiopeia_me=$(abspath $(HANDOFF_TOP_SIGNOFF)/report.json) \
	    --layout cassiopeia_me=$(HANDOFF_TOP_BUILD)/11_final.def \
	    $(if $(HANDOFF_COMMIT_me_tile),--commit me_tile=$(HANDOFF_COMMIT_me_tile)) \
	    $(if $(HANDOFF_COMMIT_cassiopeia_me),--commit cassiopeia_me=$(HANDOFF_COMMIT_cassiopeia_me)) \
	    --readback $(HANDOFF_READBACKS) --output $@

# TARGETS
# make handoff writes every view, runs every read-back whatever the others gave, and writes the manifest with
# their results. It fails if a view can't be made or a read-back fails.
.PHONY: handoff handoff-views handoff-readback handoff-selftest
handoff-views: $(HANDOFF_VIEW_FILES)

handoff:
	$(MAKE) --no-print-directory handoff-views
	@status=0; failed=; \
	for target in $(HANDOFF_READBACKS); do \
	    $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$(basename $$target .rpt)"; }; \
	done; \
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/MANIFEST.json || status=1; \
	if [ $$status -ne 0 ]; then echo "make handoff: failed:$$failed"; else echo "make handoff: every view written and read back"; fi; \
	exit $$status

handoff-readback: $(HANDOFF_READBACKS)

# SINGLE CHECKS
# One read-back on inputs named on the command line, as the self-tests call them. A dash leaves an input out.
CHECK_LIBS ?= -
CHECK_NETLIST ?= -
CHECK_TOP ?= -
CHECK_SDC ?= -
CHECK_ABSTRACT ?=
CHECK_MODE ?= func
CHECK_BLOCK ?=
.PHONY: handoff-check-views handoff-check-timing handoff-check-gds
handoff-check-views:
	$(call handoff_views_check,$(CHECK_REPORT),$(CHECK_CELL),$(CHECK_PORTS),$(KIT_LEFS) $(CHECK_LEFS),$(CHECK_LIBS),\
	    $(CHECK_NETLIST),$(CHECK_TOP),$(CHECK_COUNT),$(CHECK_SDC),$(CHECK_REPORT:.rpt=.log))
handoff-check-timing:
	$(call handoff_timing_check,$(CHECK_REPORT),$(KIT_LIBS_SLOW) $(filter-out -,$(CHECK_LIBS)),$(CHECK_NETLIST),$(CHECK_TOP),\
	    $(CHECK_SPEF),$(CHECK_SDC),$(CHECK_SIGNOFF),$(CHECK_LEVEL),$(CHECK_REPORT:.rpt=.log),$(CHECK_MODE))
handoff-check-gds:
	$(call handoff_gds_check,$(CHECK_REPORT),$(CHECK_GDS),$(CHECK_TOP),$(CHECK_LAYERS),$(CHECK_ABSTRACT),$(CHECK_BLOCK))

# SELF-TESTS
# Each case is a small input with the line that its check must print, or PASS where it must pass. The text
# inputs are committed with their generator, and the streams are written by it at every run.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	$(PYTHON_EXE) $(HANDOFF_CASES)/generate.py --streams $(HANDOFF_SELFTEST) --manifest $(HANDOFF_SELFTEST)/manifest
	@failed=0; cases=0; \
	while IFS=$$'\t' read -r name command expected; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    cases=$$((cases + 1)); \
	    command=$${command//@SELFTEST@/$(HANDOFF_SELFTEST)}; \
	    status=0; output=$$(eval "$$command" 2>&1) || status=$$?; \
	    if [ "$$expected" = PASS ]; then \
	        if [ $$status -eq 0 ] && ! grep -q '^FAIL' <<< "$$output"; then echo "ok   $$name: passes"; \
	        else echo "FAIL $$name: a good input failed"; echo "$$output" | tail -20; failed=$$((failed + 1)); fi; \
	    elif [ $$status -ne 0 ] && grep -qF -- "$$expected" <<< "$$output"; then \
	        echo "ok   $$name: $$(grep -F -- "$$expected" <<< "$$output" | head -1)"; \
	    else \
	        echo "FAIL $$name: exit $$status without the line: $$expected"; echo "$$output" | tail -20; failed=$$((failed + 1)); \
	    fi; \
	done < $(HANDOFF_CASES)/cases.tsv; \
	echo "hand-off read-back cases: $$cases run, $$failed failed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]
