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
    localparam int STAGES = 4;

    // KEYS
    for (genvar key = 0; key < KEYERS; key++) begin : g_key
        key_luma_alpha_t luma_stage [STAGES];

        always_ff @(posedge row_clk) begin
            luma_stage[0].y0 <= delay_key[key].y0;
            luma_stage[0].y1 <= delay_key[key].y1;
            luma_stage[0].a0 <= delay_key[key].a0;
            luma_stage[0].a1 <= delay_key[key].a1;
            luma_stage[0].p0 <= delay_key[key].p0;
            luma_stage[0].p1 <= delay_key[key].p1;
            for (int stage = 1; stage < STAGES; stage++) begin
                luma_stage[stage] <= luma_stage[stage-1];
            end
        end

        // ALPHA WINDOWS
        // Half of the expanded alpha a' = A + (A >> 9), so 0..512. A window of 512 + 512 would reach
        // 1024, so the upper bound saturates at 1023.
        logic [9:0] even_half;
        logic [9:0] odd_half;
        logic [9:0] even_low;
        logic [9:0] even_high;
        logic [9:0] odd_low;
        logic [9:0] odd_high;

        assign even_half = 10'((11'(luma_stage[1].a0) + 11'(luma_stage[1].a0[9])) >> 1);
        assign odd_half = 10'((11'(luma_stage[1].a1) + 11'(luma_stage[1].a1[9])) >> 1);

        always_ff @(posedge row_clk) begin
            even_low <= 10'd512 - even_half;
            odd_low <= 10'd512 - odd_half;
            even_high <= (even_half == 10'd512) ? 10'd1023 : 10'd512 + even_half;
            odd_high <= (odd_half == 10'd512) ? 10'd1023 : 10'd512 + odd_half;
        end

        // FILTERS
        me_chroma_filter u_cb_filter (
            .row_clk,
            .chroma      (delay_key[key].cb),
            .even_low,
            .even_high,
            .odd_low,
            .odd_high,
            .even_chroma (upsampled_key[key].cb0),
            .odd_chroma  (upsampled_key[key].cb1)
        );

        me_chroma_filter u_cr_filter (
            .row_clk,
            .chroma      (delay_key[key].cr),
            .even_low,
            .even_high,
            .odd_low,
            .odd_high,
            .even_chroma (upsampled_key[key].cr0),
            .odd_chroma  (upsampled_key[key].cr1)
        );

        assign upsampled_key[key].y0 = luma_stage[STAGES-1].y0;
        assign upsampled_key[key].y1 = luma_stage[STAGES-1].y1;
        assign upsampled_key[key].a0 = luma_stage[STAGES-1].a0;
        assign upsampled_key[key].a1 = luma_stage[STAGES-1].a1;
        assign upsampled_key[key].p0 = luma_stage[STAGES-1].p0;
        assign upsampled_key[key].p1 = luma_stage[STAGES-1].p1;
    end

    // BACKGROUND
    // Background chroma is not held to a window. The full code range 0..1023 only saturates it.
    logic [9:0] background_y0_stage [STAGES];
    logic [9:0] background_y1_stage [STAGES];

    always_ff @(posedge row_clk) begin
        background_y0_stage[0] <= delay_background.y0;
        background_y1_stage[0] <= delay_background.y1;
        for (int stage = 1; stage < STAGES; stage++) begin
            background_y0_stage[stage] <= background_y0_stage[stage-1];
            background_y1_stage[stage] <= background_y1_stage[stage-1];
        end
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

    assign upsampled_background.y0 = background_y0_stage[STAGES-1];
    assign upsampled_background.y1 = background_y1_stage[STAGES-1];

endmodule
