// Two-flop synchronizer for one level signal, with no reset on its flops.
module me_sync2 (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic meta;
    logic sync;

    // The first stage feeds the second and nothing else, so that it has a full cycle to settle.
    always_ff @(posedge clk) begin
        meta <= d;
        sync <= meta;
    end

    assign q = sync;

endmodule
