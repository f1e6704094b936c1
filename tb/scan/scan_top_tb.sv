// =============================================================================
// scan_top_tb.sv  Scan shift through the top netlist with its lanes
// =============================================================================

module scan_top_tb;

logic        clk;
logic        rst_n;
logic        scan_en;
logic        test_mode;
logic [37:0] scan_in;
wire  [37:0] scan_out;

// Every clock port shifts on the one scan clock
levee_dre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sen_clk   (clk),
    .sen_rst_n (rst_n),
    .cfg_clk   (clk),
    .cfg_rst_n (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

scan_shift_driver #(
    .CHAINS (38)
) u_driver (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

endmodule
