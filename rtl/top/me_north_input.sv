// North input registers (n0) of one row.
module me_north_input
    import me_top_pkg::*;
#(
    parameter int KEYERS = 4
) (
    input  logic                        row_clk,
    input  logic                        pix_clk,
    input  logic                        scan_en,
    input  logic                        row_enable,
    input  logic                        phase,
    input  logic [9:0]                  vin_bg_y0,
    input  logic [9:0]                  vin_bg_y1,
    input  logic [9:0]                  vin_bg_cb,
    input  logic [9:0]                  vin_bg_cr,
    input  logic [KEYERS*10-1:0]        vin_key_y0,
    input  logic [KEYERS*10-1:0]        vin_key_y1,
    input  logic [KEYERS*10-1:0]        vin_key_a0,
    input  logic [KEYERS*10-1:0]        vin_key_a1,
    input  logic [KEYERS*10-1:0]        vin_key_cb,
    input  logic [KEYERS*10-1:0]        vin_key_cr,
    input  logic [KEYERS*4-1:0]         vin_key_p0,
    input  logic [KEYERS*4-1:0]         vin_key_p1,
    output key_pair_t [KEYERS-1:0]      n0_key,
    output key_pair_t [KEYERS-1:0]      n0_older,           // the sample before n0_key, in phase-1 cycles
    output background_pair_t            n0_background
);

    always_ff @(posedge row_clk) begin
        n0_background.y0 <= vin_bg_y0;
        n0_background.y1 <= vin_bg_y1;
        n0_background.cb <= vin_bg_cb;
        n0_background.cr <= vin_bg_cr;
    end

    // KEY SAMPLES
    // The delay buffer writes a word of two samples in each phase-1 cycle, and the keys go nowhere else.
    // n0_key takes the ports at the close of each phase-0 cycle and n0_older at the close of each phase-1
    // cycle, so that in a phase-1 cycle they hold the current and the previous sample. Each clock runs in
    // every other cycle, and both feed the SRAM directly from their inverted outputs.
    logic key_clk;
    logic older_clk;

    me_clock_gate u_key_gate (
        .clk         (pix_clk),
        .enable      (row_enable & !phase),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    me_clock_gate u_older_gate (
        .clk         (pix_clk),
        .enable      (row_enable & phase),
        .test_enable (scan_en),
        .gated_clk   (older_clk)
    );

    for (genvar key = 0; key < KEYERS; key++) begin : g_key
        always_ff @(posedge key_clk) begin
            n0_key[key].y0 <= vin_key_y0[key*10 +: 10];
            n0_key[key].y1 <= vin_key_y1[key*10 +: 10];
            n0_key[key].a0 <= vin_key_a0[key*10 +: 10];
            n0_key[key].a1 <= vin_key_a1[key*10 +: 10];
            n0_key[key].cb <= vin_key_cb[key*10 +: 10];
            n0_key[key].cr <= vin_key_cr[key*10 +: 10];
            n0_key[key].p0 <= vin_key_p0[key*4 +: 4];
            n0_key[key].p1 <= vin_key_p1[key*4 +: 4];
        end
    end

    for (genvar key = 0; key < KEYERS; key++) begin : g_older
        always_ff @(posedge older_clk) begin
            n0_older[key].y0 <= vin_key_y0[key*10 +: 10];
            n0_older[key].y1 <= vin_key_y1[key*10 +: 10];
            n0_older[key].a0 <= vin_key_a0[key*10 +: 10];
            n0_older[key].a1 <= vin_key_a1[key*10 +: 10];
            n0_older[key].cb <= vin_key_cb[key*10 +: 10];
            n0_older[key].cr <= vin_key_cr[key*10 +: 10];
            n0_older[key].p0 <= vin_key_p0[key*4 +: 4];
            n0_older[key].p1 <= vin_key_p1[key*4 +: 4];
        end
    end

endmodule
