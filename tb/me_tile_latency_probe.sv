// Latency of one tile instance, measured at its ports against the reference model.
module me_tile_latency_probe
    import me_model_pkg::*;
#(
    parameter int KEYERS = 4,
    parameter int MAX_LAG = 20                      // past the specification's limit of 15
) (
    input  logic                 pix_clk,
    input  logic                 measure,
    input  int                   tile_keyers,       // key_enable width of the instance itself
    input  logic [KEYERS*10-1:0] key_y,
    input  logic [KEYERS*10-1:0] key_cb,
    input  logic [KEYERS*10-1:0] key_cr,
    input  logic [KEYERS*10-1:0] key_alpha,
    input  logic [KEYERS*4-1:0]  key_priority,
    input  logic [KEYERS-1:0]    key_enable,
    input  logic [9:0]           bg_y,
    input  logic [9:0]           bg_cb,
    input  logic [9:0]           bg_cr,
    input  logic [11:0]          mix_y,
    input  logic [11:0]          mix_cb,
    input  logic [11:0]          mix_cr
);

    localparam int DEPTH = 32;

    logic [35:0] expected [DEPTH];
    bit          known [DEPTH];
    bit          lag_holds [MAX_LAG + 1];
    int          cycle = 0;
    int          compared = 0;
    int          unknown = 0;
    int          varied = 0;                        // cycles whose output differs from the one before
    logic [35:0] previous_output = 'x;

    initial
        for (int lag = 0; lag <= MAX_LAG; lag++)
            lag_holds[lag] = 1'b1;

    // RECORD AND COMPARE
    // Inputs and outputs are sampled at the falling edge, half a period away from the edges that move them.
    always @(negedge pix_clk) begin
        logic [35:0] output_now;
        logic [39:0] key_y_wide, key_cb_wide, key_cr_wide, key_alpha_wide;
        logic [15:0] key_priority_wide;
        logic [3:0]  key_enable_wide;
        key_y_wide = 40'(key_y);
        key_cb_wide = 40'(key_cb);
        key_cr_wide = 40'(key_cr);
        key_alpha_wide = 40'(key_alpha);
        key_priority_wide = 16'(key_priority);
        key_enable_wide = 4'(key_enable);
        known[cycle % DEPTH] = !$isunknown({key_y, key_cb, key_cr, key_alpha, key_priority, key_enable, bg_y, bg_cb,
                                            bg_cr});
        expected[cycle % DEPTH] = tile_pixel(KEYERS, key_y_wide, key_cb_wide, key_cr_wide, key_alpha_wide,
                                             key_priority_wide, key_enable_wide, bg_y, bg_cb, bg_cr);
        output_now = {mix_y, mix_cb, mix_cr};
        if (measure && cycle > MAX_LAG) begin
            compared++;
            if ($isunknown(output_now))
                unknown++;
            if (output_now !== previous_output)
                varied++;
            for (int lag = 1; lag <= MAX_LAG; lag++)
                if (!known[(cycle - lag) % DEPTH] || output_now !== expected[(cycle - lag) % DEPTH])
                    lag_holds[lag] = 1'b0;
        end
        previous_output = output_now;
        cycle++;
    end

    // RESULT
    // The latency is the one lag at which every compared output equals the model's result for the inputs
    // that many clocks before. Returns -1 where no lag or more than one lag holds.
    function automatic int latency();
        int found;
        int holding;
        found = -1;
        holding = 0;
        if (compared == 0)
            return -1;
        for (int lag = 1; lag <= MAX_LAG; lag++)
            if (lag_holds[lag]) begin
                holding++;
                found = lag;
            end
        return holding == 1 ? found : -1;
    endfunction

    function automatic string lags_holding();
        string text;
        text = "";
        for (int lag = 1; lag <= MAX_LAG; lag++)
            if (lag_holds[lag])
                text = {text, $sformatf(" %0d", lag)};
        return text == "" ? " none" : text;
    endfunction

endmodule
