LEVELS += cassiopeia_me

cassiopeia_me_top := cassiopeia_me
cassiopeia_me_rtl = $(filter %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
    rtl/lib/me_clock_gate.sv rtl/lib/me_sync2.sv
cassiopeia_me_sdc := constraints/cassiopeia_me/func.sdc
cassiopeia_me_synth_effort := max
# Four builds from other seeds, the best by synthesis's estimate: builds of one text differ by about 1 %.
cassiopeia_me_synth_tries := 4
# Builds aimed at area rate as well as the balanced ones by synthesis's estimate, meet the clock with more
# to spare (4 ps against 1 ps) and hold about 130 fewer cells, which keeps the top under its cell limit of
# 36,000 whatever the draw of the tile's views.
cassiopeia_me_synth_goal := area
# Every register stores its RTL value: the sign-off RTL check pairs registers by name and does not pair a
# complemented one, so the complemented registers are named in the RTL (suffix _n).
cassiopeia_me_same_polarity := 1

# The tile is a hardened block and the SRAM a kit macro: both come in by their Liberty views.
cassiopeia_me_macro_libs = $(KIT_LIB_DIR)/fakeram7_256x256.lib $(BUILD)/views/me_tile_SS.lib

# The tile's routed GDS goes into the top's. The kit's SRAM has an abstract LEF and no layout, so its cell
# stays empty in the stream.
cassiopeia_me_macro_gds = $(BUILD)/me_tile/11_final.gds

# EQUIVALENCE
cassiopeia_me_clocks := pix_clk apb_clk
cassiopeia_me_equiv_constants := scan_en=0
cassiopeia_me_equiv_removed := scan_out
