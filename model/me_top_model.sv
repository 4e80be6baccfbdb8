// Reference model of cassiopeia_me, exact at its ports on every clock.
module me_top_model
    import me_model_pkg::*;
#(
    parameter int KEYERS = 4
) (
    input  logic                          pix_clk,
    input  logic                          pix_rst_n,
    input  logic                          apb_clk,
    input  logic                          apb_rst_n,

    input  logic [39:0]                   vin_bg_y0,
    input  logic [39:0]                   vin_bg_y1,
    input  logic [39:0]                   vin_bg_cb,
    input  logic [39:0]                   vin_bg_cr,
    input  logic [4*KEYERS*10-1:0]        vin_key_y0,
    input  logic [4*KEYERS*10-1:0]        vin_key_y1,
    input  logic [4*KEYERS*10-1:0]        vin_key_a0,
    input  logic [4*KEYERS*10-1:0]        vin_key_a1,
    input  logic [4*KEYERS*4-1:0]         vin_key_p0,
    input  logic [4*KEYERS*4-1:0]         vin_key_p1,
    input  logic [4*KEYERS*10-1:0]        vin_key_cb,
    input  logic [4*KEYERS*10-1:0]        vin_key_cr,

    output logic [39:0]                   vout_y0,
    output logic [39:0]                   vout_y1,
    output logic [39:0]                   vout_cb,
    output logic [39:0]                   vout_cr,

    input  logic [639:0]                  pass_in,
    output logic [639:0]                  pass_out,

    input  logic                          apb_psel,
    input  logic                          apb_penable,
    input  logic                          apb_pwrite,
    input  logic [11:0]                   apb_paddr,
    input  logic [31:0]                   apb_pwdata,
    output logic [31:0]                   apb_prdata,
    output logic                          apb_pready,
    output logic                          apb_pslverr
);

    localparam int ROWS = 4;
    localparam int KEY_WIDTH = ROWS * KEYERS * 10;
    localparam int PRIORITY_WIDTH = ROWS * KEYERS * 4;
    localparam int HISTORY = 1024;              // covers D = 500 plus the filter taps
    localparam int MAX_DELAY = 500;
    localparam int REFILL_COUNT = 29;           // blank count after a restart, plus D
    localparam logic [31:0] ID_VALUE = {16'h4D45, 8'h00, 4'(ROWS), 4'(KEYERS)};
    localparam logic [31:0] ROW_MASK = {7'b0, 9'h1FF, 15'(0), 1'b0} | 32'((1 << (KEYERS + 1)) - 1);

    // NUMBER HELPERS
    function automatic logic [9:0] interpolate(input logic [9:0] previous, current, next, following);
        int sum;
        sum = 9 * (int'(current) + int'(next)) - int'(previous) - int'(following) + 8;
        sum = sum >>> 4;
        if (sum < 0) sum = 0;
        if (sum > 1023) sum = 1023;
        return 10'(sum);
    endfunction

    function automatic logic [9:0] clamp_to_alpha(input logic [9:0] chroma, input logic [9:0] alpha);
        int expanded;
        int low;
        int high;
        expanded = int'(alpha) + int'(alpha >> 9);
        low = 512 - (expanded >> 1);
        high = 512 + (expanded >> 1);
        if (high > 1023) high = 1023;
        if (int'(chroma) < low) return 10'(low);
        if (int'(chroma) > high) return 10'(high);
        return chroma;
    endfunction

    function automatic logic [9:0] decimate(input int sample);
        int rounded;
        rounded = (sample + 2) >>> 2;
        if (rounded < 4) rounded = 4;
        if (rounded > 1019) rounded = 1019;
        return 10'(rounded);
    endfunction

    function automatic int predict(input logic [11:0] previous, current, next, following);
        int sum;
        sum = 9 * (int'(current) + int'(next)) - int'(previous) - int'(following) + 32;
        sum = sum >>> 6;
        if (sum < 0) sum = 0;
        if (sum > 1023) sum = 1023;
        return 4 * sum;
    endfunction

    // Chroma of pair n from the even samples of pairs n - 2 to n + 2 and the odd samples of n - 1 and n
    function automatic logic [9:0] decimate_chroma(input logic [11:0] even [5], input logic [11:0] odd [2]);
        int residual_previous;
        int residual;
        residual_previous = int'(odd[0]) - predict(even[0], even[1], even[2], even[3]);
        residual = int'(odd[1]) - predict(even[1], even[2], even[3], even[4]);
        return decimate(int'(even[2]) + ((residual_previous + residual + 2) >>> 2));
    endfunction

    // NORTH INPUT REGISTERS
    // Every cycle's north register contents are kept, so the key delay is an ideal line of D + 6 clocks.
    logic [39:0]               bg_y0_history [HISTORY];
    logic [39:0]               bg_y1_history [HISTORY];
    logic [39:0]               bg_cb_history [HISTORY];
    logic [39:0]               bg_cr_history [HISTORY];
    logic [KEY_WIDTH-1:0]      key_y0_history [HISTORY];
    logic [KEY_WIDTH-1:0]      key_y1_history [HISTORY];
    logic [KEY_WIDTH-1:0]      key_a0_history [HISTORY];
    logic [KEY_WIDTH-1:0]      key_a1_history [HISTORY];
    logic [PRIORITY_WIDTH-1:0] key_p0_history [HISTORY];
    logic [PRIORITY_WIDTH-1:0] key_p1_history [HISTORY];
    logic [KEY_WIDTH-1:0]      key_cb_history [HISTORY];
    logic [KEY_WIDTH-1:0]      key_cr_history [HISTORY];

    int pixel_cycle = 0;                        // cycle that ends at the coming edge

    // PIXEL-SIDE CONFIGURATION
    logic                      pix_reset_meta;
    logic                      pix_reset_sync;
    logic                      request_meta;
    logic                      request_sync;
    logic                      acknowledge;
    logic                      not_loaded;
    logic [ROWS-1:0]           row_enable;
    logic [KEYERS-1:0]         key_enable [ROWS];
    logic [8:0]                delay [ROWS];
    logic [ROWS-1:0]           restart;
    logic [9:0]                blank_count [ROWS];

    // APB-SIDE REGISTERS
    logic                      apb_reset_meta;
    logic                      apb_reset_sync;
    logic                      acknowledge_meta;
    logic                      acknowledge_sync;
    logic                      not_loaded_meta;
    logic                      not_loaded_sync;
    logic [31:0]               row_register [ROWS];
    logic [31:0]               holding [ROWS];
    logic                      dirty;
    logic                      request;

    // TILE OUTPUTS
    // Indexed by the tile feeder cycle. The s10 output of feeder cycle f is seen in cycle f + 10,
    // and its pair reaches the vout_ registers in cycle f + 16.
    localparam int RESULTS = 32;
    logic [35:0]               even_result [ROWS][RESULTS];
    logic [35:0]               odd_result [ROWS][RESULTS];

    // FEEDER AND COMPOSITE
    // Feeder contents for cycle u + 1 are built at the edge that ends cycle u, from the north
    // registers of cycle u - 10 (background) and u - 10 - D (keys), with the configuration of cycle u.
    function automatic logic [71:0] composite_row(input int row, input int feeder_cycle);
        int background_at;
        int key_at;
        logic [39:0] even_y, even_cb, even_cr, even_alpha;
        logic [39:0] odd_y, odd_cb, odd_cr, odd_alpha;
        logic [15:0] even_priority, odd_priority;
        logic [3:0] enables;
        logic [9:0] bg_cb_odd, bg_cr_odd;
        logic [35:0] even_pixel, odd_pixel;

        background_at = feeder_cycle - 11;
        key_at = background_at - int'(delay[row]);

        even_y = '0;
        even_cb = '0;
        even_cr = '0;
        even_alpha = '0;
        odd_y = '0;
        odd_cb = '0;
        odd_cr = '0;
        odd_alpha = '0;
        even_priority = '0;
        odd_priority = '0;
        enables = '0;

        for (int key = 0; key < KEYERS; key++) begin
            int field;
            int nibble;
            logic [9:0] a0, a1, cb_odd, cr_odd;
            field = (row * KEYERS + key) * 10;
            nibble = (row * KEYERS + key) * 4;
            a0 = key_a0_history[key_at & (HISTORY - 1)][field +: 10];
            a1 = key_a1_history[key_at & (HISTORY - 1)][field +: 10];
            cb_odd = interpolate(key_cb_history[(key_at - 1) & (HISTORY - 1)][field +: 10],
                                 key_cb_history[key_at & (HISTORY - 1)][field +: 10],
                                 key_cb_history[(key_at + 1) & (HISTORY - 1)][field +: 10],
                                 key_cb_history[(key_at + 2) & (HISTORY - 1)][field +: 10]);
            cr_odd = interpolate(key_cr_history[(key_at - 1) & (HISTORY - 1)][field +: 10],
                                 key_cr_history[key_at & (HISTORY - 1)][field +: 10],
                                 key_cr_history[(key_at + 1) & (HISTORY - 1)][field +: 10],
                                 key_cr_history[(key_at + 2) & (HISTORY - 1)][field +: 10]);
            even_y[10*key +: 10] = key_y0_history[key_at & (HISTORY - 1)][field +: 10];
            odd_y[10*key +: 10] = key_y1_history[key_at & (HISTORY - 1)][field +: 10];
            even_alpha[10*key +: 10] = a0;
            odd_alpha[10*key +: 10] = a1;
            even_priority[4*key +: 4] = key_p0_history[key_at & (HISTORY - 1)][nibble +: 4];
            odd_priority[4*key +: 4] = key_p1_history[key_at & (HISTORY - 1)][nibble +: 4];
            even_cb[10*key +: 10] = clamp_to_alpha(key_cb_history[key_at & (HISTORY - 1)][field +: 10], a0);
            even_cr[10*key +: 10] = clamp_to_alpha(key_cr_history[key_at & (HISTORY - 1)][field +: 10], a0);
            odd_cb[10*key +: 10] = clamp_to_alpha(cb_odd, a1);
            odd_cr[10*key +: 10] = clamp_to_alpha(cr_odd, a1);
            enables[key] = key_enable[row][key];
        end

        bg_cb_odd = interpolate(bg_cb_history[(background_at - 1) & (HISTORY - 1)][10*row +: 10],
                                bg_cb_history[background_at & (HISTORY - 1)][10*row +: 10],
                                bg_cb_history[(background_at + 1) & (HISTORY - 1)][10*row +: 10],
                                bg_cb_history[(background_at + 2) & (HISTORY - 1)][10*row +: 10]);
        bg_cr_odd = interpolate(bg_cr_history[(background_at - 1) & (HISTORY - 1)][10*row +: 10],
                                bg_cr_history[background_at & (HISTORY - 1)][10*row +: 10],
                                bg_cr_history[(background_at + 1) & (HISTORY - 1)][10*row +: 10],
                                bg_cr_history[(background_at + 2) & (HISTORY - 1)][10*row +: 10]);

        even_pixel = tile_pixel(KEYERS, even_y, even_cb, even_cr, even_alpha, even_priority, enables,
                                bg_y0_history[background_at & (HISTORY - 1)][10*row +: 10],
                                bg_cb_history[background_at & (HISTORY - 1)][10*row +: 10],
                                bg_cr_history[background_at & (HISTORY - 1)][10*row +: 10]);
        odd_pixel = tile_pixel(KEYERS, odd_y, odd_cb, odd_cr, odd_alpha, odd_priority, enables,
                               bg_y1_history[background_at & (HISTORY - 1)][10*row +: 10],
                               bg_cb_odd, bg_cr_odd);
        return {even_pixel, odd_pixel};
    endfunction

    // PIXEL DOMAIN
    always_ff @(posedge pix_clk) begin
        int next_cycle;
        next_cycle = pixel_cycle + 1;

        pix_reset_meta <= pix_rst_n;
        pix_reset_sync <= pix_reset_meta;
        request_meta <= request;
        request_sync <= request_meta;

        bg_y0_history[next_cycle & (HISTORY - 1)] <= vin_bg_y0;
        bg_y1_history[next_cycle & (HISTORY - 1)] <= vin_bg_y1;
        bg_cb_history[next_cycle & (HISTORY - 1)] <= vin_bg_cb;
        bg_cr_history[next_cycle & (HISTORY - 1)] <= vin_bg_cr;
        key_y0_history[next_cycle & (HISTORY - 1)] <= vin_key_y0;
        key_y1_history[next_cycle & (HISTORY - 1)] <= vin_key_y1;
        key_a0_history[next_cycle & (HISTORY - 1)] <= vin_key_a0;
        key_a1_history[next_cycle & (HISTORY - 1)] <= vin_key_a1;
        key_p0_history[next_cycle & (HISTORY - 1)] <= vin_key_p0;
        key_p1_history[next_cycle & (HISTORY - 1)] <= vin_key_p1;
        key_cb_history[next_cycle & (HISTORY - 1)] <= vin_key_cb;
        key_cr_history[next_cycle & (HISTORY - 1)] <= vin_key_cr;

        for (int row = 0; row < ROWS; row++) begin
            logic [71:0] pair;
            pair = composite_row(row, next_cycle);
            even_result[row][next_cycle & (RESULTS - 1)] <= pair[71:36];
            odd_result[row][next_cycle & (RESULTS - 1)] <= pair[35:0];
        end

        // Output registers: black while the row is disabled, restarting or refilling
        for (int row = 0; row < ROWS; row++) begin
            logic [35:0] even_pixel;
            logic [35:0] odd_pixel;
            logic [11:0] even_cb [5];
            logic [11:0] even_cr [5];
            logic [11:0] odd_cb [2];
            logic [11:0] odd_cr [2];
            int feeder;
            feeder = pixel_cycle - 15;
            even_pixel = even_result[row][feeder & (RESULTS - 1)];
            odd_pixel = odd_result[row][feeder & (RESULTS - 1)];
            for (int pair = 0; pair < 5; pair++) begin
                even_cb[pair] = even_result[row][(feeder - 2 + pair) & (RESULTS - 1)][23:12];
                even_cr[pair] = even_result[row][(feeder - 2 + pair) & (RESULTS - 1)][11:0];
            end
            for (int pair = 0; pair < 2; pair++) begin
                odd_cb[pair] = odd_result[row][(feeder - 1 + pair) & (RESULTS - 1)][23:12];
                odd_cr[pair] = odd_result[row][(feeder - 1 + pair) & (RESULTS - 1)][11:0];
            end
            if (!pix_reset_sync || !row_enable[row] || restart[row] || blank_count[row] != 0) begin
                vout_y0[10*row +: 10] <= 10'd64;
                vout_y1[10*row +: 10] <= 10'd64;
                vout_cb[10*row +: 10] <= 10'd512;
                vout_cr[10*row +: 10] <= 10'd512;
            end else begin
                vout_y0[10*row +: 10] <= decimate(int'(even_pixel[35:24]));
                vout_y1[10*row +: 10] <= decimate(int'(odd_pixel[35:24]));
                vout_cb[10*row +: 10] <= decimate_chroma(even_cb, odd_cb);
                vout_cr[10*row +: 10] <= decimate_chroma(even_cr, odd_cr);
            end
        end

        // Blank counters
        for (int row = 0; row < ROWS; row++) begin
            if (!pix_reset_sync || !row_enable[row])
                blank_count[row] <= '0;
            else if (restart[row])
                blank_count[row] <= 10'(delay[row]) + 10'(REFILL_COUNT);
            else if (blank_count[row] != 0)
                blank_count[row] <= blank_count[row] - 10'd1;
        end

        // Handshake, pixel side
        if (!pix_reset_sync) begin
            for (int row = 0; row < ROWS; row++) begin
                row_enable[row] <= 1'b0;
                key_enable[row] <= '0;
                delay[row] <= '0;
            end
            acknowledge <= 1'b0;
            not_loaded <= 1'b1;
            restart <= '0;
        end else if (request_sync && !acknowledge) begin
            for (int row = 0; row < ROWS; row++) begin
                row_enable[row] <= holding[row][0];
                key_enable[row] <= holding[row][KEYERS:1];
                delay[row] <= holding[row][24:16];
                restart[row] <= holding[row][0] && (!row_enable[row] || delay[row] != holding[row][24:16]);
            end
            acknowledge <= 1'b1;
            not_loaded <= 1'b0;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
            restart <= '0;
        end else begin
            restart <= '0;
        end

        pixel_cycle <= next_cycle;
    end

    // PASS-THROUGH
    logic [639:0] pass_north;

    always_ff @(posedge pix_clk) begin
        pass_north <= pass_in;
        pass_out <= pass_north;
    end

    // APB DECODE
    logic [9:0]  word;
    logic        row_selected;
    logic        access;
    logic        write_legal;
    logic        read_legal;
    logic        write_accepted;
    logic [31:0] read_value;

    assign word = apb_paddr[11:2];
    assign row_selected = word >= 10'd4 && word <= 10'd7;
    assign write_legal = row_selected && apb_pwdata[24:16] <= 9'(MAX_DELAY);
    assign read_legal = row_selected || word == 10'd0 || word == 10'd1;
    assign access = apb_psel && apb_penable && apb_reset_sync;
    assign write_accepted = access && apb_pwrite && write_legal;

    always_comb begin
        read_value = '0;
        if (word == 10'd0)
            read_value = ID_VALUE;
        else if (word == 10'd1)
            read_value = {30'b0, not_loaded_sync, dirty || request || acknowledge_sync || not_loaded_sync};
        else if (row_selected)
            read_value = row_register[word[1:0]];
    end

    assign apb_pready = apb_reset_sync;
    assign apb_pslverr = access && (apb_pwrite ? !write_legal : !read_legal);
    assign apb_prdata = (apb_psel && !apb_pwrite) ? read_value : 32'b0;

    // APB DOMAIN
    always_ff @(posedge apb_clk) begin
        apb_reset_meta <= apb_rst_n;
        apb_reset_sync <= apb_reset_meta;
        acknowledge_meta <= acknowledge;
        acknowledge_sync <= acknowledge_meta;
        not_loaded_meta <= not_loaded;
        not_loaded_sync <= not_loaded_meta;

        if (!apb_reset_sync) begin
            for (int row = 0; row < ROWS; row++)
                row_register[row] <= '0;
            dirty <= 1'b1;
            request <= 1'b0;
        end else begin
            if (write_accepted)
                row_register[word[1:0]] <= apb_pwdata & ROW_MASK;

            // Handshake, APB side
            if (!request && !acknowledge_sync && (dirty || not_loaded_sync)) begin
                for (int row = 0; row < ROWS; row++)
                    holding[row] <= row_register[row];
                request <= 1'b1;
                dirty <= write_accepted;
            end else if (request && acknowledge_sync) begin
                request <= 1'b0;
                dirty <= dirty || write_accepted;
            end else begin
                dirty <= dirty || write_accepted;
            end
        end
    end

endmodule
