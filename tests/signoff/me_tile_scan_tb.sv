// Scan shift bench of the tile netlist.
module me_tile_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 10.0;               // shift clock

  logic pix_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [39:0] key_y = '0;
  logic [39:0] key_cb = '0;
  logic [39:0] key_cr = '0;
  logic [39:0] key_alpha = '0;
  logic [15:0] key_priority = '0;
  logic [3:0] key_enable = '0;
  logic [9:0] bg_y = '0;
  logic [9:0] bg_cb = '0;
  logic [9:0] bg_cr = '0;
  logic [11:0] mix_y;
  logic [11:0] mix_cb;
  logic [11:0] mix_cr;

  me_tile dut (.*);

  always #(PERIOD_NS / 2) pix_clk = ~pix_clk;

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
    $fdisplay(record, "level me_tile chains %0d cycles %0d", CHAINS, cycles);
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
