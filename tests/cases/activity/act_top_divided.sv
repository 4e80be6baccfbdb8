// Small top whose lane clocks come from a divider instead of a clock gate.
module act_top (
    input  logic        pix_clk,
    input  logic        apb_clk,
    input  logic        scan_en,
    input  logic [1:0]  lane_enable,
    input  logic [31:0] apb_data,
    input  logic [31:0] pixel,
    output logic [31:0] lane_out [2]
);

    // APB REGISTER
    logic [31:0] config_word;

    always_ff @(posedge apb_clk) begin
        config_word <= apb_data;
    end

    // FREE-RUNNING COUNTER
    logic [3:0] count;

    always_ff @(posedge pix_clk) begin
        count <= count + 4'd1;
    end

    // LANES
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic lane_clk;

        act_divider u_divider (
            .clk         (pix_clk),
            .enable      (lane_enable[lane]),
            .test_enable (scan_en),
            .divided_clk (lane_clk)
        );

        act_stage u_stage (
            .lane_clk,
            .pixel,
            .data (lane_out[lane])
        );
    end

endmodule
