// ==============================================================================
// dre_frame_control.v  Frame pairing, step sequencing and clock gates
// ==============================================================================

module dre_frame_control (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        link_busy,
    input  wire        ref_start,
    input  wire        ref_done,
    input  wire        ref_short,
    input  wire        ref_long,
    output wire [1:0]  ref_free,

    input  wire        live_pending,
    input  wire        live_drop,
    input  wire        live_drop_overrun,
    input  wire        live_start,
    input  wire        live_start_lost,
    input  wire        live_window_begin,
    input  wire        live_window_done,
    output reg         live_take,
    output reg         live_take_buffer,

    input  wire [3:0]  search_busy,
    input  wire [3:0]  pass_busy,
    input  wire [2:0]  read_cycles,

    output reg         peak_start,
    input  wire        peak_done,
    input  wire        peak_none,
    input  wire        peak_clamped,

    input  wire        solver_busy,
    input  wire        solve_done,
    input  wire        solve_unobserved,
    input  wire        solve_clamped,
    output reg         load_coarse,
    output reg         load_previous,
    output reg         commit,

    input  wire        merge_last,

    output reg  [3:0]  par_valid,
    output reg  [1:0]  par_op,
    output reg         par_ref_buffer,
    output reg         par_live_buffer,

    output wire        publish,
    output wire        publish_dropped,
    output wire [6:0]  publish_flags,
    output wire [15:0] publish_frame_cycles,
    output wire [15:0] publish_search_cycles,
    output wire [2:0]  publish_read_cycles,
    output wire [6:0]  status_set,

    output reg         en_ref,
    output reg         en_corr,
    output reg         en_interp,
    output reg         en_live,
    output reg         en_ctrl,
    output reg         en_link,
    output reg         en_live_read,
    output reg         en_peak,
    output reg         en_solve,
    output reg         en_out,
    output reg         en_seam
);

    localparam FLAG_UNOBSERVED = 0;
    localparam FLAG_NO_PEAK    = 1;
    localparam FLAG_CLAMPED    = 2;
    localparam FLAG_DROPPED    = 3;
    localparam FLAG_OVERRUN    = 4;
    localparam FLAG_SHORT      = 5;
    localparam FLAG_LONG       = 6;

    localparam [6:0] FLAG_DROP_BIT = 7'd1 << FLAG_DROPPED;
    localparam [6:0] FLAGS_INPUT   = (7'd1 << FLAG_OVERRUN) | (7'd1 << FLAG_SHORT) | (7'd1 << FLAG_LONG);

    localparam OP_SEARCH = 2'd0;
    localparam OP_ALIGN  = 2'd1;
    localparam OP_SHIFT  = 2'd2;

    // ==========================================================================
    // Frame table, indexed by frame number modulo 8
    // ==========================================================================

    // The table holds the eight oldest live frames that have started and are
    // not yet output. The frame counters run modulo 16, so that a full table
    // is told from an empty one and no stage passes the newest frame. A live
    // frame that starts while the table is full is dropped and only counted
    // (spill_count); it takes the next free entry, as a dropped frame, when
    // the frames ahead of it leave.
    localparam SPILL_MAX = 16'hFFFF;

    reg [7:0] t_started;
    reg [7:0] t_dropped;
    reg [7:0] t_window;
    reg [7:0] t_reference;
    reg [7:0] t_buffer;
    reg [6:0] t_flags [0:7];

    reg [3:0]  live_next;
    reg [3:0]  live_current;
    reg        live_in_table;
    reg [15:0] spill_count;
    reg [2:0]  ref_index;
    reg [3:0]  search_index;
    reg [3:0]  pass_index;
    reg [3:0]  out_index;

    wire       table_full  = (live_next == {~out_index[3], out_index[2:0]});
    wire       spill_start = live_start & (table_full | (spill_count != 16'd0));
    wire       spill_enter = ~table_full & (spill_count != 16'd0);
    wire       table_start = live_start & ~spill_start;

    // ==========================================================================
    // Buffers and template
    // ==========================================================================

    reg [1:0] ref_busy;
    reg [1:0] live_busy;
    reg       template_busy;
    reg       template_searched;
    reg [3:0] template_frame;
    reg [4:0] window_age;

    assign ref_free = ~ref_busy;

    // A drop and a start can come in the same cycle (early sen_sof), so the
    // start is judged on the buffers as the drop leaves them. The template
    // is judged one beat before the window, because the search of the last
    // window may still end in the first twelve lines of the frame.
    wire       drop_frees;
    wire       late_drop;
    wire       drop_any    = drop_frees | late_drop;
    wire [1:0] live_left   = live_busy & ~(drop_any ? (2'b01 << t_buffer[live_current[2:0]]) : 2'b00);
    wire       template_on = template_busy & ~(drop_frees & (template_frame == live_current) & ~template_searched);
    wire       live_free   = ~live_left[0] | ~live_left[1];
    wire       free_buffer = live_left[0];
    wire       take_now    = table_start & ~live_start_lost & live_free;
    wire       window_take = live_window_begin & live_take & ~template_on;
    assign     late_drop   = live_window_begin & live_take & template_on;

    // The frame in progress, from its shift command on, is output as it is:
    // a later cut neither drops it nor changes its flags.
    wire       live_shifted;
    wire       live_cut    = live_drop & live_in_table & t_started[live_current[2:0]] & ~live_shifted;

    // ==========================================================================
    // Search stage
    // ==========================================================================

    reg        search_running;
    reg        coarse_full;
    reg [3:0]  coarse_frame;

    wire search_started   = (search_index != live_next) & t_started[search_index[2:0]];
    wire search_skip      = search_started & t_dropped[search_index[2:0]] & ~search_running;
    wire search_ready     = search_started & ~t_dropped[search_index[2:0]] & t_window[search_index[2:0]]
                          & t_reference[search_index[2:0]] & (window_age == 5'd16);
    wire search_issue     = search_ready & ~search_running & ~coarse_full & ~(|search_busy);

    // ==========================================================================
    // Pass stage
    // ==========================================================================

    localparam PASS_IDLE       = 3'd0;
    localparam PASS_ALIGN      = 3'd1;
    localparam PASS_ALIGN_WAIT = 3'd2;
    localparam PASS_SHIFT      = 3'd3;
    localparam PASS_SHIFT_WAIT = 3'd4;

    reg  [2:0] pass_state;
    reg  [1:0] pass_count;
    reg        pass_seen;
    reg        pass_restored;
    reg        out_pending;
    wire       publish_next = merge_last & out_pending;

    wire pass_frame_ready = (pass_index != live_next) & t_started[pass_index[2:0]] & t_reference[pass_index[2:0]];
    wire pass_dropped     = t_dropped[pass_index[2:0]] & ~(search_running & (search_index == pass_index));
    wire pass_coarse      = ~t_dropped[pass_index[2:0]] & coarse_full & (coarse_frame == pass_index);
    wire lanes_idle       = ~(|pass_busy) & ~solver_busy;
    wire pass_begin       = (pass_state == PASS_IDLE) & pass_frame_ready & (pass_dropped | pass_coarse) & lanes_idle;
    wire align_issue      = (pass_state == PASS_ALIGN) & lanes_idle;
    // A frame dropped after its passes began gets the previous frame's final
    // parameters before its shift command, as a frame dropped before them.
    wire pass_restore     = (pass_state == PASS_SHIFT) & t_dropped[pass_index[2:0]] & ~pass_restored;
    wire shift_issue      = (pass_state == PASS_SHIFT) & lanes_idle & ~pass_restore;
    wire shift_end        = (pass_state == PASS_SHIFT_WAIT) & pass_seen & ~(|pass_busy);
    wire load_coarse_next = pass_begin & ~pass_dropped;

    // ==========================================================================
    // Live frames
    // ==========================================================================

    assign     live_shifted = (pass_index == live_current + 4'd1)
                            | ((pass_index == live_current) & ((pass_state == PASS_SHIFT_WAIT) | shift_issue));
    assign     drop_frees   = live_cut & ~t_dropped[live_current[2:0]]
                            & ~((pass_state != PASS_IDLE) & (pass_index == live_current));
    wire [3:0] new_frame    = live_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_next         <= 4'd0;
            live_current      <= 4'd0;
            live_in_table     <= 1'b0;
            spill_count       <= 16'd0;
            live_take         <= 1'b0;
            live_take_buffer  <= 1'b0;
            template_busy     <= 1'b0;
            template_searched <= 1'b0;
            template_frame    <= 4'd0;
            window_age        <= 5'd0;
        end else begin
            if (live_drop | late_drop) begin
                live_take <= 1'b0;
            end
            template_busy <= template_on;

            if (table_start) begin
                live_next        <= live_next + 4'd1;
                live_current     <= new_frame;
                live_in_table    <= 1'b1;
                live_take        <= take_now;
                live_take_buffer <= free_buffer;
            end else if (spill_start) begin
                live_in_table    <= 1'b0;
                live_take        <= 1'b0;
            end
            if (spill_enter) begin
                live_next <= live_next + 4'd1;
            end
            if (spill_start & ~spill_enter & (spill_count != SPILL_MAX)) begin
                spill_count <= spill_count + 16'd1;
            end else if (spill_enter & ~spill_start) begin
                spill_count <= spill_count - 16'd1;
            end
            if (window_take) begin
                template_busy     <= 1'b1;
                template_searched <= 1'b0;
                template_frame    <= live_current;
            end

            if (search_issue) begin
                template_searched <= 1'b1;
            end
            if (peak_done) begin
                template_busy <= 1'b0;
            end

            if (live_window_done) begin
                window_age <= 5'd0;
            end else if (window_age != 5'd16) begin
                window_age <= window_age + 5'd1;
            end
        end
    end

    // ==========================================================================
    // Frame table updates
    // ==========================================================================

    wire [2:0] long_frame = ref_index - 3'd1;
    wire [2:0] out_entry  = out_index[2:0];
    wire [2:0] cur_entry  = live_current[2:0];
    wire [2:0] new_entry  = new_frame[2:0];
    integer    entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_started   <= 8'd0;
            t_dropped   <= 8'd0;
            t_window    <= 8'd0;
            t_reference <= 8'd0;
            t_buffer    <= 8'd0;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                t_flags[entry] <= 7'd0;
            end
        end else begin
            if (publish_next) begin
                t_started[out_entry]   <= 1'b0;
                t_dropped[out_entry]   <= 1'b0;
                t_window[out_entry]    <= 1'b0;
                t_reference[out_entry] <= 1'b0;
                t_flags[out_entry]     <= 7'd0;
            end

            if (live_cut | late_drop) begin
                t_dropped[cur_entry] <= 1'b1;
            end
            if (live_cut & live_drop_overrun) begin
                t_flags[cur_entry][FLAG_OVERRUN] <= 1'b1;
            end

            if (table_start | spill_enter) begin
                t_started[new_entry] <= 1'b1;
                t_dropped[new_entry] <= ~take_now;
                t_window[new_entry]  <= 1'b0;
                t_buffer[new_entry]  <= free_buffer;
                if (table_start & live_start_lost) begin
                    t_flags[new_entry][FLAG_OVERRUN] <= 1'b1;
                end
            end

            if (live_window_done) begin
                t_window[cur_entry] <= 1'b1;
            end

            if (ref_done) begin
                t_reference[ref_index] <= 1'b1;
            end
            if (ref_short) begin
                t_flags[ref_index][FLAG_SHORT] <= 1'b1;
            end
            if (ref_long & t_reference[long_frame]) begin
                t_flags[long_frame][FLAG_LONG] <= 1'b1;
            end

            if (peak_done & peak_none & ~t_dropped[search_index[2:0]]) begin
                t_flags[search_index[2:0]][FLAG_NO_PEAK] <= 1'b1;
            end
            if (peak_done & peak_clamped & ~t_dropped[search_index[2:0]]) begin
                t_flags[search_index[2:0]][FLAG_CLAMPED] <= 1'b1;
            end

            if (solve_done & solve_unobserved) begin
                t_flags[pass_index[2:0]][FLAG_UNOBSERVED] <= 1'b1;
            end
            if (solve_done & solve_clamped) begin
                t_flags[pass_index[2:0]][FLAG_CLAMPED] <= 1'b1;
            end
        end
    end

    // ==========================================================================
    // Buffers
    // ==========================================================================

    wire finish_align = (pass_state == PASS_ALIGN_WAIT) & solve_done & (pass_count == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_index <= 3'd0;
            ref_busy  <= 2'd0;
            live_busy <= 2'd0;
        end else begin
            if (ref_start) begin
                ref_busy[ref_index[0]] <= 1'b1;
            end
            if (shift_end) begin
                ref_busy[pass_index[0]] <= 1'b0;
            end
            if (ref_done) begin
                ref_index <= ref_index + 3'd1;
            end

            if (drop_any) begin
                live_busy[t_buffer[cur_entry]] <= 1'b0;
            end
            if (finish_align) begin
                live_busy[t_buffer[pass_index[2:0]]] <= 1'b0;
            end
            if (take_now) begin
                live_busy[free_buffer] <= 1'b1;
            end
        end
    end

    // ==========================================================================
    // Search sequencing
    // ==========================================================================

    reg        search_seen;
    reg [15:0] search_length;
    reg [15:0] search_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_index   <= 4'd0;
            search_running <= 1'b0;
            coarse_full    <= 1'b0;
            coarse_frame   <= 4'd0;
            peak_start     <= 1'b0;
            search_seen    <= 1'b0;
            search_length  <= 16'd0;
            search_last    <= 16'd0;
        end else begin
            peak_start <= search_issue;
            if (search_skip) begin
                search_index <= search_index + 4'd1;
            end
            if (search_issue) begin
                search_running <= 1'b1;
            end
            if (peak_done) begin
                search_running <= 1'b0;
                coarse_full    <= 1'b1;
                coarse_frame   <= search_index;
                search_index   <= search_index + 4'd1;
            end else if (load_coarse_next | (pass_begin & pass_dropped & (coarse_frame == pass_index))) begin
                coarse_full <= 1'b0;
            end

            search_seen <= search_busy[0];
            if (search_busy[0]) begin
                search_length <= search_seen ? ((search_length == 16'hFFFF) ? search_length : search_length + 16'd1) : 16'd1;
            end
            if (search_seen & ~search_busy[0]) begin
                search_last <= search_length;
            end
        end
    end

    // ==========================================================================
    // Pass sequencing
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_state    <= PASS_IDLE;
            pass_index    <= 4'd0;
            pass_count    <= 2'd0;
            pass_seen     <= 1'b0;
            pass_restored <= 1'b0;
            load_coarse   <= 1'b0;
            load_previous <= 1'b0;
            commit        <= 1'b0;
        end else begin
            load_coarse   <= load_coarse_next;
            load_previous <= (pass_begin & pass_dropped) | pass_restore;
            commit        <= shift_issue;
            if (pass_busy[0]) begin
                pass_seen <= 1'b1;
            end
            case (pass_state)
                PASS_IDLE: begin
                    pass_count <= 2'd0;
                    if (pass_begin) begin
                        pass_state    <= pass_dropped ? PASS_SHIFT : PASS_ALIGN;
                        pass_restored <= pass_dropped;
                    end
                end
                PASS_ALIGN: begin
                    if (align_issue) begin
                        pass_count <= pass_count + 2'd1;
                        pass_state <= PASS_ALIGN_WAIT;
                    end
                end
                PASS_ALIGN_WAIT: begin
                    if (solve_done) begin
                        pass_state <= (pass_count == 2'd3) ? PASS_SHIFT : PASS_ALIGN;
                    end
                end
                PASS_SHIFT: begin
                    if (pass_restore) begin
                        pass_restored <= 1'b1;
                    end
                    if (shift_issue) begin
                        pass_seen  <= 1'b0;
                        pass_state <= PASS_SHIFT_WAIT;
                    end
                end
                default: begin
                    if (shift_end) begin
                        pass_index <= pass_index + 4'd1;
                        pass_state <= PASS_IDLE;
                    end
                end
            endcase
        end
    end

    // ==========================================================================
    // Lane commands
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            par_valid       <= 4'd0;
            par_op          <= OP_SEARCH;
            par_ref_buffer  <= 1'b0;
            par_live_buffer <= 1'b0;
        end else begin
            par_valid <= {4{search_issue | align_issue | shift_issue}};
            if (search_issue) begin
                par_op          <= OP_SEARCH;
                par_ref_buffer  <= search_index[0];
                par_live_buffer <= t_buffer[search_index[2:0]];
            end else if (align_issue | shift_issue) begin
                par_op          <= align_issue ? OP_ALIGN : OP_SHIFT;
                par_ref_buffer  <= pass_index[0];
                par_live_buffer <= t_buffer[pass_index[2:0]];
            end
        end
    end

    // ==========================================================================
    // Frame time and results
    // ==========================================================================

    // The last beat of a frame can come after the first command of the next
    // frame, so each frame parity keeps its own timer.
    reg  [15:0] frame_time [0:1];
    reg  [1:0]  frame_timing;
    integer     timer;

    wire        first_command = (align_issue & (pass_count == 2'd0)) | (shift_issue & t_dropped[pass_index[2:0]]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_time[0] <= 16'd0;
            frame_time[1] <= 16'd0;
            frame_timing  <= 2'd0;
            out_index     <= 4'd0;
            out_pending   <= 1'b0;
        end else begin
            for (timer = 0; timer < 2; timer = timer + 1) begin
                if (first_command & (pass_index[0] == timer)) begin
                    frame_time[timer]   <= 16'd0;
                    frame_timing[timer] <= 1'b1;
                end else if (frame_timing[timer] & (frame_time[timer] != 16'hFFFF)) begin
                    frame_time[timer] <= frame_time[timer] + 16'd1;
                end
            end
            if (shift_issue) begin
                out_pending <= 1'b1;
            end else if (publish_next) begin
                out_pending <= 1'b0;
            end
            if (publish_next) begin
                out_index <= out_index + 4'd1;
                frame_timing[out_index[0]] <= 1'b0;
            end
        end
    end

    // The registers take the results in the same edge as the last beat
    // reaches the comparator port.
    assign publish               = publish_next;
    // A dropped frame carries DROPPED and none of the search and solve flags.
    assign publish_dropped       = t_dropped[out_entry];
    assign publish_flags         = t_dropped[out_entry] ? ((t_flags[out_entry] & FLAGS_INPUT) | FLAG_DROP_BIT) : t_flags[out_entry];
    assign publish_frame_cycles  = frame_time[out_index[0]] + 16'd1;
    assign publish_search_cycles = search_last;
    assign publish_read_cycles   = read_cycles;

    assign status_set = {ref_long, ref_short, live_drop_overrun | live_start_lost, 4'd0};

    // ==========================================================================
    // Clock gate enables
    // ==========================================================================

    // Each enable is set in the same edge as the word, command or pulse that
    // needs it, and held for a few cycles after the last one, so that every
    // valid and pulse register behind the gate has returned to 0 when it
    // closes.
    wire act_link   = link_busy;
    wire act_live   = live_pending | live_start | live_drop | live_window_begin | live_window_done;
    wire act_search = search_running | search_issue | peak_start;
    wire act_align  = (pass_state == PASS_ALIGN) | (pass_state == PASS_ALIGN_WAIT) | solver_busy | pass_begin | load_coarse | load_previous;
    wire act_shift  = (pass_state == PASS_SHIFT) | (pass_state == PASS_SHIFT_WAIT) | out_pending | commit;
    wire act_solve  = act_align | (pass_state == PASS_SHIFT) | commit;
    wire act_any    = act_link | act_live | act_search | act_align | act_shift;

    reg [4:0] hold_ref;
    reg [4:0] hold_live;
    reg [4:0] hold_ctrl;
    reg [2:0] hold_corr;
    reg [2:0] hold_interp;
    reg [1:0] hold_link;
    reg [1:0] hold_live_read;
    reg [1:0] hold_peak;
    reg [1:0] hold_solve;
    reg [1:0] hold_out;

    // Every gate is held open during reset so that the flops behind it are
    // also cleared by clock edges. A simulation that starts with rst_n already
    // low has no falling edge to clear them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_ref       <= 5'd0;
            hold_live      <= 5'd0;
            hold_ctrl      <= 5'd0;
            hold_corr      <= 3'd0;
            hold_interp    <= 3'd0;
            hold_link      <= 2'd0;
            hold_live_read <= 2'd0;
            hold_peak      <= 2'd0;
            hold_solve     <= 2'd0;
            hold_out       <= 2'd0;
            en_ref         <= 1'b1;
            en_corr        <= 1'b1;
            en_interp      <= 1'b1;
            en_live        <= 1'b1;
            en_ctrl        <= 1'b1;
            en_link        <= 1'b1;
            en_live_read   <= 1'b1;
            en_peak        <= 1'b1;
            en_solve       <= 1'b1;
            en_out         <= 1'b1;
            en_seam        <= 1'b1;
        end else begin
            hold_ref       <= (act_link | act_search | act_align | act_shift) ? 5'd31 : (hold_ref - {4'd0, hold_ref != 5'd0});
            hold_live      <= (act_live | act_search | act_align) ? 5'd31 : (hold_live - {4'd0, hold_live != 5'd0});
            hold_ctrl      <= act_any ? 5'd31 : (hold_ctrl - {4'd0, hold_ctrl != 5'd0});
            hold_corr      <= act_search ? 3'd7 : (hold_corr - {2'd0, hold_corr != 3'd0});
            hold_interp    <= (act_align | act_shift) ? 3'd7 : (hold_interp - {2'd0, hold_interp != 3'd0});
            hold_link      <= act_link ? 2'd3 : (hold_link - {1'd0, hold_link != 2'd0});
            hold_live_read <= act_live ? 2'd3 : (hold_live_read - {1'd0, hold_live_read != 2'd0});
            hold_peak      <= act_search ? 2'd3 : (hold_peak - {1'd0, hold_peak != 2'd0});
            hold_solve     <= act_solve ? 2'd3 : (hold_solve - {1'd0, hold_solve != 2'd0});
            hold_out       <= act_shift ? 2'd3 : (hold_out - {1'd0, hold_out != 2'd0});

            en_ref       <= act_link | act_search | act_align | act_shift | (hold_ref != 5'd0);
            en_live      <= act_live | act_search | act_align | (hold_live != 5'd0);
            en_ctrl      <= act_any | (hold_ctrl != 5'd0);
            en_corr      <= act_search | (hold_corr != 3'd0);
            en_interp    <= act_align | act_shift | (hold_interp != 3'd0);
            en_link      <= act_link | (hold_link != 2'd0);
            en_live_read <= act_live | (hold_live_read != 2'd0);
            en_peak      <= act_search | (hold_peak != 2'd0);
            en_solve     <= act_solve | (hold_solve != 2'd0);
            en_out       <= act_shift | (hold_out != 2'd0);
            en_seam      <= act_shift | (hold_out != 2'd0);
        end
    end

endmodule
