// Pixel side of the configuration handshake: the configuration registers and their restart flags.
module me_config_pixel #(
    parameter int KEYERS = 4
) (
    input  logic                        pix_clk,
    input  logic                        pix_reset,
    input  logic                        scan_en,
    input  logic                        request,            // APB domain
    input  logic [3:0]                  holding_row_enable, // APB domain, stable while request is high
    input  logic [3:0][KEYERS-1:0]      holding_key_enable,
    input  logic [3:0][8:0]             holding_delay,
    output logic                        ack,
    output logic                        not_loaded,
    output logic [3:0]                  cfg_row_enable,
    output logic [3:0][KEYERS-1:0]      cfg_key_enable,
    output logic [3:0][8:0]             cfg_delay,
    output logic [3:0]                  cfg_restart
);

    // REQUEST SYNCHRONIZER
    logic request_sync;
    logic load;

    me_sync2 u_req_sync (
        .clk (pix_clk),
        .d   (request),
        .q   (request_sync)
    );

    assign load = request_sync && !ack;

    // RESTART FLAGS
    // A row refills when a load enables it, or changes its delay while it stays enabled.
    logic [3:0] restart_next;

    for (genvar row = 0; row < 4; row++) begin : g_row
        logic newly_enabled;
        logic delay_changed;

        assign newly_enabled = !cfg_row_enable[row];
        assign delay_changed = cfg_delay[row] != holding_delay[row];
        assign restart_next[row] = holding_row_enable[row] && (newly_enabled || delay_changed);
    end

    // CONFIGURATION REGISTERS
    // Their clock runs only for the reset and for a load.
    logic configuration_clk;

    me_clock_gate u_configuration_gate (
        .clk         (pix_clk),
        .enable      (pix_reset || load),
        .test_enable (scan_en),
        .gated_clk   (configuration_clk)
    );

    always_ff @(posedge configuration_clk) begin
        if (pix_reset) begin
            cfg_row_enable <= '0;
            cfg_key_enable <= '0;
            cfg_delay <= '0;
        end else begin
            cfg_row_enable <= holding_row_enable;
            cfg_key_enable <= holding_key_enable;
            cfg_delay <= holding_delay;
        end
    end

    // HANDSHAKE AND RESTART FLAGS
    always_ff @(posedge pix_clk) begin
        if (pix_reset) begin
            cfg_restart <= '0;
            ack <= 1'b0;
            not_loaded <= 1'b1;
        end else if (load) begin
            cfg_restart <= restart_next;
            ack <= 1'b1;
            not_loaded <= 1'b0;
        end else begin
            cfg_restart <= '0;
            if (!request_sync) begin
                ack <= 1'b0;
            end
        end
    end

endmodule
