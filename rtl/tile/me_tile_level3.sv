// Third level of the over tree: the key stack over the opaque background (s8, s9).
module me_tile_level3
    import me_tile_pkg::*;
(
    input  logic                                         pix_clk,
    input  logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]       s7_stack_level,
    input  logic [ALPHA_WIDTH-1:0]                       s7_stack_one_minus,
    input  logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s7_bg_level,
    output logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]       s9_mix_level
);

    // PRODUCTS
    // The background alpha is 1.0, so the result is opaque and has no alpha product.
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] mix_sum;
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] mix_carry;
    logic [COMPONENTS-1:0]                                mix_round_carry;

    for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
        me_over_product u_product (
            .one_minus   (s7_stack_one_minus),
            .front       (s7_stack_level[component]),
            .back        ({s7_bg_level[component], 2'b00}),
            .sum         (mix_sum[component]),
            .carry       (mix_carry[component]),
            .round_carry (mix_round_carry[component])
        );
    end

    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] s8_mix_sum;
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] s8_mix_carry;
    logic [COMPONENTS-1:0]                                s8_mix_round_carry;

    always_ff @(posedge pix_clk) begin
        s8_mix_sum <= mix_sum;
        s8_mix_carry <= mix_carry;
        s8_mix_round_carry <= mix_round_carry;
    end

    // SUMS
    logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0] mix_level;

    for (genvar component = 0; component < COMPONENTS; component++) begin : g_sum
        me_over_component_sum u_sum (
            .sum         (s8_mix_sum[component]),
            .carry       (s8_mix_carry[component]),
            .round_carry (s8_mix_round_carry[component]),
            .result      (mix_level[component])
        );
    end

    always_ff @(posedge pix_clk) begin
        s9_mix_level <= mix_level;
    end

endmodule
