include = ["signoff/cassiopeia_me.limits.toml", "signoff/cassiopeia_me.power.toml"]
design = "designs/cassiopeia_me_eco.json"
# The top holds about 75,000 cells, 1.8 million fill cells and twenty macros.
patience = 4

[vars]
# The changed layout; the trial of the change list names another (make eco-trial).
layout = "build/cassiopeia_me_eco/11_final"

[files]
synth = "build/cassiopeia_me_eco/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# METAL CHANGE
# Release 1.3 is release 1.2's top changed in metal alone (the change list in eco/). The start is release
# 1.2's final DEF, which make holds to the release hashes before the change is applied.
[frozen]
start = "build/cassiopeia_me/11_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_59_flop1"]
reason = "the refused flag's flip-flop is a spare flop that leaves a pixel clock leaf for an APB clock leaf: the one sink that the clock tree loses on one net and gains on the other"

[[mode]]
name = "func"
sdc = ["constraints/cassiopeia_me/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cassiopeia_me/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "me_tile"
lef = "build/views/me_tile.lef"
gds = "build/me_tile/11_final.gds"
lib = { slow = "build/views/me_tile_SS.lib", typical = "build/views/me_tile_TT.lib", fast = "build/views/me_tile_FF.lib" }
# The tile's own sign-off run, which gives each copy's power and the levels check, wherever this run's
# folder is (make signoff writes it there).
report = "build/signoff/me_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# APB registers (interface notes): bits that no register sets read as 0, and paddr[1:0] and the data bits
# of no field are ignored on write.
[[allow]]
what = "constant_output"
names = ["apb_prdata[5]", "apb_prdata[7]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]",
         "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[25]", "apb_prdata[28]",
         "apb_prdata[29]", "apb_prdata[31]"]
reason = "no APB register has a bit there that can be 1: ID is a constant, STATUS has bits 2:0 and a ROW word bits 4:0 and 24:16"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
         "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "paddr[1:0] is ignored and a write takes only the ROW fields, bits 4:0 and 24:16"

# CROSSINGS
# Specification, configuration and resets.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_apb.request", "u_control.u_config_pixel.ack", "u_control.u_config_pixel.not_loaded"]
reason = "the configuration handshake's request and acknowledge and the pixel side's not-loaded flag, each through a two-flop synchronizer of the receiving clock"

# In function mode the scan enable is held low, so every scan multiplexer inside the tiles deselects
# scan_in, and equivalence with scan_en = 0 shows that no register's next state reads it.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_row[*].u_tile_even.scan_in", "g_row[*].u_tile_odd.scan_in"]
modes = ["func"]
reason = "scan inputs feed the tiles' scan chains only; with scan_en held low in function mode the tiles' scan multiplexers ignore them"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_control.u_pix_reset_sync.meta"]
reason = "the pixel reset input enters a two-flop synchronizer of pix_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_control.u_apb_reset_sync.meta"]
reason = "the APB reset input enters a two-flop synchronizer of apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_apb.holding_row_enable", "u_control.u_config_apb.holding_key_enable", "u_control.u_config_apb.holding_delay"]
to = ["u_control.u_config_pixel.cfg_row_enable", "u_control.u_config_pixel.cfg_key_enable", "u_control.u_config_pixel.cfg_delay", "u_control.u_config_pixel.cfg_restart"]
reason = "the holding registers stand still from the request's rise until the acknowledge returns, and the pixel side loads them only on the synchronized request"
