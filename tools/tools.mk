# TOOLS
# Synthesis: gatesyn. Placement and routing: laypnr (OpenROAD's commands).
# Equivalence: eqcheck. Simulation: poppy. Pictures: openroad.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad

SYNTH_THREADS := 4
PNR_THREADS := 4
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800

# Tool versions go into every stage key, so that a new release rebuilds.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) --version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# SYNTHESIS
# $(call run_synth,OUT_DIR,LOG): the SYNTH_* variables of the caller's environment select design and libraries.
define run_synth
	mkdir -p $(1)
	SYNTH_OUT_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(2)
endef

# PLACE AND ROUTE
# $(call run_pnr,SCRIPT,LOG): one stage in a fresh session from the project root.
define run_pnr
	$(PNR_TOOL) -exit -no_init -no_splash -threads $(PNR_THREADS) -metrics $(basename $(2)).json $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# PICTURES
# $(call run_picture,SCRIPT,LOG): laypnr draws nothing, so the open tool reads the stage's DEF.
define run_picture
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# EQUIVALENCE
# $(call run_equiv,WORK_DIR,TOP,RTL_FILES,NETLIST,CLOCKS,CONSTANTS,REMOVED_PORTS,HINTS,LIBS,LOG)
define run_equiv
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh $(1) $(2) "$(3)" $(4) "$(5)" "$(6)" "$(7)" $(8) "$(9)" > $(10) 2>&1 || { tail -30 $(10); exit 1; }
	tail -3 $(10)
endef

# GDS
# $(call run_stream,SCRIPT,DEF,CELL_GDS,OUT,LOG): KLayout streams the DEF and merges the cells' GDS.
STREAM_TOOL := klayout
define run_stream
	DEF=$(2) CELL_GDS="$(3)" GDS_OUT=$(4) $(STREAM_TOOL) -zz -r $(1) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	tail -3 $(5)
endef

# HAND-OFF
# $(call run_handoff,SCRIPT,LOG): a session that writes a hand-off view or reads one back, at two threads.
HANDOFF_THREADS := 2
define run_handoff
	$(PNR_TOOL) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# OPEN TIMER
# $(call run_open_timer,SCRIPT,LOG): a session in the open timer that the sign-off command runs.
OPEN_TIMER := openroad
OPEN_TIMER_THREADS := 4
define run_open_timer
	$(OPEN_TIMER) -exit -no_init -no_splash -threads $(OPEN_TIMER_THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef
