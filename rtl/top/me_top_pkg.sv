// Sample formats and sizes of the top level's pixel pipeline.
package me_top_pkg;

    localparam int SRAM_BANKS = 3;
    localparam int SRAM_WIDTH = 256;

    localparam logic [9:0] BLACK_Y = 10'd64;
    localparam logic [9:0] BLACK_C = 10'd512;

    // Codes 0-3 and 1020-1023 are reserved for timing references
    localparam logic [9:0] CODE_LOW = 10'd4;
    localparam logic [9:0] CODE_HIGH = 10'd1019;

    // One key of one pixel pair, 68 bits, as it is stored in the delay buffer
    typedef struct packed {
        logic [3:0] p1;
        logic [3:0] p0;
        logic [9:0] cr;
        logic [9:0] cb;
        logic [9:0] a1;
        logic [9:0] a0;
        logic [9:0] y1;
        logic [9:0] y0;
    } key_pair_t;

    typedef struct packed {
        logic [9:0] cr;
        logic [9:0] cb;
        logic [9:0] y1;
        logic [9:0] y0;
    } background_pair_t;

    // The part of a key pair that bypasses the chroma filters
    typedef struct packed {
        logic [3:0] p1;
        logic [3:0] p0;
        logic [9:0] a1;
        logic [9:0] a0;
        logic [9:0] y1;
        logic [9:0] y0;
    } key_luma_alpha_t;

    // The same pair after upsampling to 4:4:4
    typedef struct packed {
        logic [3:0] p1;
        logic [3:0] p0;
        logic [9:0] cr1;
        logic [9:0] cb1;
        logic [9:0] cr0;
        logic [9:0] cb0;
        logic [9:0] a1;
        logic [9:0] a0;
        logic [9:0] y1;
        logic [9:0] y0;
    } key_444_pair_t;

    typedef struct packed {
        logic [9:0] cr1;
        logic [9:0] cb1;
        logic [9:0] cr0;
        logic [9:0] cb0;
        logic [9:0] y1;
        logic [9:0] y0;
    } background_444_pair_t;

    // 12-bit tile code rounded to a 10-bit output code
    function automatic logic [9:0] round_code(logic [11:0] code);
        logic [10:0] rounded;

        rounded = 11'((13'(code) + 13'd2) >> 2);
        if (rounded < 11'(CODE_LOW)) begin
            return CODE_LOW;
        end
        if (rounded > 11'(CODE_HIGH)) begin
            return CODE_HIGH;
        end
        return rounded[9:0];
    endfunction

endpackage
