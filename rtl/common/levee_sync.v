// ==============================================================================
// levee_sync.v  Two-flop synchronizer for one bit
// ==============================================================================

module levee_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg sync_meta;
    reg sync_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_meta <= 1'b0;
            sync_out  <= 1'b0;
        end else begin
            sync_meta <= d;
            sync_out  <= sync_meta;
        end
    end

    assign q = sync_out;

endmodule
