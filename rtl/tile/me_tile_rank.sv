// Key levels and slot ranking of the tile (s2).
module me_tile_rank
    import me_tile_pkg::*;
#(
    parameter int KEYERS = 4
) (
    input  logic                                                     pix_clk,
    input  logic [KEYERS-1:0][2:0][9:0]                              s1_key_code,
    input  logic [KEYERS-1:0][9:0]                                   s1_key_alpha,
    input  logic [KEYERS-1:0][3:0]                                   s1_key_priority,
    input  logic [KEYERS-1:0]                                        s1_key_enable,
    input  logic [2:0][9:0]                                          s1_bg_code,
    output logic [KEYERS-1:0][COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s2_key_level,
    output logic [KEYERS-1:0][ALPHA_WIDTH-1:0]                       s2_key_alpha,
    output logic [KEYERS-1:0][ALPHA_WIDTH-1:0]                       s2_key_one_minus,
    output logic [KEYERS-1:0][KEYERS-1:0]                            s2_select,           // [slot][key]
    output logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0]             s2_bg_level
);

    localparam int RANK_WIDTH = $clog2(KEYERS);

    // Offsets off: Y - 64 and C - 512. The two guard bits are zero until the first product, so they are
    // appended there and not carried in registers.
    function automatic logic [INPUT_LEVEL_WIDTH-1:0] to_level(input logic [9:0]                   code,
                                                              input logic [INPUT_LEVEL_WIDTH-1:0] offset);
        return INPUT_LEVEL_WIDTH'(code) - offset;
    endfunction

    function automatic logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] to_levels(input logic [2:0][9:0] codes);
        return {to_level(codes[2], INPUT_LEVEL_WIDTH'(512)),
                to_level(codes[1], INPUT_LEVEL_WIDTH'(512)),
                to_level(codes[0], INPUT_LEVEL_WIDTH'(64))};
    endfunction

    // FORCING, LEVELS AND ALPHA
    // A disabled key becomes transparent (alpha 0, components 0) with priority 0, so it is an exact
    // identity in the tree and nothing of its stale bank reaches the output.
    logic [KEYERS-1:0][COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] key_level;
    logic [KEYERS-1:0][ALPHA_WIDTH-1:0]                       key_alpha;
    logic [KEYERS-1:0][ALPHA_WIDTH-1:0]                       key_one_minus;
    logic [KEYERS-1:0][4:0]                                   order;            // enable, priority

    for (genvar key = 0; key < KEYERS; key++) begin : g_key
        logic                   enabled;
        logic [ALPHA_WIDTH-1:0] expanded;

        assign enabled = s1_key_enable[key];
        assign expanded = ALPHA_WIDTH'(s1_key_alpha[key]) + ALPHA_WIDTH'(s1_key_alpha[key][9]);

        assign key_level[key] = enabled ? to_levels(s1_key_code[key]) : '0;
        assign key_alpha[key] = enabled ? expanded : '0;
        assign key_one_minus[key] = ALPHA_WIDTH'(1024) - key_alpha[key];
        assign order[key] = enabled ? {1'b1, s1_key_priority[key]} : '0;
    end

    // PAIRWISE COMPARES
    // in_front[i][j] is high when key i is in front of key j. Only the pairs with i > j are compared,
    // and the keyer number breaks a tie in favour of i.
    logic [KEYERS-1:0][KEYERS-1:0] in_front;

    for (genvar i = 0; i < KEYERS; i++) begin : g_row
        for (genvar j = 0; j < KEYERS; j++) begin : g_column
            if (i > j) begin : g_compare
                assign in_front[i][j] = order[i] >= order[j];
            end else if (i < j) begin : g_mirror
                assign in_front[i][j] = !in_front[j][i];
            end else begin : g_self
                assign in_front[i][j] = 1'b0;
            end
        end
    end

    // RANKS AND SLOT SELECTS
    logic [KEYERS-1:0][RANK_WIDTH-1:0] rank;
    logic [KEYERS-1:0][KEYERS-1:0]     select;    // [slot][key]

    always_comb begin
        for (int key = 0; key < KEYERS; key++) begin
            rank[key] = '0;
            for (int other = 0; other < KEYERS; other++) begin
                rank[key] = rank[key] + RANK_WIDTH'(in_front[other][key]);
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < KEYERS; slot++) begin
            for (int key = 0; key < KEYERS; key++) begin
                select[slot][key] = rank[key] == RANK_WIDTH'(slot);
            end
        end
    end

    // REGISTERS
    always_ff @(posedge pix_clk) begin
        s2_key_level <= key_level;
        s2_key_alpha <= key_alpha;
        s2_key_one_minus <= key_one_minus;
        s2_bg_level <= to_levels(s1_bg_code);
        s2_select <= select;
    end

endmodule
