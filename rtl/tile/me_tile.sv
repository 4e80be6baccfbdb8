// Compositing tile: KEYERS shaped keys over an opaque background, one pixel a clock.
module me_tile
    import me_tile_pkg::*;
#(
    parameter int KEYERS = 4                    // 3 or 4
) (
    input  logic                 pix_clk,
    input  logic [KEYERS*10-1:0] key_y,
    input  logic [KEYERS*10-1:0] key_cb,
    input  logic [KEYERS*10-1:0] key_cr,
    input  logic [KEYERS*10-1:0] key_alpha,
    input  logic [KEYERS*4-1:0]  key_priority,
    input  logic [KEYERS-1:0]    key_enable,
    input  logic [9:0]           bg_y,
    input  logic [9:0]           bg_cb,
    input  logic [9:0]           bg_cr,
    output logic [11:0]          mix_y,
    output logic [11:0]          mix_cb,
    output logic [11:0]          mix_cr,
    input  logic                 scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]           scan_in,           // chains are stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]           scan_out
);

    localparam int PAIRS = KEYERS / 2;

    assign scan_out = '0;

    // S1 INPUT REGISTERS
    logic [KEYERS-1:0][2:0][9:0] s1_key_code;
    logic [KEYERS-1:0][9:0]      s1_key_alpha;
    logic [KEYERS-1:0][3:0]      s1_key_priority;
    logic [KEYERS-1:0]           s1_key_enable;
    logic [2:0][9:0]             s1_bg_code;

    me_tile_input #(
        .KEYERS (KEYERS)
    ) u_input (
        .pix_clk         (pix_clk),
        .scan_en         (scan_en),
        .key_y           (key_y),
        .key_cb          (key_cb),
        .key_cr          (key_cr),
        .key_alpha       (key_alpha),
        .key_priority    (key_priority),
        .key_enable      (key_enable),
        .bg_y            (bg_y),
        .bg_cb           (bg_cb),
        .bg_cr           (bg_cr),
        .s1_key_code     (s1_key_code),
        .s1_key_alpha    (s1_key_alpha),
        .s1_key_priority (s1_key_priority),
        .s1_key_enable   (s1_key_enable),
        .s1_bg_code      (s1_bg_code)
    );

    // S2 LEVELS AND RANKS
    logic [KEYERS-1:0][COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s2_key_level;
    logic [KEYERS-1:0][ALPHA_WIDTH-1:0]                       s2_key_alpha;
    logic [KEYERS-1:0][ALPHA_WIDTH-1:0]                       s2_key_one_minus;
    logic [KEYERS-1:0][KEYERS-1:0]                            s2_select;
    logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0]             s2_bg_level;

    me_tile_rank #(
        .KEYERS (KEYERS)
    ) u_rank (
        .pix_clk          (pix_clk),
        .s1_key_code      (s1_key_code),
        .s1_key_alpha     (s1_key_alpha),
        .s1_key_priority  (s1_key_priority),
        .s1_key_enable    (s1_key_enable),
        .s1_bg_code       (s1_bg_code),
        .s2_key_level     (s2_key_level),
        .s2_key_alpha     (s2_key_alpha),
        .s2_key_one_minus (s2_key_one_minus),
        .s2_select        (s2_select),
        .s2_bg_level      (s2_bg_level)
    );

    // S3 CROSSBAR
    logic [KEYERS-1:0][COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s3_slot_level;
    logic [KEYERS-1:1][ALPHA_WIDTH-1:0]                       s3_slot_alpha;
    logic [PAIRS-1:0][ALPHA_WIDTH-1:0]                        s3_one_minus;
    logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0]             s3_bg_level;

    me_tile_crossbar #(
        .KEYERS (KEYERS)
    ) u_crossbar (
        .pix_clk           (pix_clk),
        .s2_key_level      (s2_key_level),
        .s2_key_alpha      (s2_key_alpha),
        .s2_key_one_minus  (s2_key_one_minus),
        .s2_select         (s2_select),
        .s2_bg_level       (s2_bg_level),
        .s3_slot_level     (s3_slot_level),
        .s3_slot_alpha     (s3_slot_alpha),
        .s3_one_minus      (s3_one_minus),
        .s3_bg_level       (s3_bg_level)
    );

    // S4 AND S5 LEVEL 1
    logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]       s5_pair0_level;
    logic [ALPHA_WIDTH-1:0]                       s5_pair0_one_minus;
    logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]       s5_pair1_level;
    logic [ALPHA_WIDTH-1:0]                       s5_pair1_alpha;
    logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s5_bg_level;

    me_tile_level1 #(
        .KEYERS (KEYERS)
    ) u_level1 (
        .pix_clk                 (pix_clk),
        .s3_slot_level           (s3_slot_level),
        .s3_slot_alpha           (s3_slot_alpha),
        .s3_one_minus            (s3_one_minus),
        .s3_bg_level             (s3_bg_level),
        .s5_pair0_level          (s5_pair0_level),
        .s5_pair0_one_minus      (s5_pair0_one_minus),
        .s5_pair1_level          (s5_pair1_level),
        .s5_pair1_alpha          (s5_pair1_alpha),
        .s5_bg_level             (s5_bg_level)
    );

    // S6 AND S7 LEVEL 2
    logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0]       s7_stack_level;
    logic [ALPHA_WIDTH-1:0]                       s7_stack_one_minus;
    logic [COMPONENTS-1:0][INPUT_LEVEL_WIDTH-1:0] s7_bg_level;

    me_tile_level2 u_level2 (
        .pix_clk                 (pix_clk),
        .s5_pair0_level          (s5_pair0_level),
        .s5_pair0_one_minus      (s5_pair0_one_minus),
        .s5_pair1_level          (s5_pair1_level),
        .s5_pair1_alpha          (s5_pair1_alpha),
        .s5_bg_level             (s5_bg_level),
        .s7_stack_level          (s7_stack_level),
        .s7_stack_one_minus      (s7_stack_one_minus),
        .s7_bg_level             (s7_bg_level)
    );

    // S8 AND S9 LEVEL 3
    logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0] s9_mix_level;

    me_tile_level3 u_level3 (
        .pix_clk                 (pix_clk),
        .s7_stack_level          (s7_stack_level),
        .s7_stack_one_minus      (s7_stack_one_minus),
        .s7_bg_level             (s7_bg_level),
        .s9_mix_level            (s9_mix_level)
    );

    // S10 OUTPUT REGISTERS
    me_tile_output u_output (
        .pix_clk      (pix_clk),
        .s9_mix_level (s9_mix_level),
        .mix_y        (mix_y),
        .mix_cb       (mix_cb),
        .mix_cr       (mix_cr)
    );

endmodule
