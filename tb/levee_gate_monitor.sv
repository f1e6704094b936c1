// =============================================================================
// levee_gate_monitor.sv  Clock gate enable rules, checked inside the RTL
// =============================================================================

// The monitor reads the RTL hierarchy under levee_tb.dut. The flat netlists
// and the mutated design do not keep that hierarchy, and the design's bench
// must not reach inside the design, so this file is never listed among the
// bench's files. It is compiled after levee_tb.sv in an own RTL run, and binds
// itself into levee_tb.

module levee_gate_monitor;

// =============================================================================
// Rules
// =============================================================================

localparam int LEAD   = 8;
localparam int TAIL   = 40;
localparam int WINDOW = LEAD + TAIL - 1;
localparam int STUCK  = 200000;

localparam int LINK_WORDS = 4096;
localparam int LIVE_BEATS = 8192;
localparam int CMP_BEATS  = 8192;

localparam logic [1:0] OP_SEARCH = 2'd0;
localparam logic [1:0] OP_ALIGN  = 2'd1;
localparam logic [1:0] OP_SHIFT  = 2'd2;

localparam int RULE_REF       = 0;
localparam int RULE_CORR      = 1;
localparam int RULE_INTERP    = 2;
localparam int RULE_LIVE      = 3;
localparam int RULE_CTRL      = 4;
localparam int RULE_LINK      = 5;
localparam int RULE_LIVE_READ = 6;
localparam int RULE_PEAK      = 7;
localparam int RULE_SOLVE     = 8;
localparam int RULE_OUT       = 9;
localparam int RULE_SEAM      = 10;
localparam int RULES          = 11;
localparam int GATES          = 26;

string rule_enable [RULES] = '{
    "en_ref", "en_corr", "en_interp", "en_live", "en_ctrl",
    "en_link", "en_live_read", "en_peak", "en_solve", "en_out", "en_seam"};

string rule_work [RULES] = '{
    "link frame, reference word, search or pass",
    "search",
    "alignment, shift pass, sum or pixel",
    "live frame, live word, search or alignment",
    "link or live frame, word on its way, search or pass",
    "link frame or link word",
    "live frame or live word",
    "search",
    "alignment",
    "shift pass",
    "shift pass"};

// Gates 0 to 19 are lane k's five at 5k to 5k+4, and 20 to 25 the top's
function automatic int gate_rule(input int gate);
    return (gate < 20) ? gate % 5 : gate - 15;
endfunction

function automatic string gate_place(input int gate);
    return (gate < 20) ? $sformatf("lane %0d", gate / 5) : "the top";
endfunction

// =============================================================================
// Gate enables, at the pin of each gate cell
// =============================================================================

wire [GATES-1:0] gate_en;

assign gate_en[0]  = levee_tb.dut.u_lane0.u_gate_ref.u_cell.GATE;
assign gate_en[1]  = levee_tb.dut.u_lane0.u_gate_corr.u_cell.GATE;
assign gate_en[2]  = levee_tb.dut.u_lane0.u_gate_interp.u_cell.GATE;
assign gate_en[3]  = levee_tb.dut.u_lane0.u_gate_live.u_cell.GATE;
assign gate_en[4]  = levee_tb.dut.u_lane0.u_gate_ctrl.u_cell.GATE;
assign gate_en[5]  = levee_tb.dut.u_lane1.u_gate_ref.u_cell.GATE;
assign gate_en[6]  = levee_tb.dut.u_lane1.u_gate_corr.u_cell.GATE;
assign gate_en[7]  = levee_tb.dut.u_lane1.u_gate_interp.u_cell.GATE;
assign gate_en[8]  = levee_tb.dut.u_lane1.u_gate_live.u_cell.GATE;
assign gate_en[9]  = levee_tb.dut.u_lane1.u_gate_ctrl.u_cell.GATE;
assign gate_en[10] = levee_tb.dut.u_lane2.u_gate_ref.u_cell.GATE;
assign gate_en[11] = levee_tb.dut.u_lane2.u_gate_corr.u_cell.GATE;
assign gate_en[12] = levee_tb.dut.u_lane2.u_gate_interp.u_cell.GATE;
assign gate_en[13] = levee_tb.dut.u_lane2.u_gate_live.u_cell.GATE;
assign gate_en[14] = levee_tb.dut.u_lane2.u_gate_ctrl.u_cell.GATE;
assign gate_en[15] = levee_tb.dut.u_lane3.u_gate_ref.u_cell.GATE;
assign gate_en[16] = levee_tb.dut.u_lane3.u_gate_corr.u_cell.GATE;
assign gate_en[17] = levee_tb.dut.u_lane3.u_gate_interp.u_cell.GATE;
assign gate_en[18] = levee_tb.dut.u_lane3.u_gate_live.u_cell.GATE;
assign gate_en[19] = levee_tb.dut.u_lane3.u_gate_ctrl.u_cell.GATE;
assign gate_en[20] = levee_tb.dut.u_gate_link.u_cell.GATE;
assign gate_en[21] = levee_tb.dut.u_gate_live.u_cell.GATE;
assign gate_en[22] = levee_tb.dut.u_gate_peak.u_cell.GATE;
assign gate_en[23] = levee_tb.dut.u_gate_solve.u_cell.GATE;
assign gate_en[24] = levee_tb.dut.u_gate_out.u_cell.GATE;
assign gate_en[25] = levee_tb.dut.u_gate_seam.u_cell.GATE;

// =============================================================================
// Lane ports
// =============================================================================

wire [3:0] ref_valid = {levee_tb.dut.u_lane3.ref_valid, levee_tb.dut.u_lane2.ref_valid,
                        levee_tb.dut.u_lane1.ref_valid, levee_tb.dut.u_lane0.ref_valid};

wire [3:0] live_valid = {levee_tb.dut.u_lane3.live_valid, levee_tb.dut.u_lane2.live_valid,
                         levee_tb.dut.u_lane1.live_valid, levee_tb.dut.u_lane0.live_valid};

wire [3:0] par_valid = {levee_tb.dut.u_lane3.par_valid, levee_tb.dut.u_lane2.par_valid,
                        levee_tb.dut.u_lane1.par_valid, levee_tb.dut.u_lane0.par_valid};

wire [1:0] par_op = levee_tb.dut.u_lane0.par_op;

wire [3:0] peak_valid = {levee_tb.dut.u_lane3.peak_valid, levee_tb.dut.u_lane2.peak_valid,
                         levee_tb.dut.u_lane1.peak_valid, levee_tb.dut.u_lane0.peak_valid};

wire [3:0] lane_out = {levee_tb.dut.u_lane3.sum_valid | levee_tb.dut.u_lane3.pix_valid,
                       levee_tb.dut.u_lane2.sum_valid | levee_tb.dut.u_lane2.pix_valid,
                       levee_tb.dut.u_lane1.sum_valid | levee_tb.dut.u_lane1.pix_valid,
                       levee_tb.dut.u_lane0.sum_valid | levee_tb.dut.u_lane0.pix_valid};

// A live beat is on its way from the die-edge capture register through the
// sensor FIFO and its read register to the lanes' live port.
wire live_transit = levee_tb.dut.u_sensor_rx.cap_valid
                  | (levee_tb.dut.u_sensor_rx.write_gray != levee_tb.dut.u_sensor_rx.read_gray)
                  | levee_tb.dut.u_live_dist.entry_valid
                  | (|live_valid);

// =============================================================================
// Live frames, on sen_clk
// =============================================================================

bit armed;
int live_count;
int live_frames;
bit live_touched;

initial begin
    armed        = 1'b0;
    live_count   = 0;
    live_frames  = 0;
    live_touched = 1'b0;
end

always @(negedge levee_tb.rst_n) begin
    armed = 1'b1;
end

// A core reset drops the frame in progress, so only a later sen_sof counts.
always @(posedge levee_tb.sen_clk or negedge levee_tb.sen_rst_n or negedge levee_tb.rst_n) begin
    if (!levee_tb.sen_rst_n || !levee_tb.rst_n) begin
        if (live_count != 0) begin
            live_touched = 1'b1;
        end
        live_count = 0;
    end else if (levee_tb.sen_valid) begin
        if (levee_tb.sen_sof) begin
            live_count   = 1;
            live_touched = 1'b1;
            live_frames++;
        end else if (live_count != 0) begin
            live_count   = (live_count == LIVE_BEATS - 1) ? 0 : live_count + 1;
            live_touched = 1'b1;
        end
    end
end

// =============================================================================
// Spans and judgement, on clk
// =============================================================================

int       link_count;
int       link_pending;
int       link_quiet;
int       link_age;
int       live_frames_seen;
int       live_age;
int       cmp_count;
int       shift_open;
int       shift_age;
bit       aligning;
int       align_age;
bit [3:0] search_open;
int       search_age;
bit       in_reset;
int       reset_edges;
bit       stuck_seen;
int       cycle;
int       history;
int       judged;

int          since_work [RULES];
int          since_past [RULES][LEAD+1];
bit [LEAD:0] en_past    [GATES];
bit          reported   [GATES];
int          tail_most  [GATES];
int          high_count [GATES];

task automatic clear_spans();
    link_count   = 0;
    link_pending = 0;
    link_quiet   = 0;
    link_age     = 0;
    live_age     = 0;
    cmp_count    = 0;
    shift_open   = 0;
    shift_age    = 0;
    aligning     = 1'b0;
    align_age    = 0;
    search_open  = 4'd0;
    search_age   = 0;
    cycle        = 0;
    history      = 0;
    for (int rule = 0; rule < RULES; rule++) begin
        since_work[rule] = 0;
        for (int step = 0; step <= LEAD; step++) begin
            since_past[rule][step] = 0;
        end
    end
    for (int gate = 0; gate < GATES; gate++) begin
        en_past[gate]  = '0;
        reported[gate] = 1'b0;
    end
endtask

initial begin
    clear_spans();
    live_frames_seen = 0;
    in_reset         = 1'b0;
    reset_edges      = 0;
    stuck_seen       = 1'b0;
    judged           = 0;
    for (int gate = 0; gate < GATES; gate++) begin
        tail_most[gate]  = -1;
        high_count[gate] = 0;
    end
end

// Inputs and registered outputs are read at the rising edge of clk, before
// the design's registers take their new values.
always @(posedge levee_tb.clk) begin
    bit             taken;
    bit             link_frame;
    bit             link_word;
    bit             ref_transit;
    bit             live_frame;
    bit             search;
    bit             align;
    bit             shift;
    bit             search_command;
    bit             align_command;
    bit             shift_command;
    bit             last_beat;
    bit [RULES-1:0] work;
    int             rule;
    int             tail;

    if (!armed) begin
        // power-up state, before the first reset
    end else if (!levee_tb.rst_n) begin
        // A register whose reset is already low at time 0 sees no falling
        // edge and takes its reset value only at the first clock edge, so the
        // enables are read from the second edge of each reset on.
        reset_edges = in_reset ? reset_edges + 1 : 0;
        if (!in_reset) begin
            in_reset = 1'b1;
            clear_spans();
        end
        live_touched     = 1'b0;
        live_frames_seen = live_frames;
        for (int gate = 0; gate < GATES && reset_edges > 0; gate++) begin
            if (gate_en[gate] !== 1'b1 && !reported[gate]) begin
                reported[gate] = 1'b1;
                levee_tb.error($sformatf("%s of %s is %b while rst_n is asserted",
                                         rule_enable[gate_rule(gate)], gate_place(gate), gate_en[gate]));
            end
        end
    end else begin
        if (in_reset) begin
            in_reset = 1'b0;
            for (int gate = 0; gate < GATES; gate++) begin
                reported[gate] = 1'b0;
            end
        end
        cycle++;

        // Link frames and words
        taken      = levee_tb.fs_valid & levee_tb.fs_ready;
        link_frame = (link_count != 0);
        link_word  = 1'b0;
        if (taken && levee_tb.fs_sof) begin
            link_count = 1;
            link_age   = 0;
            link_frame = 1'b1;
            link_word  = 1'b1;
        end else if (taken && link_count != 0) begin
            link_count = (link_count == LINK_WORDS - 1) ? 0 : link_count + 1;
            link_word  = 1'b1;
        end
        link_age      = (link_count != 0) ? link_age + 1 : 0;
        link_pending += link_word;
        ref_transit   = (link_pending != 0);
        link_pending -= $countones(ref_valid);
        link_quiet    = (link_pending == 0 || ref_valid != 4'd0) ? 0 : link_quiet + 1;
        if (link_pending < 0) begin
            levee_tb.error($sformatf("the lanes took %0d link words more than the link delivered, in cycle %0d",
                                     -link_pending, cycle));
            link_pending = 0;
        end

        // Live frames
        live_frame   = (live_count != 0) | live_touched;
        live_touched = 1'b0;
        live_age     = (live_frames != live_frames_seen || live_count == 0) ? 0 : live_age + 1;
        live_frames_seen = live_frames;

        // Commands at the lanes' port
        search_command = (|par_valid) && par_op == OP_SEARCH;
        align_command  = (|par_valid) && par_op == OP_ALIGN;
        shift_command  = (|par_valid) && par_op == OP_SHIFT;

        // Searches, each to the peak_valid of every lane
        search = search_command | (|search_open);
        for (int lane = 0; lane < 4; lane++) begin
            if (search_command && par_valid[lane]) begin
                search_open[lane] = 1'b1;
            end else if (peak_valid[lane]) begin
                search_open[lane] = 1'b0;
            end
        end
        search_age = (search_command || search_open == 4'd0) ? 0 : search_age + 1;

        // Alignment, from the first pass command to the shift command
        align = aligning | align_command | shift_command;
        if (align_command) begin
            aligning = 1'b1;
        end
        if (shift_command) begin
            aligning = 1'b0;
        end
        align_age = aligning ? align_age + 1 : 0;

        // Shift passes, each to the frame's last comparator beat
        last_beat = 1'b0;
        if (levee_tb.cmp_valid) begin
            cmp_count++;
            if (cmp_count == CMP_BEATS) begin
                cmp_count = 0;
                last_beat = 1'b1;
            end
        end
        shift_open += shift_command;
        shift = (shift_open != 0);
        if (last_beat && shift_open != 0) begin
            shift_open--;
        end
        shift_age = (last_beat || shift_open == 0) ? 0 : shift_age + 1;

        // Work of each unit
        work[RULE_REF]       = link_frame | ref_transit | search | align | shift;
        work[RULE_CORR]      = search;
        work[RULE_INTERP]    = align | shift | (|lane_out);
        work[RULE_LIVE]      = live_frame | live_transit | search | align;
        work[RULE_CTRL]      = link_frame | live_frame | ref_transit | live_transit | search | align | shift;
        work[RULE_LINK]      = link_frame | taken | ref_transit;
        work[RULE_LIVE_READ] = live_frame | live_transit;
        work[RULE_PEAK]      = search;
        work[RULE_SOLVE]     = align;
        work[RULE_OUT]       = shift;
        work[RULE_SEAM]      = shift;

        for (rule = 0; rule < RULES; rule++) begin
            since_work[rule] = work[rule] ? 0 : since_work[rule] + 1;
            for (int step = LEAD; step > 0; step--) begin
                since_past[rule][step] = since_past[rule][step-1];
            end
            since_past[rule][0] = since_work[rule];
        end

        // A span that never closes would let every enable stay open.
        if (!stuck_seen && (link_age > STUCK || link_quiet > STUCK || live_age > STUCK
                            || search_age > STUCK || align_age > STUCK || shift_age > STUCK)) begin
            stuck_seen = 1'b1;
            levee_tb.error($sformatf("a span of work has stayed open for %0d cycles, so the gate rules cannot be judged (cycle %0d)",
                                     STUCK, cycle));
        end

        // Each enable as it was LEAD cycles ago, against the work up to now
        if (history <= LEAD) begin
            history++;
        end
        for (int gate = 0; gate < GATES; gate++) begin
            en_past[gate] = {en_past[gate][LEAD-1:0], gate_en[gate] === 1'b1};
            if (history <= LEAD) begin
                continue;
            end
            if (!en_past[gate][LEAD]) begin
                reported[gate] = 1'b0;
                continue;
            end
            rule = gate_rule(gate);
            tail = since_past[rule][LEAD];
            high_count[gate]++;
            if (tail < TAIL && tail > tail_most[gate]) begin
                tail_most[gate] = tail;
            end
            if (since_work[rule] <= WINDOW) begin
                reported[gate] = 1'b0;
            end else if (!reported[gate]) begin
                reported[gate] = 1'b1;
                levee_tb.error($sformatf("%s of %s is high in cycle %0d after the release of rst_n, with no %s from %0d cycles before to %0d after",
                                         rule_enable[rule], gate_place(gate), cycle - LEAD, rule_work[rule], TAIL - 1, LEAD));
            end
        end
        if (history > LEAD) begin
            judged++;
        end
    end
end

// =============================================================================
// Summary
// =============================================================================

final begin
    $display("GATE MONITOR %0d cycles judged", judged);
    for (int gate = 0; gate < GATES; gate++) begin
        $display("GATE MONITOR %-12s %-7s high %0d cycles, at most %0d after its work",
                 rule_enable[gate_rule(gate)], gate_place(gate), high_count[gate], tail_most[gate]);
    end
end

endmodule

bind levee_tb levee_gate_monitor u_gate_monitor ();
