// =============================================================================
// x_check_tb.sv  Unknown control outputs after the shortest resets
// =============================================================================

`timescale 1ns/1ps

module x_check_tb;

localparam real CLK_PERIOD     = 8.695;
localparam real SEN_PERIOD     = 16.0;
localparam real CFG_PERIOD     = 40.0;
localparam real RST_NS         = 200.0;
localparam real SEN_RST_NS     = 100.0;
localparam real CFG_RST_NS     = 200.0;
localparam int  CFG_CYCLES     = 300;
localparam int  OUTPUTS        = 4;

// =============================================================================
// Design under test
// =============================================================================

logic        clk;
logic        rst_n;
logic        fs_valid;
wire         fs_ready;
logic        fs_sof;
logic [63:0] fs_data;
logic        sen_clk;
logic        sen_rst_n;
logic        sen_valid;
logic        sen_sof;
logic [31:0] sen_data;
wire         cmp_valid;
wire         cmp_sof;
wire  [31:0] cmp_data;
logic        cfg_clk;
logic        cfg_rst_n;
logic        cfg_req;
logic        cfg_we;
logic [7:0]  cfg_addr;
logic [31:0] cfg_wdata;
wire         cfg_ack;
wire  [31:0] cfg_rdata;
logic        scan_en;
logic        test_mode;
logic [37:0] scan_in;
wire  [37:0] scan_out;

levee_dre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fs_valid  (fs_valid),
    .fs_ready  (fs_ready),
    .fs_sof    (fs_sof),
    .fs_data   (fs_data),
    .sen_clk   (sen_clk),
    .sen_rst_n (sen_rst_n),
    .sen_valid (sen_valid),
    .sen_sof   (sen_sof),
    .sen_data  (sen_data),
    .cmp_valid (cmp_valid),
    .cmp_sof   (cmp_sof),
    .cmp_data  (cmp_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

// =============================================================================
// Clocks and resets
// =============================================================================

// The three clocks start out of phase
initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
end

initial begin
    sen_clk = 1'b0;
    #3.1;
    forever #(SEN_PERIOD / 2.0) sen_clk = ~sen_clk;
end

initial begin
    cfg_clk = 1'b0;
    #11.7;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
end

initial begin
    rst_n = 1'b0;
    #RST_NS rst_n = 1'b1;
end

initial begin
    sen_rst_n = 1'b0;
    #SEN_RST_NS sen_rst_n = 1'b1;
end

initial begin
    cfg_rst_n = 1'b0;
    #CFG_RST_NS cfg_rst_n = 1'b1;
end

// Idle inputs
initial begin
    fs_valid  = 1'b0;
    fs_sof    = 1'b0;
    fs_data   = 64'd0;
    sen_valid = 1'b0;
    sen_sof   = 1'b0;
    sen_data  = 32'd0;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = 8'd0;
    cfg_wdata = 32'd0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 38'd0;
end

// =============================================================================
// Sampling
// =============================================================================

bit    checking;
string names   [OUTPUTS] = '{"fs_ready", "cmp_valid", "cmp_sof", "cfg_ack"};
int    samples [OUTPUTS];
int    unknown [OUTPUTS];
real   first_x [OUTPUTS];

initial begin
    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
        samples[index] = 0;
        unknown[index] = 0;
        first_x[index] = -1.0;
    end
end

task automatic sample(input int index, input logic value);
    if (checking) begin
        samples[index]++;
        if ($isunknown(value)) begin
            unknown[index]++;
            if (first_x[index] < 0.0) begin
                first_x[index] = $realtime;
            end
        end
    end
endtask

// Each output is sampled mid-cycle of its own clock
always @(negedge clk) begin
    sample(0, fs_ready);
    sample(1, cmp_valid);
    sample(2, cmp_sof);
end

always @(negedge cfg_clk) begin
    sample(3, cfg_ack);
end

// Sensor clock cycles
int sen_cycles;

initial begin
    sen_cycles = 0;
end

always @(posedge sen_clk) begin
    if (checking) begin
        sen_cycles++;
    end
end

// =============================================================================
// Run
// =============================================================================

// One register read drives cfg_ack through a whole handshake
task automatic read_id();
    @(posedge cfg_clk);
    cfg_addr = 8'h00;
    cfg_we   = 1'b0;
    cfg_req  = 1'b1;
    for (int cycle = 0; cycle < 32 && cfg_ack !== 1'b1; cycle++) begin
        @(posedge cfg_clk);
    end
    $display("register read: ID %h, cfg_ack %b", cfg_rdata, cfg_ack);
    cfg_req = 1'b0;
    for (int cycle = 0; cycle < 32 && cfg_ack !== 1'b0; cycle++) begin
        @(posedge cfg_clk);
    end
endtask

initial begin
    int failed;
    real release_ns;

    release_ns = RST_NS > CFG_RST_NS ? RST_NS : CFG_RST_NS;
    #release_ns;
    checking = 1'b1;
    repeat (20) @(posedge cfg_clk);
    read_id();
    repeat (CFG_CYCLES - 20) @(posedge cfg_clk);
    checking = 1'b0;

    $display("from %0.1f ns to %0.1f ns: %0d clk, %0d sen_clk and %0d cfg_clk cycles", release_ns, $realtime,
             samples[0], sen_cycles, samples[3]);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index] == 0) begin
            $display("%-10s %5d samples, none unknown", names[index], samples[index]);
        end else begin
            failed++;
            $display("%-10s %5d samples, %0d unknown, first at %0.1f ns  FAIL", names[index], samples[index],
                     unknown[index], first_x[index]);
        end
    end
    $display("x check: %0d passed, %0d failed", OUTPUTS - failed, failed);
    $finish;
end

endmodule
