// Scan shift bench of the top netlist with its tiles.
module cassiopeia_me_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 33;
  localparam real PERIOD_NS = 10.0;               // shift clock of both domains

  // PORTS
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [39:0] vin_bg_y0 = '0;
  logic [39:0] vin_bg_y1 = '0;
  logic [39:0] vin_bg_cb = '0;
  logic [39:0] vin_bg_cr = '0;
  logic [159:0] vin_key_y0 = '0;
  logic [159:0] vin_key_y1 = '0;
  logic [159:0] vin_key_a0 = '0;
  logic [159:0] vin_key_a1 = '0;
  logic [63:0] vin_key_p0 = '0;
  logic [63:0] vin_key_p1 = '0;
  logic [159:0] vin_key_cb = '0;
  logic [159:0] vin_key_cr = '0;
  logic [39:0] vout_y0;
  logic [39:0] vout_y1;
  logic [39:0] vout_cb;
  logic [39:0] vout_cr;
  logic [639:0] pass_in = '0;
  logic [639:0] pass_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  cassiopeia_me dut (.*);

  // Both domains shift on one waveform. Their chains never meet, so the common edge races nothing.
  always #(PERIOD_NS / 2) begin
    pix_clk = ~pix_clk;
    apb_clk = ~apb_clk;
  end

  // STIMULUS AND RECORD
  // Each chain gets its own 31-bit LFSR stream. The input of cycle t is set at the falling edge ahead
  // of rising edge t, and the output is sampled at the falling edge after it.
  int cycles;
  int record;
  logic [30:0] lfsr [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "no +cycles=N");
    end
    record = $fopen("scan_shift.trace", "w");
    if (record == 0) begin
      $fatal(1, "cannot write scan_shift.trace");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h5A5A_0001 + 31'(chain * 7919);
    end
    $fdisplay(record, "level cassiopeia_me chains %0d cycles %0d", CHAINS, cycles);
    @(negedge pix_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge pix_clk);
      $fdisplay(record, "cycle %0d in %b out %b", cycle, scan_in, scan_out);
    end
    $fdisplay(record, "end");
    $fclose(record);
    $finish;
  end
endmodule
