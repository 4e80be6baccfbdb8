// Black-out of one row while it is disabled and while its delay buffer and tiles refill.
module me_blank (
    input  logic        pix_clk,
    input  logic        pix_reset,
    input  logic        row_enable,
    input  logic        restart,
    input  logic [8:0]  delay,
    output logic        blank
);

    // D + 29 reaches 529 at D = 500.
    logic [9:0] blank_count;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            blank_count <= '0;
        end else if (restart) begin
            blank_count <= 10'(delay) + 10'd29;
        end else if (!row_enable) begin
            blank_count <= '0;
        end else if (blank_count != '0) begin
            blank_count <= blank_count - 10'd1;
        end
    end

    assign blank = !row_enable || restart || (blank_count != '0);

endmodule
