// APB3 register file of the top level, with zero wait states out of reset.
module me_apb_regs #(
    parameter int KEYERS = 4
) (
    input  logic                        apb_clk,
    input  logic                        apb_reset,
    input  logic                        scan_en,
    input  logic                        apb_psel,
    input  logic                        apb_penable,
    input  logic                        apb_pwrite,
    input  logic [11:0]                 apb_paddr,
    input  logic [31:0]                 apb_pwdata,
    output logic [31:0]                 apb_prdata,
    output logic                        apb_pready,
    output logic                        apb_pslverr,
    input  logic                        status_pending,
    input  logic                        status_not_loaded,
    output logic [3:0]                  row_enable,
    output logic [3:0][KEYERS-1:0]      key_enable,
    output logic [3:0][8:0]             delay,
    output logic                        control_write      // accepted ROWn write completes at this edge
);

    localparam logic [31:0] ID_VALUE = 32'h4D45_0000 | (32'd4 << 4) | 32'(KEYERS);
    localparam int          MAX_DELAY = 500;

    // DECODE
    // The byte address is taken as a word address, so paddr[1:0] is ignored.
    logic [9:0] word;
    logic       is_id;
    logic       is_status;
    logic       is_row;
    logic [1:0] row_index;
    logic       mapped;

    assign word = apb_paddr[11:2];
    assign is_id = word == 10'd0;
    assign is_status = word == 10'd1;
    assign is_row = word[9:2] == 8'd1;
    assign row_index = word[1:0];
    assign mapped = is_id || is_status || is_row;

    // IGNORED BITS
    logic [1:0]         unused_byte_offset;
    logic [21-KEYERS:0] unused_write_bits;

    assign unused_byte_offset = apb_paddr[1:0];
    assign unused_write_bits = {apb_pwdata[31:25], apb_pwdata[15:KEYERS+1]};

    // TRANSFER OUTCOME
    // PREADY is low for the whole internal reset, synchronizer tail included, so no access completes
    // into registers that are still being cleared.
    logic [8:0] write_delay;
    logic       write_allowed;
    logic       access;
    logic       complete;
    logic       error;

    assign write_delay = apb_pwdata[24:16];
    assign write_allowed = is_row && write_delay <= 9'(MAX_DELAY);
    assign access = apb_psel && apb_penable;
    assign complete = access && apb_pready;
    assign error = apb_pwrite ? !write_allowed : !mapped;

    assign apb_pready = !apb_reset;
    assign apb_pslverr = complete && error;
    assign control_write = complete && apb_pwrite && write_allowed;

    // ROW REGISTERS
    // Each row's fields sit behind a clock gate that opens for the reset and for a write to that row.
    for (genvar row = 0; row < 4; row++) begin : g_row
        logic               write_clk;
        logic               stored_row_enable;
        logic [KEYERS-1:0]  stored_key_enable;
        logic [8:0]         stored_delay;

        me_clock_gate u_write_gate (
            .clk         (apb_clk),
            .enable      (apb_reset || (control_write && row_index == 2'(row))),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
            if (apb_reset) begin
                stored_row_enable <= 1'b0;
                stored_key_enable <= '0;
                stored_delay <= '0;
            end else begin
                stored_row_enable <= apb_pwdata[0];
                stored_key_enable <= apb_pwdata[KEYERS:1];
                stored_delay <= write_delay;
            end
        end

        assign row_enable[row] = stored_row_enable;
        assign key_enable[row] = stored_key_enable;
        assign delay[row] = stored_delay;
    end

    // READ DATA
    logic [31:0] row_value;
    logic [31:0] read_value;

    always_comb begin
        row_value = '0;
        row_value[0] = row_enable[row_index];
        row_value[KEYERS:1] = key_enable[row_index];
        row_value[24:16] = delay[row_index];
    end

    always_comb begin
        if (is_id) begin
            read_value = ID_VALUE;
        end else if (is_status) begin
            read_value = {30'd0, status_not_loaded, status_pending};
        end else if (is_row) begin
            read_value = row_value;
        end else begin
            read_value = '0;
        end
    end

    assign apb_prdata = access && !apb_pwrite ? read_value : '0;

endmodule
