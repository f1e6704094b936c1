// =============================================================================
// scan_shift_driver.sv  Scan shift pattern source and chain checker
// =============================================================================

module scan_shift_driver #(
    parameter int CHAINS = 4
) (
    output logic              clk,
    output logic              rst_n,
    output logic              scan_en,
    output logic              test_mode,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

localparam int  WINDOW    = 64;
localparam int  SLACK     = 32;
localparam real HALF_NS   = 20.0;

int                length   [CHAINS];
int                inverted [CHAINS];

// Samples are kept as one word a cycle, bit n for chain n, because Verilator
// 5.046 mixes up the entries of an unpacked array of more than 16 queues.
logic [CHAINS-1:0] sent     [$];
logic [CHAINS-1:0] seen     [$];

// Offset at which the chain's output repeats its input
function automatic int find_offset(int chain, int cycles);
    for (int offset = 0; offset + WINDOW <= cycles; offset++) begin
        bit match;
        match = 1'b1;
        for (int index = 0; index < WINDOW && match; index++) begin
            match = seen[offset + index][chain] === (sent[index][chain] ^ inverted[chain][0]);
        end
        if (match) begin
            return offset;
        end
    end
    return -1;
endfunction

initial begin
    int chains;
    int seed;
    int longest;
    int cycles;
    int offset;
    int passed;
    int failed;

    clk       = 1'b0;
    rst_n     = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    // Chain lengths from the trace
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
        $fatal(1, "expected +chains=%0d from the trace", CHAINS);
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
            $fatal(1, "no +length%0d", chain);
        end
        if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
            inverted[chain] = 0;
        end
        if (length[chain] > longest) begin
            longest = length[chain];
        end
    end
    cycles = longest + WINDOW + SLACK;

    // Shift, sampling each output just ahead of the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
        logic [CHAINS-1:0] pattern;
        #(HALF_NS / 2.0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = 1'($urandom);
        end
        seen.push_back(scan_out);
        sent.push_back(pattern);
        scan_in = pattern;

        // The record is read back at once, so that a fault in the bench's own
        // storage stops here and is not taken for a chain that never shifts.
        if (seen.size() != cycle + 1 || sent.size() != cycle + 1) begin
            $fatal(1, "record holds %0d samples and %0d inputs after %0d cycles", seen.size(), sent.size(), cycle + 1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (seen[cycle][chain] !== scan_out[chain] || sent[cycle][chain] !== scan_in[chain]) begin
                $fatal(1, "record of chain %0d does not read back cycle %0d", chain, cycle);
            end
        end
        #(HALF_NS / 2.0);
        clk = 1'b1;
        #HALF_NS;
        clk = 1'b0;
    end

    // Compare
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        offset = find_offset(chain, cycles);
        if (offset == length[chain]) begin
            passed++;
            $display("chain %2d  %5d flops  pattern after %5d cycles", chain, length[chain], offset);
        end else if (offset < 0) begin
            failed++;
            $display("chain %2d  %5d flops  pattern never seen  FAIL", chain, length[chain]);
        end else begin
            failed++;
            $display("chain %2d  %5d flops  pattern after %5d cycles  FAIL", chain, length[chain], offset);
        end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
        $fatal(1, "scan shift failed");
    end
    $finish;
end

endmodule
