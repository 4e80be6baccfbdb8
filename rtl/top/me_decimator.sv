// Chroma decimation of one component back to 4:2:2 by prediction from the even samples and a filtered residual.
module me_decimator
    import me_top_pkg::*;
(
    input  logic        pix_clk,
    input  logic [11:0] even_code,      // tile outputs, pair n in cycle c + 22
    input  logic [11:0] odd_code,
    output logic [9:0]  value           // pair n in cycle c + 27, ahead of the output register
);

    // SOUTH REGISTERS
    logic [11:0] south_even;
    logic [11:0] south_odd;

    always_ff @(posedge pix_clk) begin
        south_even <= even_code;
        south_odd <= odd_code;
    end

    // EVEN AND ODD TAPS
    // Taps 1 and 3 are stored complemented, so that each tap takes the inverted output of the one before.
    logic [11:0] even_tap1_n;
    logic [11:0] even_tap2;
    logic [11:0] even_tap3_n;
    logic [11:0] odd_tap1_n;
    logic [11:0] odd_tap2;
    logic [11:0] odd_tap3_n;
    logic [11:0] even_tap1;
    logic [11:0] even_tap3;
    logic [11:0] odd_tap3;

    always_ff @(posedge pix_clk) begin
        even_tap1_n <= ~south_even;
        even_tap2 <= ~even_tap1_n;
        even_tap3_n <= ~even_tap2;
        odd_tap1_n <= ~south_odd;
        odd_tap2 <= ~odd_tap1_n;
        odd_tap3_n <= ~odd_tap2;
    end

    assign even_tap1 = ~even_tap1_n;
    assign even_tap3 = ~even_tap3_n;
    assign odd_tap3 = ~odd_tap3_n;

    // PREDICTION
    // The sum -E[n-1] + 9 E[n] + 9 E[n+1] - E[n+2] + 32 is built up over three cycles, taking each
    // even sample as it reaches the south register: 9 E[n] - E[n-1] + 32 with E[n-1] in tap 1, then
    // 9 E[n+1], then - E[n+2]. The whole sum spans -8158..73742 and fits a signed 18-bit word.
    // The first sum is stored complemented. With ~E = 4095 - E its complement is 9 ~E[n] + E[n-1] - 36888,
    // which takes both operands in the form that their registers give.
    logic [11:0]        south_even_n;
    logic signed [16:0] first_sum_n;
    logic signed [16:0] first_sum;
    logic signed [17:0] second_sum;
    logic signed [17:0] prediction_sum;
    logic signed [11:0] prediction_shifted;
    logic [9:0]         prediction;

    always_ff @(posedge pix_clk) begin
        first_sum_n <= (17'(south_even_n) << 3) + 17'(south_even_n) + 17'(even_tap1) - 17'd36888;
        second_sum <= 18'(first_sum) + (18'(south_even) << 3) + 18'(south_even);
    end

    assign south_even_n = ~south_even;
    assign first_sum = ~first_sum_n;
    assign prediction_sum = second_sum - 18'(south_even);
    assign prediction_shifted = 12'(prediction_sum >>> 6);

    always_ff @(posedge pix_clk) begin
        if (prediction_shifted < 12'sd0) begin
            prediction <= 10'd0;
        end else if (prediction_shifted > 12'sd1023) begin
            prediction <= 10'd1023;
        end else begin
            prediction <= prediction_shifted[9:0];
        end
    end

    // RESIDUAL
    // X = E + ((R[n-1] + R[n] + 2) >>> 2) and its rounding (X + 2) >>> 2 fold into
    // (4 E + R[n-1] + R[n] + 10) >>> 4, because adding 4 E + 8 ahead of the first shift does not
    // change its floor. That sum is formed here, with O[n] - 4 P[n] in place of R[n], while the
    // residual register still holds R[n-1]. R lies in -4092..4095 and the sum in -8174..24580.
    logic signed [13:0] residual;
    logic signed [15:0] output_sum;

    always_ff @(posedge pix_clk) begin
        residual <= 14'(odd_tap3) - 14'({prediction, 2'b00});
        output_sum <= 16'({even_tap3, 2'b00}) + 16'(residual) + 16'(odd_tap3) - 16'({prediction, 2'b00}) + 16'd10;
    end

    // ROUNDING
    logic signed [11:0] output_shifted;

    assign output_shifted = 12'(output_sum >>> 4);

    always_comb begin
        if (output_shifted < $signed(12'(CODE_LOW))) begin
            value = CODE_LOW;
        end else if (output_shifted > $signed(12'(CODE_HIGH))) begin
            value = CODE_HIGH;
        end else begin
            value = output_shifted[9:0];
        end
    end

endmodule
