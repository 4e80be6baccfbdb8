// Over of one component: carry-propagate add and saturate to the signed 13-bit range.
module me_over_component_sum
    import me_tile_pkg::*;
(
    input  logic [LEVEL_SUM_WIDTH-1:ROUND_SHIFT] sum,
    input  logic [LEVEL_SUM_WIDTH-1:ROUND_SHIFT] carry,
    input  logic                                 round_carry,
    output logic signed [LEVEL_WIDTH-1:0]        result
);

    localparam int WIDTH = LEVEL_SUM_WIDTH - ROUND_SHIFT;

    logic signed [WIDTH-1:0] rounded;

    assign rounded = sum + carry + WIDTH'(round_carry);

    always_comb begin
        if (rounded > WIDTH'(4095)) begin
            result = LEVEL_WIDTH'(4095);
        end else if (rounded < -WIDTH'(4096)) begin
            result = LEVEL_WIDTH'(-4096);
        end else begin
            result = rounded[LEVEL_WIDTH-1:0];
        end
    end

endmodule
