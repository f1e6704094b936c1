// ==============================================================================
// lane_correlator_binning.v  Two reference bins from one four-bank read
// ==============================================================================

module lane_correlator_binning (
    input          clk,
    input          rst_n,
    input          rd_valid,
    input  [255:0] rd_data,
    output         bin_valid,
    output [15:0]  bin_pair
);

    // ==========================================================================
    // Line-pair sums
    // ==========================================================================

    // Low half of each word is the even bin, high half the odd bin
    function [10:0] eight_pixel_sum;
        input [31:0] upper;
        input [31:0] lower;
        begin
            eight_pixel_sum = {3'd0, upper[7:0]}   + {3'd0, upper[15:8]}
                            + {3'd0, upper[23:16]} + {3'd0, upper[31:24]}
                            + {3'd0, lower[7:0]}   + {3'd0, lower[15:8]}
                            + {3'd0, lower[23:16]} + {3'd0, lower[31:24]};
        end
    endfunction

    reg        pair_valid;
    reg [10:0] even_top;
    reg [10:0] even_bottom;
    reg [10:0] odd_top;
    reg [10:0] odd_bottom;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid  <= 1'b0;
            even_top    <= 11'd0;
            even_bottom <= 11'd0;
            odd_top     <= 11'd0;
            odd_bottom  <= 11'd0;
        end else begin
            pair_valid <= rd_valid;
            if (rd_valid) begin
                even_top    <= eight_pixel_sum(rd_data[31:0],    rd_data[95:64]);
                even_bottom <= eight_pixel_sum(rd_data[159:128], rd_data[223:192]);
                odd_top     <= eight_pixel_sum(rd_data[63:32],   rd_data[127:96]);
                odd_bottom  <= eight_pixel_sum(rd_data[191:160], rd_data[255:224]);
            end
        end
    end

    // ==========================================================================
    // Bin means
    // ==========================================================================

    wire [11:0] even_sum = {1'b0, even_top} + {1'b0, even_bottom};
    wire [11:0] odd_sum  = {1'b0, odd_top} + {1'b0, odd_bottom};

    assign bin_valid = pair_valid;
    assign bin_pair  = {odd_sum[11:4], even_sum[11:4]};

endmodule
