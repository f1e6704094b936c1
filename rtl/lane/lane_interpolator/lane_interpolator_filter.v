// ==============================================================================
// lane_interpolator_filter.v  Kernel tap select and separable bicubic filter
// ==============================================================================

module lane_interpolator_filter (
    input                clk,
    input                rst_n,
    input  [1:0]         lane_index,
    input  [1023:0]      window,
    input                pixel_valid,
    input                pixel_first,
    input                pixel_last,
    input  [7:0]         pixel_x,
    input  [4:0]         pixel_y,
    input  signed [17:0] pixel_xs,
    input  signed [12:0] pixel_ys,
    output               out_valid,
    output               out_first,
    output               out_last,
    output [7:0]         out_x,
    output [4:0]         out_y,
    output               out_inside,
    output reg [7:0]     out_data
);

    integer j;

    // --------------------------------------------------------------------------
    // Kernel columns and weights
    // --------------------------------------------------------------------------

    wire signed [11:0] xi         = pixel_xs[17:6];
    wire signed [12:0] lane_left  = {1'b0, lane_index, 8'd0};
    wire signed [12:0] lane_right = {1'b0, lane_index, 8'hff};

    reg         [15:0] column_index;
    reg  signed [12:0] column;

    always @(*) begin
        column_index = 16'd0;
        column       = 13'sd0;
        for (j = 0; j < 4; j = j + 1) begin
            column = xi - 13'sd1 + j;
            if (column < 0) begin
                column_index[4*j +: 4] = 4'd0;
            end else if (column > 13'sd1023) begin
                column_index[4*j +: 4] = 4'd15;
            end else begin
                column_index[4*j +: 4] = column[3:0];
            end
        end
    end

    // The alignment sums take a pixel only when its unclamped kernel columns
    // lie in the lane, so a column clamped at the frame edge does not count.
    wire kernel_inside = (xi - 13'sd1 >= lane_left) & (xi + 13'sd2 <= lane_right);

    wire [4:0] column_outer_left;
    wire [8:0] column_inner_left;
    wire [8:0] column_inner_right;
    wire [4:0] column_outer_right;
    wire [4:0] line_outer_left;
    wire [8:0] line_inner_left;
    wire [8:0] line_inner_right;
    wire [4:0] line_outer_right;

    lane_interpolator_weights u_column_weights (
        .phase       (pixel_xs[5:0]),
        .outer_left  (column_outer_left),
        .inner_left  (column_inner_left),
        .inner_right (column_inner_right),
        .outer_right (column_outer_right)
    );

    lane_interpolator_weights u_line_weights (
        .phase       (pixel_ys[5:0]),
        .outer_left  (line_outer_left),
        .inner_left  (line_inner_left),
        .inner_right (line_inner_right),
        .outer_right (line_outer_right)
    );

    // --------------------------------------------------------------------------
    // Flag pipeline
    // --------------------------------------------------------------------------

    reg  [5:0]  valid_pipe;
    reg  [5:0]  first_pipe;
    reg  [5:0]  last_pipe;
    reg  [5:0]  inside_pipe;
    reg  [47:0] x_pipe;
    reg  [29:0] y_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 6'd0;
            first_pipe <= 6'd0;
            last_pipe  <= 6'd0;
        end else begin
            valid_pipe <= {valid_pipe[4:0], pixel_valid};
            first_pipe <= {first_pipe[4:0], pixel_first};
            last_pipe  <= {last_pipe[4:0], pixel_last};
        end
    end

    always @(posedge clk) begin
        inside_pipe <= {inside_pipe[4:0], kernel_inside};
        x_pipe      <= {x_pipe[39:0], pixel_x};
        y_pipe      <= {y_pipe[24:0], pixel_y};
    end

    assign out_valid  = valid_pipe[5];
    assign out_first  = first_pipe[5];
    assign out_last   = last_pipe[5];
    assign out_inside = inside_pipe[5];
    assign out_x      = x_pipe[47:40];
    assign out_y      = y_pipe[29:25];

    // --------------------------------------------------------------------------
    // Address stage
    // --------------------------------------------------------------------------

    reg         address_window;
    reg  [15:0] address_index;
    reg  [27:0] address_column_weights;
    reg  [27:0] address_line_weights;

    always @(posedge clk) begin
        address_window         <= pixel_y[0];
        address_index          <= column_index;
        address_column_weights <= {column_outer_left, column_inner_left, column_inner_right, column_outer_right};
        address_line_weights   <= {line_outer_left, line_inner_left, line_inner_right, line_outer_right};
    end

    // --------------------------------------------------------------------------
    // Tap select
    // --------------------------------------------------------------------------

    wire [511:0] window_half = address_window ? window[1023:512] : window[511:0];

    reg  [127:0] tap;
    reg  [27:0]  tap_column_weights;
    reg  [27:0]  tap_line_weights;

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_tap
            wire [127:0] line_pixels = window_half[128*g +: 128];

            always @(posedge clk) begin
                tap[32*g +: 8]      <= line_pixels[8*address_index[3:0] +: 8];
                tap[32*g + 8 +: 8]  <= line_pixels[8*address_index[7:4] +: 8];
                tap[32*g + 16 +: 8] <= line_pixels[8*address_index[11:8] +: 8];
                tap[32*g + 24 +: 8] <= line_pixels[8*address_index[15:12] +: 8];
            end
        end
    endgenerate

    always @(posedge clk) begin
        tap_column_weights <= address_column_weights;
        tap_line_weights   <= address_line_weights;
    end

    // --------------------------------------------------------------------------
    // Horizontal products
    // --------------------------------------------------------------------------

    wire [4:0] tap_outer_left  = tap_column_weights[27:23];
    wire [8:0] tap_inner_left  = tap_column_weights[22:14];
    wire [8:0] tap_inner_right = tap_column_weights[13:5];
    wire [4:0] tap_outer_right = tap_column_weights[4:0];

    reg  [51:0] outer_left_product;
    reg  [67:0] inner_left_product;
    reg  [67:0] inner_right_product;
    reg  [51:0] outer_right_product;
    reg  [27:0] product_line_weights;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_product
            always @(posedge clk) begin
                outer_left_product[13*g +: 13]  <= tap_outer_left * tap[32*g +: 8];
                inner_left_product[17*g +: 17]  <= tap_inner_left * tap[32*g + 8 +: 8];
                inner_right_product[17*g +: 17] <= tap_inner_right * tap[32*g + 16 +: 8];
                outer_right_product[13*g +: 13] <= tap_outer_right * tap[32*g + 24 +: 8];
            end
        end
    endgenerate

    always @(posedge clk) begin
        product_line_weights <= tap_line_weights;
    end

    // --------------------------------------------------------------------------
    // Horizontal sum, rounded to 1/16
    // --------------------------------------------------------------------------

    reg  [55:0] row;
    reg  [27:0] row_line_weights;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_row
            wire [17:0] sum = inner_left_product[17*g +: 17]
                            + inner_right_product[17*g +: 17]
                            - outer_left_product[13*g +: 13]
                            - outer_right_product[13*g +: 13]
                            + 18'd8;

            always @(posedge clk) begin
                row[14*g +: 14] <= sum[17:4];
            end
        end
    endgenerate

    always @(posedge clk) begin
        row_line_weights <= product_line_weights;
    end

    // --------------------------------------------------------------------------
    // Vertical products
    // --------------------------------------------------------------------------

    wire signed [5:0]  row_outer_left  = {1'b0, row_line_weights[27:23]};
    wire signed [9:0]  row_inner_left  = {1'b0, row_line_weights[22:14]};
    wire signed [9:0]  row_inner_right = {1'b0, row_line_weights[13:5]};
    wire signed [5:0]  row_outer_right = {1'b0, row_line_weights[4:0]};
    wire signed [13:0] row0 = row[13:0];
    wire signed [13:0] row1 = row[27:14];
    wire signed [13:0] row2 = row[41:28];
    wire signed [13:0] row3 = row[55:42];

    reg  signed [18:0] row_product0;
    reg  signed [22:0] row_product1;
    reg  signed [22:0] row_product2;
    reg  signed [18:0] row_product3;

    always @(posedge clk) begin
        row_product0 <= row_outer_left * row0;
        row_product1 <= row_inner_left * row1;
        row_product2 <= row_inner_right * row2;
        row_product3 <= row_outer_right * row3;
    end

    // --------------------------------------------------------------------------
    // Vertical sum, rounding and clamp
    // --------------------------------------------------------------------------

    wire signed [23:0] vertical_sum = row_product1 + row_product2 - row_product0 - row_product3 + 24'sd2048;
    wire signed [11:0] result       = vertical_sum[23:12];

    always @(posedge clk) begin
        if (result < 0) begin
            out_data <= 8'd0;
        end else if (result > 12'sd255) begin
            out_data <= 8'd255;
        end else begin
            out_data <= result[7:0];
        end
    end

endmodule
