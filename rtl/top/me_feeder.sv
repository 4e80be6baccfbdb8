// Feeder registers of one tile: one lane of a row's upsampled pair and the row's key enables.
module me_feeder
    import me_top_pkg::*;
#(
    parameter int KEYERS = 4,
    parameter bit ODD = 0                           // 0 feeds the even tile, 1 the odd tile
) (
    input  logic                            row_clk,
    input  key_444_pair_t [KEYERS-1:0]      upsampled_key,
    input  background_444_pair_t            upsampled_background,
    input  logic [KEYERS-1:0]               key_enable_config,
    output logic [KEYERS*10-1:0]            key_y,
    output logic [KEYERS*10-1:0]            key_cb,
    output logic [KEYERS*10-1:0]            key_cr,
    output logic [KEYERS*10-1:0]            key_alpha,
    output logic [KEYERS*4-1:0]             key_priority,
    output logic [KEYERS-1:0]               key_enable,
    output logic [9:0]                      bg_y,
    output logic [9:0]                      bg_cb,
    output logic [9:0]                      bg_cr
);

    // FEEDER REGISTERS
    // Stored complemented, so that the tile pins take the registers' inverted outputs.
    logic [KEYERS*10-1:0]   key_y_n;
    logic [KEYERS*10-1:0]   key_cb_n;
    logic [KEYERS*10-1:0]   key_cr_n;
    logic [KEYERS*10-1:0]   key_alpha_n;
    logic [KEYERS*4-1:0]    key_priority_n;
    logic [KEYERS-1:0]      key_enable_n;
    logic [9:0]             bg_y_n;
    logic [9:0]             bg_cb_n;
    logic [9:0]             bg_cr_n;

    always_ff @(posedge row_clk) begin
        key_enable_n <= ~key_enable_config;
        for (int key = 0; key < KEYERS; key++) begin
            key_y_n[key*10 +: 10] <= ~(ODD ? upsampled_key[key].y1 : upsampled_key[key].y0);
            key_cb_n[key*10 +: 10] <= ~(ODD ? upsampled_key[key].cb1 : upsampled_key[key].cb0);
            key_cr_n[key*10 +: 10] <= ~(ODD ? upsampled_key[key].cr1 : upsampled_key[key].cr0);
            key_alpha_n[key*10 +: 10] <= ~(ODD ? upsampled_key[key].a1 : upsampled_key[key].a0);
            key_priority_n[key*4 +: 4] <= ~(ODD ? upsampled_key[key].p1 : upsampled_key[key].p0);
        end
        bg_y_n <= ~(ODD ? upsampled_background.y1 : upsampled_background.y0);
        bg_cb_n <= ~(ODD ? upsampled_background.cb1 : upsampled_background.cb0);
        bg_cr_n <= ~(ODD ? upsampled_background.cr1 : upsampled_background.cr0);
    end

    assign key_y = ~key_y_n;
    assign key_cb = ~key_cb_n;
    assign key_cr = ~key_cr_n;
    assign key_alpha = ~key_alpha_n;
    assign key_priority = ~key_priority_n;
    assign key_enable = ~key_enable_n;
    assign bg_y = ~bg_y_n;
    assign bg_cb = ~bg_cb_n;
    assign bg_cr = ~bg_cr_n;

endmodule
