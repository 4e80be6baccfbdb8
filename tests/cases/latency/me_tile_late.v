// Tile netlist with one more clock on its outputs, for the latency check's own cases.
module me_tile_late (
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
    output reg [11:0] mix_cb,
    output reg [11:0] mix_cr,
    output reg [11:0] mix_y,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    wire [11:0] tile_cb;
    wire [11:0] tile_cr;
    wire [11:0] tile_y;

    me_tile tile (
        .pix_clk      (pix_clk),
        .scan_en      (scan_en),
        .bg_cb        (bg_cb),
        .bg_cr        (bg_cr),
        .bg_y         (bg_y),
        .key_alpha    (key_alpha),
        .key_cb       (key_cb),
        .key_cr       (key_cr),
        .key_enable   (key_enable),
        .key_priority (key_priority),
        .key_y        (key_y),
        .mix_cb       (tile_cb),
        .mix_cr       (tile_cr),
        .mix_y        (tile_y),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    always @(posedge pix_clk) begin
        mix_cb <= tile_cb;
        mix_cr <= tile_cr;
        mix_y <= tile_y;
    end

endmodule
