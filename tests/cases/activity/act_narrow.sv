// Small top with no register of 32 bits or more.
module act_narrow (
    input  logic pix_clk,
    input  logic apb_clk
);

    logic [3:0] count;

    always_ff @(posedge pix_clk) begin
        count <= count + 4'd1;
    end

endmodule
