// Key delay buffer of one row: a ring of double-width words in three SRAMs, delay D + 6 from n0.
module me_key_delay
    import me_top_pkg::*;
#(
    parameter int KEYERS = 4
) (
    input  logic                        pix_clk,
    input  logic                        row_clk,
    input  logic                        scan_en,
    input  logic                        row_enable,
    input  logic                        phase,
    input  logic [7:0]                  write_pointer,
    input  logic [8:0]                  delay,
    input  key_pair_t [KEYERS-1:0]      n0_key,
    output key_pair_t [KEYERS-1:0]      delay_key
);

    localparam int SAMPLE_BITS = $bits(key_pair_t) * KEYERS;
    localparam int WORD_BITS = 2 * SAMPLE_BITS;
    localparam int SPARE_BITS = SRAM_BANKS * SRAM_WIDTH - WORD_BITS;

    // WRITE WORD
    key_pair_t [KEYERS-1:0] n0_previous;

    always_ff @(posedge row_clk) begin
        n0_previous <= n0_key;
    end

    // SRAM ADDRESS
    // The address is registered in the cycle before its use, on the free-running clock so that it is
    // known from the first enabled cycle. The read address of a phase-0 cycle is then (write pointer
    // - 1 - D / 2) with the pointer advanced, taken with the D of the cycle before. D only changes at a
    // load, and every read that an unblanked output depends on comes later.
    logic [7:0] sram_address;

    always_ff @(posedge pix_clk) begin
        if (phase) begin
            sram_address <= write_pointer - delay[8:1];
        end else begin
            sram_address <= write_pointer;
        end
    end

    // SRAM BANKS
    logic [SRAM_BANKS*SRAM_WIDTH-1:0] write_word;
    logic [SRAM_BANKS*SRAM_WIDTH-1:0] read_word;

    // The older sample is the first element of a word, in its low half.
    assign write_word = {{SPARE_BITS{1'b0}}, n0_key, n0_previous};

    for (genvar bank = 0; bank < SRAM_BANKS; bank++) begin : g_bank
        me_sram_256x256 u_sram (
            .clk        (pix_clk),
            .select     (row_enable),
            .write      (phase),
            .address    (sram_address),
            .write_data (write_word[bank*SRAM_WIDTH +: SRAM_WIDTH]),
            .read_data  (read_word[bank*SRAM_WIDTH +: SRAM_WIDTH])
        );
    end

    // READ CAPTURE
    // Read data is valid only in the phase-1 cycle after the read, so the capture bank loads on that
    // cycle's closing edge alone.
    logic                   capture_clk;
    logic [WORD_BITS-1:0]   captured_word;

    me_clock_gate u_capture_gate (
        .clk         (pix_clk),
        .enable      (row_enable & phase),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        captured_word <= read_word[WORD_BITS-1:0];
    end

    // SPLIT AND PARITY
    // The split register takes the first element in the phase-0 cycle after the capture and the second
    // in the phase-1 cycle. An odd D takes one more register.
    key_pair_t [KEYERS-1:0] split_key;
    key_pair_t [KEYERS-1:0] parity_key;

    always_ff @(posedge row_clk) begin
        if (phase) begin
            split_key <= captured_word[WORD_BITS-1:SAMPLE_BITS];
        end else begin
            split_key <= captured_word[SAMPLE_BITS-1:0];
        end
        parity_key <= split_key;
        if (delay[0]) begin
            delay_key <= parity_key;
        end else begin
            delay_key <= split_key;
        end
    end

endmodule
