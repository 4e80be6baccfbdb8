// Control block of the top level: APB registers, configuration crossing and reset synchronizers.
module me_control #(
    parameter int KEYERS = 4
) (
    input  logic                    apb_clk,
    input  logic                    apb_rst_n,
    input  logic                    pix_clk,
    input  logic                    pix_rst_n,
    input  logic                    scan_en,
    input  logic                    apb_psel,
    input  logic                    apb_penable,
    input  logic                    apb_pwrite,
    input  logic [11:0]             apb_paddr,
    input  logic [31:0]             apb_pwdata,
    output logic [31:0]             apb_prdata,
    output logic                    apb_pready,
    output logic                    apb_pslverr,
    output logic                    pix_reset,
    output logic [3:0]              cfg_row_enable,
    output logic [4*KEYERS-1:0]     cfg_key_enable,     // row r key k at [r*KEYERS+k]
    output logic [4*9-1:0]          cfg_delay,          // row r at [9r +: 9]
    output logic [3:0]              cfg_restart
);

    // RESET SYNCHRONIZERS
    // Each internal reset is asserted while the second flop of its synchronizer holds 0, and every
    // register takes it synchronously.
    logic apb_released;
    logic pix_released;
    logic apb_reset;

    me_sync2 u_apb_reset_sync (
        .clk (apb_clk),
        .d   (apb_rst_n),
        .q   (apb_released)
    );

    me_sync2 u_pix_reset_sync (
        .clk (pix_clk),
        .d   (pix_rst_n),
        .q   (pix_released)
    );

    assign apb_reset = !apb_released;
    assign pix_reset = !pix_released;

    // APB REGISTERS
    logic [3:0]             row_enable;
    logic [3:0][KEYERS-1:0] key_enable;
    logic [3:0][8:0]        delay;
    logic                   control_write;
    logic                   status_pending;
    logic                   status_not_loaded;

    me_apb_regs #(
        .KEYERS (KEYERS)
    ) u_apb_regs (
        .apb_clk,
        .apb_reset,
        .scan_en,
        .apb_psel,
        .apb_penable,
        .apb_pwrite,
        .apb_paddr,
        .apb_pwdata,
        .apb_prdata,
        .apb_pready,
        .apb_pslverr,
        .status_pending,
        .status_not_loaded,
        .row_enable,
        .key_enable,
        .delay,
        .control_write
    );

    // CONFIGURATION CROSSING
    logic                   request;
    logic                   ack;
    logic                   not_loaded;
    logic [3:0]             holding_row_enable;
    logic [3:0][KEYERS-1:0] holding_key_enable;
    logic [3:0][8:0]        holding_delay;

    me_config_apb #(
        .KEYERS (KEYERS)
    ) u_config_apb (
        .apb_clk,
        .apb_reset,
        .scan_en,
        .row_enable,
        .key_enable,
        .delay,
        .control_write,
        .ack,
        .not_loaded,
        .request,
        .holding_row_enable,
        .holding_key_enable,
        .holding_delay,
        .status_pending,
        .status_not_loaded
    );

    me_config_pixel #(
        .KEYERS (KEYERS)
    ) u_config_pixel (
        .pix_clk,
        .pix_reset,
        .scan_en,
        .request,
        .holding_row_enable,
        .holding_key_enable,
        .holding_delay,
        .ack,
        .not_loaded,
        .cfg_row_enable,
        .cfg_key_enable,
        .cfg_delay,
        .cfg_restart
    );

endmodule
