// ==============================================================================
// lane_interpolator_position.v  Source position of each output pixel
// ==============================================================================

module lane_interpolator_position (
    input                    clk,
    input                    rst_n,
    input  [1:0]             lane_index,
    input  signed [11:0]     tx,
    input  signed [9:0]      ty,
    input  signed [9:0]      sigma,
    input  [4:0]             first_line,
    input  [4:0]             last_line,
    input  signed [20:0]     column_scale_start,
    input  signed [15:0]     line_scale_start,
    input                    load,
    input                    go,
    output reg               pix_valid,
    output reg               pix_first,
    output reg               pix_line_start,
    output reg               pix_last,
    output reg [7:0]         pix_x,
    output reg [4:0]         pix_y,
    output reg signed [17:0] pix_xs,
    output reg signed [12:0] pix_ys,
    output reg signed [12:0] pix_ys_next
);

    // --------------------------------------------------------------------------
    // Pixel counters
    // --------------------------------------------------------------------------

    reg                run;
    reg         [7:0]  x;
    reg         [4:0]  y;
    reg  signed [20:0] column_scale;
    reg  signed [15:0] line_scale;
    reg  signed [15:0] line_scale_next;

    wire signed [20:0] sigma_twice = {{10{sigma[9]}}, sigma, 1'b0};
    wire               line_end    = (x == 8'd255);
    wire               pass_end    = line_end & (y == last_line);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run             <= 1'b0;
            x               <= 8'd0;
            y               <= 5'd0;
            column_scale    <= 21'sd0;
            line_scale      <= 16'sd0;
            line_scale_next <= 16'sd0;
        end else if (load) begin
            run             <= 1'b0;
            x               <= 8'd0;
            y               <= first_line;
            column_scale    <= column_scale_start;
            line_scale      <= line_scale_start;
            line_scale_next <= line_scale_start + sigma_twice[15:0];
        end else if (go) begin
            run <= 1'b1;
        end else if (run) begin
            x <= x + 8'd1;
            if (line_end) begin
                column_scale <= column_scale_start;
                if (pass_end) begin
                    run <= 1'b0;
                end else begin
                    y               <= y + 5'd1;
                    line_scale      <= line_scale_next;
                    line_scale_next <= line_scale_next + sigma_twice[15:0];
                end
            end else begin
                column_scale <= column_scale + sigma_twice;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Source position, 1/64 pixel
    // --------------------------------------------------------------------------

    wire signed [17:0] column_base    = {2'b00, lane_index, x, 6'd0};
    wire signed [12:0] line_base      = {2'b00, y, 6'd0};
    wire signed [12:0] line_base_next = {1'b0, y + 6'd1, 6'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid      <= 1'b0;
            pix_first      <= 1'b0;
            pix_line_start <= 1'b0;
            pix_last       <= 1'b0;
        end else begin
            pix_valid      <= run;
            pix_first      <= run & (x == 8'd0) & (y == first_line);
            pix_line_start <= run & (x == 8'd0);
            pix_last       <= run & pass_end;
        end
    end

    always @(posedge clk) begin
        pix_x       <= x;
        pix_y       <= y;
        pix_xs      <= column_base + tx + (column_scale >>> 11);
        pix_ys      <= line_base + ty + (line_scale >>> 11);
        pix_ys_next <= line_base_next + ty + (line_scale_next >>> 11);
    end

endmodule
