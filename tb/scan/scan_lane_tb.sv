// =============================================================================
// scan_lane_tb.sv  Scan shift through the lane netlist
// =============================================================================

module scan_lane_tb;

logic       clk;
logic       rst_n;
logic       scan_en;
logic       test_mode;
logic [7:0] scan_in;
wire  [7:0] scan_out;

// Functional inputs stay open, since shift mode ignores them
levee_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

scan_shift_driver #(
    .CHAINS (8)
) u_driver (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

endmodule
