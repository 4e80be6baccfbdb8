// Rounding of a 12-bit tile code to a 10-bit output code, saturated to 4..1019.
module me_decimator (
    input  logic [11:0] code,
    output logic [9:0]  value
);

    logic [10:0] rounded;

    assign rounded = 11'((13'(code) + 13'd2) >> 2);

    always_comb begin
        if (rounded < 11'd4) begin
            value = 10'd4;
        end else if (rounded > 11'd1019) begin
            value = 10'd1019;
        end else begin
            value = rounded[9:0];
        end
    end

endmodule
