# TILE VIEWS
# The top reads the tile as an abstract LEF and one Liberty model a corner, all written from the routed tile's
# final database with its extracted parasitics. TILE_VIEWS_STAGE can name an earlier database, whose clock
# is ideal before the tree and whose wires are then estimated.
TILE_VIEWS_STAGE ?= 11_final
TILE_VIEWS_DB = $(BUILD)/me_tile/$(TILE_VIEWS_STAGE).odb
TILE_VIEWS_TREE = $(if $(filter 2_% 3_% 4_% 5_% 6_% 7_%,$(TILE_VIEWS_STAGE)),0,1)
TILE_VIEWS_SPEF ?= $(if $(filter 10_% 11_%,$(TILE_VIEWS_STAGE)),$(BUILD)/me_tile/$(TILE_VIEWS_STAGE).spef)
VIEWS_DIR := $(BUILD)/views

.PHONY: views views-lef views-lib
views: views-lef views-lib
views-lef: $(VIEWS_DIR)/me_tile.lef
views-lib: $(VIEWS_DIR)/me_tile_SS.lib $(VIEWS_DIR)/me_tile_TT.lib $(VIEWS_DIR)/me_tile_FF.lib

$(VIEWS_DIR)/me_tile.lef $(VIEWS_DIR)/me_tile_%.lib: export VIEWS_CELL = me_tile
$(VIEWS_DIR)/me_tile.lef $(VIEWS_DIR)/me_tile_%.lib: export VIEWS_DB = $(TILE_VIEWS_DB)
$(VIEWS_DIR)/me_tile.lef $(VIEWS_DIR)/me_tile_%.lib: export VIEWS_LEFS = $(KIT_LEFS)

$(VIEWS_DIR)/me_tile.lef: export VIEWS_LEF_OUT = $@
$(VIEWS_DIR)/me_tile.lef: $(TILE_VIEWS_DB) flow/views/abstract.tcl tools/tools.mk
	@mkdir -p $(VIEWS_DIR)/logs
	$(call run_pnr,flow/views/abstract.tcl,$(VIEWS_DIR)/logs/me_tile_lef.log)

# One session a corner: with several corners loaded, every model would take the slow clock-to-output.
views_corner_libs = $(if $(filter SS,$(1)),$(KIT_LIBS_SLOW),$(if $(filter TT,$(1)),$(KIT_LIBS_TYPICAL),$(KIT_LIBS_FAST)))
$(VIEWS_DIR)/me_tile_%.lib: export VIEWS_CORNER = $*
$(VIEWS_DIR)/me_tile_%.lib: export VIEWS_LIBS = $(call views_corner_libs,$*)
$(VIEWS_DIR)/me_tile_%.lib: export VIEWS_LIB_OUT = $@
$(VIEWS_DIR)/me_tile_%.lib: export VIEWS_SDC = constraints/me_tile/views.sdc
$(VIEWS_DIR)/me_tile_%.lib: export VIEWS_RC = $(PLATFORM_DIR)/setRC.tcl
$(VIEWS_DIR)/me_tile_%.lib: export VIEWS_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
$(VIEWS_DIR)/me_tile_%.lib: export VIEWS_CLOCK_TREE = $(TILE_VIEWS_TREE)
$(VIEWS_DIR)/me_tile_%.lib: export VIEWS_SPEF = $(TILE_VIEWS_SPEF)
$(VIEWS_DIR)/me_tile_%.lib: $(TILE_VIEWS_DB) $(TILE_VIEWS_SPEF) flow/views/timing_model.tcl constraints/me_tile/views.sdc \
        constraints/me_tile/tile.sdc tools/tools.mk
	@mkdir -p $(VIEWS_DIR)/logs
	$(call run_pnr,flow/views/timing_model.tcl,$(VIEWS_DIR)/logs/me_tile_$*.log)

# TOP LEVEL
# The top's settings size its die from the tile's abstract, and its stages read the tile's slow view. The
# fast view, which the stages read from the clock tree on, and the typical one, which sign-off reads, come
# from the same tile database and are only made to exist here.
$(BUILD)/cassiopeia_me/keys/2_floorplan.key: $(VIEWS_DIR)/me_tile.lef $(VIEWS_DIR)/me_tile_SS.lib \
    | $(VIEWS_DIR)/me_tile_FF.lib $(VIEWS_DIR)/me_tile_TT.lib

# GDS OF THE TOP
# The stream reads the SRAM and tile abstracts beside the kit's LEFs, so that both macros keep their place
# and size. Both settings are private, so that no stage key of the top or the tile sees them.
$(BUILD)/cassiopeia_me/11_final.gds: private export KIT_LEFS := $(KIT_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(VIEWS_DIR)/me_tile.lef
$(BUILD)/cassiopeia_me/11_final.gds: private export GDS_ALLOW_EMPTY := fakeram7_256x256
$(BUILD)/cassiopeia_me/11_final.gds: $(BUILD)/me_tile/11_final.gds $(VIEWS_DIR)/me_tile.lef

# PICTURE OF THE ROUTED TOP
# The level's image rule draws the kit's cells alone, so the top's routed picture is drawn large from the
# final DEF with the macro views, like the placed one, and scaled down to a palette for the documents by
# make cassiopeia_me-routed-image.
.PHONY: cassiopeia_me-routed-image
$(BUILD)/cassiopeia_me/reports/routed.png: export PICTURE_LEFS = $(KIT_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(VIEWS_DIR)/me_tile.lef
$(BUILD)/cassiopeia_me/reports/routed.png: export DEF = $(BUILD)/cassiopeia_me/11_final.def
$(BUILD)/cassiopeia_me/reports/routed.png: export IMAGE = $@
$(BUILD)/cassiopeia_me/reports/routed.png: $(BUILD)/cassiopeia_me/11_final.odb flow/cassiopeia_me/picture.tcl
	@mkdir -p $(dir $@) $(BUILD)/cassiopeia_me/logs
	$(call run_picture,flow/cassiopeia_me/picture.tcl,$(BUILD)/cassiopeia_me/logs/routed_picture.log)
cassiopeia_me-routed-image: $(BUILD)/cassiopeia_me/reports/routed.png
	convert $< -resize 1200x -colors 64 PNG8:doc/images/cassiopeia_me.png

# PICTURE OF THE PLACED TOP
.PHONY: cassiopeia_me-placement-picture
cassiopeia_me-placement-picture: $(BUILD)/cassiopeia_me/reports/placement.png
$(BUILD)/cassiopeia_me/reports/placement.png: export PICTURE_LEFS = $(KIT_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(VIEWS_DIR)/me_tile.lef
$(BUILD)/cassiopeia_me/reports/placement.png: export DEF = $(BUILD)/cassiopeia_me/7_detail.def
$(BUILD)/cassiopeia_me/reports/placement.png: export IMAGE = $@
$(BUILD)/cassiopeia_me/reports/placement.png: $(BUILD)/cassiopeia_me/7_detail.odb flow/cassiopeia_me/picture.tcl
	@mkdir -p $(dir $@) $(BUILD)/cassiopeia_me/logs
	$(call run_picture,flow/cassiopeia_me/picture.tcl,$(BUILD)/cassiopeia_me/logs/placement_picture.log)

# The same picture for the documents. It is drawn large and then scaled down to a palette, because the
# picture tool leaves out cells that would be under a pixel wide.
.PHONY: cassiopeia_me-placed-image
cassiopeia_me-placed-image: doc/images/cassiopeia_me_placed.png
doc/images/cassiopeia_me_placed.png: $(BUILD)/cassiopeia_me/reports/placement.png
	@mkdir -p $(dir $@)
	convert $< -resize 1000x -colors 48 PNG8:$@

# DROP ESTIMATE OF THE PLACED TOP
.PHONY: cassiopeia_me-ir
cassiopeia_me-ir: $(BUILD)/cassiopeia_me/reports/ir.rpt
$(BUILD)/cassiopeia_me/reports/ir.rpt: export LEVEL_CONFIG = flow/cassiopeia_me/config.tcl
$(BUILD)/cassiopeia_me/reports/ir.rpt: export STAGE = ir
$(BUILD)/cassiopeia_me/reports/ir.rpt: export STAGE_IN = $(BUILD)/cassiopeia_me/7_detail.odb
$(BUILD)/cassiopeia_me/reports/ir.rpt: export STAGE_OUT = $(BUILD)/cassiopeia_me/ir
$(BUILD)/cassiopeia_me/reports/ir.rpt: export REPORT_DIR = $(BUILD)/cassiopeia_me/reports
$(BUILD)/cassiopeia_me/reports/ir.rpt: $(BUILD)/cassiopeia_me/7_detail.odb flow/cassiopeia_me/ir.tcl flow/cassiopeia_me/bumps.tcl \
        flow/cassiopeia_me/config.tcl
	@mkdir -p $(BUILD)/cassiopeia_me/logs
	$(call run_pnr,flow/cassiopeia_me/ir.tcl,$(BUILD)/cassiopeia_me/logs/ir.log)
	@cat $@

# SCAN CHAINS OF THE ROUTED TOP
# Each chain followed from its scan input to its scan output, with its length, clock and inversion. The clock
# tree stage orders each chain's flops by clock leaf, so the chains are traced on the final database.
.PHONY: cassiopeia_me-scan-check
cassiopeia_me-scan-check: $(BUILD)/cassiopeia_me/reports/scan_check.rpt
$(BUILD)/cassiopeia_me/reports/scan_check.rpt: export LEVEL_CONFIG = flow/cassiopeia_me/config.tcl
$(BUILD)/cassiopeia_me/reports/scan_check.rpt: export STAGE = scan_check
$(BUILD)/cassiopeia_me/reports/scan_check.rpt: export STAGE_IN = $(BUILD)/cassiopeia_me/11_final.odb
$(BUILD)/cassiopeia_me/reports/scan_check.rpt: export STAGE_OUT = $(BUILD)/cassiopeia_me/scan_check
$(BUILD)/cassiopeia_me/reports/scan_check.rpt: export REPORT_DIR = $(BUILD)/cassiopeia_me/reports
$(BUILD)/cassiopeia_me/reports/scan_check.rpt: $(BUILD)/cassiopeia_me/11_final.odb flow/cassiopeia_me/scan_check.tcl \
        flow/cassiopeia_me/scan_common.tcl flow/cassiopeia_me/config.tcl
	@mkdir -p $(BUILD)/cassiopeia_me/logs
	$(call run_pnr,flow/cassiopeia_me/scan_check.tcl,$(BUILD)/cassiopeia_me/logs/scan_check.log)
	@tail -1 $@

# VIA STACKS AT THE TILE'S LANDING POINTS
.PHONY: cassiopeia_me-landing
cassiopeia_me-landing: $(BUILD)/cassiopeia_me/reports/landing_check.rpt
$(BUILD)/cassiopeia_me/reports/landing_check.rpt: export LEVEL_CONFIG = flow/cassiopeia_me/config.tcl
$(BUILD)/cassiopeia_me/reports/landing_check.rpt: export STAGE = landing
$(BUILD)/cassiopeia_me/reports/landing_check.rpt: export STAGE_IN = $(BUILD)/cassiopeia_me/7_detail.odb
$(BUILD)/cassiopeia_me/reports/landing_check.rpt: export STAGE_OUT = $(BUILD)/cassiopeia_me/landing
$(BUILD)/cassiopeia_me/reports/landing_check.rpt: export REPORT_DIR = $(BUILD)/cassiopeia_me/reports
$(BUILD)/cassiopeia_me/reports/landing_check.rpt: $(BUILD)/cassiopeia_me/7_detail.odb flow/cassiopeia_me/landing.tcl \
        flow/cassiopeia_me/config.tcl $(BUILD)/me_tile/reports/landing.rpt
	@mkdir -p $(BUILD)/cassiopeia_me/logs
	$(call run_pnr,flow/cassiopeia_me/landing.tcl,$(BUILD)/cassiopeia_me/logs/landing.log)
	@tail -1 $@

# SIGN-OFF POWER SOURCES
# The bumps' feed points on M9, written as the sign-off configuration's power sources for the top.
.PHONY: cassiopeia_me-power-sources
cassiopeia_me-power-sources: signoff/cassiopeia_me.power.toml
$(BUILD)/cassiopeia_me/reports/power_sources.rpt: export LEVEL_CONFIG = flow/cassiopeia_me/config.tcl
$(BUILD)/cassiopeia_me/reports/power_sources.rpt: export STAGE = power_sources
$(BUILD)/cassiopeia_me/reports/power_sources.rpt: export STAGE_IN = $(BUILD)/cassiopeia_me/4_power.odb
$(BUILD)/cassiopeia_me/reports/power_sources.rpt: export STAGE_OUT = $(BUILD)/cassiopeia_me/power_sources
$(BUILD)/cassiopeia_me/reports/power_sources.rpt: export REPORT_DIR = $(BUILD)/cassiopeia_me/reports
$(BUILD)/cassiopeia_me/reports/power_sources.rpt: $(BUILD)/cassiopeia_me/4_power.odb flow/cassiopeia_me/power_sources.tcl \
        flow/cassiopeia_me/bumps.tcl flow/cassiopeia_me/config.tcl
	@mkdir -p $(BUILD)/cassiopeia_me/logs
	$(call run_pnr,flow/cassiopeia_me/power_sources.tcl,$(BUILD)/cassiopeia_me/logs/power_sources.log)
	@grep "feed points" $(BUILD)/cassiopeia_me/logs/power_sources.log
signoff/cassiopeia_me.power.toml: $(BUILD)/cassiopeia_me/reports/power_sources.rpt
	{ echo "# Generated by make cassiopeia_me-power-sources (flow/cassiopeia_me/power_sources.tcl) from the M9 straps of the top's power grid stage."; \
	  echo "[power]"; cat $<; } > $@
