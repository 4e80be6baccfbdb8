# PLANNED CELLS OF AN EARLIER BUILD
# The final stage's check of the planned cells, run on another build's routed top: the lists come from its
# detailed placement and clock stages, and the check reads its final database. A build whose repairs
# changed a planned cell fails, as R17's did.
PLANNED_FROM ?= $(BUILD)/cassiopeia_me
PLANNED_DIR ?= $(BUILD)/planned_check

.PHONY: planned-check-build
planned-check-build:
	@mkdir -p $(PLANNED_DIR)
	LEVEL_CONFIG=flow/cassiopeia_me/config.tcl STAGE=planned_lists STAGE_IN=$(PLANNED_FROM)/7_detail.odb \
	STAGE_OUT=$(PLANNED_DIR)/lists REPORT_DIR=$(PLANNED_DIR) PLANNED_PART=delay \
	$(call run_pnr,scripts/flow_checks/planned_lists.tcl,$(PLANNED_DIR)/delay_lists.log)
	LEVEL_CONFIG=flow/cassiopeia_me/config.tcl STAGE=planned_lists STAGE_IN=$(PLANNED_FROM)/8_clock.odb \
	STAGE_OUT=$(PLANNED_DIR)/lists REPORT_DIR=$(PLANNED_DIR) PLANNED_PART=clock \
	$(call run_pnr,scripts/flow_checks/planned_lists.tcl,$(PLANNED_DIR)/clock_lists.log)
	LEVEL_CONFIG=flow/cassiopeia_me/config.tcl STAGE=planned_check STAGE_IN=$(PLANNED_FROM)/11_final.odb \
	STAGE_OUT=$(PLANNED_DIR)/check REPORT_DIR=$(PLANNED_DIR) \
	$(call run_pnr,scripts/flow_checks/planned_check.tcl,$(PLANNED_DIR)/check.log)
