// ==============================================================================
// lane_correlator_binning.v  Two reference values from one four-bank read
// ==============================================================================

module lane_correlator_binning (
    input          clk,
    input          rst_n,
    input          line_mode,
    input  [1:0]   select,
    input          rd_valid,
    input  [255:0] rd_data,
    output         bin_valid,
    output [15:0]  bin_pair
);

    // ==========================================================================
    // Four-pixel sums
    // ==========================================================================

    // Bank b holds line b of the bin row. The low half of each word is the
    // even column bin, the high half the odd one.
    function [9:0] four_pixel_sum;
        input [31:0] pixels;
        begin
            four_pixel_sum = {2'd0, pixels[7:0]}   + {2'd0, pixels[15:8]}
                           + {2'd0, pixels[23:16]} + {2'd0, pixels[31:24]};
        end
    endfunction

    wire [9:0] even_0 = four_pixel_sum(rd_data[31:0]);
    wire [9:0] odd_0  = four_pixel_sum(rd_data[63:32]);
    wire [9:0] even_1 = four_pixel_sum(rd_data[95:64]);
    wire [9:0] odd_1  = four_pixel_sum(rd_data[127:96]);
    wire [9:0] even_2 = four_pixel_sum(rd_data[159:128]);
    wire [9:0] odd_2  = four_pixel_sum(rd_data[191:160]);
    wire [9:0] even_3 = four_pixel_sum(rd_data[223:192]);
    wire [9:0] odd_3  = four_pixel_sum(rd_data[255:224]);

    // Line mode takes lines 0 and 1 or 2 and 3 (select[1]) at one half
    // (select[0])
    wire [9:0] upper_line = select[1] ? (select[0] ? odd_2 : even_2) : (select[0] ? odd_0 : even_0);
    wire [9:0] lower_line = select[1] ? (select[0] ? odd_3 : even_3) : (select[0] ? odd_1 : even_1);

    // ==========================================================================
    // Line-pair sums
    // ==========================================================================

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
                even_top    <= line_mode ? {1'b0, upper_line} : {1'b0, even_0} + {1'b0, even_1};
                even_bottom <= {1'b0, even_2} + {1'b0, even_3};
                odd_top     <= line_mode ? {1'b0, lower_line} : {1'b0, odd_0} + {1'b0, odd_1};
                odd_bottom  <= {1'b0, odd_2} + {1'b0, odd_3};
            end
        end
    end

    // ==========================================================================
    // Bin means and line values
    // ==========================================================================

    wire [11:0] even_sum = {1'b0, even_top} + {1'b0, even_bottom};
    wire [11:0] odd_sum  = {1'b0, odd_top} + {1'b0, odd_bottom};

    assign bin_valid = pair_valid;
    assign bin_pair  = line_mode ? {odd_top[9:2], even_top[9:2]} : {odd_sum[11:4], even_sum[11:4]};

endmodule
