// First level of the over tree: slot 0 over slot 1 and slot 2 over slot 3 (s4, s5).
module me_tile_level1
    import me_tile_pkg::*;
#(
    parameter int KEYERS = 4,
    parameter int PAIRS = KEYERS / 2
) (
    input  logic                                                     pix_clk,
    input  logic [KEYERS-1:0][COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s3_slot_level,
    input  logic [KEYERS-1:1][ALPHA_WIDTH-1:0]                       s3_slot_alpha,
    input  logic [PAIRS-1:0][ALPHA_WIDTH-1:0]                        s3_one_minus,
    input  logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0]             s3_bg_level,
    output logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]                   s5_pair0_level,
    output logic [ALPHA_WIDTH-1:0]                                   s5_pair0_one_minus,
    output logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]                   s5_pair1_level,
    output logic [ALPHA_WIDTH-1:0]                                   s5_pair1_alpha,
    output logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0]             s5_bg_level
);

    // PAIR 0 PRODUCTS
    // Pair 0 is the front at level 2, which needs its 1 - a and not its alpha.
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] pair0_sum;
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] pair0_carry;
    logic [COMPONENTS-1:0]                                pair0_round_carry;
    logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 pair0_one_minus_sum;
    logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 pair0_one_minus_carry;
    logic                                                 pair0_one_minus_round_carry;

    for (genvar component = 0; component < COMPONENTS; component++) begin : g_pair0_component
        me_over_product u_product (
            .one_minus   (s3_one_minus[0]),
            .front       ({s3_slot_level[0][component], 2'b00}),
            .back        ({s3_slot_level[1][component], 2'b00}),
            .sum         (pair0_sum[component]),
            .carry       (pair0_carry[component]),
            .round_carry (pair0_round_carry[component])
        );
    end

    me_over_product #(
        .WIDTH     (ALPHA_WIDTH + 1),
        .SUM_WIDTH (ALPHA_SUM_WIDTH),
        .SUBTRACT  (1'b1)
    ) u_pair0_one_minus_product (
        .one_minus   (s3_one_minus[0]),
        .front       ({1'b0, s3_one_minus[0]}),
        .back        ({1'b0, s3_slot_alpha[1]}),
        .sum         (pair0_one_minus_sum),
        .carry       (pair0_one_minus_carry),
        .round_carry (pair0_one_minus_round_carry)
    );

    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] s4_pair0_sum;
    logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] s4_pair0_carry;
    logic [COMPONENTS-1:0]                                s4_pair0_round_carry;
    logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 s4_pair0_one_minus_sum;
    logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 s4_pair0_one_minus_carry;
    logic                                                 s4_pair0_one_minus_round_carry;

    always_ff @(posedge pix_clk) begin
        s4_pair0_sum <= pair0_sum;
        s4_pair0_carry <= pair0_carry;
        s4_pair0_round_carry <= pair0_round_carry;
        s4_pair0_one_minus_sum <= pair0_one_minus_sum;
        s4_pair0_one_minus_carry <= pair0_one_minus_carry;
        s4_pair0_one_minus_round_carry <= pair0_one_minus_round_carry;
    end

    // PAIR 0 SUMS
    logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0] pair0_level;
    logic [ALPHA_WIDTH-1:0]                 pair0_one_minus;

    for (genvar component = 0; component < COMPONENTS; component++) begin : g_pair0_sum
        me_over_component_sum u_sum (
            .sum         (s4_pair0_sum[component]),
            .carry       (s4_pair0_carry[component]),
            .round_carry (s4_pair0_round_carry[component]),
            .result      (pair0_level[component])
        );
    end

    me_over_alpha_sum u_pair0_one_minus_sum (
        .sum         (s4_pair0_one_minus_sum),
        .carry       (s4_pair0_one_minus_carry),
        .round_carry (s4_pair0_one_minus_round_carry),
        .result      (pair0_one_minus)
    );

    always_ff @(posedge pix_clk) begin
        s5_pair0_level <= pair0_level;
        s5_pair0_one_minus <= pair0_one_minus;
    end

    // PAIR 1
    // Pair 1 is the back at level 2, which needs its alpha and not its 1 - a. With three keyers slot 2
    // has no partner and waits here for a level.
    if (KEYERS > 3) begin : g_pair1_over
        logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] pair1_sum;
        logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] pair1_carry;
        logic [COMPONENTS-1:0]                                pair1_round_carry;
        logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 pair1_alpha_sum;
        logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 pair1_alpha_carry;
        logic                                                 pair1_alpha_round_carry;

        for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
            me_over_product u_product (
                .one_minus   (s3_one_minus[1]),
                .front       ({s3_slot_level[2][component], 2'b00}),
                .back        ({s3_slot_level[3][component], 2'b00}),
                .sum         (pair1_sum[component]),
                .carry       (pair1_carry[component]),
                .round_carry (pair1_round_carry[component])
            );
        end

        me_over_product #(
            .WIDTH     (ALPHA_WIDTH + 1),
            .SUM_WIDTH (ALPHA_SUM_WIDTH)
        ) u_alpha_product (
            .one_minus   (s3_one_minus[1]),
            .front       ({1'b0, s3_slot_alpha[2]}),
            .back        ({1'b0, s3_slot_alpha[3]}),
            .sum         (pair1_alpha_sum),
            .carry       (pair1_alpha_carry),
            .round_carry (pair1_alpha_round_carry)
        );

        logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] s4_pair1_sum;
        logic [COMPONENTS-1:0][LEVEL_SUM_WIDTH-1:ROUND_SHIFT] s4_pair1_carry;
        logic [COMPONENTS-1:0]                                s4_pair1_round_carry;
        logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 s4_pair1_alpha_sum;
        logic [ALPHA_SUM_WIDTH-1:ROUND_SHIFT]                 s4_pair1_alpha_carry;
        logic                                                 s4_pair1_alpha_round_carry;

        always_ff @(posedge pix_clk) begin
            s4_pair1_sum <= pair1_sum;
            s4_pair1_carry <= pair1_carry;
            s4_pair1_round_carry <= pair1_round_carry;
            s4_pair1_alpha_sum <= pair1_alpha_sum;
            s4_pair1_alpha_carry <= pair1_alpha_carry;
            s4_pair1_alpha_round_carry <= pair1_alpha_round_carry;
        end

        logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0] pair1_level;
        logic [ALPHA_WIDTH-1:0]                 pair1_alpha;

        for (genvar component = 0; component < COMPONENTS; component++) begin : g_sum
            me_over_component_sum u_sum (
                .sum         (s4_pair1_sum[component]),
                .carry       (s4_pair1_carry[component]),
                .round_carry (s4_pair1_round_carry[component]),
                .result      (pair1_level[component])
            );
        end

        me_over_alpha_sum u_alpha_sum (
            .sum         (s4_pair1_alpha_sum),
            .carry       (s4_pair1_alpha_carry),
            .round_carry (s4_pair1_alpha_round_carry),
            .result      (pair1_alpha)
        );

        always_ff @(posedge pix_clk) begin
            s5_pair1_level <= pair1_level;
            s5_pair1_alpha <= pair1_alpha;
        end
    end else begin : g_pair1_wait
        logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s4_slot2_level;
        logic [ALPHA_WIDTH-1:0]                       s4_slot2_alpha;
        logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s5_slot2_level;
        logic [ALPHA_WIDTH-1:0]                       s5_slot2_alpha;

        always_ff @(posedge pix_clk) begin
            s4_slot2_level <= s3_slot_level[2];
            s4_slot2_alpha <= s3_slot_alpha[2];
            s5_slot2_level <= s4_slot2_level;
            s5_slot2_alpha <= s4_slot2_alpha;
        end

        for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
            assign s5_pair1_level[component] = {s5_slot2_level[component], 2'b00};
        end

        assign s5_pair1_alpha = s5_slot2_alpha;
    end

    // BACKGROUND
    logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s4_bg_level;

    always_ff @(posedge pix_clk) begin
        s4_bg_level <= s3_bg_level;
        s5_bg_level <= s4_bg_level;
    end

endmodule
