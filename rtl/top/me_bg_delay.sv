// Background delay of one row: six plain registers, the key delay buffer's latency at D = 0.
module me_bg_delay
    import me_top_pkg::*;
(
    input  logic                row_clk,
    input  background_pair_t    n0_background,
    output background_pair_t    delay_background
);

    localparam int PAIRS = 3;

    // Stage 2i is stored complemented and stage 2i + 1 true, so that each register takes the inverted
    // output of the one before it.
    background_pair_t even_stage_n [PAIRS];
    background_pair_t odd_stage [PAIRS];

    always_ff @(posedge row_clk) begin
        even_stage_n[0] <= ~n0_background;
        odd_stage[0] <= ~even_stage_n[0];
        for (int pair = 1; pair < PAIRS; pair++) begin
            even_stage_n[pair] <= ~odd_stage[pair-1];
            odd_stage[pair] <= ~even_stage_n[pair];
        end
    end

    assign delay_background = odd_stage[PAIRS-1];

endmodule
