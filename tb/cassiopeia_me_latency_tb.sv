// Latency of each of the eight tile instances of cassiopeia_me, at their ports, against the reference model.
module cassiopeia_me_latency_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import me_model_pkg::*;

    parameter int KEYERS = 4;

    localparam int ROWS = 4;
    localparam int KEY_WIDTH = ROWS * KEYERS * 10;
    localparam int PRIORITY_WIDTH = ROWS * KEYERS * 4;
    localparam int REFILL = 32;                 // from a load to the first picture, plus D
    localparam int WINDOW = 256;                // measured cycles
    localparam int STATUS_POLLS = 64;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] ROW0 = 12'h010;

    // CLOCKS
    // The first rising edges are an odd number of picoseconds apart and both periods are even, so a
    // pix_clk edge never meets an apb_clk edge.
    localparam realtime PIX_HALF = 0.421ns;
    localparam realtime APB_HALF = 5.0ns;

    logic pix_clk = 1'b0;
    logic apb_clk = 1'b0;

    initial begin
        #0.2ns;
        forever begin
            pix_clk = 1'b1;
            #(PIX_HALF);
            pix_clk = 1'b0;
            #(PIX_HALF);
        end
    end

    initial begin
        #0.137ns;
        forever begin
            apb_clk = 1'b1;
            #(APB_HALF);
            apb_clk = 1'b0;
            #(APB_HALF);
        end
    end

    // DESIGN
    logic                      pix_rst_n = 1'b0;
    logic                      apb_rst_n = 1'b0;
    logic [39:0]               vin_bg_y0 = '0;
    logic [39:0]               vin_bg_y1 = '0;
    logic [39:0]               vin_bg_cb = '0;
    logic [39:0]               vin_bg_cr = '0;
    logic [KEY_WIDTH-1:0]      vin_key_y0 = '0;
    logic [KEY_WIDTH-1:0]      vin_key_y1 = '0;
    logic [KEY_WIDTH-1:0]      vin_key_a0 = '0;
    logic [KEY_WIDTH-1:0]      vin_key_a1 = '0;
    logic [PRIORITY_WIDTH-1:0] vin_key_p0 = '0;
    logic [PRIORITY_WIDTH-1:0] vin_key_p1 = '0;
    logic [KEY_WIDTH-1:0]      vin_key_cb = '0;
    logic [KEY_WIDTH-1:0]      vin_key_cr = '0;
    logic [639:0]              pass_in = '0;
    logic                      apb_psel = 1'b0;
    logic                      apb_penable = 1'b0;
    logic                      apb_pwrite = 1'b0;
    logic [11:0]               apb_paddr = '0;
    logic [31:0]               apb_pwdata = '0;
    logic [39:0]               vout_y0, vout_y1, vout_cb, vout_cr;
    logic [639:0]              pass_out;
    logic [31:0]               apb_prdata;
    logic                      apb_pready;
    logic                      apb_pslverr;
    logic [32:0]               scan_out;

    cassiopeia_me dut (
        .pix_clk     (pix_clk),
        .pix_rst_n   (pix_rst_n),
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .vin_bg_y0   (vin_bg_y0),
        .vin_bg_y1   (vin_bg_y1),
        .vin_bg_cb   (vin_bg_cb),
        .vin_bg_cr   (vin_bg_cr),
        .vin_key_y0  (vin_key_y0),
        .vin_key_y1  (vin_key_y1),
        .vin_key_a0  (vin_key_a0),
        .vin_key_a1  (vin_key_a1),
        .vin_key_p0  (vin_key_p0),
        .vin_key_p1  (vin_key_p1),
        .vin_key_cb  (vin_key_cb),
        .vin_key_cr  (vin_key_cr),
        .vout_y0     (vout_y0),
        .vout_y1     (vout_y1),
        .vout_cb     (vout_cb),
        .vout_cr     (vout_cr),
        .pass_in     (pass_in),
        .pass_out    (pass_out),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (33'b0),
        .scan_out    (scan_out)
    );

    // PROBES
    // One probe for each tile instance, on its own ports. The routed netlist keeps the generate scopes in
    // escaped instance names, so the path is written for each form. The space before each port name
    // ends an escaped name and is legal in a hierarchical name.
    logic measure = 1'b0;

`define LATENCY_PROBE(NAME, TILE) \
    me_tile_latency_probe #(.KEYERS(KEYERS)) \
        probe_``NAME (.pix_clk(pix_clk), .measure(measure), .tile_keyers($bits(TILE .key_enable)), \
            .key_y(TILE .key_y), .key_cb(TILE .key_cb), .key_cr(TILE .key_cr), .key_alpha(TILE .key_alpha), \
            .key_priority(TILE .key_priority), .key_enable(TILE .key_enable), \
            .bg_y(TILE .bg_y), .bg_cb(TILE .bg_cb), .bg_cr(TILE .bg_cr), \
            .mix_y(TILE .mix_y), .mix_cb(TILE .mix_cb), .mix_cr(TILE .mix_cr));

`ifdef NETLIST
    `LATENCY_PROBE(row0_even, dut.\g_row[0].u_tile_even )
    `LATENCY_PROBE(row0_odd, dut.\g_row[0].u_tile_odd )
    `LATENCY_PROBE(row1_even, dut.\g_row[1].u_tile_even )
    `LATENCY_PROBE(row1_odd, dut.\g_row[1].u_tile_odd )
    `LATENCY_PROBE(row2_even, dut.\g_row[2].u_tile_even )
    `LATENCY_PROBE(row2_odd, dut.\g_row[2].u_tile_odd )
    `LATENCY_PROBE(row3_even, dut.\g_row[3].u_tile_even )
    `LATENCY_PROBE(row3_odd, dut.\g_row[3].u_tile_odd )
`else
    `LATENCY_PROBE(row0_even, dut.g_row[0].u_tile_even)
    `LATENCY_PROBE(row0_odd, dut.g_row[0].u_tile_odd)
    `LATENCY_PROBE(row1_even, dut.g_row[1].u_tile_even)
    `LATENCY_PROBE(row1_odd, dut.g_row[1].u_tile_odd)
    `LATENCY_PROBE(row2_even, dut.g_row[2].u_tile_even)
    `LATENCY_PROBE(row2_odd, dut.g_row[2].u_tile_odd)
    `LATENCY_PROBE(row3_even, dut.g_row[3].u_tile_even)
    `LATENCY_PROBE(row3_odd, dut.g_row[3].u_tile_odd)
`endif

    // PIXEL STIMULUS
    // Random codes, alphas and priorities on every key of every row, a new pair on every clock.
    function automatic logic [9:0] random_alpha();
        case ($urandom % 8)
            0, 1: return 10'd0;
            2, 3: return 10'd1023;
            default: return 10'($urandom);
        endcase
    endfunction

    always @(posedge pix_clk) begin
        #0.1ns;
        for (int row = 0; row < ROWS; row++) begin
            vin_bg_y0[10*row +: 10] = 10'($urandom);
            vin_bg_y1[10*row +: 10] = 10'($urandom);
            vin_bg_cb[10*row +: 10] = 10'($urandom);
            vin_bg_cr[10*row +: 10] = 10'($urandom);
        end
        for (int key = 0; key < ROWS * KEYERS; key++) begin
            vin_key_y0[10*key +: 10] = 10'($urandom);
            vin_key_y1[10*key +: 10] = 10'($urandom);
            vin_key_a0[10*key +: 10] = random_alpha();
            vin_key_a1[10*key +: 10] = random_alpha();
            vin_key_cb[10*key +: 10] = 10'($urandom);
            vin_key_cr[10*key +: 10] = 10'($urandom);
            vin_key_p0[4*key +: 4] = 4'($urandom);
            vin_key_p1[4*key +: 4] = 4'($urandom);
        end
    end

    // APB
    // Each access starts and ends just after a rising apb_clk edge.
    int errors = 0;

    task automatic apb_edge();
        @(posedge apb_clk);
        #0.1ns;
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        logic ready;
        logic error;
        int waits;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        apb_edge();
        apb_penable = 1'b1;
        waits = 0;
        do begin
            @(negedge apb_clk);
            ready = apb_pready;
            error = apb_pslverr;
            read_data = apb_prdata;
            apb_edge();
            waits++;
        end while (ready !== 1'b1 && waits < 16);
        if (ready !== 1'b1 || error !== 1'b0) begin
            errors++;
            $display("ERROR apb access at %h: pready %b pslverr %b", address, ready, error);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // MEASUREMENT
    int expected_latency = TILE_LATENCY;
    int delays [ROWS] = '{0, 1, 2, 3};

    // A tile built for another KEYERS than the top's still composites, since its extra key is tied off,
    // so its width is checked first.
    task automatic check_probe(input string name, input int tile_keyers, input int latency, input string lags,
                               input int compared, input int unknown, input int varied);
        if (tile_keyers != KEYERS) begin
            errors++;
            $display("FAIL latency %s: the tile is built for %0d keys, the top for %0d", name, tile_keyers, KEYERS);
        end else if (latency < 0) begin
            errors++;
            $display("FAIL latency %s: not measured, lags that hold:%s; %0d cycles compared, %0d unknown, %0d varied",
                     name, lags, compared, unknown, varied);
        end else if (compared < WINDOW || unknown != 0 || varied < WINDOW / 2) begin
            errors++;
            $display("FAIL latency %s: %0d clocks over too few known, varied cycles (%0d compared, %0d unknown, %0d varied)",
                     name, latency, compared, unknown, varied);
        end else if (latency != expected_latency) begin
            errors++;
            $display("FAIL latency %s: %0d clocks, the model gives %0d", name, latency, expected_latency);
        end else begin
            $display("PASS latency %s: %0d clocks over %0d cycles, the model gives %0d", name, latency, compared,
                     expected_latency);
        end
    endtask

`define CHECK_PROBE(NAME, TEXT) \
    check_probe(TEXT, probe_``NAME.tile_keyers, probe_``NAME.latency(), probe_``NAME.lags_holding(), \
                probe_``NAME.compared, probe_``NAME.unknown, probe_``NAME.varied);

    initial begin
        logic [31:0] read_data;
        int polls;
        void'($value$plusargs("expected_latency=%d", expected_latency));

        // Both resets, then every row on with all its keys
        repeat (6) apb_edge();
        apb_rst_n = 1'b1;
        pix_rst_n = 1'b1;
        repeat (3) apb_edge();
        for (int row = 0; row < ROWS; row++)
            apb_access(1'b1, ROW0 + 12'(4 * row), {7'b0, 9'(delays[row]), 11'b0, 4'((1 << KEYERS) - 1), 1'b1},
                       read_data);
        polls = 0;
        do begin
            apb_access(1'b0, STATUS, 32'b0, read_data);
            polls++;
        end while (read_data !== 32'b0 && polls < STATUS_POLLS);
        if (read_data !== 32'b0) begin
            errors++;
            $display("ERROR STATUS still %h after %0d reads", read_data, polls);
        end

        // Refill, then the window
        repeat (delays[ROWS-1] + REFILL) @(posedge pix_clk);
        measure = 1'b1;
        repeat (WINDOW) @(posedge pix_clk);
        @(negedge pix_clk);
        measure = 1'b0;
        @(posedge pix_clk);

        `CHECK_PROBE(row0_even, "g_row[0].u_tile_even")
        `CHECK_PROBE(row0_odd, "g_row[0].u_tile_odd")
        `CHECK_PROBE(row1_even, "g_row[1].u_tile_even")
        `CHECK_PROBE(row1_odd, "g_row[1].u_tile_odd")
        `CHECK_PROBE(row2_even, "g_row[2].u_tile_even")
        `CHECK_PROBE(row2_odd, "g_row[2].u_tile_odd")
        `CHECK_PROBE(row3_even, "g_row[3].u_tile_even")
        `CHECK_PROBE(row3_odd, "g_row[3].u_tile_odd")

        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
            $fatal(1, "tile latency");
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #20us;
        $display("ERROR watchdog");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
