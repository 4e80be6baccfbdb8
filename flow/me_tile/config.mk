LEVELS += me_tile
CI_LEVELS += me_tile

me_tile_top := me_tile
me_tile_rtl = $(filter %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv))) rtl/lib/me_clock_gate.sv
me_tile_sdc := constraints/me_tile/func.sdc
me_tile_synth_effort := medium

# EQUIVALENCE
# Scan is compared in functional mode: the enable held low and the stitched outputs left out.
me_tile_clocks := pix_clk
me_tile_equiv_constants := scan_en=0
me_tile_equiv_removed := scan_out
