// =============================================================================
// sg13g2_slgcp_1.v  Clock gate model for netlist simulation
// =============================================================================

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

reg enable;

// Enable latch, open while the clock is low
always @(*) begin
    if (!CLK) begin
        enable = GATE | SCE;
    end
end

assign GCLK = CLK & enable;

endmodule
