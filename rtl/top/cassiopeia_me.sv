// Cassiopeia-ME top level: four M/E rows of feeders, delay buffers and tiles, with APB configuration.
module cassiopeia_me
    import me_top_pkg::*;
#(
    parameter int KEYERS = 4
) (
    input  logic                        pix_clk,
    input  logic                        pix_rst_n,
    input  logic                        apb_clk,
    input  logic                        apb_rst_n,
    input  logic [39:0]                 vin_bg_y0,          // row r at [10r+9:10r]
    input  logic [39:0]                 vin_bg_y1,
    input  logic [39:0]                 vin_bg_cb,
    input  logic [39:0]                 vin_bg_cr,
    input  logic [4*KEYERS*10-1:0]      vin_key_y0,         // row r key k at [(r*KEYERS+k)*10 +: 10]
    input  logic [4*KEYERS*10-1:0]      vin_key_y1,
    input  logic [4*KEYERS*10-1:0]      vin_key_a0,
    input  logic [4*KEYERS*10-1:0]      vin_key_a1,
    input  logic [4*KEYERS*10-1:0]      vin_key_cb,
    input  logic [4*KEYERS*10-1:0]      vin_key_cr,
    input  logic [4*KEYERS*4-1:0]       vin_key_p0,         // row r key k at [(r*KEYERS+k)*4 +: 4]
    input  logic [4*KEYERS*4-1:0]       vin_key_p1,
    input  logic [639:0]                pass_in,
    output logic [639:0]                pass_out,
    output logic [39:0]                 vout_y0,
    output logic [39:0]                 vout_y1,
    output logic [39:0]                 vout_cb,
    output logic [39:0]                 vout_cr,
    input  logic                        apb_psel,
    input  logic                        apb_penable,
    input  logic                        apb_pwrite,
    input  logic [11:0]                 apb_paddr,
    input  logic [31:0]                 apb_pwdata,
    output logic [31:0]                 apb_prdata,
    output logic                        apb_pready,
    output logic                        apb_pslverr,
    input  logic                        scan_en,
    input  logic [32:0]                 scan_in,            // 0 to 31 pixel domain, 32 APB domain
    output logic [32:0]                 scan_out
);

    // CONTROL
    logic                   pix_reset;
    logic [3:0]             cfg_row_enable;
    logic [4*KEYERS-1:0]    cfg_key_enable;
    logic [4*9-1:0]         cfg_delay;
    logic [3:0]             cfg_restart;

    me_control #(
        .KEYERS (KEYERS)
    ) u_control (
        .apb_clk,
        .apb_rst_n,
        .pix_clk,
        .pix_rst_n,
        .scan_en,
        .apb_psel,
        .apb_penable,
        .apb_pwrite,
        .apb_paddr,
        .apb_pwdata,
        .apb_prdata,
        .apb_pready,
        .apb_pslverr,
        .pix_reset,
        .cfg_row_enable,
        .cfg_key_enable,
        .cfg_delay,
        .cfg_restart
    );

    // Scan chains are stitched in the layout
    assign scan_out = '0;

    // DELAY BUFFER POINTERS
    logic       phase;
    logic [7:0] write_pointer;

    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            phase <= 1'b0;
            write_pointer <= '0;
        end else begin
            phase <= !phase;
            if (phase) begin
                write_pointer <= write_pointer + 8'd1;
            end
        end
    end

    // PASS-THROUGH
    me_pass_through u_pass (
        .pix_clk,
        .pass_in,
        .pass_out
    );

    // ROWS
    for (genvar r = 0; r < 4; r++) begin : g_row
        logic                           row_clk;
        key_pair_t [KEYERS-1:0]         n0_key;
        key_pair_t [KEYERS-1:0]         n0_older;
        background_pair_t               n0_background;
        key_pair_t [KEYERS-1:0]         delay_key;
        background_pair_t               delay_background;
        key_444_pair_t [KEYERS-1:0]     upsampled_key;
        background_444_pair_t           upsampled_background;
        logic                           blank;

        // Everything from n0 to the feeders stops while the row is disabled.
        me_clock_gate u_row_gate (
            .clk         (pix_clk),
            .enable      (cfg_row_enable[r]),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        me_north_input #(
            .KEYERS (KEYERS)
        ) u_north (
            .row_clk,
            .pix_clk,
            .scan_en,
            .row_enable    (cfg_row_enable[r]),
            .phase,
            .vin_bg_y0     (vin_bg_y0[10*r +: 10]),
            .vin_bg_y1     (vin_bg_y1[10*r +: 10]),
            .vin_bg_cb     (vin_bg_cb[10*r +: 10]),
            .vin_bg_cr     (vin_bg_cr[10*r +: 10]),
            .vin_key_y0    (vin_key_y0[r*KEYERS*10 +: KEYERS*10]),
            .vin_key_y1    (vin_key_y1[r*KEYERS*10 +: KEYERS*10]),
            .vin_key_a0    (vin_key_a0[r*KEYERS*10 +: KEYERS*10]),
            .vin_key_a1    (vin_key_a1[r*KEYERS*10 +: KEYERS*10]),
            .vin_key_cb    (vin_key_cb[r*KEYERS*10 +: KEYERS*10]),
            .vin_key_cr    (vin_key_cr[r*KEYERS*10 +: KEYERS*10]),
            .vin_key_p0    (vin_key_p0[r*KEYERS*4 +: KEYERS*4]),
            .vin_key_p1    (vin_key_p1[r*KEYERS*4 +: KEYERS*4]),
            .n0_key,
            .n0_older,
            .n0_background
        );

        me_key_delay #(
            .KEYERS (KEYERS)
        ) u_delay (
            .pix_clk,
            .row_clk,
            .scan_en,
            .row_enable    (cfg_row_enable[r]),
            .phase,
            .write_pointer,
            .delay         (cfg_delay[9*r +: 9]),
            .n0_key,
            .n0_older,
            .delay_key
        );

        me_bg_delay u_bg_delay (
            .row_clk,
            .n0_background,
            .delay_background
        );

        me_upsampler #(
            .KEYERS (KEYERS)
        ) u_upsampler (
            .row_clk,
            .delay_key,
            .delay_background,
            .upsampled_key,
            .upsampled_background
        );

        // TILES
        logic [KEYERS*10-1:0]   even_key_y;
        logic [KEYERS*10-1:0]   even_key_cb;
        logic [KEYERS*10-1:0]   even_key_cr;
        logic [KEYERS*10-1:0]   even_key_alpha;
        logic [KEYERS*4-1:0]    even_key_priority;
        logic [KEYERS-1:0]      even_key_enable;
        logic [9:0]             even_bg_y;
        logic [9:0]             even_bg_cb;
        logic [9:0]             even_bg_cr;
        logic [11:0]            even_mix_y;
        logic [11:0]            even_mix_cb;
        logic [11:0]            even_mix_cr;

        me_feeder #(
            .KEYERS (KEYERS),
            .ODD    (0)
        ) u_feeder_even (
            .row_clk,
            .upsampled_key,
            .upsampled_background,
            .key_enable_config (cfg_key_enable[r*KEYERS +: KEYERS]),
            .key_y             (even_key_y),
            .key_cb            (even_key_cb),
            .key_cr            (even_key_cr),
            .key_alpha         (even_key_alpha),
            .key_priority      (even_key_priority),
            .key_enable        (even_key_enable),
            .bg_y              (even_bg_y),
            .bg_cb             (even_bg_cb),
            .bg_cr             (even_bg_cr)
        );

        // The hardened tile is built once with its own KEYERS default, which must equal the top's.
        me_tile u_tile_even (
            .pix_clk,
            .key_y        (even_key_y),
            .key_cb       (even_key_cb),
            .key_cr       (even_key_cr),
            .key_alpha    (even_key_alpha),
            .key_priority (even_key_priority),
            .key_enable   (even_key_enable),
            .bg_y         (even_bg_y),
            .bg_cb        (even_bg_cb),
            .bg_cr        (even_bg_cr),
            .mix_y        (even_mix_y),
            .mix_cb       (even_mix_cb),
            .mix_cr       (even_mix_cr),
            .scan_en,
            .scan_in      (scan_in[8*r +: 4]),
            .scan_out     ()
        );

        logic [KEYERS*10-1:0]   odd_key_y;
        logic [KEYERS*10-1:0]   odd_key_cb;
        logic [KEYERS*10-1:0]   odd_key_cr;
        logic [KEYERS*10-1:0]   odd_key_alpha;
        logic [KEYERS*4-1:0]    odd_key_priority;
        logic [KEYERS-1:0]      odd_key_enable;
        logic [9:0]             odd_bg_y;
        logic [9:0]             odd_bg_cb;
        logic [9:0]             odd_bg_cr;
        logic [11:0]            odd_mix_y;
        logic [11:0]            odd_mix_cb;
        logic [11:0]            odd_mix_cr;

        me_feeder #(
            .KEYERS (KEYERS),
            .ODD    (1)
        ) u_feeder_odd (
            .row_clk,
            .upsampled_key,
            .upsampled_background,
            .key_enable_config (cfg_key_enable[r*KEYERS +: KEYERS]),
            .key_y             (odd_key_y),
            .key_cb            (odd_key_cb),
            .key_cr            (odd_key_cr),
            .key_alpha         (odd_key_alpha),
            .key_priority      (odd_key_priority),
            .key_enable        (odd_key_enable),
            .bg_y              (odd_bg_y),
            .bg_cb             (odd_bg_cb),
            .bg_cr             (odd_bg_cr)
        );

        me_tile u_tile_odd (
            .pix_clk,
            .key_y        (odd_key_y),
            .key_cb       (odd_key_cb),
            .key_cr       (odd_key_cr),
            .key_alpha    (odd_key_alpha),
            .key_priority (odd_key_priority),
            .key_enable   (odd_key_enable),
            .bg_y         (odd_bg_y),
            .bg_cb        (odd_bg_cb),
            .bg_cr        (odd_bg_cr),
            .mix_y        (odd_mix_y),
            .mix_cb       (odd_mix_cb),
            .mix_cr       (odd_mix_cr),
            .scan_en,
            .scan_in      (scan_in[8*r+4 +: 4]),
            .scan_out     ()
        );

        // OUTPUT
        me_blank u_blank (
            .pix_clk,
            .pix_reset,
            .row_enable (cfg_row_enable[r]),
            .restart    (cfg_restart[r]),
            .delay      (cfg_delay[9*r +: 9]),
            .blank
        );

        me_row_output u_output (
            .pix_clk,
            .pix_reset,
            .blank,
            .even_mix_y,
            .even_mix_cb,
            .even_mix_cr,
            .odd_mix_y,
            .odd_mix_cb,
            .odd_mix_cr,
            .vout_y0 (vout_y0[10*r +: 10]),
            .vout_y1 (vout_y1[10*r +: 10]),
            .vout_cb (vout_cb[10*r +: 10]),
            .vout_cr (vout_cr[10*r +: 10])
        );
    end

endmodule
