// Over term of one node, product and front added in carry-save form.
module me_over_product
    import me_tile_pkg::*;
#(
    parameter int WIDTH = LEVEL_WIDTH,              // front and back, signed
    parameter int SUM_WIDTH = LEVEL_SUM_WIDTH,
    parameter bit SUBTRACT = 1'b0
) (
    input  logic [ALPHA_WIDTH-1:0]         one_minus,
    input  logic signed [WIDTH-1:0]        front,
    input  logic signed [WIDTH-1:0]        back,
    output logic [SUM_WIDTH-1:ROUND_SHIFT] sum,
    output logic [SUM_WIDTH-1:ROUND_SHIFT] carry,
    output logic                           round_carry
);

    // The full sum is front * 1024 + 512 + back * one_minus, modulo 2^SUM_WIDTH. With SUBTRACT it is
    // front * 1024 + 511 - back * one_minus, which gives the new 1 - a of a node directly (front and
    // one_minus are then both the front's 1 - a). Only its bits from 10 up leave the stage, as sum and
    // carry plus the carry out of the bits below, so sum + carry + round_carry is the rounded term.

    function automatic int rows_after(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int levels_for(input int rows);
        int levels;
        levels = 0;
        while (rows_after(rows, levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int ROWS = ALPHA_WIDTH + 1 + int'(SUBTRACT);
    localparam int LEVELS = levels_for(ROWS);

    // PARTIAL PRODUCTS
    // A negated row is taken as ~row << position, and the +1 << position that completes each negation is
    // gathered into one constant row of 2^11 - 1.
    logic [ROWS-1:0][SUM_WIDTH-1:0] rows;

    for (genvar position = 0; position < ALPHA_WIDTH; position++) begin : g_row
        logic [SUM_WIDTH-1:0] multiple;

        assign multiple = SUM_WIDTH'(back) & {SUM_WIDTH{one_minus[position]}};

        if (SUBTRACT) begin : g_negative
            assign rows[position] = ~multiple << position;
        end else begin : g_positive
            assign rows[position] = multiple << position;
        end
    end

    assign rows[ALPHA_WIDTH] = (SUM_WIDTH'(front) << ROUND_SHIFT) | SUM_WIDTH'(SUBTRACT ? 511 : 512);

    if (SUBTRACT) begin : g_correction
        assign rows[ALPHA_WIDTH+1] = SUM_WIDTH'(2 ** ALPHA_WIDTH - 1);
    end

    // CARRY-SAVE TREE
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int IN = rows_after(ROWS, level);
        localparam int OUT = rows_after(ROWS, level + 1);
        localparam int GROUPS = IN / 3;

        logic [IN-1:0][SUM_WIDTH-1:0]  in;
        logic [OUT-1:0][SUM_WIDTH-1:0] out;

        if (level == 0) begin : g_first
            assign in = rows;
        end else begin : g_next
            assign in = g_level[level-1].out;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [SUM_WIDTH-1:0] a;
            logic [SUM_WIDTH-1:0] b;
            logic [SUM_WIDTH-1:0] c;

            assign a = in[3*group];
            assign b = in[3*group+1];
            assign c = in[3*group+2];
            assign out[2*group] = a ^ b ^ c;
            assign out[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar rest = 0; rest < IN % 3; rest++) begin : g_rest
            assign out[2*GROUPS+rest] = in[3*GROUPS+rest];
        end
    end

    // ROUNDING CARRY
    logic [SUM_WIDTH-1:0] tree_sum;
    logic [SUM_WIDTH-1:0] tree_carry;
    logic [ROUND_SHIFT:0] low_total;

    assign tree_sum = g_level[LEVELS-1].out[0];
    assign tree_carry = g_level[LEVELS-1].out[1];
    assign low_total = (ROUND_SHIFT+1)'(tree_sum[ROUND_SHIFT-1:0]) + (ROUND_SHIFT+1)'(tree_carry[ROUND_SHIFT-1:0]);
    assign round_carry = low_total[ROUND_SHIFT];
    assign sum = tree_sum[SUM_WIDTH-1:ROUND_SHIFT];
    assign carry = tree_carry[SUM_WIDTH-1:ROUND_SHIFT];

endmodule
