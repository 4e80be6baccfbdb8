// Second level of the over tree: pair 0 over pair 1 (s6, s7).
module me_tile_level2
    import me_tile_pkg::*;
(
    input  logic                                         pix_clk,
    input  logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]       s5_pair0_level,
    input  logic [ALPHA_WIDTH-1:0]                       s5_pair0_one_minus,
    input  logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]       s5_pair1_level,
    input  logic [ALPHA_WIDTH-1:0]                       s5_pair1_alpha,
    input  logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s5_bg_level,
    output logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]       s7_stack_level,
    output logic [ALPHA_WIDTH-1:0]                       s7_stack_one_minus,
    output logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s7_bg_level
);

    // PRODUCTS
    // The stack goes over the opaque background next, which needs its 1 - a and not its alpha.
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] stack_sum;
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] stack_carry;
    logic [COMPONENTS-1:0]                                stack_round_carry;
    logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 one_minus_sum;
    logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 one_minus_carry;
    logic                                                 one_minus_round_carry;

    for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
        me_over_product u_product (
            .one_minus   (s5_pair0_one_minus),
            .front       (s5_pair0_level[component]),
            .back        (s5_pair1_level[component]),
            .sum         (stack_sum[component]),
            .carry       (stack_carry[component]),
            .round_carry (stack_round_carry[component])
        );
    end

    me_over_product #(
        .WIDTH     (ALPHA_WIDTH + 1),
        .SUM_WIDTH (ALPHA_SUM_WIDTH),
        .SUBTRACT  (1'b1)
    ) u_one_minus_product (
        .one_minus   (s5_pair0_one_minus),
        .front       ({1'b0, s5_pair0_one_minus}),
        .back        ({1'b0, s5_pair1_alpha}),
        .sum         (one_minus_sum),
        .carry       (one_minus_carry),
        .round_carry (one_minus_round_carry)
    );

    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] s6_stack_sum;
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] s6_stack_carry;
    logic [COMPONENTS-1:0]                                s6_stack_round_carry;
    logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 s6_one_minus_sum;
    logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 s6_one_minus_carry;
    logic                                                 s6_one_minus_round_carry;
    logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0]         s6_bg_level;

    always_ff @(posedge pix_clk) begin
        s6_stack_sum <= stack_sum;
        s6_stack_carry <= stack_carry;
        s6_stack_round_carry <= stack_round_carry;
        s6_one_minus_sum <= one_minus_sum;
        s6_one_minus_carry <= one_minus_carry;
        s6_one_minus_round_carry <= one_minus_round_carry;
        s6_bg_level <= s5_bg_level;
    end

    // SUMS
    logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0] stack_level;
    logic [ALPHA_WIDTH-1:0]                 stack_one_minus;

    for (genvar component = 0; component < COMPONENTS; component++) begin : g_sum
        me_over_component_sum u_sum (
            .sum         (s6_stack_sum[component]),
            .carry       (s6_stack_carry[component]),
            .round_carry (s6_stack_round_carry[component]),
            .result      (stack_level[component])
        );
    end

    me_over_alpha_sum u_one_minus_sum (
        .sum         (s6_one_minus_sum),
        .carry       (s6_one_minus_carry),
        .round_carry (s6_one_minus_round_carry),
        .result      (stack_one_minus)
    );

    always_ff @(posedge pix_clk) begin
        s7_stack_level <= stack_level;
        s7_stack_one_minus <= stack_one_minus;
        s7_bg_level <= s6_bg_level;
    end

endmodule
