// Four-state bench of the top netlist with both resets at their minimum length.
module cassiopeia_me_four_state_min_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PIX_PERIOD_NS = 0.842;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real SKEW_NS = 0.1;
  localparam int PIX_RESET_CYCLES = 4;            // the specification's minimum
  localparam int APB_RESET_CYCLES = 4;
  localparam int STATUS_READS = 8;
  localparam int IDLE_CYCLES = 8;                 // APB cycles after the reads
  localparam int WAIT_LIMIT = 16;                 // an access that waits longer is given up

  // PORTS
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;
  logic [39:0] vin_bg_y0 = {4{10'd64}};
  logic [39:0] vin_bg_y1 = {4{10'd64}};
  logic [39:0] vin_bg_cb = {4{10'd512}};
  logic [39:0] vin_bg_cr = {4{10'd512}};
  logic [159:0] vin_key_y0 = {16{10'd64}};
  logic [159:0] vin_key_y1 = {16{10'd64}};
  logic [159:0] vin_key_a0 = '0;
  logic [159:0] vin_key_a1 = '0;
  logic [63:0] vin_key_p0 = '0;
  logic [63:0] vin_key_p1 = '0;
  logic [159:0] vin_key_cb = {16{10'd512}};
  logic [159:0] vin_key_cr = {16{10'd512}};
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

  // The APB clock starts a quarter period late, so its edges never meet the pixel clock's.
  always #(PIX_PERIOD_NS / 2) pix_clk = ~pix_clk;
  initial begin
    #(APB_PERIOD_NS / 4);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  // RECORD
  // Samples at each falling edge, numbered from the first rising edge of the clock. The APB lines carry
  // the access, so that the check can find the first STATUS read.
  int record;
  int pix_cycle = 0;
  int apb_cycle = 0;

  initial begin
    record = $fopen("four_state_min.trace", "w");
    if (record == 0) begin
      $fatal(1, "cannot write four_state_min.trace");
    end
  end

  always @(negedge pix_clk) begin
    $fdisplay(record, "pix %0d reset %b vout %b %b %b %b", pix_cycle, !pix_rst_n, vout_y0, vout_y1, vout_cb, vout_cr);
    pix_cycle++;
  end

  always @(negedge apb_clk) begin
    $fdisplay(record, "apb %0d reset %b access %b write %b address %h pready %b pslverr %b prdata %b", apb_cycle,
              !apb_rst_n, apb_psel && apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_pslverr, apb_prdata);
    apb_cycle++;
  end

  // APB ACCESSES
  // Inputs move a short skew after the rising edge, and an access completes at the rising edge after a
  // falling edge that sees PREADY high.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #(SKEW_NS);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #(SKEW_NS);
    apb_penable = 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    @(posedge apb_clk);
    #(SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RESETS
  // Both inputs are low from time 0 and each rises after its minimum number of rising edges of its own
  // clock, at a falling edge.
  initial begin
    repeat (PIX_RESET_CYCLES) @(posedge pix_clk);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    wait (pix_rst_n);
    for (int read = 0; read < STATUS_READS; read++) begin
      access(1'b0, 12'h004, '0);
    end
    repeat (IDLE_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    $fdisplay(record, "end");
    $fclose(record);
    $finish;
  end
endmodule
