// Chroma upsampling of one row's keys and background to 4:4:4, with key chroma held inside alpha.
module me_upsampler
    import me_top_pkg::*;
#(
    parameter int KEYERS = 4
) (
    input  logic                            row_clk,
    input  key_pair_t [KEYERS-1:0]          delay_key,
    input  background_pair_t                delay_background,
    output key_444_pair_t [KEYERS-1:0]      upsampled_key,
    output background_444_pair_t            upsampled_background
);

    // The filters take four cycles from the delay output to their own output, and luma, alpha and
    // priority ride along in as many registers. Pair n is in luma stage 1 when pair n + 2 is at the
    // delay output.
    // KEYS
    // Stages 0 and 2 are stored complemented and stages 1 and 3 true, so that each register takes the
    // inverted output of the one before it.
    for (genvar key = 0; key < KEYERS; key++) begin : g_key
        key_luma_alpha_t luma_stage0_n;
        key_luma_alpha_t luma_stage1;
        key_luma_alpha_t luma_stage2_n;
        key_luma_alpha_t luma_stage3;

        always_ff @(posedge row_clk) begin
            luma_stage0_n.y0 <= ~delay_key[key].y0;
            luma_stage0_n.y1 <= ~delay_key[key].y1;
            luma_stage0_n.a0 <= ~delay_key[key].a0;
            luma_stage0_n.a1 <= ~delay_key[key].a1;
            luma_stage0_n.p0 <= ~delay_key[key].p0;
            luma_stage0_n.p1 <= ~delay_key[key].p1;
            luma_stage1 <= ~luma_stage0_n;
            luma_stage2_n <= ~luma_stage1;
            luma_stage3 <= ~luma_stage2_n;
        end

        // ALPHA WINDOWS
        // Half of the expanded alpha a' = A + (A >> 9), so 0..512. A window of 512 + 512 would reach
        // 1024, so the upper bound saturates at 1023.
        logic [9:0] even_half;
        logic [9:0] odd_half;
        logic [9:0] even_low_n;
        logic [9:0] even_high_n;
        logic [9:0] odd_low_n;
        logic [9:0] odd_high_n;

        assign even_half = 10'((11'(luma_stage1.a0) + 11'(luma_stage1.a0[9])) >> 1);
        assign odd_half = 10'((11'(luma_stage1.a1) + 11'(luma_stage1.a1[9])) >> 1);

        // Stored complemented, as the clamps read them beside the filters' complemented taps.
        always_ff @(posedge row_clk) begin
            even_low_n <= ~(10'd512 - even_half);
            odd_low_n <= ~(10'd512 - odd_half);
            even_high_n <= ~((even_half == 10'd512) ? 10'd1023 : 10'd512 + even_half);
            odd_high_n <= ~((odd_half == 10'd512) ? 10'd1023 : 10'd512 + odd_half);
        end

        // FILTERS
        me_chroma_filter u_cb_filter (
            .row_clk,
            .chroma      (delay_key[key].cb),
            .even_low    (~even_low_n),
            .even_high   (~even_high_n),
            .odd_low     (~odd_low_n),
            .odd_high    (~odd_high_n),
            .even_chroma (upsampled_key[key].cb0),
            .odd_chroma  (upsampled_key[key].cb1)
        );

        me_chroma_filter u_cr_filter (
            .row_clk,
            .chroma      (delay_key[key].cr),
            .even_low    (~even_low_n),
            .even_high   (~even_high_n),
            .odd_low     (~odd_low_n),
            .odd_high    (~odd_high_n),
            .even_chroma (upsampled_key[key].cr0),
            .odd_chroma  (upsampled_key[key].cr1)
        );

        assign upsampled_key[key].y0 = luma_stage3.y0;
        assign upsampled_key[key].y1 = luma_stage3.y1;
        assign upsampled_key[key].a0 = luma_stage3.a0;
        assign upsampled_key[key].a1 = luma_stage3.a1;
        assign upsampled_key[key].p0 = luma_stage3.p0;
        assign upsampled_key[key].p1 = luma_stage3.p1;
    end

    // BACKGROUND
    // Background chroma is not held to a window. The full code range 0..1023 only saturates it.
    logic [9:0] background_y0_stage0_n;
    logic [9:0] background_y0_stage1;
    logic [9:0] background_y0_stage2_n;
    logic [9:0] background_y0_stage3;
    logic [9:0] background_y1_stage0_n;
    logic [9:0] background_y1_stage1;
    logic [9:0] background_y1_stage2_n;
    logic [9:0] background_y1_stage3;

    always_ff @(posedge row_clk) begin
        background_y0_stage0_n <= ~delay_background.y0;
        background_y0_stage1 <= ~background_y0_stage0_n;
        background_y0_stage2_n <= ~background_y0_stage1;
        background_y0_stage3 <= ~background_y0_stage2_n;
        background_y1_stage0_n <= ~delay_background.y1;
        background_y1_stage1 <= ~background_y1_stage0_n;
        background_y1_stage2_n <= ~background_y1_stage1;
        background_y1_stage3 <= ~background_y1_stage2_n;
    end

    me_chroma_filter u_background_cb_filter (
        .row_clk,
        .chroma      (delay_background.cb),
        .even_low    (10'd0),
        .even_high   (10'd1023),
        .odd_low     (10'd0),
        .odd_high    (10'd1023),
        .even_chroma (upsampled_background.cb0),
        .odd_chroma  (upsampled_background.cb1)
    );

    me_chroma_filter u_background_cr_filter (
        .row_clk,
        .chroma      (delay_background.cr),
        .even_low    (10'd0),
        .even_high   (10'd1023),
        .odd_low     (10'd0),
        .odd_high    (10'd1023),
        .even_chroma (upsampled_background.cr0),
        .odd_chroma  (upsampled_background.cr1)
    );

    assign upsampled_background.y0 = background_y0_stage3;
    assign upsampled_background.y1 = background_y1_stage3;

endmodule
