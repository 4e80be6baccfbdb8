// Chroma upsampler of one stream: co-sited sample on the even pixel, 4-tap interpolation on the odd.
module me_chroma_filter (
    input  logic        row_clk,
    input  logic [9:0]  chroma,         // 4:2:2 stream, one sample a pair
    input  logic [9:0]  even_low,       // window of the pair in tap 3
    input  logic [9:0]  even_high,
    input  logic [9:0]  odd_low,
    input  logic [9:0]  odd_high,
    output logic [9:0]  even_chroma,
    output logic [9:0]  odd_chroma
);

    // TAPS
    // Taps 1 and 3 are stored complemented, so that each tap takes the inverted output of the one before.
    logic [9:0] tap1_n;
    logic [9:0] tap2;
    logic [9:0] tap3_n;
    logic [9:0] tap1;
    logic [9:0] tap3;

    always_ff @(posedge row_clk) begin
        tap1_n <= ~chroma;
        tap2 <= ~tap1_n;
        tap3_n <= ~tap2;
    end

    assign tap1 = ~tap1_n;
    assign tap3 = ~tap3_n;

    // INTERPOLATION
    // The sum is split over the two cycles before the output. The inner pair c[n] + c[n+1] is added
    // while c[n+1] is at the input, and the outer taps follow when c[n+2] arrives, with c[n-1] in tap 3.
    // -c[n-1] + 9 c[n] + 9 c[n+1] - c[n+2] + 8 spans -2038..18422 and fits a signed 16-bit sum, of
    // which the register keeps the arithmetic shift by 4.
    // The sums take each operand in the form that its register gives: the input and the inner sum
    // complemented, the taps true. The inner sum is stored complemented, as the outer sum reads it in true
    // form. With ~c = 1023 - c, ~(t + c) = ~c - t + 1024 in 11 bits and -c + 8 = ~c - 1015.
    logic [9:0]         chroma_n;
    logic [10:0]        inner_sum_n;
    logic [10:0]        inner_sum;
    logic signed [15:0] filter_sum;
    logic signed [11:0] interpolated;

    assign chroma_n = ~chroma;
    assign inner_sum = ~inner_sum_n;
    assign filter_sum = (16'(inner_sum) << 3) + 16'(inner_sum) - 16'(tap3) + 16'(chroma_n) - 16'd1015;

    always_ff @(posedge row_clk) begin
        inner_sum_n <= 11'(chroma_n) - 11'(tap1) + 11'd1024;
        interpolated <= 12'(filter_sum >>> 4);
    end

    // CLAMP
    // One cycle after the sum, tap 3 holds c[n], the even sample. The window lies inside 0..1023, so
    // one clamp to it also saturates the interpolation.
    logic [9:0] odd_clamped;
    logic [9:0] even_clamped;

    always_comb begin
        if (interpolated < $signed({2'b00, odd_low})) begin
            odd_clamped = odd_low;
        end else if (interpolated > $signed({2'b00, odd_high})) begin
            odd_clamped = odd_high;
        end else begin
            odd_clamped = interpolated[9:0];
        end
    end

    always_comb begin
        if (tap3 < even_low) begin
            even_clamped = even_low;
        end else if (tap3 > even_high) begin
            even_clamped = even_high;
        end else begin
            even_clamped = tap3;
        end
    end

    always_ff @(posedge row_clk) begin
        even_chroma <= even_clamped;
        odd_chroma <= odd_clamped;
    end

endmodule
