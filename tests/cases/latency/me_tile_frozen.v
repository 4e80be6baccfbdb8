// Stand-in for a tile whose outputs never change, for the latency check's own cases.
module me_tile_frozen (
    input         pix_clk,
    input         scan_en,
    input  [9:0]  bg_cb,
    input  [9:0]  bg_cr,
    input  [9:0]  bg_y,
    input  [39:0] key_alpha,
    input  [39:0] key_cb,
    input  [39:0] key_cr,
    input  [3:0]  key_enable,
    input  [15:0] key_priority,
    input  [39:0] key_y,
    output [11:0] mix_cb,
    output [11:0] mix_cr,
    output [11:0] mix_y,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    assign scan_out = 4'b0;
    assign mix_cb = 12'd2048;
    assign mix_cr = 12'd2048;
    assign mix_y = 12'd256;

endmodule
