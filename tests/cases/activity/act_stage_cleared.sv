// One lane of the small top with an asynchronous clear, which the activity script does not read.
module act_stage (
    input  logic        lane_clk,
    input  logic        clear_n,
    input  logic [31:0] pixel,
    output logic [31:0] data
);

    logic [15:0] history [2];

    always_ff @(posedge lane_clk or negedge clear_n) begin
        data <= pixel;
        history[0] <= pixel[15:0];
        history[1] <= history[0];
    end

endmodule
