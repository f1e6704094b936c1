// ==============================================================================
// lane_interpolator_fetch.v  Kernel word fetch sequencer
// ==============================================================================

module lane_interpolator_fetch (
    input                clk,
    input                rst_n,
    input  [1:0]         lane_index,
    input                shift,
    input  [1:0]         phase,
    input                setup,
    input  [6:0]         first_word,
    input  [6:0]         last_word,
    input  [4:0]         first_line,
    input  [4:0]         last_line,
    input                pixel_valid,
    input                pixel_line_start,
    input  [4:0]         pixel_y,
    input  signed [17:0] pixel_xs,
    input  signed [12:0] pixel_ys,
    input  signed [12:0] pixel_ys_next,
    output               fetch_valid,
    output               fetch_remote,
    output [4:0]         fetch_word,
    output [6:0]         fetch_line,
    output               fetch_window,
    output               fetch_slot,
    output               req_valid,
    output               req_side,
    output [4:0]         req_word,
    output reg [19:0]    req_lines
);

    // --------------------------------------------------------------------------
    // Lowest word still needed by the pixel at the landing cycle
    // --------------------------------------------------------------------------

    wire signed [11:0] xi          = pixel_xs[17:6];
    wire signed [12:0] left_column = xi - 13'sd1;
    reg  [6:0]         low_word;

    always @(*) begin
        if (left_column < 0) begin
            low_word = 7'd0;
        end else if (left_column > 13'sd1023) begin
            low_word = 7'd127;
        end else begin
            low_word = left_column[9:3];
        end
    end

    wire signed [6:0] line_now  = pixel_ys[12:6] - 7'sd1;
    wire signed [6:0] line_next = pixel_ys_next[12:6] - 7'sd1;

    // --------------------------------------------------------------------------
    // Line stream and next-line prefetch
    // --------------------------------------------------------------------------

    // The line stream fetches words first_word+2 onwards of the current line.
    // The prefetch loads words first_word and first_word+1 of the next line
    // into the other window buffer, because the first pixel of a line can
    // need both on the cycle after the last pixel of the previous line.
    reg        line_active;
    reg  [6:0] line_word;
    reg        prefetch_active;
    reg        prefetch_early;
    reg        prefetch_second;

    wire [6:0] prefetch_word = first_word + {6'd0, prefetch_second};
    wire       stream_step   = pixel_valid & ~pixel_line_start;

    // A word shares its window slot with the word two below it, so it may
    // land once the pixel then at the filter no longer needs that word.
    wire line_ready     = line_active & stream_step & ({1'b0, line_word} <= {1'b0, low_word} + 8'd1);
    wire prefetch_ready = prefetch_active & (prefetch_early | stream_step);

    // --------------------------------------------------------------------------
    // Slot match
    // --------------------------------------------------------------------------

    // A word lands eleven cycles after this decision. Own words land on even
    // cycles, left neighbour words on t mod 4 = 0 and right ones on t mod 4 = 2,
    // which puts the neighbour's service in its slot for this side.
    wire [6:0] lane_first = {lane_index, 5'd0};
    wire [6:0] lane_last  = {lane_index, 5'd31};

    wire line_left     = line_word < lane_first;
    wire line_right    = line_word > lane_last;
    wire prefetch_left = prefetch_word < lane_first;

    wire own_slot   = phase[0];
    wire left_slot  = (phase == 2'd1);
    wire right_slot = (phase == 2'd3);

    wire line_slot     = line_left ? (left_slot | ~shift) : line_right ? (right_slot | ~shift) : own_slot;
    wire prefetch_slot = prefetch_left ? (left_slot | ~shift) : own_slot;

    wire take_line     = line_ready & line_slot;
    wire take_prefetch = ~take_line & prefetch_ready & prefetch_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_active     <= 1'b0;
            line_word       <= 7'd0;
            prefetch_active <= 1'b0;
            prefetch_early  <= 1'b0;
            prefetch_second <= 1'b0;
        end else if (setup) begin
            line_active     <= 1'b0;
            prefetch_active <= 1'b1;
            prefetch_early  <= 1'b1;
            prefetch_second <= 1'b0;
        end else if (pixel_valid & pixel_line_start) begin
            line_active     <= 1'b1;
            line_word       <= first_word + 7'd2;
            prefetch_active <= (pixel_y != last_line);
            prefetch_early  <= 1'b0;
            prefetch_second <= 1'b0;
        end else begin
            if (take_line) begin
                line_word <= line_word + 7'd1;
                if (line_word == last_word) begin
                    line_active <= 1'b0;
                end
            end
            if (take_prefetch) begin
                prefetch_second <= 1'b1;
                if (prefetch_second) begin
                    prefetch_active <= 1'b0;
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // Decision register
    // --------------------------------------------------------------------------

    wire       take       = take_line | take_prefetch;
    wire [6:0] take_word  = take_line ? line_word : prefetch_word;
    wire       take_left  = take_line ? line_left : prefetch_left;
    wire       take_right = take_line & line_right;
    wire       take_nbr   = take_left | take_right;

    reg        decision_valid;
    reg        decision_nbr;
    reg        decision_side;
    reg  [6:0] decision_word;
    reg  [6:0] decision_line;
    reg        decision_window;

    // Words outside the lane are skipped in alignment passes.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= take & (shift | ~take_nbr);
        end
    end

    always @(posedge clk) begin
        decision_nbr  <= take_nbr;
        decision_side <= take_right;
        decision_word <= take_word;
        if (take_line) begin
            decision_line   <= line_now;
            decision_window <= pixel_y[0];
        end else if (prefetch_early) begin
            decision_line   <= line_now;
            decision_window <= first_line[0];
        end else begin
            decision_line   <= line_next;
            decision_window <= ~pixel_y[0];
        end
    end

    // --------------------------------------------------------------------------
    // Neighbour request
    // --------------------------------------------------------------------------

    reg  [7:0] line_sum;
    integer    j;

    always @(*) begin
        req_lines = 20'd0;
        line_sum  = 8'd0;
        for (j = 0; j < 4; j = j + 1) begin
            line_sum = {decision_line[6], decision_line} + j;
            if (line_sum[7]) begin
                req_lines[5*j +: 5] = 5'd0;
            end else if (line_sum[6:5] != 2'b00) begin
                req_lines[5*j +: 5] = 5'd31;
            end else begin
                req_lines[5*j +: 5] = line_sum[4:0];
            end
        end
    end

    assign req_valid = decision_valid & decision_nbr;
    assign req_side  = decision_side;
    assign req_word  = decision_word[4:0];

    // --------------------------------------------------------------------------
    // Issue delay
    // --------------------------------------------------------------------------

    // Own reads wait here so that they land together with neighbour words
    // decided in the same cycle. The reference store adds its issue register.
    reg  [4:0]  delay_valid;
    reg  [74:0] delay_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 5'd0;
        end else begin
            delay_valid <= {delay_valid[3:0], decision_valid};
        end
    end

    always @(posedge clk) begin
        delay_data <= {delay_data[59:0], decision_nbr, decision_word[4:0], decision_line, decision_window, decision_word[0]};
    end

    assign fetch_valid  = delay_valid[4];
    assign fetch_remote = delay_data[74];
    assign fetch_word   = delay_data[73:69];
    assign fetch_line   = delay_data[68:62];
    assign fetch_window = delay_data[61];
    assign fetch_slot   = delay_data[60];

endmodule
