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
    input  key_pair_t [KEYERS-1:0]      n0_older,
    output key_pair_t [KEYERS-1:0]      delay_key
);

    localparam int SAMPLE_BITS = $bits(key_pair_t) * KEYERS;
    localparam int WORD_BITS = 2 * SAMPLE_BITS;
    localparam int SPARE_BITS = SRAM_BANKS * SRAM_WIDTH - WORD_BITS;

    // SRAM ADDRESS
    // The address is registered in the cycle before its use, on the free-running clock so that it is
    // known from the first enabled cycle. The read address of a phase-0 cycle is then (write pointer
    // - 1 - D / 2) with the pointer advanced, taken with the D of the cycle before. D only changes at a
    // load, and every read that an unblanked output depends on comes later. The register stores the
    // complement, so that the SRAM pins take its inverted output.
    logic [7:0] sram_address_n;

    always_ff @(posedge pix_clk) begin
        if (phase) begin
            sram_address_n <= ~(write_pointer - delay[8:1]);
        end else begin
            sram_address_n <= ~write_pointer;
        end
    end

    // SRAM BANKS
    logic [SRAM_BANKS*SRAM_WIDTH-1:0] write_word;
    logic [SRAM_BANKS*SRAM_WIDTH-1:0] read_word;

    // The older sample is the first element of a word, in its low half. Both are stored complemented, as
    // the north registers give them in that form.
    assign write_word = {{SPARE_BITS{1'b0}}, ~n0_key, ~n0_older};

    for (genvar bank = 0; bank < SRAM_BANKS; bank++) begin : g_bank
        me_sram_256x256 u_sram (
            .clk        (pix_clk),
            .select     (row_enable),
            .write      (phase),
            .address    (~sram_address_n),
            .write_data (write_word[bank*SRAM_WIDTH +: SRAM_WIDTH]),
            .read_data  (read_word[bank*SRAM_WIDTH +: SRAM_WIDTH])
        );
    end

    // READ CAPTURE
    // Read data is valid only in the phase-1 cycle after the read, so the capture bank loads on that
    // cycle's closing edge alone.
    logic                   capture_clk;
    logic [WORD_BITS-1:0]   captured_word_n;

    me_clock_gate u_capture_gate (
        .clk         (pix_clk),
        .enable      (row_enable & phase),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        captured_word_n <= read_word[WORD_BITS-1:0];
    end

    // SPLIT AND PARITY
    // The split register takes the first element in the phase-0 cycle after the capture and the second
    // in the phase-1 cycle. An odd D takes one more register, whose clock runs only while D is odd.
    key_pair_t [KEYERS-1:0] split_key;
    key_pair_t [KEYERS-1:0] parity_key_n;
    logic                   parity_clk;

    always_ff @(posedge row_clk) begin
        if (phase) begin
            split_key <= ~captured_word_n[WORD_BITS-1:SAMPLE_BITS];
        end else begin
            split_key <= ~captured_word_n[SAMPLE_BITS-1:0];
        end
    end

    me_clock_gate u_parity_gate (
        .clk         (pix_clk),
        .enable      (row_enable & delay[0]),
        .test_enable (scan_en),
        .gated_clk   (parity_clk)
    );

    always_ff @(posedge parity_clk) begin
        parity_key_n <= ~split_key;
    end

    // Written as AND-OR so that synthesis inverts only the split register's output, where a multiplexer
    // took an inverter on each input and one behind it.
    always_ff @(posedge row_clk) begin
        delay_key <= ({$bits(delay_key){delay[0]}} & ~parity_key_n) | ({$bits(delay_key){!delay[0]}} & split_key);
    end

endmodule
