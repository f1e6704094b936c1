// ==============================================================================
// dre_seam.v  Neighbour read routing between lanes
// ==============================================================================

module dre_seam (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [3:0]    req_valid,
    input  wire [3:0]    req_side,
    input  wire [19:0]   req_word,
    input  wire [79:0]   req_lines,
    output reg  [3:0]    srv_valid,
    output reg  [19:0]   srv_word,
    output reg  [79:0]   srv_lines,
    input  wire [3:0]    rsp_valid,
    input  wire [3:0]    rsp_side,
    input  wire [1023:0] rsp_data,
    output reg  [3:0]    ret_valid,
    output reg  [1023:0] ret_data
);

    // Lane k hears its right neighbour on side 0 and its left one on side 1.
    // The requester times its reads to the server's slots, so at most one
    // of the two is valid in any cycle.
    wire [3:0] req_from_right = {1'b0, req_valid[3:1] & ~req_side[3:1]};
    wire [3:0] req_from_left  = {req_valid[2:0] & req_side[2:0], 1'b0};
    wire [3:0] rsp_from_right = {1'b0, rsp_valid[3:1] & ~rsp_side[3:1]};
    wire [3:0] rsp_from_left  = {rsp_valid[2:0] & rsp_side[2:0], 1'b0};

    // ==========================================================================
    // Requests
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srv_valid <= 4'd0;
            srv_word  <= 20'd0;
            srv_lines <= 80'd0;
        end else begin
            srv_valid <= req_from_right | req_from_left;

            srv_word[4:0]   <= req_word[9:5];
            srv_lines[19:0] <= req_lines[39:20];

            srv_word[9:5]    <= req_from_right[1] ? req_word[14:10]  : req_word[4:0];
            srv_lines[39:20] <= req_from_right[1] ? req_lines[59:40] : req_lines[19:0];

            srv_word[14:10]  <= req_from_right[2] ? req_word[19:15]  : req_word[9:5];
            srv_lines[59:40] <= req_from_right[2] ? req_lines[79:60] : req_lines[39:20];

            srv_word[19:15]  <= req_word[14:10];
            srv_lines[79:60] <= req_lines[59:40];
        end
    end

    // ==========================================================================
    // Responses
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_valid <= 4'd0;
            ret_data  <= 1024'd0;
        end else begin
            ret_valid <= rsp_from_right | rsp_from_left;

            ret_data[255:0]    <= rsp_data[511:256];
            ret_data[511:256]  <= rsp_from_right[1] ? rsp_data[767:512]  : rsp_data[255:0];
            ret_data[767:512]  <= rsp_from_right[2] ? rsp_data[1023:768] : rsp_data[511:256];
            ret_data[1023:768] <= rsp_data[767:512];
        end
    end

endmodule
