// Self-checking testbench of cassiopeia_me against its reference model.
module cassiopeia_me_tb;

    parameter int KEYERS = 4;                   // 3 or 4, as the design's own
    localparam int ROWS = 4;
    localparam int KEY_WIDTH = ROWS * KEYERS * 10;
    localparam int PRIORITY_WIDTH = ROWS * KEYERS * 4;
    localparam int LOG = 1024;                  // input record, cycles
    localparam int LINE_PAIRS = 3840;           // 7680 pixels a line
    localparam int LATENCY = 28;                // vin_ to vout_ for the background, keys add D
    localparam int REFILL = 32;                 // from a load to the first picture, plus D
    localparam int BLACKOUT = 30;               // black-out of a D change, plus the new D

    localparam logic [11:0] ID = 12'h000;
    localparam logic [31:0] ID_VALUE = 32'h4D45_0040 | 32'(KEYERS);
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] ROW0 = 12'h010;

    // MODES OF THE PIXEL STIMULUS
    localparam int RANDOM = 0;
    localparam int SCENE = 1;
    localparam int EDGES = 2;
    localparam int DETAIL = 3;
    localparam int EXTREME = 4;

    // SETTINGS
    string test_name;
    int    seed;
    real   period_ns;
    real   apb_period_ns;
    real   pix_phase_ns;
    real   apb_phase_ns;
    real   watchdog_ns;
    bit    settings_ready = 0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.842;
        apb_period_ns = 10.0;
        case (test_name)
            "workload":      begin seed = 11; apb_phase_ns = 0.137; end
            "delay":         begin seed = 12; apb_phase_ns = 0.311; end
            "key_edges":     begin seed = 13; apb_phase_ns = 0.057; end
            "apb_reset":     begin seed = 14; apb_phase_ns = 0.403; end
            "pixel_reset":   begin seed = 15; apb_phase_ns = 0.229; end
            "handshake":     begin seed = 16; apb_phase_ns = 0.781; end
            "both_resets":   begin seed = 17; apb_phase_ns = 0.523; end
            "row_changes":   begin seed = 18; apb_phase_ns = 0.669; end
            "chroma_detail": begin seed = 19; apb_phase_ns = 0.095; end
            "pass_through":  begin seed = 20; apb_phase_ns = 0.351; end
            "registers":     begin seed = 21; apb_phase_ns = 0.733; end
            "stress":        begin seed = 22; apb_phase_ns = 0.189; end
            default:         begin seed = 1; apb_phase_ns = 0.001; end
        endcase
        void'($value$plusargs("seed=%d", seed));
        pix_phase_ns = 0.2;
        void'($urandom(seed));
        settings_ready = 1;
    end

    // CLOCKS
    // Both periods are even in picoseconds and the first rising edges are an odd number of
    // picoseconds apart, so a pix_clk edge never meets an apb_clk edge.
    logic pix_clk = 1'b0;
    logic apb_clk = 1'b0;

    initial begin
        wait (settings_ready);
        #(pix_phase_ns * 1ns);
        forever begin
            pix_clk = 1'b1;
            #(period_ns * 0.5ns);
            pix_clk = 1'b0;
            #(period_ns * 0.5ns);
        end
    end

    initial begin
        wait (settings_ready);
        #(apb_phase_ns * 1ns);
        forever begin
            apb_clk = 1'b1;
            #(apb_period_ns * 0.5ns);
            apb_clk = 1'b0;
            #(apb_period_ns * 0.5ns);
        end
    end

    // DESIGN AND MODEL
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

    logic [39:0]  dut_vout_y0, dut_vout_y1, dut_vout_cb, dut_vout_cr;
    logic [39:0]  ref_vout_y0, ref_vout_y1, ref_vout_cb, ref_vout_cr;
    logic [639:0] dut_pass_out, ref_pass_out;
    logic [31:0]  dut_prdata, ref_prdata;
    logic         dut_pready, ref_pready;
    logic         dut_pslverr, ref_pslverr;
    logic [32:0]  scan_out;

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
        .vout_y0     (dut_vout_y0),
        .vout_y1     (dut_vout_y1),
        .vout_cb     (dut_vout_cb),
        .vout_cr     (dut_vout_cr),
        .pass_in     (pass_in),
        .pass_out    (dut_pass_out),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (dut_prdata),
        .apb_pready  (dut_pready),
        .apb_pslverr (dut_pslverr),
        .scan_en     (1'b0),
        .scan_in     (33'b0),
        .scan_out    (scan_out)
    );

    me_top_model #(.KEYERS(KEYERS)) model (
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
        .vout_y0     (ref_vout_y0),
        .vout_y1     (ref_vout_y1),
        .vout_cb     (ref_vout_cb),
        .vout_cr     (ref_vout_cr),
        .pass_in     (pass_in),
        .pass_out    (ref_pass_out),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (ref_prdata),
        .apb_pready  (ref_pready),
        .apb_pslverr (ref_pslverr)
    );

    // ERRORS
    int errors = 0;
    int errors_shown = 40;

    initial void'($value$plusargs("errors_shown=%d", errors_shown));

    function automatic void fail(input string message);
        errors++;
        if (errors <= errors_shown)
            $display("ERROR at %0.3f ns: %s", $realtime / 1.0ns, message);
    endfunction

    // PIXEL STIMULUS
    int pixel_mode = RANDOM;
    int pix_cycle = 0;                          // cycle whose inputs are on the vin_ ports
    int scene_offset = 0;

    logic [39:0] bg_y0_log [LOG];
    logic [39:0] bg_y1_log [LOG];
    logic [39:0] bg_cb_log [LOG];
    logic [39:0] bg_cr_log [LOG];
    logic [ROWS*KEYERS-1:0] even_zero_log [LOG];  // key alpha is 0 on the even pixel
    logic [ROWS*KEYERS-1:0] odd_zero_log [LOG];
    logic [639:0] pass_log [4];

    function automatic logic [9:0] random_code();
        return 10'($urandom);
    endfunction

    function automatic logic [9:0] extreme_code();
        case ($urandom % 8)
            0: return 10'($urandom % 6);
            1: return 10'(1018 + $urandom % 6);
            2: return 10'(60 + $urandom % 8);
            3: return 10'(508 + $urandom % 8);
            default: return 10'($urandom);
        endcase
    endfunction

    function automatic logic [9:0] random_alpha();
        case ($urandom % 8)
            0, 1: return 10'd0;
            2, 3: return 10'd1023;
            4: return 10'(510 + $urandom % 4);
            default: return 10'($urandom);
        endcase
    endfunction

    function automatic int clip(input int value, input int low, input int high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    // Shaped key of a synthetic scene: moving bands with soft edges, textured fills
    // and a depth plane that reorders the keys across the picture.
    function automatic void scene_key(input int row, input int key, input int pixel, input int line,
                                      output logic [9:0] y, output logic [9:0] alpha,
                                      output logic [3:0] depth, output logic [9:0] cb,
                                      output logic [9:0] cr);
        int start;
        int stop;
        int margin;
        int level;
        int fill_y;
        int fill_cb;
        int fill_cr;
        start = 200 + 900 * key + 150 * row + 3 * line;
        stop = start + 1400 + 200 * key;
        margin = (pixel - start < stop - pixel) ? pixel - start : stop - pixel;
        level = (key == 3) ? 700 : 1023;
        level = clip(margin * level / 12, 0, level);
        fill_y = 200 + 150 * key + 50 * row + ((pixel * 7 + line * 13) % 32);
        fill_cb = 300 + 100 * key + ((pixel / 16) % 24);
        fill_cr = 700 - 90 * key + ((pixel / 20) % 24);
        y = 10'(64 + (fill_y - 64) * level / 1023);
        cb = 10'(512 + (fill_cb - 512) * level / 1023);
        cr = 10'(512 + (fill_cr - 512) * level / 1023);
        alpha = 10'(level);
        depth = 4'(4 * key + (pixel >> 8) * (key + 1) + line);
    endfunction

    task automatic drive_row(input int row, input int cycle,
                             inout logic [39:0] bg_y0, bg_y1, bg_cb, bg_cr,
                             inout logic [KEY_WIDTH-1:0] key_y0, key_y1, key_a0, key_a1, key_cb, key_cr,
                             inout logic [PRIORITY_WIDTH-1:0] key_p0, key_p1,
                             inout logic [ROWS*KEYERS-1:0] even_zero, odd_zero);
        int pair;
        int line;
        pair = (cycle + scene_offset + 500 * row) % LINE_PAIRS;
        line = (cycle + scene_offset) / LINE_PAIRS + row;

        case (pixel_mode)
            SCENE: begin
                bg_y0[10*row +: 10] = 10'(64 + (2 * pair + 2 * line + 97 * row) % 800 + $urandom % 16);
                bg_y1[10*row +: 10] = 10'(64 + (2 * pair + 1 + 2 * line + 97 * row) % 800 + $urandom % 16);
                bg_cb[10*row +: 10] = 10'(412 + (pair / 8 + 40 * row) % 200 + $urandom % 4);
                bg_cr[10*row +: 10] = 10'(592 - (pair / 12 + 30 * row) % 160 + $urandom % 4);
            end
            EDGES: begin
                bg_y0[10*row +: 10] = 10'(300 + 100 * row);
                bg_y1[10*row +: 10] = 10'(300 + 100 * row);
                bg_cb[10*row +: 10] = 10'(400 + 20 * row);
                bg_cr[10*row +: 10] = 10'(600 - 20 * row);
            end
            DETAIL: begin
                bg_y0[10*row +: 10] = 10'(4 + $urandom % 1016);
                bg_y1[10*row +: 10] = 10'(4 + $urandom % 1016);
                bg_cb[10*row +: 10] = cycle[0] ? 10'd412 : 10'd612;
                bg_cr[10*row +: 10] = cycle[0] ? 10'd612 : 10'd412;
            end
            EXTREME: begin
                bg_y0[10*row +: 10] = extreme_code();
                bg_y1[10*row +: 10] = extreme_code();
                bg_cb[10*row +: 10] = extreme_code();
                bg_cr[10*row +: 10] = extreme_code();
            end
            default: begin
                bg_y0[10*row +: 10] = random_code();
                bg_y1[10*row +: 10] = random_code();
                bg_cb[10*row +: 10] = random_code();
                bg_cr[10*row +: 10] = random_code();
            end
        endcase

        for (int key = 0; key < KEYERS; key++) begin
            int field;
            int nibble;
            logic [9:0] y0, y1, a0, a1, cb, cr, cb_odd, cr_odd;
            logic [3:0] p0, p1;
            field = (row * KEYERS + key) * 10;
            nibble = (row * KEYERS + key) * 4;
            case (pixel_mode)
                SCENE: begin
                    scene_key(row, key, 2 * pair, line, y0, a0, p0, cb, cr);
                    scene_key(row, key, 2 * pair + 1, line, y1, a1, p1, cb_odd, cr_odd);
                end
                EDGES: begin
                    // Opaque spans with edges on even and odd pixels, repeating every 48 pairs
                    int place;
                    int first;
                    int last;
                    int fill_y;
                    place = 2 * ((cycle + 7 * key + 3 * row) % 48);
                    first = 10 + 11 * key;
                    last = first + 23 + 4 * key;
                    fill_y = 800 - 100 * key;
                    a0 = (place >= first && place < last) ? 10'd1023 : 10'd0;
                    a1 = (place + 1 >= first && place + 1 < last) ? 10'd1023 : 10'd0;
                    y0 = (a0 != 0) ? 10'(fill_y) : 10'd64;
                    y1 = (a1 != 0) ? 10'(fill_y) : 10'd64;
                    if (a0 != 0 || a1 != 0) begin
                        cb = (key % 2 == 0) ? 10'(112 + 100 * key) : 10'(900 - 50 * key);
                        cr = (key % 2 == 0) ? 10'(900 - 50 * key) : 10'(112 + 100 * key);
                    end else begin
                        cb = 10'd512;
                        cr = 10'd512;
                    end
                    p0 = 4'($urandom);
                    p1 = 4'($urandom);
                end
                EXTREME: begin
                    y0 = extreme_code();
                    y1 = extreme_code();
                    a0 = ($urandom % 2 == 1) ? extreme_code() : random_alpha();
                    a1 = ($urandom % 2 == 1) ? extreme_code() : random_alpha();
                    cb = extreme_code();
                    cr = extreme_code();
                    p0 = ($urandom % 4 == 0) ? 4'(key * 5) : 4'($urandom);
                    p1 = ($urandom % 4 == 0) ? 4'(key * 5) : 4'($urandom);
                end
                default: begin
                    y0 = random_code();
                    y1 = random_code();
                    a0 = random_alpha();
                    a1 = random_alpha();
                    cb = random_code();
                    cr = random_code();
                    p0 = 4'($urandom);
                    p1 = 4'($urandom);
                end
            endcase
            key_y0[field +: 10] = y0;
            key_y1[field +: 10] = y1;
            key_a0[field +: 10] = a0;
            key_a1[field +: 10] = a1;
            key_cb[field +: 10] = cb;
            key_cr[field +: 10] = cr;
            key_p0[nibble +: 4] = p0;
            key_p1[nibble +: 4] = p1;
            even_zero[row * KEYERS + key] = (a0 == 0);
            odd_zero[row * KEYERS + key] = (a1 == 0);
        end
    endtask

    always @(posedge pix_clk) begin
        logic [39:0] bg_y0, bg_y1, bg_cb, bg_cr;
        logic [KEY_WIDTH-1:0] key_y0, key_y1, key_a0, key_a1, key_cb, key_cr;
        logic [PRIORITY_WIDTH-1:0] key_p0, key_p1;
        logic [ROWS*KEYERS-1:0] even_zero, odd_zero;
        logic [639:0] pass;

        pix_cycle = pix_cycle + 1;
        for (int row = 0; row < ROWS; row++)
            drive_row(row, pix_cycle, bg_y0, bg_y1, bg_cb, bg_cr, key_y0, key_y1, key_a0, key_a1,
                      key_cb, key_cr, key_p0, key_p1, even_zero, odd_zero);
        for (int word = 0; word < 20; word++)
            pass[32*word +: 32] = $urandom;

        bg_y0_log[pix_cycle % LOG] = bg_y0;
        bg_y1_log[pix_cycle % LOG] = bg_y1;
        bg_cb_log[pix_cycle % LOG] = bg_cb;
        bg_cr_log[pix_cycle % LOG] = bg_cr;
        even_zero_log[pix_cycle % LOG] = even_zero;
        odd_zero_log[pix_cycle % LOG] = odd_zero;
        pass_log[pix_cycle % 4] = pass;

        vin_bg_y0 <= bg_y0;
        vin_bg_y1 <= bg_y1;
        vin_bg_cb <= bg_cb;
        vin_bg_cr <= bg_cr;
        vin_key_y0 <= key_y0;
        vin_key_y1 <= key_y1;
        vin_key_a0 <= key_a0;
        vin_key_a1 <= key_a1;
        vin_key_p0 <= key_p0;
        vin_key_p1 <= key_p1;
        vin_key_cb <= key_cb;
        vin_key_cr <= key_cr;
        pass_in <= pass;
    end

    // PIXEL-SIDE CHECKS
    // Outputs are judged mid-cycle, once the pixel reset has acted at power-up.
    bit pix_checks = 0;
    bit measuring = 0;
    bit background_check = 0;                   // outputs equal the background where keys are clear
    int row_delay [ROWS];                       // last written D and key enables, for the background check
    logic [KEYERS-1:0] key_mask [ROWS];
    int valid_pairs [ROWS];
    int measured_cycles = 0;
    int observed_cycles = 0;
    int black_run [ROWS];
    int last_black_run [ROWS];
    int black_cycles [ROWS];

    initial begin
        repeat (4) @(posedge pix_clk);
        pix_checks = 1;
    end

    function automatic bit is_black(input int row);
        return dut_vout_y0[10*row +: 10] == 10'd64 && dut_vout_y1[10*row +: 10] == 10'd64
            && dut_vout_cb[10*row +: 10] == 10'd512 && dut_vout_cr[10*row +: 10] == 10'd512;
    endfunction

    // Luma must equal the background where its own pixel is clear of every enabled key. The chroma
    // decimator reads the even pixels of pairs n - 2 to n + 2 and the odd pixels of n - 1 and n,
    // so chroma is held to the background only where all of those are clear.
    function automatic void check_background(input int row);
        int background;
        int keys;
        bit even_clear [5];
        bit odd_clear [5];
        logic [9:0] expected [4];
        logic [9:0] seen [4];
        background = (pix_cycle - LATENCY) & (LOG - 1);
        keys = pix_cycle - LATENCY - row_delay[row];
        for (int pair = 0; pair < 5; pair++) begin
            even_clear[pair] = &(even_zero_log[(keys - 2 + pair) & (LOG - 1)][row * KEYERS +: KEYERS] | ~key_mask[row]);
            odd_clear[pair] = &(odd_zero_log[(keys - 2 + pair) & (LOG - 1)][row * KEYERS +: KEYERS] | ~key_mask[row]);
        end
        expected[0] = 10'(clip(int'(bg_y0_log[background][10*row +: 10]), 4, 1019));
        expected[1] = 10'(clip(int'(bg_y1_log[background][10*row +: 10]), 4, 1019));
        expected[2] = 10'(clip(int'(bg_cb_log[background][10*row +: 10]), 4, 1019));
        expected[3] = 10'(clip(int'(bg_cr_log[background][10*row +: 10]), 4, 1019));
        seen[0] = dut_vout_y0[10*row +: 10];
        seen[1] = dut_vout_y1[10*row +: 10];
        seen[2] = dut_vout_cb[10*row +: 10];
        seen[3] = dut_vout_cr[10*row +: 10];
        if (even_clear[2] && seen[0] !== expected[0])
            fail($sformatf("cycle %0d row %0d: even pixel clear of keys, y0 %0d, background %0d",
                           pix_cycle, row, seen[0], expected[0]));
        if (odd_clear[2] && seen[1] !== expected[1])
            fail($sformatf("cycle %0d row %0d: odd pixel clear of keys, y1 %0d, background %0d",
                           pix_cycle, row, seen[1], expected[1]));
        if (even_clear[0] && even_clear[1] && even_clear[2] && even_clear[3] && even_clear[4]
            && odd_clear[1] && odd_clear[2] && (seen[2] !== expected[2] || seen[3] !== expected[3]))
            fail($sformatf("cycle %0d row %0d: pairs clear of keys, cb cr %0d %0d, background %0d %0d",
                           pix_cycle, row, seen[2], seen[3], expected[2], expected[3]));
    endfunction

    always @(negedge pix_clk) begin
        if (pix_cycle >= 3 && dut_pass_out !== pass_log[(pix_cycle - 2) % 4])
            fail($sformatf("cycle %0d: pass_out is not pass_in of two clocks before", pix_cycle));
        if (pix_cycle >= 3 && dut_pass_out !== ref_pass_out)
            fail($sformatf("cycle %0d: pass_out %h, model %h", pix_cycle, dut_pass_out, ref_pass_out));

        if (pix_checks) begin
            for (int row = 0; row < ROWS; row++) begin
                logic [39:0] dut_row;
                logic [39:0] ref_row;
                dut_row = {dut_vout_y0[10*row +: 10], dut_vout_y1[10*row +: 10],
                           dut_vout_cb[10*row +: 10], dut_vout_cr[10*row +: 10]};
                ref_row = {ref_vout_y0[10*row +: 10], ref_vout_y1[10*row +: 10],
                           ref_vout_cb[10*row +: 10], ref_vout_cr[10*row +: 10]};
                if (dut_row !== ref_row)
                    fail($sformatf("cycle %0d row %0d: vout y0 y1 cb cr = %0d %0d %0d %0d, model %0d %0d %0d %0d",
                                   pix_cycle, row, dut_row[39:30], dut_row[29:20], dut_row[19:10], dut_row[9:0],
                                   ref_row[39:30], ref_row[29:20], ref_row[19:10], ref_row[9:0]));

                if (is_black(row)) begin
                    black_run[row]++;
                    black_cycles[row]++;
                end else begin
                    if (black_run[row] != 0)
                        last_black_run[row] = black_run[row];
                    black_run[row] = 0;
                    if (measuring && dut_row === ref_row)
                        valid_pairs[row]++;
                end

                if (background_check)
                    check_background(row);
            end
            observed_cycles++;
            if (measuring)
                measured_cycles++;
        end
    end

    // APB-SIDE CHECKS
    bit apb_checks = 0;

    initial begin
        repeat (3) @(posedge apb_clk);
        apb_checks = 1;
    end

    always @(negedge apb_clk) begin
        if (apb_checks) begin
            if (apb_psel && apb_penable && dut_pready !== ref_pready)
                fail($sformatf("apb access at %h: pready %b, model %b", apb_paddr, dut_pready, ref_pready));
            if (apb_psel && apb_penable && ref_pready) begin
                if (dut_pslverr !== ref_pslverr)
                    fail($sformatf("apb access at %h: pslverr %b, model %b", apb_paddr, dut_pslverr, ref_pslverr));
                if (!apb_pwrite && dut_prdata !== ref_prdata)
                    fail($sformatf("apb read at %h: prdata %h, model %h", apb_paddr, dut_prdata, ref_prdata));
            end else if (dut_pslverr !== 1'b0) begin
                fail($sformatf("pslverr %b outside a completing access", dut_pslverr));
            end
            if (!(apb_psel && !apb_pwrite) && dut_prdata !== 32'b0)
                fail($sformatf("prdata %h outside a read", dut_prdata));
        end
    end

    // EDGES
    // Sequences drive their inputs a short skew after the rising edge, away from the sampling edge.
    localparam realtime SKEW = 0.1ns;

    task automatic apb_edge();
        @(posedge apb_clk);
        #(SKEW);
    endtask

    task automatic pix_edge();
        @(posedge pix_clk);
        #(SKEW);
    endtask

    // APB ACCESSES
    // Every task starts and ends just after a rising apb_clk edge, so accesses can run back to back.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        logic ready;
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
            ready = dut_pready;
            read_data = dut_prdata;
            error = dut_pslverr;
            apb_edge();
            waits++;
        end while (ready !== 1'b1 && waits < 16);
        if (ready !== 1'b1)
            fail($sformatf("apb access at %h never completed", address));
        // Idle cycles carry noise on the address and data, which the design must ignore.
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'($urandom);
        apb_paddr = 12'($urandom);
        apb_pwdata = $urandom;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic error;
        apb_access(1'b1, address, data, read_data, error);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
        logic error;
        apb_access(1'b0, address, 32'($urandom), read_data, error);
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
        logic [31:0] read_data;
        logic error;
        apb_access(1'b1, address, data, read_data, error);
        if (error !== error_expected)
            fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, error_expected));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
        logic [31:0] read_data;
        logic error;
        apb_access(1'b0, address, 32'($urandom), read_data, error);
        if (read_data !== expected || error !== error_expected)
            fail($sformatf("read %h: %h pslverr %b, expected %h pslverr %b",
                           address, read_data, error, expected, error_expected));
    endtask

    function automatic logic [31:0] row_word(input bit enable, input logic [KEYERS-1:0] keys, input int delay);
        return {7'b0, 9'(delay), 11'b0, 4'(keys), enable};
    endfunction

    task automatic write_row(input int row, input bit enable, input logic [KEYERS-1:0] keys, input int delay);
        apb_write(ROW0 + 12'(4 * row), row_word(enable, keys, delay));
        row_delay[row] = delay;
        key_mask[row] = keys;
    endtask

    // Polls STATUS until the pixel side holds the last written set.
    task automatic settle();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            apb_read(STATUS, status);
            polls++;
        end while (status !== 32'b0 && polls < 64);
        if (status !== 32'b0)
            fail($sformatf("STATUS still %h after %0d reads", status, polls));
    endtask

    task automatic apb_cycles(input int count);
        repeat (count) apb_edge();
    endtask

    // Waits whole pixel cycles, then meets the next apb_clk edge.
    task automatic pix_cycles(input int count);
        repeat (count) @(posedge pix_clk);
        apb_edge();
    endtask

    // RESETS
    task automatic pixel_reset(input int cycles);
        pix_edge();
        pix_rst_n = 1'b0;
        repeat (cycles) pix_edge();
        pix_rst_n = 1'b1;
    endtask

    // Called just after an apb_clk edge; returns as the reset input rises.
    task automatic apb_reset(input int cycles);
        apb_rst_n = 1'b0;
        apb_cycles(cycles);
        apb_rst_n = 1'b1;
    endtask

    task automatic power_up();
        apb_cycles(6);
        apb_rst_n = 1'b1;
        repeat (3) pix_edge();
        pix_rst_n = 1'b1;
        apb_edge();
        settle();
    endtask

    // Runs a stretch of traffic and requires every enabled row to show picture throughout.
    task automatic expect_picture(input logic [ROWS-1:0] rows, input int cycles);
        int black_before [ROWS];
        int observed_before;
        observed_before = observed_cycles;
        for (int row = 0; row < ROWS; row++)
            black_before[row] = black_cycles[row];
        pix_cycles(cycles);
        for (int row = 0; row < ROWS; row++) begin
            if (rows[row] && black_cycles[row] != black_before[row])
                fail($sformatf("row %0d showed %0d black cycles where the picture was due",
                               row, black_cycles[row] - black_before[row]));
            if (!rows[row] && black_cycles[row] - black_before[row] != observed_cycles - observed_before)
                fail($sformatf("row %0d is disabled but showed picture in %0d cycles", row,
                               observed_cycles - observed_before - black_cycles[row] + black_before[row]));
        end
    endtask

    // TESTS
    task automatic test_workload();
        int window;
        real pixels;
        pixel_mode = SCENE;
        scene_offset = 1100;
        power_up();
        write_row(0, 1, 4'hF, 12);
        write_row(1, 1, 4'hF, 40);
        write_row(2, 1, 4'hF, 3);
        write_row(3, 1, 4'hF, 77);
        settle();
        pix_cycles(77 + REFILL);
        window = 3000;
        measuring = 1;
        pix_cycles(window);
        measuring = 0;
        pixels = 0.0;
        for (int row = 0; row < ROWS; row++)
            pixels += 2.0 * valid_pairs[row];
        $display("FIGURE pixels_per_clock_per_row %0.3f", pixels / (ROWS * measured_cycles));
    endtask

    task automatic test_delay();
        int delays [ROWS] = '{0, 1, 499, 500};
        power_up();
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'hF, delays[row]);
        settle();

        // D above 500 is refused and changes nothing
        expect_write(ROW0 + 12'd12, row_word(1, 4'h3, 501), 1'b1);
        expect_read(ROW0 + 12'd12, row_word(1, 4'hF, 500), 1'b0);
        expect_read(STATUS, 32'd0, 1'b0);
        expect_write(ROW0, row_word(0, 4'h0, 511), 1'b1);
        expect_read(ROW0, row_word(1, 4'hF, 0), 1'b0);

        // Three passes of the ring at D = 500 after the refill
        pix_cycles(500 + REFILL);
        expect_picture(4'hF, 3 * 512 + 64);
    endtask

    task automatic test_key_edges();
        pixel_mode = EDGES;
        power_up();
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'hF, row);
        settle();
        pix_cycles(3 + REFILL);
        background_check = 1;
        expect_picture(4'hF, 1200);
        background_check = 0;
        // One key at a time, with the others disabled
        for (int key = 0; key < KEYERS; key++) begin
            for (int row = 0; row < ROWS; row++)
                write_row(row, 1, 4'(1 << key), row);
            settle();
            pix_cycles(15);
            background_check = 1;
            expect_picture(4'hF, 150);
            background_check = 0;
        end
    endtask

    task automatic test_apb_reset();
        logic [31:0] status;
        pixel_mode = RANDOM;
        power_up();
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'(row * 5 + 3), 5 + row);
        settle();
        pix_cycles(8 + REFILL);
        expect_picture(4'hF, 100);

        // APB reset alone, mid-traffic, with an access set up as the reset input rises
        apb_reset(4);
        expect_write(ROW0 + 12'd4, row_word(1, 4'h5, 9), 1'b0);
        expect_read(ROW0 + 12'd4, row_word(1, 4'h5, 9), 1'b0);
        expect_read(ROW0, 32'd0, 1'b0);
        apb_read(STATUS, status);
        if (status[1] !== 1'b0)
            fail($sformatf("STATUS %h after an APB reset alone shows the pixel side not loaded", status));
        settle();
        pix_cycles(9 + REFILL);
        expect_picture(4'b0010, 200);

        // APB reset while a read waits in its access phase
        write_row(2, 1, 4'hA, 2);
        apb_rst_n = 1'b0;
        apb_cycles(1);
        fork
            expect_read(ROW0 + 12'd8, 32'd0, 1'b0);
            begin
                apb_cycles(3);
                apb_rst_n = 1'b1;
            end
        join
        settle();
        pix_cycles(8 + REFILL);
        expect_picture(4'b0000, 100);
        write_row(3, 1, 4'hF, 0);
        settle();
        pix_cycles(REFILL);
        expect_picture(4'b1000, 200);
    endtask

    task automatic test_pixel_reset();
        pixel_mode = RANDOM;
        power_up();
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'(15 - row), 2 * row + 1);
        settle();
        pix_cycles(7 + REFILL);
        expect_picture(4'hF, 60);

        // Minimum-length pixel reset at each pixel phase within an APB cycle
        for (int phase = 0; phase < 12; phase++) begin
            repeat (phase) @(posedge pix_clk);
            pixel_reset(4);
            repeat (2) @(posedge pix_clk);
            apb_edge();
            if (phase % 3 == 0)
                write_row(phase % 4, 1, 4'(15 - phase % 4), 2 * (phase % 4) + 1);
            settle();
            pix_cycles(7 + REFILL);
            expect_picture(4'hF, 40);
        end
    endtask

    task automatic test_handshake();
        pixel_mode = RANDOM;
        power_up();
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'hF, row);
        settle();

        // The first write starts a transfer; the other rows follow back to back after an offset
        for (int offset = 0; offset < 9; offset++) begin
            logic [ROWS-1:0] enables;
            int delays [ROWS];
            logic [KEYERS-1:0] keys [ROWS];
            enables = 4'($urandom) | 4'(1 << (offset % 4));
            for (int row = 0; row < ROWS; row++) begin
                delays[row] = (offset * 3 + row * 5) % 17;
                keys[row] = 4'($urandom);
            end
            write_row(0, enables[0], keys[0], delays[0]);
            apb_cycles(offset);
            for (int row = 1; row < ROWS; row++)
                write_row(row, enables[row], keys[row], delays[row]);
            // A second write to row 0 lands while the later transfer is under way
            if (offset % 2 == 1) begin
                keys[0] = ~keys[0];
                write_row(0, enables[0], keys[0], delays[0]);
            end
            for (int row = 0; row < ROWS; row++)
                expect_read(ROW0 + 12'(4 * row), row_word(enables[row], keys[row], delays[row]), 1'b0);
            settle();
            pix_cycles(17 + REFILL);
            expect_picture(enables, 60);
        end

        // Two writes start a transfer and leave the set dirty; a last write then completes in each
        // APB cycle of that transfer and of the start of the next one.
        write_row(3, 1, 4'h9, 1);
        for (int offset = 0; offset < 14; offset++) begin
            logic [ROWS-1:0] enables;
            enables = {1'b1, 1'b1, 1'(offset % 2), 1'b1};
            write_row(0, 1, 4'(offset), offset % 3);
            write_row(2, 1, 4'(offset + 5), 9);
            apb_cycles(offset);
            write_row(1, enables[1], 4'(~offset), 4 + offset % 5);
            settle();
            pix_cycles(8 + REFILL);
            expect_picture(enables, 40);
        end
    endtask

    task automatic test_both_resets();
        pixel_mode = RANDOM;
        power_up();

        // Both resets together at their minimum lengths, with an access as they end
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'hF, row + 2);
        settle();
        pix_cycles(8 + REFILL);
        expect_picture(4'hF, 30);
        fork
            pixel_reset(4);
            apb_reset(4);
        join
        expect_read(STATUS, 32'd3, 1'b0);
        write_row(1, 1, 4'h6, 4);
        settle();
        pix_cycles(8 + REFILL);
        expect_picture(4'b0010, 40);

        // APB reset in each APB cycle of a transfer
        for (int offset = 0; offset < 8; offset++) begin
            write_row(offset % 4, 1, 4'(offset), offset);
            apb_cycles(offset);
            apb_reset(4);
            write_row((offset + 1) % 4, 1, 4'(offset + 3), offset + 1);
            settle();
            pix_cycles(offset + 1 + REFILL);
            expect_picture(4'(1 << ((offset + 1) % 4)), 30);
        end

        // Pixel reset from each pixel cycle of a transfer. The load falls about 14 clocks after the
        // write completes, so that window is swept clock by clock and the rest in steps of four.
        for (int offset = 0; offset < 90; offset += (offset >= 8 && offset < 24) ? 1 : 4) begin
            write_row(offset % 4, 1, 4'(offset), offset % 7);
            repeat (offset) @(posedge pix_clk);
            pixel_reset(4);
            repeat (2) @(posedge pix_clk);
            apb_edge();
            write_row((offset + 2) % 4, 0, 4'hF, 1);
            settle();
            pix_cycles(6 + REFILL);
        end

        // Both resets in each APB cycle of a transfer
        for (int offset = 0; offset < 8; offset++) begin
            write_row(offset % 4, 1, 4'hF, 3);
            apb_cycles(offset);
            fork
                pixel_reset(4);
                apb_reset(4);
            join
            write_row(3, 1, 4'(offset), 2);
            settle();
            pix_cycles(8 + REFILL);
            expect_picture(4'b1000, 20);
        end
    endtask

    task automatic test_row_changes();
        pixel_mode = RANDOM;
        power_up();

        // Keys disabled from reset
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'h0, 3 * row);
        settle();
        pix_cycles(9 + REFILL);
        expect_picture(4'hF, 100);

        // Key enables alone blank nothing
        for (int step = 0; step < 6; step++) begin
            for (int row = 0; row < ROWS; row++)
                write_row(row, 1, 4'($urandom), 3 * row);
            settle();
            expect_picture(4'hF, 60);
        end

        // A rewrite of the same D blanks nothing
        write_row(2, 1, 4'h9, 6);
        settle();
        expect_picture(4'hF, 60);

        // D changes on running rows black out for D + 30 clocks
        for (int step = 0; step < 4; step++) begin
            int delay;
            delay = (step == 0) ? 5 : (step == 1) ? 1 : 17 * step;
            write_row(step, 1, 4'hF, delay);
            settle();
            pix_cycles(delay + REFILL + 4);
            if (last_black_run[step] != delay + BLACKOUT)
                fail($sformatf("row %0d: black-out of %0d clocks after D became %0d, expected %0d",
                               step, last_black_run[step], delay, delay + BLACKOUT));
            expect_picture(4'hF, 30);
        end

        // Row disabled, then enabled with a new D in one write
        write_row(1, 0, 4'hF, 20);
        settle();
        expect_picture(4'b1101, 60);
        write_row(1, 1, 4'h3, 8);
        settle();
        pix_cycles(8 + REFILL);
        expect_picture(4'hF, 60);

        // Row enable and D change mid-stream on several rows at once
        write_row(0, 0, 4'hF, 0);
        write_row(3, 1, 4'h7, 2);
        write_row(2, 1, 4'h1, 33);
        settle();
        pix_cycles(33 + REFILL);
        expect_picture(4'b1110, 100);
    endtask

    task automatic test_chroma_detail();
        pixel_mode = DETAIL;
        power_up();
        write_row(0, 1, 4'h0, 0);
        write_row(1, 1, 4'h0, 3);
        write_row(2, 1, 4'h0, 10);
        write_row(3, 1, 4'h0, 100);
        settle();
        pix_cycles(100 + REFILL);
        background_check = 1;
        expect_picture(4'hF, 1000);
        background_check = 0;
    endtask

    task automatic test_pass_through();
        pixel_mode = RANDOM;
        power_up();
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'hC, row);
        settle();
        pix_cycles(200);
        pixel_reset(4);
        pix_cycles(200);
        apb_reset(5);
        pix_cycles(200);
        fork
            pixel_reset(9);
            apb_reset(4);
        join
        settle();
        pix_cycles(200);
    endtask

    task automatic test_registers();
        logic [31:0] read_data;
        pixel_mode = RANDOM;
        power_up();

        expect_read(ID, ID_VALUE, 1'b0);
        expect_read(ID + 12'd3, ID_VALUE, 1'b0);
        expect_read(STATUS, 32'd0, 1'b0);
        for (int row = 0; row < ROWS; row++)
            expect_read(ROW0 + 12'(4 * row), 32'd0, 1'b0);

        // Unmapped offsets
        expect_read(12'h008, 32'd0, 1'b1);
        expect_read(12'h00C, 32'd0, 1'b1);
        expect_read(12'h020, 32'd0, 1'b1);
        expect_read(12'h030, 32'd0, 1'b1);
        expect_read(12'h410, 32'd0, 1'b1);
        expect_read(12'hFFC, 32'd0, 1'b1);
        expect_write(12'h008, 32'hFFFF_FFFF, 1'b1);
        expect_write(12'h020, row_word(1, 4'hF, 3), 1'b1);
        expect_write(12'h810, row_word(1, 4'hF, 3), 1'b1);
        expect_write(ID, 32'h0, 1'b1);
        expect_write(STATUS, 32'h0, 1'b1);
        expect_read(ID, ID_VALUE, 1'b0);
        expect_read(STATUS, 32'd0, 1'b0);

        // Field masks, address low bits and the D limit
        expect_write(ROW0 + 12'd1, 32'hFE00_FFFF | row_word(0, 4'h0, 500), 1'b0);
        expect_read(ROW0, row_word(1, 4'hF, 500), 1'b0);
        expect_write(ROW0 + 12'd6, row_word(1, 4'hA, 257), 1'b0);
        expect_read(ROW0 + 12'd7, row_word(1, 4'hA, 257), 1'b0);
        for (int delay = 501; delay < 512; delay += 3) begin
            expect_write(ROW0 + 12'd8, row_word(1, 4'h5, delay), 1'b1);
            expect_read(ROW0 + 12'd8, 32'd0, 1'b0);
        end
        expect_write(ROW0 + 12'd12, row_word(0, 4'h9, 128), 1'b0);
        expect_read(ROW0 + 12'd12, row_word(0, 4'h9, 128), 1'b0);

        // STATUS read back to back through a transfer
        for (int poll = 0; poll < 12; poll++)
            apb_read(STATUS, read_data);
        settle();
        write_row(0, 1, 4'hF, 2);
        write_row(1, 1, 4'h0, 7);
        settle();
        pix_cycles(7 + REFILL);
        expect_picture(4'b0011, 100);
    endtask

    task automatic test_stress();
        pixel_mode = EXTREME;
        power_up();
        for (int step = 0; step < 14; step++) begin
            logic [31:0] read_data;
            int row;
            int action;
            action = $urandom % 6;
            row = $urandom % ROWS;
            case (action)
                0: write_row(row, 1'($urandom), 4'($urandom), $urandom % 40);
                1: write_row(row, 1, 4'($urandom), $urandom % 8);
                2: apb_read(12'($urandom % 64) << 2, read_data);
                3: apb_write(12'($urandom), $urandom);
                4: begin
                    for (int index = 0; index < ROWS; index++)
                        write_row(index, 1, 4'($urandom), $urandom % 24);
                end
                default: apb_read(STATUS, read_data);
            endcase
            if (step % 5 == 4)
                pixel_mode = (pixel_mode == EXTREME) ? RANDOM : EXTREME;
            pix_cycles(100 + $urandom % 150);
        end
        for (int row = 0; row < ROWS; row++)
            write_row(row, 1, 4'hF, 6 * row);
        settle();
        pix_cycles(18 + REFILL);
        expect_picture(4'hF, 400);
    endtask

    // WATCHDOG
    initial begin
        wait (settings_ready);
        watchdog_ns = 250_000.0;
        #(watchdog_ns * 1ns);
        $display("ERROR watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
    end

    // SEQUENCE
    initial begin
        wait (settings_ready);
        $display("test %s, seed %0d, pix_clk %0.3f ns, apb_clk %0.3f ns at %0.3f ns",
                 test_name, seed, period_ns, apb_period_ns, apb_phase_ns);
        case (test_name)
            "workload":      test_workload();
            "delay":         test_delay();
            "key_edges":     test_key_edges();
            "apb_reset":     test_apb_reset();
            "pixel_reset":   test_pixel_reset();
            "handshake":     test_handshake();
            "both_resets":   test_both_resets();
            "row_changes":   test_row_changes();
            "chroma_detail": test_chroma_detail();
            "pass_through":  test_pass_through();
            "registers":     test_registers();
            "stress":        test_stress();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase
        pix_cycles(4);
        $display("FIGURE cycles %0d", pix_cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
