// Number formats shared by the compositing tile.
package me_tile_pkg;

    localparam int LEVEL_WIDTH = 13;                            // signed component, offsets off, two guard bits
    localparam int INPUT_LEVEL_WIDTH = LEVEL_WIDTH - 2;         // before the first product, guard bits left off
    localparam int ALPHA_WIDTH = 11;                            // expanded alpha and 1 - a, 0..1024
    localparam int COMPONENTS = 3;                              // Y, Cb, Cr

    // Widths of the over sums front * 1024 + back * (1 - a) + 512. LEVEL_SUM_WIDTH holds every value that
    // the operand widths allow. ALPHA_SUM_WIDTH holds every value for which alpha and 1 - a of a layer lie
    // in 0..1024 and add up to 1024, as every node keeps them, with one bit to spare. Carry-save registers
    // keep the bits from ROUND_SHIFT up.
    localparam int LEVEL_SUM_WIDTH = LEVEL_WIDTH + ALPHA_WIDTH + 1;
    localparam int ALPHA_SUM_WIDTH = 2 * ALPHA_WIDTH;
    localparam int ROUND_SHIFT = 10;

endpackage
