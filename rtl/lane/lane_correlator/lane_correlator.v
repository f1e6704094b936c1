// ==============================================================================
// lane_correlator.v  Coarse search and line refinement of one lane
// ==============================================================================

module lane_correlator #(
    parameter MAC_LANES = 2
) (
    input          clk,
    input          rst_n,
    input          start,
    input          ref_buffer,
    input          live_buffer,
    input  [31:0]  var_floor,
    input  [767:0] tmpl_flat,
    output         rd_req,
    output [8:0]   rd_addr,
    input          rd_grant,
    input          rd_valid,
    input  [255:0] rd_data,
    output         live_rd_req,
    output [8:0]   live_rd_addr,
    input          live_rd_grant,
    input          live_rd_valid,
    input  [63:0]  live_rd_data,
    output         busy,
    output         peak_valid,
    output         peak_found,
    output [12:0]  peak_dx,
    output [10:0]  peak_dy
);

    // The coarse phase visits offset rows 0 to 4 (dr = -2 to +2) and columns
    // 0 to 16 (dc = -8 to +8). The line phase visits one row of 17 columns,
    // the line offsets dy = -8 to +8 at the coarse dc. A group is MAC_LANES
    // adjacent columns, and a lap takes the group once along a template row
    // (coarse) or a template column (line).
    localparam [4:0] GROUP_STEP   = MAC_LANES;

    // Four reads in flight cover the round trip of five cycles from grant to
    // bin pair, so the stream does not wait while grants come at once. The
    // line template needs one live read a step, so it takes five credits and
    // an eight-entry queue.
    localparam [2:0] CREDITS      = 3'd4;
    localparam [2:0] LIVE_CREDITS = 3'd5;

    // ==========================================================================
    // Search control
    // ==========================================================================

    reg        busy_q;
    reg        line_phase;
    reg        ref_buffer_q;
    reg        live_buffer_q;
    reg [31:0] floor_q;
    reg [2:0]  coarse_row;
    reg [4:0]  coarse_column;

    wire       finished;
    wire       found;
    wire [2:0] best_row;
    wire [4:0] best_column;
    reg        finished_q;

    wire begin_search = start && !busy_q;
    wire coarse_done  = finished_q && !line_phase;
    wire begin_line   = coarse_done && found;
    wire report       = (coarse_done && !found) || (finished_q && line_phase);
    wire phase_start  = begin_search || begin_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q        <= 1'b0;
            line_phase    <= 1'b0;
            ref_buffer_q  <= 1'b0;
            live_buffer_q <= 1'b0;
            floor_q       <= 32'd0;
            coarse_row    <= 3'd0;
            coarse_column <= 5'd0;
            finished_q    <= 1'b0;
        end else begin
            finished_q <= finished;
            if (begin_search) begin
                busy_q        <= 1'b1;
                line_phase    <= 1'b0;
                ref_buffer_q  <= ref_buffer;
                live_buffer_q <= live_buffer;
                floor_q       <= var_floor;
            end else if (begin_line) begin
                line_phase    <= 1'b1;
                coarse_row    <= best_row;
                coarse_column <= best_column;
            end else if (report) begin
                busy_q     <= 1'b0;
                line_phase <= 1'b0;
            end
        end
    end

    // Phase geometry. In the line phase a bin is a reference line, and column
    // k reads line 4 + k + y for template line y, which is line dy + 12 + y.
    wire [4:0] last_column   = 5'd16;
    wire [2:0] last_row      = line_phase ? 3'd0 : 3'd4;
    wire [5:0] last_lap      = line_phase ? 6'd47 : 6'd1;
    wire [5:0] last_position = line_phase ? 6'd7 : 6'd47;
    wire [5:0] line_base     = line_phase ? 6'd4 : 6'd0;

    // ==========================================================================
    // Reference read issue
    // ==========================================================================

    // A pair is two bins of one word in the coarse phase, and reference lines
    // 2k and 2k+1 of one column bin in the line phase. Either comes from one
    // four-bank read.
    reg [2:0] issue_row;
    reg [4:0] issue_column;
    reg [5:0] issue_lap;
    reg [4:0] issue_pair;
    reg       issue_done;
    reg [2:0] reserved;

    wire       pop;
    wire [4:0] issue_next       = issue_column + GROUP_STEP;
    wire       issue_wrap       = (issue_next > last_column);
    wire [4:0] issue_group_last = issue_wrap ? last_column : issue_next - 5'd1;
    wire [5:0] issue_first_bin  = line_base + {1'b0, issue_column};
    wire [5:0] issue_last_bin   = line_base + last_position + {1'b0, issue_group_last};
    wire [5:0] next_first_bin   = line_base + {1'b0, issue_next};
    wire       issue_row_end    = (issue_pair == issue_last_bin[5:1]);
    wire       issue_lap_end    = (issue_lap == last_lap);
    wire [2:0] issue_bin_row    = issue_row + {2'd0, issue_lap[0]} + 3'd1;
    wire [5:0] issue_ref_column = issue_lap + {1'b0, coarse_column};
    wire       grant            = rd_grant && rd_req;

    assign rd_req  = busy_q && !issue_done && (reserved < CREDITS);
    assign rd_addr = line_phase ? {ref_buffer_q, issue_pair[3:1], issue_ref_column[5:1]}
                                : {ref_buffer_q, issue_bin_row, issue_pair};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_row    <= 3'd0;
            issue_column <= 5'd0;
            issue_lap    <= 6'd0;
            issue_pair   <= 5'd0;
            issue_done   <= 1'b1;
        end else if (phase_start) begin
            issue_row    <= 3'd0;
            issue_column <= 5'd0;
            issue_lap    <= 6'd0;
            issue_pair   <= begin_line ? 5'd2 : 5'd0;
            issue_done   <= 1'b0;
        end else if (grant) begin
            if (!issue_row_end) begin
                issue_pair <= issue_pair + 5'd1;
            end else if (!issue_lap_end) begin
                issue_lap  <= issue_lap + 6'd1;
                issue_pair <= issue_first_bin[5:1];
            end else if (!issue_wrap) begin
                issue_lap    <= 6'd0;
                issue_column <= issue_next;
                issue_pair   <= next_first_bin[5:1];
            end else begin
                issue_lap    <= 6'd0;
                issue_column <= 5'd0;
                issue_pair   <= 5'd0;
                issue_row    <= issue_row + 3'd1;
                issue_done   <= (issue_row == last_row);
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

    // Line-phase select of each read in flight, in grant order
    reg [1:0] select_0;
    reg [1:0] select_1;
    reg [1:0] select_2;
    reg [1:0] select_3;
    reg [1:0] select_write;
    reg [1:0] select_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_0     <= 2'd0;
            select_1     <= 2'd0;
            select_2     <= 2'd0;
            select_3     <= 2'd0;
            select_write <= 2'd0;
            select_read  <= 2'd0;
        end else begin
            if (grant) begin
                case (select_write)
                    2'd0:    select_0 <= {issue_pair[0], issue_ref_column[0]};
                    2'd1:    select_1 <= {issue_pair[0], issue_ref_column[0]};
                    2'd2:    select_2 <= {issue_pair[0], issue_ref_column[0]};
                    default: select_3 <= {issue_pair[0], issue_ref_column[0]};
                endcase
                select_write <= select_write + 2'd1;
            end
            if (rd_valid)
                select_read <= select_read + 2'd1;
        end
    end

    wire [1:0] select_head = (select_read == 2'd0) ? select_0 :
                             (select_read == 2'd1) ? select_1 :
                             (select_read == 2'd2) ? select_2 :
                                                     select_3;

    // ==========================================================================
    // Reference bins
    // ==========================================================================

    wire        bin_valid;
    wire [15:0] bin_pair;

    lane_correlator_binning u_binning (
        .clk       (clk),
        .rst_n     (rst_n),
        .line_mode (line_phase),
        .select    (select_head),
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
    // Line template reads
    // ==========================================================================

    // Each template column is read as lines 0 to 7 of its live word, one
    // read a line, once for every group of the line phase.
    reg [2:0] live_line;
    reg [5:0] live_column;
    reg [4:0] live_group;
    reg       live_done;
    reg [2:0] live_reserved;
    reg [3:0] live_returned;

    wire       live_grant      = live_rd_grant && live_rd_req;
    wire [5:0] live_group_next = {1'b0, live_group} + {1'b0, GROUP_STEP};
    wire       live_pop;

    assign live_rd_req  = busy_q && line_phase && !live_done && (live_reserved < LIVE_CREDITS);
    assign live_rd_addr = {live_buffer_q, live_line, live_column[5:1] + 5'd4};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_line   <= 3'd0;
            live_column <= 6'd0;
            live_group  <= 5'd0;
            live_done   <= 1'b1;
        end else if (phase_start) begin
            live_line   <= 3'd0;
            live_column <= 6'd0;
            live_group  <= 5'd0;
            live_done   <= 1'b0;
        end else if (live_grant) begin
            live_line <= live_line + 3'd1;
            if (live_line == 3'd7) begin
                live_column <= (live_column == 6'd47) ? 6'd0 : live_column + 6'd1;
                if (live_column == 6'd47) begin
                    live_group <= live_group_next[4:0];
                    live_done  <= (live_group_next > 6'd16);
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            live_reserved <= 3'd0;
        else if (live_grant && !live_pop)
            live_reserved <= live_reserved + 3'd1;
        else if (live_pop && !live_grant)
            live_reserved <= live_reserved - 3'd1;
    end

    // Words return in issue order, eight of one template column at a time,
    // so bit 3 of the count of returned words selects the half of the word.
    wire [31:0] live_half = live_returned[3] ? live_rd_data[63:32] : live_rd_data[31:0];
    wire [9:0]  live_sum  = {2'b00, live_half[7:0]}   + {2'b00, live_half[15:8]}
                          + {2'b00, live_half[23:16]} + {2'b00, live_half[31:24]};

    reg [63:0] line_tmpl;
    reg [2:0]  line_tmpl_write;
    reg [2:0]  line_tmpl_read;
    integer    k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_returned   <= 4'd0;
            line_tmpl       <= 64'd0;
            line_tmpl_write <= 3'd0;
            line_tmpl_read  <= 3'd0;
        end else begin
            if (phase_start)
                live_returned <= 4'd0;
            else if (live_rd_valid)
                live_returned <= live_returned + 4'd1;

            // The entry is decoded against constant selects. A variable
            // part-select on the left comes out of Yosys as a select at a
            // negative offset, which Verilator misreads in the netlist bench.
            if (live_rd_valid) begin
                for (k = 0; k < 8; k = k + 1) begin
                    if (line_tmpl_write == k)
                        line_tmpl[8*k +: 8] <= live_sum[9:2];
                end
                line_tmpl_write <= line_tmpl_write + 3'd1;
            end
            if (live_pop)
                line_tmpl_read <= line_tmpl_read + 3'd1;
        end
    end

    wire       line_tmpl_ready = (line_tmpl_write != line_tmpl_read);
    wire [7:0] line_tmpl_head  = line_tmpl[{line_tmpl_read, 3'b000} +: 8];

    // ==========================================================================
    // Reference stream
    // ==========================================================================

    reg [2:0] stream_row;
    reg [4:0] stream_column;
    reg [5:0] stream_lap;
    reg [5:0] stream_bin;
    reg [5:0] stream_position;
    reg       stream_done;
    reg       hold_full;

    wire [4:0] stream_next       = stream_column + GROUP_STEP;
    wire       stream_wrap       = (stream_next > last_column);
    wire [4:0] stream_group_last = stream_wrap ? last_column : stream_next - 5'd1;
    wire [5:0] stream_first_bin  = line_base + {1'b0, stream_column};
    wire [5:0] stream_last_bin   = line_base + last_position + {1'b0, stream_group_last};
    wire       stream_row_end    = (stream_bin == stream_last_bin);
    wire       stream_lap_end    = (stream_lap == last_lap);
    wire       group_end         = stream_row_end && stream_lap_end;
    wire       tmpl_used         = (stream_position <= last_position);
    wire       tmpl_wait         = line_phase && tmpl_used && !line_tmpl_ready;

    // The last step of a group waits until the score unit has freed the hold
    wire step = busy_q && !stream_done && (pair_count != 3'd0) && !(group_end && hold_full) && !tmpl_wait;

    assign pop      = step && (stream_bin[0] || stream_row_end);
    assign live_pop = step && line_phase && tmpl_used;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_row      <= 3'd0;
            stream_column   <= 5'd0;
            stream_lap      <= 6'd0;
            stream_bin      <= 6'd0;
            stream_position <= 6'd0;
            stream_done     <= 1'b1;
        end else if (phase_start) begin
            stream_row      <= 3'd0;
            stream_column   <= 5'd0;
            stream_lap      <= 6'd0;
            stream_bin      <= begin_line ? 6'd4 : 6'd0;
            stream_position <= 6'd0;
            stream_done     <= 1'b0;
        end else if (step) begin
            if (!stream_row_end) begin
                stream_bin      <= stream_bin + 6'd1;
                stream_position <= stream_position + 6'd1;
            end else if (!stream_lap_end) begin
                stream_lap      <= stream_lap + 6'd1;
                stream_bin      <= stream_first_bin;
                stream_position <= 6'd0;
            end else if (!stream_wrap) begin
                stream_lap      <= 6'd0;
                stream_column   <= stream_next;
                stream_bin      <= line_base + {1'b0, stream_next};
                stream_position <= 6'd0;
            end else begin
                stream_lap      <= 6'd0;
                stream_column   <= 5'd0;
                stream_bin      <= 6'd0;
                stream_position <= 6'd0;
                stream_row      <= stream_row + 3'd1;
                stream_done     <= (stream_row == last_row);
            end
        end
    end

    // ==========================================================================
    // Stage 1, reference value and template index
    // ==========================================================================

    reg       step_1;
    reg       first_1;
    reg       last_1;
    reg [7:0] ref_1;
    reg [6:0] index_1;
    reg [7:0] tmpl_value_1;
    reg       index_valid_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_1        <= 1'b0;
            first_1       <= 1'b0;
            last_1        <= 1'b0;
            ref_1         <= 8'd0;
            index_1       <= 7'd0;
            tmpl_value_1  <= 8'd0;
            index_valid_1 <= 1'b0;
        end else begin
            step_1 <= step;
            if (step) begin
                first_1       <= (stream_lap == 6'd0) && (stream_position == 6'd0);
                last_1        <= group_end;
                ref_1         <= stream_bin[0] ? pair_head[15:8] : pair_head[7:0];
                index_1       <= stream_lap[0] ? {1'b0, stream_position} + 7'd48 : {1'b0, stream_position};
                tmpl_value_1  <= line_tmpl_head;
                index_valid_1 <= tmpl_used;
            end
        end
    end

    // ==========================================================================
    // Stage 2, template delay line
    // ==========================================================================

    // Engine j sees the template value of j steps earlier, so one reference
    // value serves every engine in the same step. The first step of a group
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
                tmpl_line[7:0]       <= line_phase ? tmpl_value_1 : tmpl_flat[{index_1, 3'b000} +: 8];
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
    // Template sums, taken in the first group of each phase
    // ==========================================================================

    reg        first_group;
    reg [16:0] sum_t;
    reg [24:0] sum_tt;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_group <= 1'b0;
            sum_t       <= 17'd0;
            sum_tt      <= 25'd0;
        end else if (phase_start) begin
            first_group <= 1'b1;
        end else if (step_3 && first_group) begin
            sum_t  <= (first_3 ? 17'd0 : sum_t)  + (tmpl_used_3 ? {9'd0, tmpl_3} : 17'd0);
            sum_tt <= (first_3 ? 25'd0 : sum_tt) + (tmpl_used_3 ? {9'd0, tmpl_square_3} : 25'd0);
            if (last_3)
                first_group <= 1'b0;
        end
    end

    // ==========================================================================
    // Engines
    // ==========================================================================

    reg transfer;

    wire [25*MAC_LANES-1:0] held_tr;
    wire [17*MAC_LANES-1:0] held_r;
    wire [25*MAC_LANES-1:0] held_rr;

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
                .held_tr        (held_tr[25*lane +: 25]),
                .held_r         (held_r[17*lane +: 17]),
                .held_rr        (held_rr[25*lane +: 25])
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
    wire [4:0] hold_left  = last_column + 5'd1 - hold_column;
    wire [2:0] hold_count = (hold_left < GROUP_STEP) ? hold_left[2:0] : GROUP_STEP[2:0];
    wire       hold_last  = (hold_row == last_row) && (hold_column + GROUP_STEP > last_column);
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
            if (phase_start) begin
                next_row    <= 3'd0;
                next_column <= 5'd0;
            end else if (transfer) begin
                hold_row    <= next_row;
                hold_column <= next_column;
                if (group_next > last_column) begin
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

    wire [30:0] best_cov;
    wire [30:0] best_cm;
    wire [30:0] best_cp;
    wire [12:0] refined_dx;

    lane_correlator_score #(
        .MAC_LANES (MAC_LANES)
    ) u_score (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (phase_start),
        .line_mode    (line_phase),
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
        .start       (begin_line),
        .best_column (best_column),
        .best_cov    (best_cov),
        .best_cm     (best_cm),
        .best_cp     (best_cp),
        .peak_dx     (refined_dx)
    );

    // ==========================================================================
    // Peak
    // ==========================================================================

    // A line phase without a valid offset keeps the coarse row's 256 * dr
    wire [4:0]  line_offset = best_column - 5'd8;
    wire [10:0] row_dy      = {coarse_row - 3'd2, 8'd0};
    wire [10:0] line_dy     = {line_offset, 6'd0};

    reg        valid_q;
    reg        found_q;
    reg [12:0] dx_q;
    reg [10:0] dy_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            found_q <= 1'b0;
            dx_q    <= 13'd0;
            dy_q    <= 11'd0;
        end else begin
            valid_q <= report;
            if (report) begin
                found_q <= line_phase;
                dx_q    <= line_phase ? refined_dx : 13'd0;
                dy_q    <= !line_phase ? 11'd0 : found ? line_dy : row_dy;
            end
        end
    end

    assign busy       = busy_q;
    assign peak_valid = valid_q;
    assign peak_found = found_q;
    assign peak_dx    = dx_q;
    assign peak_dy    = dy_q;

endmodule
