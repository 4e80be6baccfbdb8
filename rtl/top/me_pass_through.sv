// Pass-through bus: a north register and a south register, two clocks of latency.
module me_pass_through (
    input  logic            pix_clk,
    input  logic [639:0]    pass_in,
    output logic [639:0]    pass_out
);

    // The kit's flip-flops have an inverted output only, so the south register stores the complement and
    // both hops need no inverter.
    logic [639:0] north_stage;
    logic [639:0] south_stage_n;

    always_ff @(posedge pix_clk) begin
        north_stage <= pass_in;
        south_stage_n <= ~north_stage;
    end

    assign pass_out = ~south_stage_n;

endmodule
