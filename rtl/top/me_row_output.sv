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
    // which take five clocks from the tile outputs to their last register.
    localparam int LUMA_STAGES = 5;

    logic [9:0] y0_stage [LUMA_STAGES];
    logic [9:0] y1_stage [LUMA_STAGES];

    always_ff @(posedge pix_clk) begin
        y0_stage[0] <= round_code(even_mix_y);
        y1_stage[0] <= round_code(odd_mix_y);
        for (int stage = 1; stage < LUMA_STAGES; stage++) begin
            y0_stage[stage] <= y0_stage[stage-1];
            y1_stage[stage] <= y1_stage[stage-1];
        end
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
    always_ff @(posedge pix_clk) begin
        if (pix_reset || blank) begin
            vout_y0 <= BLACK_Y;
            vout_y1 <= BLACK_Y;
            vout_cb <= BLACK_C;
            vout_cr <= BLACK_C;
        end else begin
            vout_y0 <= y0_stage[LUMA_STAGES-1];
            vout_y1 <= y1_stage[LUMA_STAGES-1];
            vout_cb <= cb;
            vout_cr <= cr;
        end
    end

endmodule
