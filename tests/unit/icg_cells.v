// ------------------------------------------------------------------------------
// icg_cells.v
// The kit's clock gate that the 1.2 and 1.3 wrappers use, for unit benches
// ------------------------------------------------------------------------------

// Behaves as the smaller gate of the chase unit benches' kit cells
// (tb/unit/chase/kit_cells.v), which the bench reads beside this file
module ICGx8DC_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_L u_gate (
        .CLK  (CLK),
        .ENA  (ENA),
        .SE   (SE),
        .GCLK (GCLK)
    );

endmodule
