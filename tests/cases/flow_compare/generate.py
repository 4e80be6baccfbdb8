import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
SRAM = "g_row[0].u_delay.g_bank[0].u_sram.u_macro"

# ENDPOINTS
# One of each class: (endpoint, startpoint, flow hold ps, sign-off hold ps, flow setup ps, sign-off setup ps).
ENDPOINTS = [
    ("g_row[2].u_north.n0_key[39]$_DFF_P_/D", "vin_key_a1[89]", 2.65, -0.84, 95.0, 92.0),
    (f"{SRAM}/wd_in[14]", "g_row[0].u_north.n0_older[14]$_DFF_P_/QN", 20.56, 14.07, 140.0, 141.0),
    ("u_pass.north_stage[1]$_DFF_P_/SI", "u_pass.north_stage[0]$_DFF_P_/QN", 9.1, 8.3, 500.0, 501.0),
    ("g_row[3].u_output.u_cr_decimator.output_sum[13]$_DFF_P_/D",
     "g_row[3].u_output.u_cr_decimator.residual[4]$_DFF_P_/QN", 30.0, 29.5, 83.28, 90.31),
]
PORTS = ["vin_key_a1[89]", "pix_clk", "vout_y0[0]"]


def write(name, lines):
    with open(os.path.join(FOLDER, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def flow_lines(mode, endpoints):
    lines = [f"mode {mode}", "database tests.odb", "spef tests.spef", f"sdc constraints/cassiopeia_me/{mode}.sdc", "units ps"]
    for pin, start, hold, _, setup, _ in endpoints:
        port = "1" if start in PORTS else "0"
        lines.append(f"slack\tmin\thold\tfast\t{hold:.4f}\t{pin}\t{start}\t{port}")
        lines.append(f"slack\tmax\tsetup\tslow\t{setup:.4f}\t{pin}\t{start}\t{port}")
    lines += ["worst\tmin\tall\t0\t4", "worst\tmax\tall\t0\t4", "done"]
    return lines


def signoff_lines(side, endpoints):
    lines = ["sdc\tcreate_clock\t-name\tpix_clk\t-period\t0.842000\tports:pix_clk",
             f"cell\tfakeram7_256x256\t56.0\t{SRAM}"]
    lines += [f"port\t{port}\tinput\t0\t0\t0" for port in PORTS]
    for pin, start, hold, signoff_hold, setup, signoff_setup in endpoints:
        if side == "min":
            lines.append(f"slack\tmin\thold\t0\t{signoff_hold / 1000:.6f}\t{pin}\t{start}")
        else:
            lines.append(f"slack\tmax\tsetup\t0\t{signoff_setup / 1000:.6f}\t{pin}\t{start}")
    lines += [f"macro_pin\t{SRAM}/wd_in[14]", "end"]
    return lines


def signoff_folder(name, endpoints, extra=None):
    for corner, side in (("FF", "min"), ("SS", "max")):
        os.makedirs(os.path.join(FOLDER, name, "func", corner), exist_ok=True)
        lines = signoff_lines(side, endpoints)
        if extra and corner == "FF":
            lines.insert(3, extra)
        write(os.path.join(name, "func", corner, "sta.tsv"), lines)


def main():
    write("flow_good.tsv", flow_lines("func", ENDPOINTS))
    write("flow_truncated.tsv", flow_lines("func", ENDPOINTS)[:8])
    write("flow_missing_endpoint.tsv", flow_lines("func", ENDPOINTS[1:]))
    write("flow_no_sram.tsv", flow_lines("func", [ENDPOINTS[0]] + ENDPOINTS[2:]))
    unparsed = flow_lines("func", ENDPOINTS)
    unparsed.insert(7, "slack\tmin\thold\tfast\t1.0\tlonely_pin")
    write("flow_unparsed.tsv", unparsed)
    signoff_folder("signoff_good", ENDPOINTS)
    signoff_folder("signoff_no_sram", [ENDPOINTS[0]] + ENDPOINTS[2:])
    signoff_folder("signoff_unparsed", ENDPOINTS, extra="slackish\tmin\t0.1")


if __name__ == "__main__":
    main()
