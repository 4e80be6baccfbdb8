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
    output logic [9:0]  vout_y0,
    output logic [9:0]  vout_y1,
    output logic [9:0]  vout_cb,
    output logic [9:0]  vout_cr
);

    logic [9:0] y0;
    logic [9:0] y1;
    logic [9:0] cb;
    logic [9:0] cr;

    me_decimator u_y0_decimator (
        .code  (even_mix_y),
        .value (y0)
    );

    me_decimator u_y1_decimator (
        .code  (odd_mix_y),
        .value (y1)
    );

    me_decimator u_cb_decimator (
        .code  (even_mix_cb),
        .value (cb)
    );

    me_decimator u_cr_decimator (
        .code  (even_mix_cr),
        .value (cr)
    );

    always_ff @(posedge pix_clk) begin
        if (pix_reset || blank) begin
            vout_y0 <= BLACK_Y;
            vout_y1 <= BLACK_Y;
            vout_cb <= BLACK_C;
            vout_cr <= BLACK_C;
        end else begin
            vout_y0 <= y0;
            vout_y1 <= y1;
            vout_cb <= cb;
            vout_cr <= cr;
        end
    end

endmodule
