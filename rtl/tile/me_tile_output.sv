// Output port registers of the tile, with the offsets restored (s10).
module me_tile_output
    import me_tile_pkg::*;
(
    input  logic                                   pix_clk,
    input  logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0] s9_mix_level,
    output logic [11:0]                            mix_y,
    output logic [11:0]                            mix_cb,
    output logic [11:0]                            mix_cr
);

    // Offsets 64 * 4 for Y and 512 * 4 for chroma, then saturation to a 12-bit code.
    function automatic logic [11:0] to_code(input logic [LEVEL_WIDTH-1:0] level,
                                            input logic [LEVEL_WIDTH:0]   offset);
        logic signed [LEVEL_WIDTH:0] code;
        code = $signed({level[LEVEL_WIDTH-1], level}) + $signed(offset);
        if (code < 0) begin
            return '0;
        end else if (code > (LEVEL_WIDTH+1)'(4095)) begin
            return 12'd4095;
        end
        return code[11:0];
    endfunction

    logic [11:0] s10_mix_y;
    logic [11:0] s10_mix_cb;
    logic [11:0] s10_mix_cr;

    always_ff @(posedge pix_clk) begin
        s10_mix_y <= to_code(s9_mix_level[0], (LEVEL_WIDTH+1)'(256));
        s10_mix_cb <= to_code(s9_mix_level[1], (LEVEL_WIDTH+1)'(2048));
        s10_mix_cr <= to_code(s9_mix_level[2], (LEVEL_WIDTH+1)'(2048));
    end

    assign mix_y = s10_mix_y;
    assign mix_cb = s10_mix_cb;
    assign mix_cr = s10_mix_cr;

endmodule
