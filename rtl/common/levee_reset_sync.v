// ==============================================================================
// levee_reset_sync.v  Reset synchronizer with scan bypass
// ==============================================================================

module levee_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg sync_meta;
    reg sync_out;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            sync_meta <= 1'b0;
            sync_out  <= 1'b0;
        end else begin
            sync_meta <= 1'b1;
            sync_out  <= sync_meta;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : sync_out;

endmodule
