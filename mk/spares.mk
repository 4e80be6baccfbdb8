# SPARE CELLS
# Each level's final DEF against its group list (flow/LEVEL/spares.tsv), with the group tables for the
# integration notes. Both levels run whatever the other gave, and the target fails if either failed.
SPARE_CHECK := scripts/signoff/spare_cells.py
SPARE_LEVELS ?= me_tile cassiopeia_me
SPARE_DEF_me_tile ?= $(BUILD)/me_tile/11_final.def
SPARE_DEF_cassiopeia_me ?= $(BUILD)/$(TOP_LEVEL)/11_final.def
# A metal change's top holds the spares that its change lists use.
SPARE_USED_cassiopeia_me = $(if $(filter cassiopeia_me_eco,$(TOP_LEVEL)),--used eco/change_list.tsv) \
    $(if $(filter cassiopeia_me_eco2,$(TOP_LEVEL)),--used $(ECO2_USED))
SPARE_TILE_LEF ?= $(BUILD)/views/me_tile.lef
SPARE_LEFS_me_tile = $(KIT_LEFS)
SPARE_LEFS_cassiopeia_me = $(KIT_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(SPARE_TILE_LEF)
SPARE_DIR = $(OWN_SIGNOFF)/spares
spare_command = python3 $(SPARE_CHECK) --level $(1) --def $(SPARE_DEF_$(1)) --lef $(SPARE_LEFS_$(1)) \
    --groups flow/$(1)/spares.tsv --list $(SPARE_DIR)/$(1).rpt $(SPARE_USED_$(1))

.PHONY: own-spare-cells
own-spare-cells:
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_command,$(level)) || status=1;) \
	exit $$status
