// ==============================================================================
// lane_interpolator.v  Warp address generation and bicubic interpolation
// ==============================================================================

module lane_interpolator #(
    parameter PIXEL_LEAD = 25
) (
    input                clk,
    input                rst_n,
    input  [1:0]         lane_index,
    input                start,
    input                shift,
    input  signed [11:0] tx,
    input  signed [9:0]  ty,
    input  signed [9:0]  sigma,
    input  [1:0]         phase,

    output               fetch_valid,
    output               fetch_remote,
    output [4:0]         fetch_word,
    output [6:0]         fetch_line,
    output               fetch_window,
    output               fetch_slot,
    input  [1023:0]      window,

    output               req_valid,
    output               req_side,
    output [4:0]         req_word,
    output [19:0]        req_lines,

    output               ipx_valid,
    output [7:0]         ipx_x,
    output [4:0]         ipx_y,
    output [7:0]         ipx_data,
    output               ipx_inside,
    output               pix_valid,
    output               pix_sof,
    output               pass_done
);

    // The fetch side runs ten cycles ahead of the filter side. PIXEL_LEAD
    // below 25 leaves too few slots for the first line's prefetch.
    localparam FILTER_GO = PIXEL_LEAD - 8;
    localparam FETCH_GO  = FILTER_GO - 10;

    // --------------------------------------------------------------------------
    // Pass setup
    // --------------------------------------------------------------------------

    reg  [5:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 6'd0;
        end else if (start) begin
            step <= 6'd1;
        end else if (step == FILTER_GO) begin
            step <= 6'd0;
        end else if (step != 6'd0) begin
            step <= step + 6'd1;
        end
    end

    wire [4:0] first_line = shift ? 5'd0 : 5'd12;
    wire [4:0] last_line  = shift ? 5'd31 : 5'd19;

    // Scale terms at local column 0 and at the first line
    wire signed [20:0] sigma_wide = {{11{sigma[9]}}, sigma};
    wire signed [20:0] sigma_lane = (lane_index[0] ? sigma_wide : 21'sd0)
                                  + (lane_index[1] ? (sigma_wide <<< 1) : 21'sd0);

    reg  signed [20:0] lane_term;
    reg  signed [20:0] edge_term;
    reg  signed [20:0] column_span;
    reg  signed [15:0] line_scale_start;

    always @(posedge clk) begin
        if (start) begin
            lane_term        <= sigma_lane <<< 9;
            edge_term        <= sigma_wide - (sigma_wide <<< 10);
            column_span      <= (sigma_wide <<< 9) - (sigma_wide <<< 1);
            line_scale_start <= sigma_wide[15:0] - (shift ? (sigma_wide[15:0] <<< 5) : (sigma_wide[15:0] <<< 3));
        end
    end

    reg  signed [20:0] column_scale_start;

    always @(posedge clk) begin
        if (step == 6'd1) begin
            column_scale_start <= lane_term + edge_term;
        end
    end

    // Source columns of local columns 0 and 255, in whole pixels
    reg  signed [20:0] column_end;
    reg  signed [11:0] first_xi;
    reg  signed [11:0] last_xi;

    wire signed [17:0] lane_base = {2'b00, lane_index, 14'd0};
    wire signed [17:0] first_xs  = lane_base + tx + (column_scale_start >>> 11);
    wire signed [17:0] last_xs   = lane_base + 18'sd16320 + tx + (column_end >>> 11);

    always @(posedge clk) begin
        if (step == 6'd2) begin
            first_xi   <= first_xs[17:6];
            column_end <= column_scale_start + column_span;
        end
        if (step == 6'd3) begin
            last_xi <= last_xs[17:6];
        end
    end

    // Words of the leftmost and rightmost kernel columns of a line. The last
    // word is first needed when the fetch side starts its first line.
    wire signed [12:0] first_column = first_xi - 13'sd1;
    wire signed [12:0] last_column  = last_xi + 13'sd2;

    reg  [6:0] first_word;
    reg  [6:0] last_word;

    always @(posedge clk) begin
        if (step == 6'd3) begin
            if (first_column < 0) begin
                first_word <= 7'd0;
            end else begin
                first_word <= first_column[9:3];
            end
        end
        if (step == 6'd4) begin
            if (last_column > 13'sd1023) begin
                last_word <= 7'd127;
            end else begin
                last_word <= last_column[9:3];
            end
        end
    end

    // --------------------------------------------------------------------------
    // Fetch side
    // --------------------------------------------------------------------------

    wire               lead_valid;
    wire               lead_line_start;
    wire [4:0]         lead_y;
    wire signed [17:0] lead_xs;
    wire signed [12:0] lead_ys;
    wire signed [12:0] lead_ys_next;

    lane_interpolator_position u_lead_position (
        .clk                (clk),
        .rst_n              (rst_n),
        .lane_index         (lane_index),
        .tx                 (tx),
        .ty                 (ty),
        .sigma              (sigma),
        .first_line         (first_line),
        .last_line          (last_line),
        .column_scale_start (column_scale_start),
        .line_scale_start   (line_scale_start),
        .load               (step == 6'd2),
        .go                 (step == FETCH_GO),
        .pix_valid          (lead_valid),
        .pix_first          (),
        .pix_line_start     (lead_line_start),
        .pix_last           (),
        .pix_x              (),
        .pix_y              (lead_y),
        .pix_xs             (lead_xs),
        .pix_ys             (lead_ys),
        .pix_ys_next        (lead_ys_next)
    );

    lane_interpolator_fetch u_fetch (
        .clk              (clk),
        .rst_n            (rst_n),
        .lane_index       (lane_index),
        .shift            (shift),
        .phase            (phase),
        .setup            (step == 6'd3),
        .first_word       (first_word),
        .last_word        (last_word),
        .first_line       (first_line),
        .last_line        (last_line),
        .pixel_valid      (lead_valid),
        .pixel_line_start (lead_line_start),
        .pixel_y          (lead_y),
        .pixel_xs         (lead_xs),
        .pixel_ys         (lead_ys),
        .pixel_ys_next    (lead_ys_next),
        .fetch_valid      (fetch_valid),
        .fetch_remote     (fetch_remote),
        .fetch_word       (fetch_word),
        .fetch_line       (fetch_line),
        .fetch_window     (fetch_window),
        .fetch_slot       (fetch_slot),
        .req_valid        (req_valid),
        .req_side         (req_side),
        .req_word         (req_word),
        .req_lines        (req_lines)
    );

    // --------------------------------------------------------------------------
    // Filter side
    // --------------------------------------------------------------------------

    wire               filter_valid;
    wire               filter_first;
    wire               filter_last;
    wire [7:0]         filter_x;
    wire [4:0]         filter_y;
    wire signed [17:0] filter_xs;
    wire signed [12:0] filter_ys;

    lane_interpolator_position u_filter_position (
        .clk                (clk),
        .rst_n              (rst_n),
        .lane_index         (lane_index),
        .tx                 (tx),
        .ty                 (ty),
        .sigma              (sigma),
        .first_line         (first_line),
        .last_line          (last_line),
        .column_scale_start (column_scale_start),
        .line_scale_start   (line_scale_start),
        .load               (step == 6'd2),
        .go                 (step == FILTER_GO),
        .pix_valid          (filter_valid),
        .pix_first          (filter_first),
        .pix_line_start     (),
        .pix_last           (filter_last),
        .pix_x              (filter_x),
        .pix_y              (filter_y),
        .pix_xs             (filter_xs),
        .pix_ys             (filter_ys),
        .pix_ys_next        ()
    );

    wire out_valid;
    wire out_first;

    lane_interpolator_filter u_filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .lane_index  (lane_index),
        .window      (window),
        .pixel_valid (filter_valid),
        .pixel_first (filter_first),
        .pixel_last  (filter_last),
        .pixel_x     (filter_x),
        .pixel_y     (filter_y),
        .pixel_xs    (filter_xs),
        .pixel_ys    (filter_ys),
        .out_valid   (out_valid),
        .out_first   (out_first),
        .out_last    (pass_done),
        .out_x       (ipx_x),
        .out_y       (ipx_y),
        .out_inside  (ipx_inside),
        .out_data    (ipx_data)
    );

    assign ipx_valid = out_valid & ~shift;
    assign pix_valid = out_valid & shift;
    assign pix_sof   = out_first & shift;

endmodule
