// Crossbar of the keys into their slots (s3).
module me_tile_crossbar
    import me_tile_pkg::*;
#(
    parameter int KEYERS = 4,
    parameter int PAIRS = KEYERS / 2
) (
    input  logic                                                     pix_clk,
    input  logic [KEYERS-1:0][COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s2_key_level,
    input  logic [KEYERS-1:0][ALPHA_WIDTH-1:0]                       s2_key_alpha,
    input  logic [KEYERS-1:0][ALPHA_WIDTH-1:0]                       s2_key_one_minus,
    input  logic [KEYERS-1:0][KEYERS-1:0]                            s2_select,
    input  logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0]             s2_bg_level,
    output logic [KEYERS-1:0][COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s3_slot_level,
    output logic [KEYERS-1:1][ALPHA_WIDTH-1:0]                       s3_slot_alpha,
    output logic [PAIRS-1:0][ALPHA_WIDTH-1:0]                        s3_one_minus,
    output logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0]             s3_bg_level
);

    // SLOT MULTIPLEXERS
    // The selects of a slot are one-hot, so each slot is an AND-OR of the keys. Slot 0 is the front of
    // the first pair and needs no alpha. The 1 - a term is needed only at the front of each pair
    // (slot 2 * pair).
    logic [KEYERS-1:0][COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] slot_level;
    logic [KEYERS-1:1][ALPHA_WIDTH-1:0]                       slot_alpha;
    logic [PAIRS-1:0][ALPHA_WIDTH-1:0]                        front_one_minus;

    always_comb begin
        slot_level = '0;
        slot_alpha = '0;
        front_one_minus = '0;
        for (int slot = 0; slot < KEYERS; slot++) begin
            for (int key = 0; key < KEYERS; key++) begin
                for (int component = 0; component < COMPONENTS; component++) begin
                    slot_level[slot][component] |= s2_key_level[key][component]
                                                   & {INPUT_LEVEL_WIDTH{s2_select[slot][key]}};
                end
                if (slot > 0) begin
                    slot_alpha[slot] |= s2_key_alpha[key] & {ALPHA_WIDTH{s2_select[slot][key]}};
                end
                if (slot % 2 == 0 && slot / 2 < PAIRS) begin
                    front_one_minus[slot/2] |= s2_key_one_minus[key] & {ALPHA_WIDTH{s2_select[slot][key]}};
                end
            end
        end
    end

    // REGISTERS
    always_ff @(posedge pix_clk) begin
        s3_slot_level <= slot_level;
        s3_slot_alpha <= slot_alpha;
        s3_bg_level <= s2_bg_level;
        s3_one_minus <= front_one_minus;
    end

endmodule
