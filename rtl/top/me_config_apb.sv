// APB side of the configuration handshake: dirty bit, holding registers and request.
module me_config_apb #(
    parameter int KEYERS = 4
) (
    input  logic                        apb_clk,
    input  logic                        apb_reset,
    input  logic                        scan_en,
    input  logic [3:0]                  row_enable,
    input  logic [3:0][KEYERS-1:0]      key_enable,
    input  logic [3:0][8:0]             delay,
    input  logic                        control_write,
    input  logic                        ack,                // pixel domain
    input  logic                        not_loaded,         // pixel domain
    output logic                        request,
    output logic [3:0]                  holding_row_enable,
    output logic [3:0][KEYERS-1:0]      holding_key_enable,
    output logic [3:0][8:0]             holding_delay,
    output logic                        status_pending,
    output logic                        status_not_loaded
);

    // SYNCHRONIZERS
    // Neither has a reset. After an APB reset the acknowledge of a transfer still in flight must be seen
    // to fall before a new request is raised.
    logic ack_sync;
    logic not_loaded_sync;

    me_sync2 u_ack_sync (
        .clk (apb_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    me_sync2 u_not_loaded_sync (
        .clk (apb_clk),
        .d   (not_loaded),
        .q   (not_loaded_sync)
    );

    // HANDSHAKE
    // A write that completes at the snapshot edge is not in the snapshot, so it leaves the set dirty.
    logic dirty;
    logic idle;
    logic start;

    assign idle = !request && !ack_sync;
    assign start = !apb_reset && idle && (dirty || not_loaded_sync);

    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            dirty <= 1'b1;
            request <= 1'b0;
        end else if (start) begin
            dirty <= control_write;
            request <= 1'b1;
        end else if (request && ack_sync) begin
            dirty <= dirty || control_write;
            request <= 1'b0;
        end else begin
            dirty <= dirty || control_write;
        end
    end

    // HOLDING REGISTERS
    // Loaded only as the request rises and stable until the acknowledge is seen, so the pixel side can
    // sample them directly once its synchronized request is high. Their clock runs only at that load.
    logic holding_clk;

    me_clock_gate u_holding_gate (
        .clk         (apb_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        holding_row_enable <= row_enable;
        holding_key_enable <= key_enable;
        holding_delay <= delay;
    end

    // STATUS
    assign status_pending = dirty || request || ack_sync || not_loaded_sync;
    assign status_not_loaded = not_loaded_sync;

endmodule
