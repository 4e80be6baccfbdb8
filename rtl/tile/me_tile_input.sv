// Input port registers of the tile (s1).
module me_tile_input #(
    parameter int KEYERS = 4
) (
    input  logic                        pix_clk,
    input  logic                        scan_en,
    input  logic [KEYERS*10-1:0]        key_y,
    input  logic [KEYERS*10-1:0]        key_cb,
    input  logic [KEYERS*10-1:0]        key_cr,
    input  logic [KEYERS*10-1:0]        key_alpha,
    input  logic [KEYERS*4-1:0]         key_priority,
    input  logic [KEYERS-1:0]           key_enable,
    input  logic [9:0]                  bg_y,
    input  logic [9:0]                  bg_cb,
    input  logic [9:0]                  bg_cr,
    output logic [KEYERS-1:0][2:0][9:0] s1_key_code,        // Y, Cb, Cr codes
    output logic [KEYERS-1:0][9:0]      s1_key_alpha,
    output logic [KEYERS-1:0][3:0]      s1_key_priority,
    output logic [KEYERS-1:0]           s1_key_enable,
    output logic [2:0][9:0]             s1_bg_code
);

    // GATED KEY BANKS
    // A bank loads only in the cycles in which its key is enabled. Its contents are stale or unknown
    // otherwise, which the next stage masks with the ungated enable register.
    for (genvar key = 0; key < KEYERS; key++) begin : g_key
        logic       bank_clk;
        logic [9:0] s1_y;
        logic [9:0] s1_cb;
        logic [9:0] s1_cr;
        logic [9:0] s1_alpha;
        logic [3:0] s1_priority;

        me_clock_gate u_bank_gate (
            .clk         (pix_clk),
            .enable      (key_enable[key]),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            s1_y <= key_y[key*10 +: 10];
            s1_cb <= key_cb[key*10 +: 10];
            s1_cr <= key_cr[key*10 +: 10];
            s1_alpha <= key_alpha[key*10 +: 10];
            s1_priority <= key_priority[key*4 +: 4];
        end

        assign s1_key_code[key] = {s1_cr, s1_cb, s1_y};
        assign s1_key_alpha[key] = s1_alpha;
        assign s1_key_priority[key] = s1_priority;
    end

    // UNGATED REGISTERS
    always_ff @(posedge pix_clk) begin
        s1_key_enable <= key_enable;
        s1_bg_code <= {bg_cr, bg_cb, bg_y};
    end

endmodule
