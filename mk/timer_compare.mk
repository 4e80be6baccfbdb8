# TIMER COMPARISON
# One setup or hold path of the top timed on the hand-off views in two sessions of the same script: the read-back's
# and the open timer that the sign-off command runs. The comparison lines the two up arc by arc. The inputs
# are the read-back's and can point at another build's hand-off.
TIMER_COMPARE_DIR ?= $(BUILD)/timer_compare
TIMER_COMPARE_SCRIPTS := scripts/timer_compare
TIMER_COMPARE_NETLIST ?= $(HANDOFF_TOP_OUT)/cassiopeia_me.v
TIMER_COMPARE_SPEF ?= $(HANDOFF_TOP_OUT)/cassiopeia_me_SS.spef
# The open timer's session can read other parasitics, for example sign-off's own against the flow's.
TIMER_COMPARE_SIGNOFF_SPEF ?= $(TIMER_COMPARE_SPEF)
# max times the setup path, min the hold path.
TIMER_COMPARE_DELAY ?= max
TIMER_COMPARE_SDC ?= $(HANDOFF_TOP_OUT)/cassiopeia_me_func.sdc
TIMER_COMPARE_LIBS ?= $(KIT_LIBS_SLOW) $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE_OUT)/me_tile_SS.lib
TIMER_COMPARE_LEFS ?= $(KIT_LEFS) $(HANDOFF_SRAM_LEF) $(HANDOFF_TILE_OUT)/me_tile.lef
TIMER_COMPARE_FROM ?= g_row[3].u_output.u_cb_decimator.south_even[2]$$_DFF_P_
TIMER_COMPARE_TO ?= g_row[3].u_output.u_cb_decimator.prediction[7]$$_DFF_P_/D
TIMER_COMPARE_THRESHOLD_PS ?= 0.1
TIMER_COMPARE_READBACK_HOOK ?=

# $(call timer_compare_session,LABEL): the session's inputs, for a report named after the timer.
timer_compare_session = COMPARE_TIMER=$(1) COMPARE_REPORT=$(TIMER_COMPARE_DIR)/$(1).rpt COMPARE_TOP=cassiopeia_me \
    COMPARE_LEFS="$(strip $(TIMER_COMPARE_LEFS))" COMPARE_LIBS="$(strip $(TIMER_COMPARE_LIBS))" \
    COMPARE_NETLIST=$(TIMER_COMPARE_NETLIST) COMPARE_SDC=$(TIMER_COMPARE_SDC) COMPARE_DELAY=$(TIMER_COMPARE_DELAY) \
    COMPARE_FROM='$(TIMER_COMPARE_FROM)' COMPARE_TO='$(TIMER_COMPARE_TO)'

# A session that stops leaves no report, and the comparison fails on that.
.PHONY: timer-compare
timer-compare:
	@mkdir -p $(TIMER_COMPARE_DIR)/logs
	@rm -f $(TIMER_COMPARE_DIR)/readback.rpt $(TIMER_COMPARE_DIR)/signoff.rpt
	-$(call timer_compare_session,readback) COMPARE_SPEF=$(TIMER_COMPARE_SPEF) COMPARE_HOOK=$(TIMER_COMPARE_READBACK_HOOK) \
	$(call run_handoff,$(TIMER_COMPARE_SCRIPTS)/path_arcs.tcl,$(TIMER_COMPARE_DIR)/logs/readback.log)
	-$(call timer_compare_session,signoff) COMPARE_SPEF=$(TIMER_COMPARE_SIGNOFF_SPEF) \
	$(call run_open_timer,$(TIMER_COMPARE_SCRIPTS)/path_arcs.tcl,$(TIMER_COMPARE_DIR)/logs/signoff.log)
	python3 $(TIMER_COMPARE_SCRIPTS)/compare_arcs.py $(TIMER_COMPARE_DIR)/signoff.rpt $(TIMER_COMPARE_DIR)/readback.rpt \
	    --threshold-ps $(TIMER_COMPARE_THRESHOLD_PS) | tee $(TIMER_COMPARE_DIR)/compare.txt
