// ==============================================================================
// dre_seam.v  Neighbour read registers of one lane seam
// ==============================================================================

module dre_seam (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         left_req_valid,
    input  wire         left_req_side,
    input  wire [4:0]   left_req_word,
    input  wire [19:0]  left_req_lines,
    input  wire         right_req_valid,
    input  wire         right_req_side,
    input  wire [4:0]   right_req_word,
    input  wire [19:0]  right_req_lines,
    output reg          left_srv_valid,
    output reg          right_srv_valid,
    output reg  [4:0]   srv_word,
    output reg  [19:0]  srv_lines,
    input  wire         left_rsp_valid,
    input  wire         left_rsp_side,
    input  wire [255:0] left_rsp_data,
    input  wire         right_rsp_valid,
    input  wire         right_rsp_side,
    input  wire [255:0] right_rsp_data,
    output reg          left_ret_valid,
    output reg          right_ret_valid,
    output reg  [255:0] ret_data
);

    // One register carries both directions across the seam. The lanes run in
    // step and read each side in its own slot, so reads never cross a seam
    // both ways in the same cycle. If they did, the rightward read would take
    // the register and the leftward one would be lost.
    wire req_rightward = left_req_valid & left_req_side;
    wire rsp_rightward = left_rsp_valid & left_rsp_side;

    // ==========================================================================
    // Requests
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_srv_valid  <= 1'b0;
            right_srv_valid <= 1'b0;
            srv_word        <= 5'd0;
            srv_lines       <= 20'd0;
        end else begin
            left_srv_valid  <= right_req_valid & ~right_req_side;
            right_srv_valid <= req_rightward;
            srv_word        <= req_rightward ? left_req_word : right_req_word;
            srv_lines       <= req_rightward ? left_req_lines : right_req_lines;
        end
    end

    // ==========================================================================
    // Responses
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_ret_valid  <= 1'b0;
            right_ret_valid <= 1'b0;
            ret_data        <= 256'd0;
        end else begin
            left_ret_valid  <= right_rsp_valid & ~right_rsp_side;
            right_ret_valid <= rsp_rightward;
            ret_data        <= rsp_rightward ? left_rsp_data : right_rsp_data;
        end
    end

endmodule
