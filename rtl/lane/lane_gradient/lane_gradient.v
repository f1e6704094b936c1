// ==============================================================================
// lane_gradient.v  Alignment sums of one lane
// ==============================================================================

// The reads follow the pixel stream, so PIXEL_LEAD sets no timing here
module lane_gradient #(
    parameter PIXEL_LEAD = 24
) (
    input         clk,
    input         rst_n,
    input  [1:0]  lane_index,
    input         start,
    input         live_buffer,
    input         ipx_valid,
    input  [7:0]  ipx_x,
    input  [4:0]  ipx_y,
    input  [7:0]  ipx_data,
    input         ipx_inside,
    output        rd_req,
    output        rd_buffer,
    output [2:0]  rd_line,
    output [4:0]  rd_word,
    input         rd_valid,
    input  [63:0] rd_data,
    output        sum_valid,
    output [3:0]  sum_index,
    output [63:0] sum_data
);

    localparam TAG_ABOVE = 2'd0;
    localparam TAG_LINE  = 2'd1;
    localparam TAG_BELOW = 2'd2;

    wire [2:0] phase = ipx_x[2:0];
    wire [4:0] word  = ipx_x[7:3];

    // ==========================================================================
    // Live reads, one word ahead of the pixel stream
    // ==========================================================================

    // Phases 0, 1 and 3 of each word fetch the next word of lines y-1, y and
    // y+1. The line y+1 word returns in phase 7, in time for the word change,
    // which holds only while the pixels of a pass come on consecutive cycles.
    wire       last_word   = (word == 5'd31);
    wire [4:0] target_line = last_word ? ipx_y + 5'd1 : ipx_y;
    wire [4:0] target_word = last_word ? 5'd0 : word + 5'd1;
    wire       target_used = (target_line >= 5'd13) && (target_line <= 5'd18);
    wire       fetch_phase = (phase == 3'd0) || (phase == 3'd1) || (phase == 3'd3);
    wire [1:0] fetch_tag   = (phase == 3'd0) ? TAG_ABOVE :
                             (phase == 3'd1) ? TAG_LINE :
                                               TAG_BELOW;
    wire [4:0] fetch_line  = target_line - 5'd13 + {3'd0, fetch_tag};

    reg       buffer_q;
    reg       req_q;
    reg [2:0] req_line_q;
    reg [4:0] req_word_q;
    reg [1:0] tag_issue;
    reg [1:0] tag_macro;
    reg [1:0] tag_capture;
    reg [1:0] tag_return;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_q    <= 1'b0;
            req_q       <= 1'b0;
            req_line_q  <= 3'd0;
            req_word_q  <= 5'd0;
            tag_issue   <= TAG_ABOVE;
            tag_macro   <= TAG_ABOVE;
            tag_capture <= TAG_ABOVE;
            tag_return  <= TAG_ABOVE;
        end else begin
            if (start)
                buffer_q <= live_buffer;
            req_q <= ipx_valid && fetch_phase && target_used;
            if (ipx_valid && fetch_phase) begin
                req_line_q <= fetch_line[2:0];
                req_word_q <= target_word;
                tag_issue  <= fetch_tag;
            end
            tag_macro   <= tag_issue;
            tag_capture <= tag_macro;
            tag_return  <= tag_capture;
        end
    end

    assign rd_req    = req_q;
    assign rd_buffer = buffer_q;
    assign rd_line   = req_line_q;
    assign rd_word   = req_word_q;

    // ==========================================================================
    // Live words around the pixel
    // ==========================================================================

    reg [63:0] next_above;
    reg [63:0] next_line;
    reg [63:0] cur_above;
    reg [63:0] cur_line;
    reg [63:0] cur_below;
    reg [7:0]  left_pixel;

    wire word_change = ipx_valid && (phase == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_above <= 64'd0;
            next_line  <= 64'd0;
            cur_above  <= 64'd0;
            cur_line   <= 64'd0;
            cur_below  <= 64'd0;
            left_pixel <= 8'd0;
        end else begin
            if (rd_valid && (tag_return == TAG_ABOVE))
                next_above <= rd_data;
            if (rd_valid && (tag_return == TAG_LINE))
                next_line <= rd_data;
            if (rd_valid && (tag_return == TAG_BELOW))
                cur_below <= rd_data;
            if (word_change) begin
                cur_above  <= next_above;
                cur_line   <= next_line;
                left_pixel <= cur_line[63:56];
            end
        end
    end

    wire [7:0] live_centre = cur_line[8*phase +: 8];
    wire [7:0] live_above  = cur_above[8*phase +: 8];
    wire [7:0] live_below  = cur_below[8*phase +: 8];
    wire [7:0] live_left   = (phase == 3'd0) ? left_pixel : cur_line[8*(phase-3'd1) +: 8];
    wire [7:0] live_right  = (phase == 3'd7) ? next_line[7:0] : cur_line[8*(phase+3'd1) +: 8];

    // ==========================================================================
    // Stage 1, gradients and error
    // ==========================================================================

    wire        line_in   = (ipx_y >= 5'd13) && (ipx_y <= 5'd18);
    wire        column_in = (ipx_x != 8'd0) && (ipx_x != 8'd255);
    wire [11:0] double_x  = {1'b0, lane_index, ipx_x, 1'b0};

    reg               use_1;
    reg               last_1;
    reg signed [8:0]  gx_1;
    reg signed [8:0]  gy_1;
    reg signed [8:0]  error_1;
    reg signed [10:0] u_1;
    reg signed [3:0]  v_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_1   <= 1'b0;
            last_1  <= 1'b0;
            gx_1    <= 9'sd0;
            gy_1    <= 9'sd0;
            error_1 <= 9'sd0;
            u_1     <= 11'sd0;
            v_1     <= 4'sd0;
        end else begin
            use_1   <= ipx_valid && line_in && column_in && ipx_inside;
            last_1  <= ipx_valid && (ipx_x == 8'd255) && (ipx_y == 5'd19);
            gx_1    <= {1'b0, live_right} - {1'b0, live_left};
            gy_1    <= {1'b0, live_below} - {1'b0, live_above};
            error_1 <= {1'b0, live_centre} - {1'b0, ipx_data};
            u_1     <= double_x[10:0] - 11'd1023;
            v_1     <= {ipx_y[3:0], 1'b0} - 4'd15;
        end
    end

    // ==========================================================================
    // Stage 2, scale column
    // ==========================================================================

    wire signed [19:0] scale_sum = gx_1 * u_1 + gy_1 * v_1;

    reg              use_2;
    reg              last_2;
    reg signed [8:0] j1_2;
    reg signed [8:0] j2_2;
    reg signed [9:0] j3_2;
    reg signed [8:0] error_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_2   <= 1'b0;
            last_2  <= 1'b0;
            j1_2    <= 9'sd0;
            j2_2    <= 9'sd0;
            j3_2    <= 10'sd0;
            error_2 <= 9'sd0;
        end else begin
            use_2   <= use_1;
            last_2  <= last_1;
            j1_2    <= gx_1;
            j2_2    <= gy_1;
            j3_2    <= scale_sum[18:9];
            error_2 <= error_1;
        end
    end

    // ==========================================================================
    // Stage 3, products
    // ==========================================================================

    // The products are registered ahead of the 40-bit adds, since a 10-bit
    // multiply and a 40-bit add do not fit one cycle at the slow corner.
    reg               use_3;
    reg               last_3;
    reg signed [19:0] product_0;
    reg signed [19:0] product_1;
    reg signed [19:0] product_2;
    reg signed [19:0] product_3;
    reg signed [19:0] product_4;
    reg signed [19:0] product_5;
    reg signed [19:0] product_6;
    reg signed [19:0] product_7;
    reg signed [19:0] product_8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_3     <= 1'b0;
            last_3    <= 1'b0;
            product_0 <= 20'sd0;
            product_1 <= 20'sd0;
            product_2 <= 20'sd0;
            product_3 <= 20'sd0;
            product_4 <= 20'sd0;
            product_5 <= 20'sd0;
            product_6 <= 20'sd0;
            product_7 <= 20'sd0;
            product_8 <= 20'sd0;
        end else begin
            use_3     <= use_2;
            last_3    <= last_2;
            product_0 <= j1_2 * j1_2;
            product_1 <= j1_2 * j2_2;
            product_2 <= j1_2 * j3_2;
            product_3 <= j2_2 * j2_2;
            product_4 <= j2_2 * j3_2;
            product_5 <= j3_2 * j3_2;
            product_6 <= j1_2 * error_2;
            product_7 <= j2_2 * error_2;
            product_8 <= j3_2 * error_2;
        end
    end

    // ==========================================================================
    // Stage 4, accumulators
    // ==========================================================================

    reg [39:0] sum_0;
    reg [39:0] sum_1;
    reg [39:0] sum_2;
    reg [39:0] sum_3;
    reg [39:0] sum_4;
    reg [39:0] sum_5;
    reg [39:0] sum_6;
    reg [39:0] sum_7;
    reg [39:0] sum_8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_0 <= 40'd0;
            sum_1 <= 40'd0;
            sum_2 <= 40'd0;
            sum_3 <= 40'd0;
            sum_4 <= 40'd0;
            sum_5 <= 40'd0;
            sum_6 <= 40'd0;
            sum_7 <= 40'd0;
            sum_8 <= 40'd0;
        end else if (start) begin
            sum_0 <= 40'd0;
            sum_1 <= 40'd0;
            sum_2 <= 40'd0;
            sum_3 <= 40'd0;
            sum_4 <= 40'd0;
            sum_5 <= 40'd0;
            sum_6 <= 40'd0;
            sum_7 <= 40'd0;
            sum_8 <= 40'd0;
        end else if (use_3) begin
            sum_0 <= sum_0 + {{20{product_0[19]}}, product_0};
            sum_1 <= sum_1 + {{20{product_1[19]}}, product_1};
            sum_2 <= sum_2 + {{20{product_2[19]}}, product_2};
            sum_3 <= sum_3 + {{20{product_3[19]}}, product_3};
            sum_4 <= sum_4 + {{20{product_4[19]}}, product_4};
            sum_5 <= sum_5 + {{20{product_5[19]}}, product_5};
            sum_6 <= sum_6 + {{20{product_6[19]}}, product_6};
            sum_7 <= sum_7 + {{20{product_7[19]}}, product_7};
            sum_8 <= sum_8 + {{20{product_8[19]}}, product_8};
        end
    end

    // ==========================================================================
    // Sum beats
    // ==========================================================================

    reg        sending;
    reg [3:0]  beat;
    reg        beat_valid;
    reg [3:0]  beat_index;
    reg [39:0] beat_data;

    wire [39:0] beat_sum = (beat == 4'd0) ? sum_0 :
                           (beat == 4'd1) ? sum_1 :
                           (beat == 4'd2) ? sum_2 :
                           (beat == 4'd3) ? sum_3 :
                           (beat == 4'd4) ? sum_4 :
                           (beat == 4'd5) ? sum_5 :
                           (beat == 4'd6) ? sum_6 :
                           (beat == 4'd7) ? sum_7 :
                                            sum_8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending    <= 1'b0;
            beat       <= 4'd0;
            beat_valid <= 1'b0;
            beat_index <= 4'd0;
            beat_data  <= 40'd0;
        end else begin
            if (last_3)
                sending <= 1'b1;
            else if (beat == 4'd8)
                sending <= 1'b0;
            if (sending)
                beat <= (beat == 4'd8) ? 4'd0 : beat + 4'd1;
            beat_valid <= sending;
            if (sending) begin
                beat_index <= beat;
                beat_data  <= beat_sum;
            end
        end
    end

    assign sum_valid = beat_valid;
    assign sum_index = beat_index;
    assign sum_data  = {{24{beat_data[39]}}, beat_data};

endmodule
