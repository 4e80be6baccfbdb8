// Output registers of one row: decimated tile outputs, or black while the row is blanked.
module me_row_output
    import me_top_pkg::*;
(
    input  logic        pix_clk,
    input  logic        pix_reset,
    input  logic        blank,
    input  logic [11:0] even_mix_y,
    input  logic [11:0] even_mix_cb,
    input  logic [11:0] even_mix_cr,
    input  logic [11:0] odd_mix_y,
    input  logic [11:0] odd_mix_cb,
    input  logic [11:0] odd_mix_cr,
    output logic [9:0]  vout_y0,
    output logic [9:0]  vout_y1,
    output logic [9:0]  vout_cb,
    output logic [9:0]  vout_cr
);

    // LUMA
    // Luma is rounded ahead of the south register and waits there for the chroma decimators,
    // which take five clocks from the tile outputs to their last register. Stages 1 and 3 are stored
    // complemented, so that each register takes the inverted output of the one before it.
    logic [9:0] y0_stage0;
    logic [9:0] y0_stage1_n;
    logic [9:0] y0_stage2;
    logic [9:0] y0_stage3_n;
    logic [9:0] y0_stage4;
    logic [9:0] y1_stage0;
    logic [9:0] y1_stage1_n;
    logic [9:0] y1_stage2;
    logic [9:0] y1_stage3_n;
    logic [9:0] y1_stage4;

    always_ff @(posedge pix_clk) begin
        y0_stage0 <= round_code(even_mix_y);
        y0_stage1_n <= ~y0_stage0;
        y0_stage2 <= ~y0_stage1_n;
        y0_stage3_n <= ~y0_stage2;
        y0_stage4 <= ~y0_stage3_n;
        y1_stage0 <= round_code(odd_mix_y);
        y1_stage1_n <= ~y1_stage0;
        y1_stage2 <= ~y1_stage1_n;
        y1_stage3_n <= ~y1_stage2;
        y1_stage4 <= ~y1_stage3_n;
    end

    // CHROMA
    logic [9:0] cb;
    logic [9:0] cr;

    me_decimator u_cb_decimator (
        .pix_clk,
        .even_code (even_mix_cb),
        .odd_code  (odd_mix_cb),
        .value     (cb)
    );

    me_decimator u_cr_decimator (
        .pix_clk,
        .even_code (even_mix_cr),
        .odd_code  (odd_mix_cr),
        .value     (cr)
    );

    // OUTPUT REGISTERS
    // Stored complemented, so that the ports take the registers' inverted outputs.
    logic [9:0] vout_y0_n;
    logic [9:0] vout_y1_n;
    logic [9:0] vout_cb_n;
    logic [9:0] vout_cr_n;

    always_ff @(posedge pix_clk) begin
        if (pix_reset || blank) begin
            vout_y0_n <= ~BLACK_Y;
            vout_y1_n <= ~BLACK_Y;
            vout_cb_n <= ~BLACK_C;
            vout_cr_n <= ~BLACK_C;
        end else begin
            vout_y0_n <= ~y0_stage4;
            vout_y1_n <= ~y1_stage4;
            vout_cb_n <= ~cb;
            vout_cr_n <= ~cr;
        end
    end

    assign vout_y0 = ~vout_y0_n;
    assign vout_y1 = ~vout_y1_n;
    assign vout_cb = ~vout_cb_n;
    assign vout_cr = ~vout_cr_n;

endmodule
