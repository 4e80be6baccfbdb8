// Over of alpha or of 1 - a: carry-propagate add and clamp to 0..1024.
module me_over_alpha_sum
    import me_tile_pkg::*;
(
    input  logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT] sum,
    input  logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT] carry,
    input  logic                                 round_carry,
    output logic [ALPHA_WIDTH-1:0]               result
);

    localparam int WIDTH = ALPHA_SUM_WIDTH - ROUND_SHIFT;

    logic signed [WIDTH-1:0] rounded;

    assign rounded = sum + carry + WIDTH'(round_carry);

    always_comb begin
        if (rounded > WIDTH'(1024)) begin
            result = ALPHA_WIDTH'(1024);
        end else if (rounded < 0) begin
            result = '0;
        end else begin
            result = rounded[ALPHA_WIDTH-1:0];
        end
    end

endmodule
