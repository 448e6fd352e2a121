// ------------------------------------------------------------------------------
// icg_cells.v
// Behavioural model of the kit's clock gate that the 1.2 and 1.3 wrappers use
// ------------------------------------------------------------------------------

// The enable is latched while the clock is low, and the gated clock is the
// clock while the latched enable or the test enable is high
module ICGx8DC_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
