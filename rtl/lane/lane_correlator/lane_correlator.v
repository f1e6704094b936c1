// ==============================================================================
// lane_correlator.v  Coarse search of one lane
// ==============================================================================

module lane_correlator #(
    parameter MAC_LANES = 2
) (
    input          clk,
    input          rst_n,
    input          start,
    input          ref_buffer,
    input  [31:0]  var_floor,
    input  [767:0] tmpl_flat,
    output         rd_req,
    output [8:0]   rd_addr,
    input          rd_grant,
    input          rd_valid,
    input  [255:0] rd_data,
    output         busy,
    output         peak_valid,
    output         peak_found,
    output [12:0]  peak_dx,
    output [10:0]  peak_dy
);

    // Offset rows 0 to 4 stand for dr = -2 to +2 and offset columns 0 to 16
    // for dc = -8 to +8. A group is MAC_LANES adjacent columns of one row.
    localparam [4:0] LAST_COLUMN = 5'd16;
    localparam [4:0] GROUP_STEP  = MAC_LANES;

    // Four reads in flight cover the round trip of five cycles from grant to
    // bin pair, so the stream does not wait while grants come at once.
    localparam [2:0] CREDITS     = 3'd4;

    // ==========================================================================
    // Search control
    // ==========================================================================

    reg        busy_q;
    reg        buffer_q;
    reg [31:0] floor_q;

    wire       search_done;
    wire       begin_search = start && !busy_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q   <= 1'b0;
            buffer_q <= 1'b0;
            floor_q  <= 32'd0;
        end else if (begin_search) begin
            busy_q   <= 1'b1;
            buffer_q <= ref_buffer;
            floor_q  <= var_floor;
        end else if (search_done) begin
            busy_q <= 1'b0;
        end
    end

    // ==========================================================================
    // Read issue
    // ==========================================================================

    reg [2:0] issue_row;
    reg [4:0] issue_column;
    reg       issue_half;
    reg [4:0] issue_word;
    reg       issue_done;
    reg [2:0] reserved;

    // Each group reads the bin row under template row 3, then row 4
    wire       pop;
    wire [4:0] issue_next       = issue_column + GROUP_STEP;
    wire       issue_wrap       = (issue_next > LAST_COLUMN);
    wire [4:0] issue_group_last = issue_wrap ? LAST_COLUMN : issue_next - 5'd1;
    wire [5:0] issue_last_bin   = 6'd47 + {1'b0, issue_group_last};
    wire       issue_row_end    = (issue_word == issue_last_bin[5:1]);
    wire [2:0] issue_bin_row    = issue_row + {2'd0, issue_half} + 3'd1;
    wire       grant            = rd_grant && rd_req;

    assign rd_req  = busy_q && !issue_done && (reserved < CREDITS);
    assign rd_addr = {buffer_q, issue_bin_row, issue_word};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_row    <= 3'd0;
            issue_column <= 5'd0;
            issue_half   <= 1'b0;
            issue_word   <= 5'd0;
            issue_done   <= 1'b1;
        end else if (begin_search) begin
            issue_row    <= 3'd0;
            issue_column <= 5'd0;
            issue_half   <= 1'b0;
            issue_word   <= 5'd0;
            issue_done   <= 1'b0;
        end else if (grant) begin
            if (!issue_row_end) begin
                issue_word <= issue_word + 5'd1;
            end else if (!issue_half) begin
                issue_half <= 1'b1;
                issue_word <= {1'b0, issue_column[4:1]};
            end else if (!issue_wrap) begin
                issue_half   <= 1'b0;
                issue_column <= issue_next;
                issue_word   <= {1'b0, issue_next[4:1]};
            end else begin
                issue_half   <= 1'b0;
                issue_column <= 5'd0;
                issue_word   <= 5'd0;
                issue_row    <= issue_row + 3'd1;
                issue_done   <= (issue_row == 3'd4);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reserved <= 3'd0;
        else if (grant && !pop)
            reserved <= reserved + 3'd1;
        else if (pop && !grant)
            reserved <= reserved - 3'd1;
    end

    // ==========================================================================
    // Reference bins
    // ==========================================================================

    wire        bin_valid;
    wire [15:0] bin_pair;

    lane_correlator_binning u_binning (
        .clk       (clk),
        .rst_n     (rst_n),
        .rd_valid  (rd_valid),
        .rd_data   (rd_data),
        .bin_valid (bin_valid),
        .bin_pair  (bin_pair)
    );

    // Bin pair queue, in issue order
    reg [15:0] pair_0;
    reg [15:0] pair_1;
    reg [15:0] pair_2;
    reg [15:0] pair_3;
    reg [1:0]  pair_write;
    reg [1:0]  pair_read;
    reg [2:0]  pair_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_0     <= 16'd0;
            pair_1     <= 16'd0;
            pair_2     <= 16'd0;
            pair_3     <= 16'd0;
            pair_write <= 2'd0;
            pair_read  <= 2'd0;
            pair_count <= 3'd0;
        end else begin
            if (bin_valid) begin
                case (pair_write)
                    2'd0:    pair_0 <= bin_pair;
                    2'd1:    pair_1 <= bin_pair;
                    2'd2:    pair_2 <= bin_pair;
                    default: pair_3 <= bin_pair;
                endcase
                pair_write <= pair_write + 2'd1;
            end
            if (pop)
                pair_read <= pair_read + 2'd1;
            if (bin_valid && !pop)
                pair_count <= pair_count + 3'd1;
            else if (pop && !bin_valid)
                pair_count <= pair_count - 3'd1;
        end
    end

    wire [15:0] pair_head = (pair_read == 2'd0) ? pair_0 :
                            (pair_read == 2'd1) ? pair_1 :
                            (pair_read == 2'd2) ? pair_2 :
                                                  pair_3;

    // ==========================================================================
    // Reference stream
    // ==========================================================================

    reg [2:0] stream_row;
    reg [4:0] stream_column;
    reg       stream_half;
    reg [5:0] stream_bin;
    reg [5:0] stream_position;
    reg       stream_done;
    reg       hold_full;

    wire [4:0] stream_next       = stream_column + GROUP_STEP;
    wire       stream_wrap       = (stream_next > LAST_COLUMN);
    wire [4:0] stream_group_last = stream_wrap ? LAST_COLUMN : stream_next - 5'd1;
    wire [5:0] stream_last_bin   = 6'd47 + {1'b0, stream_group_last};
    wire       stream_row_end    = (stream_bin == stream_last_bin);
    wire       group_end         = stream_row_end && stream_half;

    // The last step of a group waits until the score unit has freed the hold
    wire step = busy_q && !stream_done && (pair_count != 3'd0) && !(group_end && hold_full);

    assign pop = step && (stream_bin[0] || stream_row_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_row      <= 3'd0;
            stream_column   <= 5'd0;
            stream_half     <= 1'b0;
            stream_bin      <= 6'd0;
            stream_position <= 6'd0;
            stream_done     <= 1'b1;
        end else if (begin_search) begin
            stream_row      <= 3'd0;
            stream_column   <= 5'd0;
            stream_half     <= 1'b0;
            stream_bin      <= 6'd0;
            stream_position <= 6'd0;
            stream_done     <= 1'b0;
        end else if (step) begin
            if (!stream_row_end) begin
                stream_bin      <= stream_bin + 6'd1;
                stream_position <= stream_position + 6'd1;
            end else if (!stream_half) begin
                stream_half     <= 1'b1;
                stream_bin      <= {1'b0, stream_column};
                stream_position <= 6'd0;
            end else if (!stream_wrap) begin
                stream_half     <= 1'b0;
                stream_column   <= stream_next;
                stream_bin      <= {1'b0, stream_next};
                stream_position <= 6'd0;
            end else begin
                stream_half     <= 1'b0;
                stream_column   <= 5'd0;
                stream_bin      <= 6'd0;
                stream_position <= 6'd0;
                stream_row      <= stream_row + 3'd1;
                stream_done     <= (stream_row == 3'd4);
            end
        end
    end

    // ==========================================================================
    // Stage 1, reference bin and template index
    // ==========================================================================

    reg       step_1;
    reg       first_1;
    reg       last_1;
    reg [7:0] ref_1;
    reg [6:0] index_1;
    reg       index_valid_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_1        <= 1'b0;
            first_1       <= 1'b0;
            last_1        <= 1'b0;
            ref_1         <= 8'd0;
            index_1       <= 7'd0;
            index_valid_1 <= 1'b0;
        end else begin
            step_1 <= step;
            if (step) begin
                first_1       <= !stream_half && (stream_position == 6'd0);
                last_1        <= group_end;
                ref_1         <= stream_bin[0] ? pair_head[15:8] : pair_head[7:0];
                index_1       <= stream_half ? {1'b0, stream_position} + 7'd48 : {1'b0, stream_position};
                index_valid_1 <= (stream_position < 6'd48);
            end
        end
    end

    // ==========================================================================
    // Stage 2, template delay line
    // ==========================================================================

    // Engine j sees the template value of j steps earlier, so one reference
    // bin serves every engine in the same step. The first step of a group
    // clears the older entries, which still hold the previous group's values.
    reg                   step_2;
    reg                   first_2;
    reg                   last_2;
    reg [7:0]             ref_2;
    reg [8*MAC_LANES-1:0] tmpl_line;
    reg [MAC_LANES-1:0]   tmpl_line_valid;
    integer               j;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_2          <= 1'b0;
            first_2         <= 1'b0;
            last_2          <= 1'b0;
            ref_2           <= 8'd0;
            tmpl_line       <= {8*MAC_LANES{1'b0}};
            tmpl_line_valid <= {MAC_LANES{1'b0}};
        end else begin
            step_2 <= step_1;
            if (step_1) begin
                first_2              <= first_1;
                last_2               <= last_1;
                ref_2                <= ref_1;
                tmpl_line[7:0]       <= tmpl_flat[{index_1, 3'b000} +: 8];
                tmpl_line_valid[0]   <= index_valid_1;
                for (j = 1; j < MAC_LANES; j = j + 1) begin
                    tmpl_line[8*j +: 8] <= tmpl_line[8*(j-1) +: 8];
                    tmpl_line_valid[j]  <= tmpl_line_valid[j-1] && !first_1;
                end
            end
        end
    end

    // ==========================================================================
    // Stage 3, shared squares
    // ==========================================================================

    reg        step_3;
    reg        first_3;
    reg        last_3;
    reg [7:0]  ref_3;
    reg [15:0] ref_square_3;
    reg [7:0]  tmpl_3;
    reg [15:0] tmpl_square_3;
    reg        tmpl_used_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_3        <= 1'b0;
            first_3       <= 1'b0;
            last_3        <= 1'b0;
            ref_3         <= 8'd0;
            ref_square_3  <= 16'd0;
            tmpl_3        <= 8'd0;
            tmpl_square_3 <= 16'd0;
            tmpl_used_3   <= 1'b0;
        end else begin
            step_3 <= step_2;
            if (step_2) begin
                first_3       <= first_2;
                last_3        <= last_2;
                ref_3         <= ref_2;
                ref_square_3  <= ref_2 * ref_2;
                tmpl_3        <= tmpl_line[7:0];
                tmpl_square_3 <= tmpl_line[7:0] * tmpl_line[7:0];
                tmpl_used_3   <= tmpl_line_valid[0];
            end
        end
    end

    // ==========================================================================
    // Template sums, taken in the first group
    // ==========================================================================

    reg        first_group;
    reg [14:0] sum_t;
    reg [22:0] sum_tt;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_group <= 1'b0;
            sum_t       <= 15'd0;
            sum_tt      <= 23'd0;
        end else if (begin_search) begin
            first_group <= 1'b1;
        end else if (step_3 && first_group) begin
            sum_t  <= (first_3 ? 15'd0 : sum_t)  + (tmpl_used_3 ? {7'd0, tmpl_3} : 15'd0);
            sum_tt <= (first_3 ? 23'd0 : sum_tt) + (tmpl_used_3 ? {7'd0, tmpl_square_3} : 23'd0);
            if (last_3)
                first_group <= 1'b0;
        end
    end

    // ==========================================================================
    // Engines
    // ==========================================================================

    reg transfer;

    wire [23*MAC_LANES-1:0] held_tr;
    wire [15*MAC_LANES-1:0] held_r;
    wire [23*MAC_LANES-1:0] held_rr;

    genvar lane;
    generate
        for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : engine_g
            lane_correlator_engine u_engine (
                .clk            (clk),
                .rst_n          (rst_n),
                .step           (step_2),
                .tmpl_value     (tmpl_line[8*lane +: 8]),
                .tmpl_valid     (tmpl_line_valid[lane]),
                .ref_value      (ref_2),
                .acc_step       (step_3),
                .acc_first      (first_3),
                .acc_ref        (ref_3),
                .acc_ref_square (ref_square_3),
                .transfer       (transfer),
                .held_tr        (held_tr[23*lane +: 23]),
                .held_r         (held_r[15*lane +: 15]),
                .held_rr        (held_rr[23*lane +: 23])
            );
        end
    endgenerate

    // ==========================================================================
    // Hold
    // ==========================================================================

    reg  [2:0] hold_row;
    reg  [4:0] hold_column;
    reg  [2:0] next_row;
    reg  [4:0] next_column;

    wire       release_hold;
    wire [4:0] hold_left  = LAST_COLUMN + 5'd1 - hold_column;
    wire [2:0] hold_count = (hold_left < GROUP_STEP) ? hold_left[2:0] : GROUP_STEP[2:0];
    wire       hold_last  = (hold_row == 3'd4) && (hold_column + GROUP_STEP > LAST_COLUMN);
    wire [4:0] group_next = next_column + GROUP_STEP;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer    <= 1'b0;
            hold_full   <= 1'b0;
            hold_row    <= 3'd0;
            hold_column <= 5'd0;
            next_row    <= 3'd0;
            next_column <= 5'd0;
        end else begin
            transfer <= step_3 && last_3;
            if (begin_search) begin
                next_row    <= 3'd0;
                next_column <= 5'd0;
            end else if (transfer) begin
                hold_row    <= next_row;
                hold_column <= next_column;
                if (group_next > LAST_COLUMN) begin
                    next_row    <= next_row + 3'd1;
                    next_column <= 5'd0;
                end else begin
                    next_column <= group_next;
                end
            end
            if (transfer)
                hold_full <= 1'b1;
            else if (release_hold)
                hold_full <= 1'b0;
        end
    end

    // ==========================================================================
    // Scores and refinement
    // ==========================================================================

    wire        finished;
    wire        found;
    wire [2:0]  best_row;
    wire [4:0]  best_column;
    wire [30:0] best_cov;
    wire [30:0] best_cm;
    wire [30:0] best_cp;

    lane_correlator_score #(
        .MAC_LANES (MAC_LANES)
    ) u_score (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (begin_search),
        .hold_full    (hold_full),
        .hold_row     (hold_row),
        .hold_column  (hold_column),
        .hold_count   (hold_count),
        .hold_last    (hold_last),
        .held_tr      (held_tr),
        .held_r       (held_r),
        .held_rr      (held_rr),
        .sum_t        (sum_t),
        .sum_tt       (sum_tt),
        .var_floor    (floor_q),
        .release_hold (release_hold),
        .finished     (finished),
        .found        (found),
        .best_row     (best_row),
        .best_column  (best_column),
        .best_cov     (best_cov),
        .best_cm      (best_cm),
        .best_cp      (best_cp)
    );

    lane_correlator_refine u_refine (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (finished),
        .found       (found),
        .best_row    (best_row),
        .best_column (best_column),
        .best_cov    (best_cov),
        .best_cm     (best_cm),
        .best_cp     (best_cp),
        .peak_valid  (peak_valid),
        .peak_found  (peak_found),
        .peak_dx     (peak_dx),
        .peak_dy     (peak_dy)
    );

    assign search_done = peak_valid;
    assign busy        = busy_q;

endmodule
