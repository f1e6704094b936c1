// ==============================================================================
// levee_clock_gate.v  Integrated clock gate with scan enable
// ==============================================================================

module levee_clock_gate (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    sg13g2_slgcp_1 u_cell (
        .GATE (en),
        .SCE  (test_en),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
