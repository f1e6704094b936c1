// ==============================================================================
// dre_out_merge.v  Comparator stream merge of the four lanes
// ==============================================================================

module dre_out_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  pix_valid,
    input  wire [3:0]  pix_sof,
    input  wire [31:0] pix_data,
    output reg         merge_valid,
    output reg         merge_sof,
    output reg  [31:0] merge_data,
    output reg         merge_last
);

    reg  [12:0] beat_count;
    wire [12:0] beat_index = pix_sof[0] ? 13'd0 : beat_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count  <= 13'd0;
            merge_valid <= 1'b0;
            merge_sof   <= 1'b0;
            merge_data  <= 32'd0;
            merge_last  <= 1'b0;
        end else begin
            merge_valid <= pix_valid[0];
            merge_sof   <= pix_valid[0] & pix_sof[0];
            merge_last  <= pix_valid[0] & (beat_index == 13'd8191);
            if (pix_valid[0]) begin
                beat_count <= beat_index + 13'd1;
                merge_data <= pix_data;
            end
        end
    end

endmodule
