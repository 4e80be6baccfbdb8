# Generates the floorplan checker's test inputs: a small good tile and top, and bad copies of each.

import copy
import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
RELATIVE = "tests/cases/floorplan"

# KIT FIGURES
# Sizes in database units (1000 a um) of the kit cells that the inputs use, from the kit's cell LEF.
FLOP_PLAIN = ("DFFHQNx1_ASAP7_75t_L", 1080, 270)
FLOP_SCAN = ("SDFHx1_ASAP7_75t_L", 1350, 270)
BUFFER = ("BUFx2_ASAP7_75t_L", 270, 270)
SITE = ("asap7sc7p5t", 54, 270)
SRAM = ("fakeram7_256x256", 33250, 84000)
TILE = ("me_tile", 20000, 40000)


class Layout:
    def __init__(self, design, die):
        self.design = design
        self.die = die
        self.rows = []                  # (x, y, sites)
        self.components = {}            # name -> [master, status, x, y, orient]
        self.pins = {}                  # name -> [direction, use, layer, box, x, y]
        self.nets = {}                  # name -> [(instance or PIN, pin)]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for connections in self.nets.values():
            if (instance, pin) in connections:
                connections.remove((instance, pin))

    def write(self, name, sections=("COMPONENTS", "PINS", "NETS")):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.die[0]} {self.die[1]} ) ;"]
        for index, (x, y, sites) in enumerate(self.rows):
            orient = "N" if index % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{index} {SITE[0]} {x} {y} {orient} DO {sites} BY 1 STEP {SITE[1]} 0 ;")
        if "COMPONENTS" in sections:
            lines.append(f"COMPONENTS {len(self.components)} ;")
            for instance, (master, status, x, y, orient) in self.components.items():
                lines.append(f"    - {instance} {master} + {status} ( {x} {y} ) {orient} ;")
            lines.append("END COMPONENTS")
        if "PINS" in sections:
            lines.append(f"PINS {len(self.pins)} ;")
            for pin, (direction, use, layer, box, x, y) in self.pins.items():
                lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE {use}")
                lines.append(f"      + PORT + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
                lines.append(f"        + FIXED ( {x} {y} ) N ;")
            lines.append("END PINS")
        if "NETS" in sections:
            lines.append(f"NETS {len(self.nets)} ;")
            for net, connections in self.nets.items():
                ends = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
                lines.append(f"    - {net} {ends} + USE SIGNAL ;")
            lines.append("END NETS")
        lines.append("END DESIGN")
        write(name, "\n".join(lines) + "\n")


def write(name, text):
    with open(os.path.join(FOLDER, name), "w") as stream:
        stream.write(text)


def edge_pin(layout, name, direction, side, position, layer):
    width, height = layout.die
    if side in ("north", "south"):
        box = (-12, -120, 12, 120)
        x, y = position, (height - 120 if side == "north" else 120)
    else:
        box = (-120, -12, 120, 12)
        x, y = (120 if side == "west" else width - 120), position
    layout.pins[name] = [direction, "SIGNAL", layer, box, x, y]
    layout.connect(name, "PIN", name)


# TILE
# Core 2.16 x 6.48 um inside a 1.08 um margin, so the die is 4.32 x 8.64 um, 2:1 tall. The synthesized
# netlist holds 16 flops and 33 buffers, 7.07 um2, which at 58 % plus 15 % plans a core of 14.02 um2.
CHAINS = 4
CHAIN_FLOPS = 4
MARGIN = 1080


def tile_layout():
    layout = Layout("me_tile", (4320, 8640))
    for row in range(24):
        layout.rows.append((MARGIN, MARGIN + row * SITE[2], 40))
    north = ["key_y[0]", "key_y[1]", "bg_y[0]", "pix_clk", "scan_en"] + [f"scan_in[{j}]" for j in range(CHAINS)]
    south = ["mix_y[0]", "mix_y[1]"] + [f"scan_out[{j}]" for j in range(CHAINS)]
    for index, name in enumerate(north):
        edge_pin(layout, name, "INPUT", "north", 1200 + index * 240, "M5")
    for index, name in enumerate(south):
        edge_pin(layout, name, "OUTPUT", "south", 1200 + index * 240, "M5")
    layout.pins["VDD"] = ["INOUT", "POWER", "M5", (-108, -3000, 108, 3000), 1500, 4320]
    layout.pins["VSS"] = ["INOUT", "GROUND", "M5", (-108, -3000, 108, 3000), 2800, 4320]

    for chain in range(CHAINS):
        buffer = f"scan_buffer_{chain}"
        layout.components[buffer] = [BUFFER[0], "PLACED", 2484, MARGIN + chain * SITE[2], "N"]
        layout.connect(f"scan_in[{chain}]", buffer, "A")
        previous = (buffer, "Y")
        for step in range(CHAIN_FLOPS):
            flop = f"flop_{chain}_{step}"
            row = chain * CHAIN_FLOPS + step
            layout.components[flop] = [FLOP_SCAN[0], "PLACED", MARGIN, MARGIN + row * SITE[2], "N"]
            net = f"scan_{chain}_{step}"
            layout.nets.setdefault(net, []).append(previous)
            layout.connect(net, flop, "SI")
            layout.connect("pix_clk", flop, "CLK")
            layout.connect("scan_en", flop, "SE")
            layout.connect("key_y[0]", flop, "D")
            previous = (flop, "QN")
        layout.nets[f"scan_out[{chain}]"].insert(0, previous)
    # The last flop of chain 0 also drives a data output, which the trace must pass by.
    layout.connect("scan_out[0]", "PIN", "mix_y[0]")
    del layout.nets["mix_y[0]"]
    return layout


def tile_netlist():
    lines = ["module me_tile(pix_clk, key_y, mix_y);", "  input pix_clk;", "  input [1:0] key_y;", "  output [1:0] mix_y;"]
    for index in range(CHAINS * CHAIN_FLOPS):
        lines.append(f"  {FLOP_PLAIN[0]} flop_{index} ( .CLK(pix_clk), .D(key_y[0]), .QN(state_{index}) );")
    for index in range(33):
        lines.append(f"  {BUFFER[0]} buffer_{index} ( .A(key_y[1]), .Y(copy_{index}) );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def tile_cases(cases):
    good = tile_layout()
    good.write("tile.def")
    write("tile.synth.v", tile_netlist())
    settings = ["set level(signal_layers) M2-M5", "set level(clock_layers) M4-M5", "set level(strap_layer) M5",
                "set floorplan(utilization) 0.58", "set floorplan(reserve) 0.15", "set floorplan(aspect) 2.0",
                f"set power(grid) {RELATIVE}/tile_grid.tcl"]
    write("tile.config.tcl", "\n".join(settings) + "\n")
    high = [line.replace("M2-M5", "M2-M6") for line in settings]
    write("tile_layers.config.tcl", "\n".join(high) + "\n")
    grid = ["define_pdn_grid -name tile -voltage_domains CORE -pins $level(strap_layer) -starts_with POWER",
            "add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins",
            "add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins",
            "add_pdn_stripe -grid tile -layer $level(strap_layer) -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35"]
    write("tile_grid.tcl", "\n".join(grid) + "\n")
    write("tile_grid_high.tcl", "\n".join(grid + ["add_pdn_stripe -grid tile -layer M6 -width 0.288 -pitch 5.4"]) + "\n")
    write("tile_power.config.tcl", "\n".join(settings[:-1] + [f"set power(grid) {RELATIVE}/tile_grid_high.tcl"]) + "\n")
    cases.append(("tile", "me_tile", "tile.def", "tile.config.tcl", "PASS"))

    layout = copy.deepcopy(good)
    layout.pins["mix_y[1]"][5] = layout.die[1] - 120
    layout.write("tile_output_north.def")
    cases.append(("tile_output_north", "me_tile", "tile_output_north.def", "tile.config.tcl",
                  "FAIL me_tile pin sides: 1 of 15 ports off their edge: mix_y[1] on north, not south"))

    layout = copy.deepcopy(good)
    layout.pins["key_y[1]"][2] = "M4"
    layout.write("tile_pin_layer.def")
    cases.append(("tile_pin_layer", "me_tile", "tile_pin_layer.def", "tile.config.tcl",
                  "FAIL me_tile pin layer: 1 of 15 ports not on M5: key_y[1]"))

    layout = copy.deepcopy(good)
    layout.disconnect("flop_1_2", "SI")
    layout.write("tile_broken_chain.def")
    cases.append(("tile_broken_chain", "me_tile", "tile_broken_chain.def", "tile.config.tcl",
                  "FAIL me_tile scan chains: 3 of 4 chains complete: scan_in[1] stops after flop_1_1 with 2 flops"))

    layout = copy.deepcopy(good)
    last_two = layout.nets["scan_out[2]"][0]
    layout.nets["scan_out[2]"][0] = layout.nets["scan_out[3]"][0]
    layout.nets["scan_out[3]"][0] = last_two
    layout.write("tile_crossed_chains.def")
    cases.append(("tile_crossed_chains", "me_tile", "tile_crossed_chains.def", "tile.config.tcl",
                  "FAIL me_tile scan chains: 2 of 4 chains complete: scan_in[2] ends at scan_out[3]"))

    layout = copy.deepcopy(good)
    layout.components["flop_spare"] = [FLOP_SCAN[0], "PLACED", MARGIN, MARGIN + 20 * SITE[2], "N"]
    layout.connect("pix_clk", "flop_spare", "CLK")
    layout.components["flop_plain"] = [FLOP_PLAIN[0], "PLACED", MARGIN, MARGIN + 21 * SITE[2], "N"]
    layout.connect("pix_clk", "flop_plain", "CLK")
    layout.write("tile_loose_flops.def")
    cases.append(("tile_loose_flops", "me_tile", "tile_loose_flops.def", "tile.config.tcl",
                  "FAIL me_tile flops on chains: 18 flops, 1 without scan (flop_plain), 1 on no chain (flop_spare)"))

    layout = copy.deepcopy(good)
    tail = layout.nets["scan_out[0]"].pop(0)
    for step in (4, 5):
        flop = f"flop_0_{step}"
        layout.components[flop] = [FLOP_SCAN[0], "PLACED", MARGIN, MARGIN + (16 + step) * SITE[2], "N"]
        layout.nets[f"scan_0_{step}"] = [tail, (flop, "SI")]
        layout.connect("pix_clk", flop, "CLK")
        tail = (flop, "QN")
    layout.nets["scan_out[0]"].insert(0, tail)
    layout.write("tile_unbalanced.def")
    cases.append(("tile_unbalanced", "me_tile", "tile_unbalanced.def", "tile.config.tcl",
                  "FAIL me_tile chain balance: 4 to 6 flops (50.0 %)"))

    layout = copy.deepcopy(good)
    layout.nets["scan_2_4"] = [("flop_2_3", "QN"), ("scan_buffer_3", "A")]
    layout.nets["scan_out[2]"] = [("flop_3_3", "QN"), ("PIN", "scan_out[2]")]
    for name in ("scan_in[3]", "scan_out[3]"):
        del layout.pins[name]
        del layout.nets[name]
    layout.write("tile_three_chains.def")
    cases.append(("tile_three_chains", "me_tile", "tile_three_chains.def", "tile.config.tcl",
                  "FAIL me_tile scan chains: 3 chains from scan_in[j] to scan_out[j]; target exactly 4"))

    layout = copy.deepcopy(good)
    layout.die = (4320, 7560)
    for pin in layout.pins.values():
        if pin[5] == 8640 - 120:
            pin[5] = 7560 - 120
    layout.rows = layout.rows[:20]
    layout.write("tile_aspect.def")
    cases.append(("tile_aspect", "me_tile", "tile_aspect.def", "tile.config.tcl",
                  "FAIL me_tile die aspect: height/width 1.750"))

    layout = copy.deepcopy(good)
    layout.rows = [(x, y, 50) for x, y, sites in layout.rows]
    layout.die = (4860, 9720)
    for pin in layout.pins.values():
        if pin[5] == 8640 - 120:
            pin[5] = 9720 - 120
    layout.rows += [(MARGIN, MARGIN + row * SITE[2], 50) for row in range(24, 28)]
    layout.write("tile_core_area.def")
    cases.append(("tile_core_area", "me_tile", "tile_core_area.def", "tile.config.tcl",
                  "FAIL me_tile core area: core 20.4 um2 against 14.0 um2"))

    write("tile_held.config.tcl", "\n".join(settings + ["set floorplan(core_size) {2.160 6.480}"]) + "\n")
    write("tile_held_other.config.tcl", "\n".join(settings + ["set floorplan(core_size) {2.700 7.560}"]) + "\n")
    write("tile_held_small.config.tcl", "\n".join(settings + ["set floorplan(core_size) {2.160 5.400}"]) + "\n")
    cases.append(("tile_core_held", "me_tile", "tile.def", "tile_held.config.tcl", "PASS"))
    cases.append(("tile_core_held_other", "me_tile", "tile.def", "tile_held_other.config.tcl",
                  "FAIL me_tile core area: core 2.160 x 6.480 um, not the held 2.700 x 7.560 um"))
    cases.append(("tile_core_held_small", "me_tile", "tile_aspect.def", "tile_held_small.config.tcl",
                  "FAIL me_tile core area: core 11.7 um2 against 14.0 um2"))

    cases.append(("tile_signal_layers", "me_tile", "tile.def", "tile_layers.config.tcl",
                  "FAIL me_tile routing layers: signal M2-M6, clock M4-M5"))
    cases.append(("tile_power_grid", "me_tile", "tile.def", "tile_power.config.tcl",
                  "FAIL me_tile power pins: strap layer M5, grid pins M5, stripes M1 M2 M5 M6"))

    layout = copy.deepcopy(good)
    layout.pins["VSS"][2] = "M4"
    layout.write("tile_power_pins.def")
    cases.append(("tile_power_pins", "me_tile", "tile_power_pins.def", "tile.config.tcl",
                  "FAIL me_tile power pins: strap layer M5, grid pins M5, stripes M1 M2 M5, placed power pins M4 M5"))

    good.write("tile_no_nets.def", sections=("COMPONENTS", "PINS"))
    cases.append(("tile_no_nets", "me_tile", "tile_no_nets.def", "tile.config.tcl",
                  "FAIL me_tile input: cannot be evaluated: tests/cases/floorplan/tile_no_nets.def has no NETS statement or section"))
    cases.append(("tile_missing", "me_tile", "absent.def", "tile.config.tcl",
                  "FAIL me_tile input: cannot be evaluated: missing DEF tests/cases/floorplan/absent.def"))


# TOP
# Die 419.328 x 262.08 um (1.6:1). SRAM pairs at both sides with 16.2 um pin channels, tiles of 20 x 40 um
# in a 4 x 2 array with 11 um channels, and a block of rows between the western SRAMs and the tiles that
# holds the top's flops: one a pixel chain ahead of its tile chain, and two on the APB chain.
TOP_WIDTH = 419328
TOP_HEIGHT = 262080
SRAM_CHANNEL = 16200
SRAM_X = {0: 2160, 1: 2160 + SRAM[1] + SRAM_CHANNEL,
          3: TOP_WIDTH - 2160 - SRAM[1], 2: TOP_WIDTH - 2160 - 2 * SRAM[1] - SRAM_CHANNEL}
SRAM_ORIENT = {0: "FN", 1: "N", 2: "FN", 3: "N"}
TILE_CHANNEL = 11000
ARRAY_X = (TOP_WIDTH - 4 * TILE[1] - 3 * TILE_CHANNEL) // 2
TIER_Y = {"south": 80000, "north": 80000 + TILE[2] + TILE_CHANNEL}
ROW_X = 90000


def sram_name(row, bank):
    return f"g_row\\[{row}\\].u_delay.g_bank\\[{bank}\\].u_sram.u_macro"


def tile_name(row, lane):
    return f"g_row\\[{row}\\].u_tile_{lane}"


def tile_place(row, lane):
    column = (0 if row < 2 else 2) + (0 if lane == "even" else 1)
    return ARRAY_X + column * (TILE[1] + TILE_CHANNEL), TIER_Y["north" if row % 2 == 0 else "south"]


def top_layout():
    layout = Layout("cassiopeia_me", (TOP_WIDTH, TOP_HEIGHT))
    for row in range(10):
        layout.rows.append((ROW_X, 100000 + row * SITE[2], 1074))
    for row in range(4):
        for bank in range(3):
            layout.components[sram_name(row, bank)] = [SRAM[0], "FIXED", SRAM_X[row], 4320 + (2 - bank) * 84240, SRAM_ORIENT[row]]
        for lane in ("even", "odd"):
            layout.components[tile_name(row, lane)] = [TILE[0], "FIXED", *tile_place(row, lane), "N"]

    for index, name in enumerate(["vin_y[0]", "vin_y[1]", "pass_in[0]"]):
        edge_pin(layout, name, "INPUT", "north", 160000 + index * 4800, "M5")
    for index, name in enumerate(["vout_y[0]", "vout_y[1]", "pass_out[0]"]):
        edge_pin(layout, name, "OUTPUT", "south", 160000 + index * 4800, "M5")
    west = [("apb_clk", "INPUT"), ("apb_rst_n", "INPUT"), ("apb_psel", "INPUT"), ("apb_prdata[0]", "OUTPUT"),
            ("pix_clk", "INPUT"), ("pix_rst_n", "INPUT"), ("scan_en", "INPUT")]
    west += [(f"scan_in[{index}]", "INPUT") for index in range(33)] + [(f"scan_out[{index}]", "OUTPUT") for index in range(33)]
    for index, (name, direction) in enumerate(west):
        edge_pin(layout, name, direction, "west", 20000 + index * 192, "M4")
    layout.pins["VDD"] = ["INOUT", "POWER", "M9", (-800, -100000, 800, 100000), 200000, 131040]
    layout.pins["VSS"] = ["INOUT", "GROUND", "M9", (-800, -100000, 800, 100000), 205400, 131040]

    layout.components["pix_clk_buffer"] = [BUFFER[0], "PLACED", ROW_X, 100000 + SITE[2], "N"]
    layout.connect("pix_clk", "pix_clk_buffer", "A")
    layout.connect("pix_clk_buffered", "pix_clk_buffer", "Y")
    for row in range(4):
        for bank in range(3):
            layout.connect("pix_clk", sram_name(row, bank), "clk")
        for lane in ("even", "odd"):
            layout.connect("pix_clk", tile_name(row, lane), "pix_clk")
            layout.connect("scan_en", tile_name(row, lane), "scan_en")

    tiles = [(row, lane) for row in range(4) for lane in ("even", "odd")]
    for chain in range(32):
        row, lane = tiles[chain // 4]
        port = chain % 4
        flop = f"u_pixel_flop_{chain}"
        layout.components[flop] = [FLOP_SCAN[0], "PLACED", ROW_X + (chain % 40) * FLOP_SCAN[1], 100000, "N"]
        layout.connect(f"scan_in[{chain}]", flop, "SI")
        layout.connect(f"chain_{chain}_top", flop, "QN")
        layout.connect(f"chain_{chain}_top", tile_name(row, lane), f"scan_in[{port}]")
        layout.nets[f"scan_out[{chain}]"].insert(0, (tile_name(row, lane), f"scan_out[{port}]"))
        layout.connect("pix_clk" if chain < 16 else "pix_clk_buffered", flop, "CLK")
        layout.connect("scan_en", flop, "SE")
    previous = None
    for step in range(2):
        flop = f"u_apb_flop_{step}"
        layout.components[flop] = [FLOP_SCAN[0], "PLACED", ROW_X + step * FLOP_SCAN[1], 100000 + 2 * SITE[2], "N"]
        if previous is None:
            layout.connect("scan_in[32]", flop, "SI")
        else:
            layout.connect("apb_chain", previous, "QN")
            layout.connect("apb_chain", flop, "SI")
        layout.connect("apb_clk", flop, "CLK")
        layout.connect("scan_en", flop, "SE")
        previous = flop
    layout.nets["scan_out[32]"].insert(0, (previous, "QN"))
    layout.connect("scan_out[32]", "PIN", "apb_prdata[0]")
    del layout.nets["apb_prdata[0]"]
    return layout


def tile_abstract():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', f"MACRO {TILE[0]}", "  CLASS BLOCK ;",
             f"  SIZE {TILE[1] / 1000:.3f} BY {TILE[2] / 1000:.3f} ;"]
    pins = [("pix_clk", "INPUT"), ("scan_en", "INPUT")] + [(f"scan_in[{j}]", "INPUT") for j in range(CHAINS)]
    pins += [(f"scan_out[{j}]", "OUTPUT") for j in range(CHAINS)]
    for index, (name, direction) in enumerate(pins):
        x = 1.0 + index * 0.48
        y = TILE[2] / 1000 - 0.24 if direction == "INPUT" else 0.0
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
                  f"        RECT {x:.3f} {y:.3f} {x + 0.024:.3f} {y + 0.24:.3f} ;", "    END", f"  END {name}"]
    lines += [f"END {TILE[0]}", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def top_cases(cases):
    good = top_layout()
    good.write("top.def")
    write("tile_abstract.lef", tile_abstract())
    settings = ["set level(signal_layers) M2-M7", "set level(clock_layers) M4-M7",
                f"set floorplan(hooks) {{{RELATIVE}/top_floorplan.tcl}}", f"set power(grid) {RELATIVE}/top_grid.tcl"]
    write("top.config.tcl", "\n".join(settings) + "\n")
    write("top_layers.config.tcl", "\n".join(line.replace("M2-M7", "M2-M8") for line in settings) + "\n")
    write("top_power.config.tcl", "\n".join(line.replace("top_grid.tcl", "top_grid_low.tcl") for line in settings) + "\n")
    write("top_floorplan.tcl", "cut_rows -halo_width_x 1.08 -halo_width_y 0.27 -row_min_width 2.16\n")
    grid = ["define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9"]
    grid += [f"add_pdn_stripe -grid top -layer {layer} -width 1.6 -pitch 10.8" for layer in ("M5", "M6", "M7", "M8", "M9")]
    write("top_grid.tcl", "\n".join(grid) + "\n")
    write("top_grid_low.tcl", "\n".join(grid[:-2]) + "\n")
    cases.append(("top", "cassiopeia_me", "top.def", "top.config.tcl", "PASS"))

    layout = copy.deepcopy(good)
    for chain in range(32):
        layout.disconnect(f"u_pixel_flop_{chain}", "SI")
    layout.disconnect("u_apb_flop_0", "SI")
    layout.write("top_unstitched.def")
    cases.append(("top_unstitched", "cassiopeia_me", "top_unstitched.def", "top.config.tcl",
                  "FAIL cassiopeia_me scan chains: not stitched: no scan input reaches a scan flop or a tile chain"))

    layout = copy.deepcopy(good)
    layout.disconnect("u_pixel_flop_5", "QN")
    layout.connect("scan_out[5]", "u_pixel_flop_5", "QN")
    layout.disconnect(tile_name(0, "odd"), "scan_out[1]")
    layout.write("top_tile_skipped.def")
    cases.append(("top_tile_skipped", "cassiopeia_me", "top_tile_skipped.def", "top.config.tcl",
                  "FAIL cassiopeia_me tile chains: 31 of 32 tile chains joined, 31 complete chains pass through a tile"))

    layout = copy.deepcopy(good)
    layout.disconnect("u_apb_flop_1", "CLK")
    layout.connect("pix_clk_buffered", "u_apb_flop_1", "CLK")
    layout.write("top_mixed_domains.def")
    cases.append(("top_mixed_domains", "cassiopeia_me", "top_mixed_domains.def", "top.config.tcl",
                  "FAIL cassiopeia_me scan domains: 1 of 33 chains mix domains: scan_in[32] (apb_clk and pix_clk)"))

    layout = copy.deepcopy(good)
    for bank in range(3):
        layout.components[sram_name(1, bank)][4] = "FN"
    layout.write("top_sram_facing.def")
    cases.append(("top_sram_facing", "cassiopeia_me", "top_sram_facing.def", "top.config.tcl",
                  "FAIL cassiopeia_me SRAM pin channels: rows 0 and 1: pins east and east"))

    layout = copy.deepcopy(good)
    layout.components[sram_name(2, 1)][2] -= 4320
    layout.write("top_sram_column.def")
    cases.append(("top_sram_column", "cassiopeia_me", "top_sram_column.def", "top.config.tcl",
                  "FAIL cassiopeia_me SRAM columns: row 2 SRAMs not in one column"))

    layout = copy.deepcopy(good)
    for row in (0, 2):
        for lane in ("even", "odd"):
            layout.components[tile_name(row, lane)][3] += 2000
    layout.write("top_tile_channel.def")
    cases.append(("top_tile_channel", "cassiopeia_me", "top_tile_channel.def", "top.config.tcl",
                  "FAIL cassiopeia_me tile channels: 11.000 um between columns, 13.000 um between tiers"))

    layout = copy.deepcopy(good)
    for lane in ("even", "odd"):
        north = layout.components[tile_name(0, lane)][3]
        layout.components[tile_name(0, lane)][3] = layout.components[tile_name(1, lane)][3]
        layout.components[tile_name(1, lane)][3] = north
    layout.write("top_tile_order.def")
    cases.append(("top_tile_order", "cassiopeia_me", "top_tile_order.def", "top.config.tcl",
                  "FAIL cassiopeia_me tile array: row 0 not in the north tier, row 1 not in the south tier"))

    layout = copy.deepcopy(good)
    layout.components["u_spare_buffer"] = [BUFFER[0], "PLACED", ARRAY_X - 800, TIER_Y["south"] + 5000, "N"]
    layout.write("top_keep_out.def")
    cases.append(("top_keep_out", "cassiopeia_me", "top_keep_out.def", "top.config.tcl",
                  "FAIL cassiopeia_me macro keep-outs: rows or cells inside a keep-out: 1 (u_spare_buffer by g_row\\[1\\].u_tile_even)"))

    layout = copy.deepcopy(good)
    layout.pins["vout_y[1]"][5] = TOP_HEIGHT - 120
    layout.write("top_pin_side.def")
    cases.append(("top_pin_side", "cassiopeia_me", "top_pin_side.def", "top.config.tcl",
                  "FAIL cassiopeia_me pin sides: 1 of 79 ports off their edge: vout_y[1] on north, not south"))

    layout = copy.deepcopy(good)
    layout.die = (TOP_WIDTH - 40000, TOP_HEIGHT)
    for pin in layout.pins.values():
        if pin[4] == TOP_WIDTH - 120:
            pin[4] = TOP_WIDTH - 40000 - 120
    layout.write("top_aspect.def")
    cases.append(("top_aspect", "cassiopeia_me", "top_aspect.def", "top.config.tcl",
                  "FAIL cassiopeia_me die aspect: width/height 1.447"))

    cases.append(("top_signal_layers", "cassiopeia_me", "top.def", "top_layers.config.tcl",
                  "FAIL cassiopeia_me routing layers: signal M2-M8, clock M4-M7"))
    cases.append(("top_power_layers", "cassiopeia_me", "top.def", "top_power.config.tcl",
                  "FAIL cassiopeia_me power layers: grid top stripes M5 M6 M7, pins M9"))


def main():
    cases = []
    tile_cases(cases)
    top_cases(cases)
    lines = ["# case, level, DEF, settings, then PASS or the line that the checker must print"]
    lines += ["\t".join([name, level, f"{RELATIVE}/{def_file}", f"{RELATIVE}/{settings}", expected])
              for name, level, def_file, settings, expected in cases]
    write("cases.tsv", "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
