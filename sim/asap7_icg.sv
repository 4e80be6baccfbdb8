// Simulation model of the ASAP7 LVT integrated clock gate cell, for simulator runs that have no model of the kit's cells.
module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    // The enable is latched while the clock is low, so GCLK never glitches.
    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
