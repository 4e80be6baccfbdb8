// Background delay of one row: six plain registers, the key delay buffer's latency at D = 0.
module me_bg_delay
    import me_top_pkg::*;
(
    input  logic                row_clk,
    input  background_pair_t    n0_background,
    output background_pair_t    delay_background
);

    localparam int STAGES = 6;

    background_pair_t stage [STAGES];

    always_ff @(posedge row_clk) begin
        stage[0] <= n0_background;
        for (int index = 1; index < STAGES; index++) begin
            stage[index] <= stage[index-1];
        end
    end

    assign delay_background = stage[STAGES-1];

endmodule
