// One lane of the small top: a 32-bit register and a two-entry history.
module act_stage (
    input  logic        lane_clk,
    input  logic [31:0] pixel,
    output logic [31:0] data
);

    logic [15:0] history [2];

    always_ff @(posedge lane_clk) begin
        data <= pixel;
        history[0] <= pixel[15:0];
        history[1] <= history[0];
    end

endmodule
