// =============================================================================
// levee_tb.sv  Self-checking top-level testbench of levee_dre
// =============================================================================

module levee_tb;

// =============================================================================
// Sizes, registers and flags
// =============================================================================

localparam int CASE_FRAMES = 32;
localparam int RAND_BASE   = 32;
localparam int ALL_FRAMES  = 40;
localparam int REF_WORDS   = 4096;
localparam int LIVE_BEATS  = 8192;
localparam int CMP_BEATS   = 8192;

localparam logic [7:0] REG_ID              = 8'h00;
localparam logic [7:0] REG_STATUS          = 8'h04;
localparam logic [7:0] REG_VAR_FLOOR       = 8'h08;
localparam logic [7:0] REG_PIVOT_FLOOR     = 8'h0C;
localparam logic [7:0] REG_FRAME_COUNT     = 8'h10;
localparam logic [7:0] REG_DROP_COUNT      = 8'h14;
localparam logic [7:0] REG_WARP_TX         = 8'h18;
localparam logic [7:0] REG_WARP_TY         = 8'h1C;
localparam logic [7:0] REG_WARP_SIGMA      = 8'h20;
localparam logic [7:0] REG_FRAME_CYCLES    = 8'h24;
localparam logic [7:0] REG_SEARCH_CYCLES   = 8'h28;
localparam logic [7:0] REG_REF_READ_CYCLES = 8'h2C;
localparam logic [7:0] REG_LAST_FLAGS      = 8'h30;

localparam logic [31:0] ID_VALUE          = 32'h4C44_5245;
localparam logic [31:0] VAR_FLOOR_RESET   = 32'h0000_2400;
localparam logic [31:0] PIVOT_FLOOR_RESET = 32'h0000_0100;

localparam logic [31:0] FLAG_UNOBSERVED  = 32'h01;
localparam logic [31:0] FLAG_NO_PEAK     = 32'h02;
localparam logic [31:0] FLAG_CLAMPED     = 32'h04;
localparam logic [31:0] FLAG_DROPPED     = 32'h08;
localparam logic [31:0] FLAG_SEN_OVERRUN = 32'h10;
localparam logic [31:0] FLAG_LINK_SHORT  = 32'h20;
localparam logic [31:0] FLAG_LINK_LONG   = 32'h40;
localparam logic [31:0] FLAGS_CARRIED    = FLAG_UNOBSERVED | FLAG_NO_PEAK | FLAG_DROPPED;

// Warp range, frame time and read latency of the specification
localparam int TX_LIMIT         = 1920;
localparam int TY_LIMIT         = 448;
localparam int SIGMA_LIMIT      = 327;
localparam int FRAME_CYCLES_MAX = 15000;
localparam int SHIFT_CYCLES_MIN = 8192;
localparam int PASS_CYCLES_MIN  = 3*2048 + 8192;
localparam int READ_LATENCY     = 4;

localparam int KIND_NONE     = 0;
localparam int KIND_CASE     = 1;
localparam int KIND_IDENTITY = 2;
localparam int KIND_WARP     = 3;

localparam real SEN_PERIOD   = 16.0;
localparam real CFG_PERIOD   = 40.0;
localparam real BURST_PERIOD = 4.0;
localparam real FRAME_NS     = 131072.0;

// =============================================================================
// Design under test
// =============================================================================

logic        clk;
logic        rst_n;
logic        fs_valid;
wire         fs_ready;
logic        fs_sof;
logic [63:0] fs_data;
logic        sen_clk;
logic        sen_rst_n;
logic        sen_valid;
logic        sen_sof;
logic [31:0] sen_data;
wire         cmp_valid;
wire         cmp_sof;
wire  [31:0] cmp_data;
logic        cfg_clk;
logic        cfg_rst_n;
logic        cfg_req;
logic        cfg_we;
logic [7:0]  cfg_addr;
logic [31:0] cfg_wdata;
wire         cfg_ack;
wire  [31:0] cfg_rdata;
logic        scan_en;
logic        test_mode;
logic [37:0] scan_in;
wire  [37:0] scan_out;

levee_dre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fs_valid  (fs_valid),
    .fs_ready  (fs_ready),
    .fs_sof    (fs_sof),
    .fs_data   (fs_data),
    .sen_clk   (sen_clk),
    .sen_rst_n (sen_rst_n),
    .sen_valid (sen_valid),
    .sen_sof   (sen_sof),
    .sen_data  (sen_data),
    .cmp_valid (cmp_valid),
    .cmp_sof   (cmp_sof),
    .cmp_data  (cmp_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 38'd0;
end

// =============================================================================
// Clocks
// =============================================================================

real clk_period;
real sen_period;

initial begin
    clk        = 1'b0;
    clk_period = 8.695;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
        #(clk_period / 2.0);
        clk = ~clk;
    end
end

// The sensor clock starts out of phase with clk and may speed up for a burst.
initial begin
    sen_clk    = 1'b0;
    sen_period = SEN_PERIOD;
    #3.1;
    forever begin
        #(sen_period / 2.0);
        sen_clk = ~sen_clk;
    end
end

initial begin
    cfg_clk = 1'b0;
    #11.7;
    forever begin
        #(CFG_PERIOD / 2.0);
        cfg_clk = ~cfg_clk;
    end
end

// =============================================================================
// Run control
// =============================================================================

string test_name;
int    seed;
bit    idle_noise;
int    errors;
int    printed;
bit    checks_on;
real   watchdog_ns;

initial begin
    errors      = 0;
    printed     = 0;
    checks_on   = 1'b0;
    idle_noise  = 1'b1;
    watchdog_ns = 1.0e9;
end

task automatic error(input string text);
    errors++;
    if (printed < 40) begin
        printed++;
        $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
endtask

task automatic fatal(input string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    $display("BENCH FAIL %0d errors, test %s", errors, test_name);
    $finish;
endtask

// Watchdog
initial begin
    forever begin
        #10000.0;
        if ($realtime > watchdog_ns) begin
            fatal($sformatf("time-out of test %s", test_name));
        end
    end
end

// =============================================================================
// Case data
// =============================================================================

logic [63:0] ref_mem  [0:ALL_FRAMES*REF_WORDS-1];
logic [31:0] live_mem [0:ALL_FRAMES*LIVE_BEATS-1];
logic [31:0] exp_mem  [0:CASE_FRAMES*CMP_BEATS-1];
logic [31:0] regs_mem [0:CASE_FRAMES*4-1];
logic [31:0] meta_mem [0:3];
logic [31:0] truth_mem [0:CASE_FRAMES*4-1];
bit          case_truth;
int          case_frames;
logic [31:0] case_dropped;
logic [31:0] case_var_floor;
logic [31:0] case_pivot_floor;

task automatic load_case(input string name);
    string folder;
    int    truth_file;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "ref.hex"}, ref_mem);
    $readmemh({folder, "live.hex"}, live_mem);
    $readmemh({folder, "expect.hex"}, exp_mem);
    $readmemh({folder, "regs.hex"}, regs_mem);
    case_frames      = meta_mem[0];
    case_dropped     = meta_mem[1];
    case_var_floor   = meta_mem[2];
    case_pivot_floor = meta_mem[3];
    if (case_frames < 1 || case_frames > CASE_FRAMES) begin
        fatal($sformatf("case %s has %0d frames", name, case_frames));
    end

    // True warp of the generator, in cases that carry one
    truth_file = $fopen({folder, "truth.hex"}, "r");
    case_truth = (truth_file != 0);
    if (case_truth) begin
        $fclose(truth_file);
        $readmemh({folder, "truth.hex"}, truth_mem);
    end
    $display("case %s: %0d frames, dropped 0x%0h%s", name, case_frames, case_dropped,
             case_truth ? ", with a truth check" : "");
endtask

// Random frames for runs that need no model.
task automatic fill_random(input int first, input int count);
    for (int frame = first; frame < first + count; frame++) begin
        for (int word = 0; word < REF_WORDS; word++) begin
            ref_mem[frame*REF_WORDS + word] = {$urandom, $urandom};
        end
        for (int beat = 0; beat < LIVE_BEATS; beat++) begin
            live_mem[frame*LIVE_BEATS + beat] = $urandom;
        end
    end
endtask

// Comparator beat of a reference frame warped by (0, 0, 0).
function automatic logic [31:0] identity_beat(input int src, input int beat);
    logic [31:0] value;
    logic [63:0] word;
    int          line;
    int          column;
    int          x;
    line   = beat / 256;
    column = beat % 256;
    for (int lane = 0; lane < 4; lane++) begin
        x                  = 256*lane + column;
        word               = ref_mem[src*REF_WORDS + line*128 + x/8];
        value[8*lane +: 8] = word[8*(x%8) +: 8];
    end
    return value;
endfunction

// =============================================================================
// Warp model
// =============================================================================

// Keys weights in 1/256, one set a phase
int keys_weight [0:63][0:3];

initial begin
    int a0;
    int a2;
    int a3;
    for (int k = 0; k < 64; k++) begin
        a0 = -k*k*k + 128*k*k - 4096*k;
        a2 = -3*k*k*k + 256*k*k + 4096*k;
        a3 = k*k*k - 64*k*k;
        keys_weight[k][0] = (a0 + 1024) >>> 11;
        keys_weight[k][2] = (a2 + 1024) >>> 11;
        keys_weight[k][3] = (a3 + 1024) >>> 11;
        keys_weight[k][1] = 256 - keys_weight[k][0] - keys_weight[k][2] - keys_weight[k][3];
    end
end

// Reference pixel with the frame edges clamped
function automatic int ref_pixel(input int src, input int x, input int y);
    logic [63:0] word;
    int          column;
    int          line;
    column = (x < 0) ? 0 : (x > 1023) ? 1023 : x;
    line   = (y < 0) ? 0 : (y > 31) ? 31 : y;
    word   = ref_mem[src*REF_WORDS + line*128 + column/8];
    return word[8*(column%8) +: 8];
endfunction

function automatic int warp_pixel(input int src, input logic [31:0] tx, input logic [31:0] ty,
                                  input logic [31:0] sigma, input int x, input int y);
    int xs;
    int ys;
    int h;
    int acc;
    int value;
    xs  = 64*x + $signed(tx) + (($signed(sigma) * (2*x - 1023)) >>> 11);
    ys  = 64*y + $signed(ty) + (($signed(sigma) * (2*y - 31)) >>> 11);
    acc = 0;
    for (int j = 0; j < 4; j++) begin
        h = 0;
        for (int i = 0; i < 4; i++) begin
            h += keys_weight[xs & 63][i] * ref_pixel(src, (xs >>> 6) - 1 + i, (ys >>> 6) - 1 + j);
        end
        acc += keys_weight[ys & 63][j] * ((h + 8) >>> 4);
    end
    value = (acc + 2048) >>> 12;
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
endfunction

// Comparator beat of a reference frame warped by (tx, ty, sigma)
function automatic logic [31:0] warp_beat(input int src, input logic [31:0] tx, input logic [31:0] ty,
                                          input logic [31:0] sigma, input int beat);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
        value[8*lane +: 8] = warp_pixel(src, tx, ty, sigma, 256*lane + beat % 256, beat / 256);
    end
    return value;
endfunction

// The model must reproduce every aligned frame of the case from its final warp.
task automatic check_warp_model();
    int bad;
    for (int frame = 0; frame < case_frames; frame++) begin
        bad = 0;
        for (int beat = 0; beat < CMP_BEATS; beat++) begin
            if (warp_beat(frame, regs_mem[4*frame], regs_mem[4*frame + 1], regs_mem[4*frame + 2], beat)
                !== exp_mem[frame*CMP_BEATS + beat]) begin
                bad++;
            end
        end
        if (bad != 0) begin
            fatal($sformatf("warp model differs from case frame %0d in %0d beats", frame, bad));
            return;
        end
    end
endtask

// =============================================================================
// Expected aligned frames
// =============================================================================

typedef struct {
    int          kind;
    int          src;
    int          beats;
    bit          regs;
    logic [31:0] tx;
    logic [31:0] ty;
    logic [31:0] sigma;
    logic [31:0] flags;
    logic [31:0] care;
    bit          truth;
    int          true_ty;
    int          ty_tolerance;
} frame_t;

frame_t exp_q [$];

function automatic frame_t case_frame(input int src, input logic [31:0] more_flags);
    frame_t frame;
    frame.kind  = KIND_CASE;
    frame.src   = src;
    frame.beats = CMP_BEATS;
    frame.regs  = 1'b1;
    frame.tx    = regs_mem[4*src];
    frame.ty    = regs_mem[4*src + 1];
    frame.sigma = regs_mem[4*src + 2];
    frame.flags = regs_mem[4*src + 3] | more_flags;
    frame.care  = 32'hFFFF_FFFF;
    frame.truth        = case_truth;
    frame.true_ty      = case_truth ? $signed(truth_mem[4*src + 1]) : 0;
    frame.ty_tolerance = case_truth ? $signed(truth_mem[4*src + 3]) : 0;
    return frame;
endfunction

// A frame that VAR_FLOOR and PIVOT_FLOOR at their maximum leave unwarped.
function automatic frame_t identity_frame(input int src, input logic [31:0] flags);
    frame_t frame;
    frame.kind  = KIND_IDENTITY;
    frame.src   = src;
    frame.beats = CMP_BEATS;
    frame.regs  = 1'b1;
    frame.tx    = 32'd0;
    frame.ty    = 32'd0;
    frame.sigma = 32'd0;
    frame.flags = flags;
    frame.care  = 32'hFFFF_FFFF;
    frame.truth        = 1'b0;
    frame.true_ty      = 0;
    frame.ty_tolerance = 0;
    return frame;
endfunction

// A reference frame warped by the given parameters, as a dropped frame is
function automatic frame_t warp_frame(input int src, input logic [31:0] tx, input logic [31:0] ty,
                                      input logic [31:0] sigma, input logic [31:0] flags);
    frame_t frame;
    frame = identity_frame(src, flags);
    frame.kind  = KIND_WARP;
    frame.tx    = tx;
    frame.ty    = ty;
    frame.sigma = sigma;
    return frame;
endfunction

function automatic frame_t loose_frame(input logic [31:0] flags);
    frame_t frame;
    frame.kind  = KIND_NONE;
    frame.src   = 0;
    frame.beats = 0;
    frame.regs  = 1'b0;
    frame.tx    = 32'd0;
    frame.ty    = 32'd0;
    frame.sigma = 32'd0;
    frame.flags = flags;
    frame.care  = flags;
    frame.truth        = 1'b0;
    frame.true_ty      = 0;
    frame.ty_tolerance = 0;
    return frame;
endfunction

// A case frame gives the same result at any place in a sequence unless it
// falls back on the parameters of the frame before.
function automatic bit case_frame_alone(input int src);
    return (regs_mem[4*src + 3] & FLAGS_CARRIED) == 32'd0;
endfunction

// =============================================================================
// Reset bookkeeping
// =============================================================================

int  rst_epoch;
int  clk_since_release;
int  cfg_since_release;
int  cfg_core_reset_cycles;
int  cfg_core_quiet;
int  live_started;
int  out_count;
int  out_started;
int  total_out;
int  drops_done;
logic [31:0] status_lo;
logic [31:0] status_hi;
logic [31:0] event_may;

initial begin
    rst_epoch             = 0;
    clk_since_release     = 0;
    cfg_since_release     = 0;
    cfg_core_reset_cycles = 0;
    cfg_core_quiet        = 0;
    live_started          = 0;
    out_count             = 0;
    out_started           = 0;
    total_out             = 0;
    drops_done            = 0;
    status_lo             = 32'd0;
    status_hi             = 32'd0;
    event_may             = 32'd0;
end

// Counts and sticky flags restart with rst_n.
always @(negedge rst_n) begin
    rst_epoch++;
    link_since_reset = 0;
    out_count   = 0;
    out_started = 0;
    drops_done  = 0;
    status_lo   = 32'd0;
    status_hi   = 32'd0;
    event_may   = 32'd0;
    exp_q.delete();
end

// =============================================================================
// Comparator monitor and link port checks
// =============================================================================

typedef struct {
    frame_t      frame;
    int          count;
    int          epoch;
    int          drops_low;
    int          drops_high;
    logic [31:0] status_low;
    logic [31:0] status_high;
} done_t;

done_t  check_q [$];
int     check_pending;
frame_t mon_frame;
int     mon_beat;
int     mon_bad;
int     mon_first_bad;
real    first_beat_ns [0:255];
real    last_beat_ns  [0:255];

initial begin
    check_pending = 0;
    mon_beat      = 0;
    mon_bad       = 0;
    mon_first_bad = 0;
    mon_frame     = loose_frame(32'd0);
end

function automatic int pending_drops();
    int count;
    count = 0;
    foreach (exp_q[index]) begin
        if (exp_q[index].flags & FLAG_DROPPED) begin
            count++;
        end
    end
    return count;
endfunction

function automatic logic [31:0] pending_flags();
    logic [31:0] flags;
    flags = 32'd0;
    foreach (exp_q[index]) begin
        flags |= exp_q[index].flags | ~exp_q[index].care;
    end
    return flags;
endfunction

task automatic frame_done();
    done_t done;
    out_count++;
    if (total_out < 256) begin
        last_beat_ns[total_out] = $realtime;
    end
    total_out++;
    if (mon_frame.flags & mon_frame.care & FLAG_DROPPED) begin
        drops_done++;
    end
    // A reference buffer is free only once the shift pass of its frame has
    // read it, a few dozen cycles before the last beat leaves.
    if (link_since_reset > out_count + 1 && out_count + 1 < 256 && link_sof_ns[out_count + 1] < $realtime - 64.0 * clk_period) begin
        error($sformatf("reference frame %0d was taken at %0.1f ns, before aligned frame %0d freed its buffer",
                        out_count + 1, link_sof_ns[out_count + 1], out_count - 1));
    end
    status_lo |= mon_frame.flags & mon_frame.care;
    status_hi |= mon_frame.flags | ~mon_frame.care;
    if (mon_bad != 0) begin
        error($sformatf("aligned frame %0d (case frame %0d): %0d of %0d beats mismatch, first at beat %0d",
                        out_count - 1, mon_frame.src, mon_bad, mon_frame.beats, mon_first_bad));
    end
    $display("aligned frame %0d (case frame %0d) ended at %0.1f ns, %0d link frames, %0d live frames",
             out_count - 1, mon_frame.src, $realtime, link_frames, live_started);
    done.frame       = mon_frame;
    done.count       = out_count;
    done.epoch       = rst_epoch;
    done.drops_low   = drops_done;
    done.drops_high  = drops_done + pending_drops();
    done.status_low  = status_lo;
    done.status_high = status_hi | pending_flags() | event_may;
    check_q.push_back(done);
    check_pending = check_q.size();
endtask

// Outputs are sampled, and inputs driven, at the falling edge of each clock.
always @(negedge clk) begin
    if (!rst_n) begin
        clk_since_release = 0;
        if (checks_on && fs_ready) begin
            error("fs_ready high during rst_n");
        end
        if (checks_on && cmp_valid) begin
            error("cmp_valid high during rst_n");
        end
        mon_beat = 0;
    end else begin
        if (clk_since_release < 1000) begin
            clk_since_release++;
        end
        if (checks_on && clk_since_release <= 2 && fs_ready) begin
            error("fs_ready high while the reset of the link is being released");
        end
        if (checks_on && cmp_valid) begin
            if (mon_beat == 0) begin
                if (!cmp_sof) begin
                    error("cmp_sof low on the first beat of an aligned frame");
                end
                if (exp_q.size() == 0) begin
                    error($sformatf("aligned frame %0d was not expected", out_count));
                    mon_frame = loose_frame(32'd0);
                end else begin
                    mon_frame = exp_q.pop_front();
                end
                mon_bad = 0;
                out_started++;
                if (total_out < 256) begin
                    first_beat_ns[total_out] = $realtime;
                end
            end else if (cmp_sof) begin
                error($sformatf("cmp_sof high on beat %0d of aligned frame %0d", mon_beat, out_count));
            end
            if (mon_beat < mon_frame.beats) begin
                logic [31:0] expected;
                case (mon_frame.kind)
                    KIND_CASE: expected = exp_mem[mon_frame.src*CMP_BEATS + mon_beat];
                    KIND_WARP: expected = warp_beat(mon_frame.src, mon_frame.tx, mon_frame.ty, mon_frame.sigma, mon_beat);
                    default:   expected = identity_beat(mon_frame.src, mon_beat);
                endcase
                if (cmp_data !== expected) begin
                    if (mon_bad == 0) begin
                        mon_first_bad = mon_beat;
                    end
                    if (mon_bad < 3) begin
                        error($sformatf("cmp_data mismatch, aligned frame %0d (case frame %0d) beat %0d (line %0d, column %0d): got %h, expected %h",
                                        out_count, mon_frame.src, mon_beat, mon_beat / 256, mon_beat % 256, cmp_data, expected));
                    end
                    mon_bad++;
                end
            end
            mon_beat++;
            if (mon_beat == CMP_BEATS) begin
                frame_done();
                mon_beat = 0;
            end
        end else if (checks_on && mon_beat != 0) begin
            error($sformatf("cmp_valid fell at beat %0d of aligned frame %0d", mon_beat, out_count));
            mon_beat = 0;
        end
    end
end

// =============================================================================
// Register port monitor
// =============================================================================

bit cfg_ack_seen;
bit cfg_req_seen;

initial begin
    cfg_ack_seen = 1'b0;
    cfg_req_seen = 1'b0;
end

always @(negedge cfg_clk) begin
    if (!rst_n) begin
        cfg_core_quiet = 0;
        if (cfg_core_reset_cycles < 1000) begin
            cfg_core_reset_cycles++;
        end
    end else begin
        cfg_core_reset_cycles = 0;
        if (cfg_core_quiet < 1000) begin
            cfg_core_quiet++;
        end
    end
    if (!cfg_rst_n) begin
        cfg_since_release = 0;
        if (checks_on && cfg_ack) begin
            error("cfg_ack high during cfg_rst_n");
        end
    end else begin
        if (cfg_since_release < 1000) begin
            cfg_since_release++;
        end
        if (checks_on && cfg_since_release <= 2 && cfg_ack) begin
            error("cfg_ack high while cfg_rst_n is being released");
        end
        if (checks_on && cfg_since_release > 2 && cfg_ack && !cfg_ack_seen) begin
            if (!cfg_req_seen) begin
                error("cfg_ack rose without cfg_req");
            end
            // An acknowledge may still cross from before the core reset.
            if (cfg_core_reset_cycles > 3) begin
                error("cfg_ack rose during rst_n");
            end
        end
        if (checks_on && cfg_since_release > 2 && !cfg_ack && cfg_ack_seen && cfg_req_seen && cfg_core_quiet > 10) begin
            error("cfg_ack fell while cfg_req was high");
        end
    end
    cfg_ack_seen = cfg_ack;
    cfg_req_seen = cfg_req;
end

// =============================================================================
// Register port master
// =============================================================================

bit  cfg_lock;
bit  cfg_clean;
real cfg_ack_ns;
real cfg_end_ns;
int  cfg_accesses;

initial begin
    cfg_lock     = 1'b0;
    cfg_clean    = 1'b0;
    cfg_ack_ns   = 0.0;
    cfg_end_ns   = -1.0;
    cfg_accesses = 0;
    cfg_req      = 1'b0;
    cfg_we       = 1'b0;
    cfg_addr     = 8'd0;
    cfg_wdata    = 32'd0;
end

// The master holds cfg_req low while the port is in reset and requests again
// in the first cycle after its release.
task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] value);
    int waited;
    int epoch;
    while (cfg_lock) begin
        @(negedge cfg_clk);
    end
    cfg_lock = 1'b1;
    if ($realtime != cfg_end_ns) begin
        @(negedge cfg_clk);
    end
    while (!cfg_rst_n) begin
        @(negedge cfg_clk);
    end
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_clean = 1'b1;
    epoch     = rst_epoch;
    waited    = 0;

    // Acknowledge
    forever begin
        @(negedge cfg_clk or negedge cfg_rst_n);
        if (!cfg_rst_n) begin
            cfg_req   = 1'b0;
            cfg_clean = 1'b0;
            wait (cfg_rst_n);
            @(negedge cfg_clk);
            cfg_req   = 1'b1;
            waited    = 0;
        end else begin
            waited++;
            if (cfg_ack) begin
                break;
            end
            if (waited == 9 && cfg_clean && epoch == rst_epoch && rst_n) begin
                error($sformatf("no cfg_ack within 8 cfg_clk cycles, address 0x%02h", address));
            end
            if (waited > 400 && rst_n) begin
                fatal($sformatf("no cfg_ack, address 0x%02h", address));
            end
        end
    end
    value      = cfg_rdata;
    cfg_ack_ns = $realtime;
    cfg_req    = 1'b0;
    cfg_we     = $urandom;
    cfg_addr   = $urandom;
    cfg_wdata  = $urandom;

    // Return to zero
    waited = 0;
    forever begin
        @(negedge cfg_clk or negedge cfg_rst_n);
        if (!cfg_rst_n || !cfg_ack) begin
            break;
        end
        if (!write && cfg_rdata !== value) begin
            error($sformatf("cfg_rdata changed while cfg_ack was high, address 0x%02h", address));
        end
        waited++;
        if (waited > 400 && rst_n) begin
            fatal($sformatf("cfg_ack stuck high, address 0x%02h", address));
        end
    end
    cfg_accesses++;
    cfg_end_ns = $realtime;
    cfg_lock   = 1'b0;
endtask

task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    cfg_access(1'b1, address, data, value);
endtask

task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'd0, value);
endtask

task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected) begin
        error($sformatf("register %s (0x%02h) reads %h, expected %h", name, address, value, expected));
    end
endtask

task automatic expect_reset_values(input string when);
    expect_reg(REG_ID,              ID_VALUE,          {"ID ", when});
    expect_reg(REG_STATUS,          32'd0,             {"STATUS ", when});
    expect_reg(REG_VAR_FLOOR,       VAR_FLOOR_RESET,   {"VAR_FLOOR ", when});
    expect_reg(REG_PIVOT_FLOOR,     PIVOT_FLOOR_RESET, {"PIVOT_FLOOR ", when});
    expect_reg(REG_FRAME_COUNT,     32'd0,             {"FRAME_COUNT ", when});
    expect_reg(REG_DROP_COUNT,      32'd0,             {"DROP_COUNT ", when});
    expect_reg(REG_WARP_TX,         32'd0,             {"WARP_TX ", when});
    expect_reg(REG_WARP_TY,         32'd0,             {"WARP_TY ", when});
    expect_reg(REG_WARP_SIGMA,      32'd0,             {"WARP_SIGMA ", when});
    expect_reg(REG_FRAME_CYCLES,    32'd0,             {"FRAME_CYCLES ", when});
    expect_reg(REG_SEARCH_CYCLES,   32'd0,             {"SEARCH_CYCLES ", when});
    expect_reg(REG_REF_READ_CYCLES, 32'd0,             {"REF_READ_CYCLES ", when});
    expect_reg(REG_LAST_FLAGS,      32'd0,             {"LAST_FLAGS ", when});
endtask

// =============================================================================
// Frame register checker
// =============================================================================

bit          checker_busy;
int          frames_checked;
int          frame_search [0:255];
logic [31:0] max_frame_cycles;
logic [31:0] max_search_cycles;
logic [31:0] max_read_cycles;

initial begin
    checker_busy      = 1'b0;
    frames_checked    = 0;
    max_frame_cycles  = 32'd0;
    max_search_cycles = 32'd0;
    max_read_cycles   = 32'd0;
end

task automatic check_frame(input done_t done);
    logic [31:0] flags;
    logic [31:0] tx;
    logic [31:0] ty;
    logic [31:0] sigma;
    logic [31:0] count;
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] frame_cycles;
    logic [31:0] search_cycles;
    logic [31:0] read_cycles;
    int          ty_error;
    string       name;

    // Frame registers first, since the next frame replaces them
    cfg_read(REG_LAST_FLAGS,      flags);
    cfg_read(REG_WARP_TX,         tx);
    cfg_read(REG_WARP_TY,         ty);
    cfg_read(REG_WARP_SIGMA,      sigma);
    cfg_read(REG_FRAME_COUNT,     count);
    cfg_read(REG_DROP_COUNT,      drops);
    cfg_read(REG_STATUS,          status);
    cfg_read(REG_FRAME_CYCLES,    frame_cycles);
    cfg_read(REG_SEARCH_CYCLES,   search_cycles);
    cfg_read(REG_REF_READ_CYCLES, read_cycles);
    if (done.epoch != rst_epoch) begin
        return;
    end
    frames_checked++;
    if (done.count <= 256) begin
        frame_search[done.count - 1] = search_cycles;
    end
    $display("frame registers: FRAME_CYCLES %0d, SEARCH_CYCLES %0d, REF_READ_CYCLES %0d, LAST_FLAGS %h",
             frame_cycles, search_cycles, read_cycles, flags);
    name = $sformatf("after aligned frame %0d (case frame %0d)", done.count - 1, done.frame.src);

    // Comparison
    if ((flags & done.frame.care) !== (done.frame.flags & done.frame.care)) begin
        error($sformatf("LAST_FLAGS %s reads %h, expected %h (bits %h compared)",
                        name, flags, done.frame.flags & done.frame.care, done.frame.care));
    end
    if (done.frame.regs) begin
        if (tx !== done.frame.tx) begin
            error($sformatf("WARP_TX %s reads %h, expected %h", name, tx, done.frame.tx));
        end
        if (ty !== done.frame.ty) begin
            error($sformatf("WARP_TY %s reads %h, expected %h", name, ty, done.frame.ty));
        end
        if (sigma !== done.frame.sigma) begin
            error($sformatf("WARP_SIGMA %s reads %h, expected %h", name, sigma, done.frame.sigma));
        end
    end
    if (count !== done.count) begin
        error($sformatf("FRAME_COUNT %s reads %0d, expected %0d", name, count, done.count));
    end

    // Final ty against the true warp, which does not come from the model
    if (done.frame.truth) begin
        ty_error = $signed(ty) - done.frame.true_ty;
        $display("truth of case frame %0d: final ty %0d, true ty %0d, error %0d (%0.2f lines)",
                 done.frame.src, $signed(ty), done.frame.true_ty, ty_error, ty_error / 64.0);
        if (ty_error > done.frame.ty_tolerance || ty_error < -done.frame.ty_tolerance) begin
            error($sformatf("WARP_TY %s is %0d, %0.2f lines from the true ty %0d, beyond the tolerance of %0d",
                            name, $signed(ty), ty_error / 64.0, done.frame.true_ty, done.frame.ty_tolerance));
        end
    end
    if (drops < done.drops_low || drops > done.drops_high) begin
        error($sformatf("DROP_COUNT %s reads %0d, expected %0d to %0d", name, drops, done.drops_low, done.drops_high));
    end
    if ((status & done.status_low) !== done.status_low || (status & ~done.status_high) !== 32'd0) begin
        error($sformatf("STATUS %s reads %h, expected at least %h and at most %h",
                        name, status, done.status_low, done.status_high));
    end

    // Range and timing limits
    if ($signed(tx) < -TX_LIMIT || $signed(tx) > TX_LIMIT
        || $signed(ty) < -TY_LIMIT || $signed(ty) > TY_LIMIT
        || $signed(sigma) < -SIGMA_LIMIT || $signed(sigma) > SIGMA_LIMIT) begin
        error($sformatf("warp %s is outside the range: tx %0d, ty %0d, sigma %0d",
                        name, $signed(tx), $signed(ty), $signed(sigma)));
    end
    if (frame_cycles > FRAME_CYCLES_MAX || frame_cycles < SHIFT_CYCLES_MIN) begin
        error($sformatf("FRAME_CYCLES %s reads %0d, expected %0d to %0d",
                        name, frame_cycles, SHIFT_CYCLES_MIN, FRAME_CYCLES_MAX));
    end
    if ((done.frame.care & FLAG_DROPPED) && !(done.frame.flags & FLAG_DROPPED) && frame_cycles < PASS_CYCLES_MIN) begin
        error($sformatf("FRAME_CYCLES %s reads %0d, shorter than three alignment passes and a shift pass (%0d)",
                        name, frame_cycles, PASS_CYCLES_MIN));
    end
    if (read_cycles !== READ_LATENCY) begin
        error($sformatf("REF_READ_CYCLES %s reads %0d, expected %0d", name, read_cycles, READ_LATENCY));
    end

    if (frame_cycles > max_frame_cycles && !(done.frame.flags & FLAG_DROPPED)) begin
        max_frame_cycles = frame_cycles;
    end
    if (search_cycles > max_search_cycles) begin
        max_search_cycles = search_cycles;
    end
    if (read_cycles > max_read_cycles) begin
        max_read_cycles = read_cycles;
    end
endtask

initial begin
    done_t done;
    forever begin
        wait (check_pending != 0);
        checker_busy = 1'b1;
        done         = check_q[0];
        check_frame(done);
        void'(check_q.pop_front());
        check_pending = check_q.size();
        checker_busy = 1'b0;
    end
end

// =============================================================================
// Frame-store link driver
// =============================================================================

typedef struct {
    int src;
    int words;
    int after_live;
    bit after_stall;
} link_item_t;

link_item_t link_q [$];
int         link_pending;
bit         link_busy;
bit         link_abort;
int         link_gap_pct;
int         link_stall_pm;
int         link_frames;
int         link_since_reset;
real        link_sof_ns [0:255];

initial begin
    fs_valid      = 1'b0;
    fs_sof        = 1'b0;
    fs_data       = 64'd0;
    link_pending  = 0;
    link_busy     = 1'b0;
    link_abort    = 1'b0;
    link_gap_pct  = 0;
    link_stall_pm = 0;
    link_frames      = 0;
    link_since_reset = 0;
end

task automatic push_link(input link_item_t item);
    link_q.push_back(item);
    link_pending = link_q.size();
endtask

task automatic flush_link();
    link_q.delete();
    link_pending = 0;
endtask

function automatic link_item_t link_item(input int src, input int words, input int after_live);
    link_item_t item;
    item.src         = src;
    item.words       = words;
    item.after_live  = after_live;
    item.after_stall = 1'b0;
    return item;
endfunction

// An idle link carries random sof and data, except for power runs.
task automatic link_idle_drive();
    fs_valid = 1'b0;
    fs_sof   = idle_noise ? $urandom : 1'b0;
    fs_data  = idle_noise ? {$urandom, $urandom} : fs_data;
endtask

task automatic link_idle_cycle();
    link_idle_drive();
    @(negedge clk);
endtask

initial begin
    link_item_t item;
    forever begin
        // A queued frame is taken at a falling edge of clk, so that its
        // first word is held for a whole cycle.
        while (link_pending == 0) begin
            link_idle_cycle();
        end
        item         = link_q.pop_front();
        link_pending = link_q.size();
        link_busy = 1'b1;
        while (((item.after_live >= 0 && live_started <= item.after_live) || (item.after_stall && !sen_stalled)) && !link_abort) begin
            link_idle_cycle();
        end
        for (int word = 0; word < item.words && !link_abort; word++) begin

            // Gaps and stalls
            if (link_stall_pm != 0 && ($urandom % 1000) < link_stall_pm) begin
                repeat (100 + $urandom % 900) begin
                    link_idle_cycle();
                end
            end
            while (link_gap_pct != 0 && ($urandom % 100) < link_gap_pct) begin
                link_idle_cycle();
            end

            // Word, held until fs_ready
            fs_valid = 1'b1;
            fs_sof   = (word == 0);
            fs_data  = (item.src >= 0 && word < REF_WORDS) ? ref_mem[item.src*REF_WORDS + word] : {$urandom, $urandom};
            while (!fs_ready && !link_abort) begin
                @(negedge clk);
            end
            if (link_abort) begin
                break;
            end
            @(negedge clk);
            if (word == 0) begin
                if (link_since_reset < 256) begin
                    link_sof_ns[link_since_reset] = $realtime;
                end
                link_since_reset++;
                link_frames++;
            end
        end
        link_idle_drive();
        link_busy = 1'b0;
    end
end

// =============================================================================
// Sensor driver
// =============================================================================

typedef struct {
    int src;
    int beats;
    int extra;
    int gap;
    int burst_at;
    int burst_len;
    int after_out;
    int stall_at;
    int stall_until_out;
    bit counted;
} sen_item_t;

sen_item_t sen_q [$];
int        sen_pending;
bit        sen_busy;
bit        sen_stalled;
bit        sen_abort;
int        sen_gap_pct;
int        sen_beat;
real       sen_sof_ns [0:255];
real       sen_window_ns [0:255];

initial begin
    sen_valid   = 1'b0;
    sen_sof     = 1'b0;
    sen_data    = 32'd0;
    sen_pending = 0;
    sen_busy    = 1'b0;
    sen_abort   = 1'b0;
    sen_gap_pct = 0;
    sen_beat    = -1;
    sen_stalled = 1'b0;
end

task automatic push_sen(input sen_item_t item);
    sen_q.push_back(item);
    sen_pending = sen_q.size();
endtask

task automatic flush_sen();
    sen_q.delete();
    sen_pending = 0;
endtask

function automatic sen_item_t sen_item(input int src, input int beats);
    sen_item_t item;
    item.src             = src;
    item.beats           = beats;
    item.extra           = 0;
    item.gap             = 0;
    item.burst_at        = -1;
    item.burst_len       = 0;
    item.after_out       = -1;
    item.stall_at        = -1;
    item.stall_until_out = 0;
    item.counted         = 1'b1;
    return item;
endfunction

task automatic sen_idle_drive();
    sen_valid = 1'b0;
    sen_sof   = idle_noise ? $urandom : 1'b0;
    sen_data  = idle_noise ? $urandom : sen_data;
endtask

task automatic sen_idle_cycle();
    sen_idle_drive();
    @(negedge sen_clk);
endtask

initial begin
    sen_item_t item;
    forever begin
        sen_beat = -1;
        // A queued frame is taken at a falling edge of sen_clk, so that its
        // sen_sof beat is held for a whole cycle.
        while (sen_pending == 0) begin
            sen_idle_cycle();
        end
        item        = sen_q.pop_front();
        sen_pending = sen_q.size();
        sen_busy = 1'b1;
        while (item.after_out >= 0 && out_started < item.after_out && !sen_abort) begin
            sen_idle_cycle();
        end
        for (int cycle = 0; cycle < item.gap && !sen_abort; cycle++) begin
            sen_idle_cycle();
        end
        for (int beat = 0; beat < item.beats + item.extra && !sen_abort; beat++) begin
            if (beat == item.burst_at) begin
                sen_period = BURST_PERIOD;
            end
            if (beat == item.burst_at + item.burst_len) begin
                sen_period = SEN_PERIOD;
            end
            while (sen_gap_pct != 0 && beat != 0 && ($urandom % 100) < sen_gap_pct) begin
                sen_idle_cycle();
            end
            if (beat == item.stall_at) begin
                sen_stalled = 1'b1;
                while (out_started < item.stall_until_out && !sen_abort) begin
                    sen_idle_cycle();
                end
                sen_stalled = 1'b0;
            end
            sen_valid = 1'b1;
            sen_sof   = (beat == 0);
            sen_data  = (item.src >= 0 && beat < LIVE_BEATS) ? live_mem[item.src*LIVE_BEATS + beat] : $urandom;
            sen_beat  = beat;
            if (beat == 0 && item.counted) begin
                if (live_started < 256) begin
                    sen_sof_ns[live_started] = $realtime;
                end
                live_started++;
            end
            if (beat == 20*256 - 1 && item.counted && live_started <= 256) begin
                sen_window_ns[live_started - 1] = $realtime;
            end
            @(negedge sen_clk);
        end
        sen_period = SEN_PERIOD;
        sen_idle_drive();
        sen_busy   = 1'b0;
    end
end

// =============================================================================
// Sequencing
// =============================================================================

task automatic set_watchdog(input real frames);
    watchdog_ns = $realtime + frames * FRAME_NS;
endtask

// Every reset is asserted just after time 0 so that its falling edge acts.
task automatic power_up(input real length_ns);
    rst_n     = 1'b1;
    sen_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #1.0;
    rst_n     = 1'b0;
    sen_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    checks_on = 1'b1;
    #(length_ns);
    fork
        release_rst_n();
        release_sen_rst_n();
        release_cfg_rst_n();
    join

    // Traffic starts once every synchronizer has released its domain
    #(500.0);
endtask

task automatic release_rst_n();
    @(negedge clk);
    #0.5;
    rst_n        = 1'b1;
    live_started = 0;
endtask

task automatic release_sen_rst_n();
    @(negedge sen_clk);
    #0.5;
    sen_rst_n = 1'b1;
endtask

task automatic release_cfg_rst_n();
    @(negedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b1;
endtask

task automatic wait_clk(input int cycles);
    repeat (cycles) begin
        @(negedge clk);
    end
endtask

task automatic wait_out(input int count, input real frames);
    real limit;
    limit = $realtime + frames * FRAME_NS;
    while (out_count < count) begin
        @(negedge clk);
        if ($realtime > limit) begin
            fatal($sformatf("aligned frame %0d did not come, %0d of %0d done, beat %0d", out_count, out_count, count, mon_beat));
        end
    end
endtask

task automatic wait_started(input int count, input real frames);
    real limit;
    limit = $realtime + frames * FRAME_NS;
    while (out_started < count) begin
        @(negedge clk);
        if ($realtime > limit) begin
            fatal($sformatf("aligned frame %0d did not start", count - 1));
        end
    end
endtask

task automatic wait_checks();
    while (check_pending != 0 || checker_busy) begin
        @(negedge cfg_clk);
    end
endtask

task automatic wait_drivers();
    while (link_pending != 0 || link_busy || sen_pending != 0 || sen_busy) begin
        @(negedge clk);
    end
endtask

task automatic set_case_floors();
    if (case_var_floor != VAR_FLOOR_RESET) begin
        cfg_write(REG_VAR_FLOOR, case_var_floor);
    end
    if (case_pivot_floor != PIVOT_FLOOR_RESET) begin
        cfg_write(REG_PIVOT_FLOOR, case_pivot_floor);
    end
endtask

task automatic queue_frame(input int src, input frame_t frame);
    push_link(link_item(src, REF_WORDS, -1));
    push_sen(sen_item(src, LIVE_BEATS));
    exp_q.push_back(frame);
endtask

// Counts, drops and flags once every frame has left.
task automatic check_idle_counts();
    logic [31:0] value;
    wait_checks();
    expect_reg(REG_FRAME_COUNT, out_count, "FRAME_COUNT at the end");
    expect_reg(REG_DROP_COUNT, drops_done, "DROP_COUNT at the end");
    cfg_read(REG_STATUS, value);
    if ((value & status_lo) !== status_lo || (value & ~(status_hi | event_may)) !== 32'd0) begin
        error($sformatf("STATUS at the end reads %h, expected at least %h and at most %h", value, status_lo, status_hi | event_may));
    end
    if (exp_q.size() != 0) begin
        error($sformatf("%0d aligned frames missing", exp_q.size()));
    end
endtask

task automatic finish_run();
    wait_checks();
    wait_clk(20);
    $display("test %s: %0d aligned frames, %0d frame register checks, %0d register accesses",
             test_name, total_out, frames_checked, cfg_accesses);
    if (errors != 0) begin
        $display("BENCH FAIL %0d errors, test %s", errors, test_name);
    end else begin
        $display("BENCH PASS");
    end
    $finish;
endtask

// =============================================================================
// Review cases
// =============================================================================

task automatic test_case(input string name);
    load_case(name);
    set_watchdog(case_frames + 4.0);
    power_up(1000.0);
    set_case_floors();
    for (int frame = 0; frame < case_frames; frame++) begin
        queue_frame(frame, case_frame(frame, 32'd0));
    end
    wait_out(case_frames, case_frames + 3.0);
    check_idle_counts();
endtask

// The last frame of corners is a 16-pixel pitch, on which the search of some
// lanes locks one period off and the fit runs beyond the range.
task automatic test_corners();
    logic [31:0] flags;
    logic [31:0] sigma;
    int          last;

    test_case("corners");
    last = case_frames - 1;
    if (!(regs_mem[4*last + 3] & FLAG_CLAMPED) || ($signed(regs_mem[4*last + 2]) != SIGMA_LIMIT && $signed(regs_mem[4*last + 2]) != -SIGMA_LIMIT)) begin
        fatal($sformatf("case corners ends with flags %h and sigma %0d, not with a clamped scale",
                        regs_mem[4*last + 3], $signed(regs_mem[4*last + 2])));
    end

    // Clamp flag and clamped scale
    cfg_read(REG_LAST_FLAGS, flags);
    cfg_read(REG_WARP_SIGMA, sigma);
    if (!(flags & FLAG_CLAMPED)) begin
        error($sformatf("LAST_FLAGS after the pitch frame reads %h, without CLAMPED", flags));
    end
    if (sigma !== regs_mem[4*last + 2]) begin
        error($sformatf("WARP_SIGMA after the pitch frame reads %0d, expected the range limit %0d",
                        $signed(sigma), $signed(regs_mem[4*last + 2])));
    end
endtask

// =============================================================================
// Workload and swath-end turnaround
// =============================================================================

task automatic test_workload();
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    real latency;
    real traffic_start;
    real first_delay;
    real last_delay;
    real sof_edge;
    real first_after;
    real last_after;
    int  replay;

    load_case("workload");
    idle_noise = 1'b0;
    replay = -1;
    for (int frame = case_frames - 1; frame >= 0; frame--) begin
        if (case_frame_alone(frame)) begin
            replay = frame;
        end
    end
    set_watchdog(3.0 * case_frames + 12.0);
    power_up(1000.0);
    set_case_floors();
    traffic_start = $realtime;

    // Sustained frames
    for (int frame = 0; frame < case_frames; frame++) begin
        queue_frame(frame, case_frame(frame, 32'd0));
    end
    wait_out(case_frames, case_frames + 3.0);
    full_start = first_beat_ns[0];
    full_end   = last_beat_ns[case_frames - 1];
    latency    = last_beat_ns[0] - traffic_start;
    wait_checks();

    // Live frame to aligned frame, from the sen_clk edge that takes sen_sof
    // to the clk edges that launch the first and last comparator beats. The
    // monitor samples half a clk period after launch.
    first_delay = 0.0;
    last_delay  = 0.0;
    for (int frame = 0; frame < case_frames; frame++) begin
        sof_edge    = sen_sof_ns[frame] + SEN_PERIOD / 2.0;
        first_after = first_beat_ns[frame] - clk_period / 2.0 - sof_edge;
        last_after  = last_beat_ns[frame] - clk_period / 2.0 - sof_edge;
        $display("live frame %0d: sen_sof at %0.1f ns, first beat %0.1f ns and last beat %0.1f ns later",
                 frame, sof_edge, first_after, last_after);
        if (first_after > first_delay) begin
            first_delay = first_after;
        end
        if (last_after > last_delay) begin
            last_delay = last_after;
        end
    end

    // Turnaround, a third of the run
    idle_start = $realtime + 1000.0;
    idle_end   = idle_start + (idle_start + latency) / 2.0;
    #(idle_end - $realtime);

    // Next swath
    if (replay >= 0) begin
        queue_frame(replay, case_frame(replay, 32'd0));
        wait_out(case_frames + 1, 4.0);
    end
    check_idle_counts();

    $display("FIGURE frame_cycles %0d", max_frame_cycles);
    $display("FIGURE ref_read_cycles %0d", max_read_cycles);
    $display("FIGURE search_cycles %0d", max_search_cycles);
    $display("FIGURE first_beat_delay_cycles %0d", $rtoi(first_delay / clk_period + 0.5));
    $display("FIGURE first_beat_delay_ns %0.1f", first_delay);
    $display("FIGURE last_beat_delay_cycles %0d", $rtoi(last_delay / clk_period + 0.5));
    $display("FIGURE last_beat_delay_ns %0.1f", last_delay);
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
endtask

// =============================================================================
// Register port
// =============================================================================

task automatic test_regs();
    logic [31:0] value;
    logic [31:0] patterns [0:3];

    set_watchdog(8.0);
    fill_random(RAND_BASE, 2);
    power_up(1000.0);
    expect_reset_values("after reset");

    // Read and write of the floors
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5C3_5A3C;
    patterns[3] = 32'h5A3C_A5C3;
    for (int index = 0; index < 4; index++) begin
        cfg_write(REG_VAR_FLOOR, patterns[index]);
        cfg_write(REG_PIVOT_FLOOR, ~patterns[index]);
        expect_reg(REG_VAR_FLOOR, patterns[index], "VAR_FLOOR");
        expect_reg(REG_PIVOT_FLOOR, {16'd0, ~patterns[index][15:0]}, "PIVOT_FLOOR");
    end

    // Read-only registers ignore writes
    for (int address = 'h00; address <= 'h30; address += 4) begin
        if (address != REG_STATUS && address != REG_VAR_FLOOR && address != REG_PIVOT_FLOOR) begin
            cfg_write(address, 32'hFFFF_FFFF);
        end
    end
    expect_reg(REG_ID, ID_VALUE, "ID after writes");
    for (int address = 'h10; address <= 'h30; address += 4) begin
        expect_reg(address, 32'd0, "read-only register after a write");
    end
    expect_reg(REG_STATUS, 32'd0, "STATUS after writes");

    // Unmapped addresses
    for (int address = 'h34; address <= 'hFC; address += 4) begin
        cfg_write(address, 32'hFFFF_FFFF);
        expect_reg(address, 32'd0, $sformatf("unmapped 0x%02h", address));
    end
    expect_reg(REG_VAR_FLOOR, patterns[3], "VAR_FLOOR after unmapped writes");
    expect_reg(REG_PIVOT_FLOOR, {16'd0, ~patterns[3][15:0]}, "PIVOT_FLOOR after unmapped writes");

    // Back-to-back accesses
    cfg_write(REG_VAR_FLOOR, 32'h0F1E_2D3C);
    cfg_read(REG_VAR_FLOOR, value);
    if (value !== 32'h0F1E_2D3C) begin
        error($sformatf("VAR_FLOOR back to back reads %h", value));
    end
    cfg_write(REG_PIVOT_FLOOR, 32'h0000_4B5A);
    cfg_read(REG_PIVOT_FLOOR, value);
    if (value !== 32'h0000_4B5A) begin
        error($sformatf("PIVOT_FLOOR back to back reads %h", value));
    end
    cfg_read(REG_ID, value);
    if (value !== ID_VALUE) begin
        error($sformatf("ID back to back reads %h", value));
    end
    cfg_read(REG_VAR_FLOOR, value);
    if (value !== 32'h0F1E_2D3C) begin
        error($sformatf("VAR_FLOOR back to back reads %h", value));
    end

    // Floors at their maximum leave every frame unwarped
    cfg_write(REG_VAR_FLOOR, 32'hFFFF_FFFF);
    cfg_write(REG_PIVOT_FLOOR, 32'h0000_FFFF);
    for (int frame = 0; frame < 2; frame++) begin
        queue_frame(RAND_BASE + frame, identity_frame(RAND_BASE + frame, FLAG_NO_PEAK | FLAG_UNOBSERVED));
    end

    // Accesses during a frame
    wait_started(1, 3.0);
    wait_clk(200);
    expect_reg(REG_ID, ID_VALUE, "ID during a frame");
    cfg_write(REG_VAR_FLOOR, 32'hFFFF_FFFF);
    cfg_write(REG_PIVOT_FLOOR, 32'hFFFF_FFFF);
    expect_reg(REG_VAR_FLOOR, 32'hFFFF_FFFF, "VAR_FLOOR during a frame");
    expect_reg(REG_PIVOT_FLOOR, 32'h0000_FFFF, "PIVOT_FLOOR during a frame");
    expect_reg(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT during the first frame");
    expect_reg(REG_LAST_FLAGS, 32'd0, "LAST_FLAGS during the first frame");
    cfg_write(REG_STATUS, 32'd0);
    expect_reg('h80, 32'd0, "unmapped during a frame");
    wait_out(2, 3.0);
    check_idle_counts();

    // Write-1-to-clear
    expect_reg(REG_STATUS, FLAG_NO_PEAK | FLAG_UNOBSERVED, "STATUS after the frames");
    cfg_write(REG_STATUS, FLAG_UNOBSERVED);
    expect_reg(REG_STATUS, FLAG_NO_PEAK, "STATUS after clearing bit 0");
    cfg_write(REG_STATUS, 32'd0);
    expect_reg(REG_STATUS, FLAG_NO_PEAK, "STATUS after writing 0");
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'd0, "STATUS after clearing all");
    expect_reg(REG_LAST_FLAGS, FLAG_NO_PEAK | FLAG_UNOBSERVED, "LAST_FLAGS after clearing STATUS");
    expect_reg(REG_FRAME_COUNT, 32'd2, "FRAME_COUNT after clearing STATUS");
endtask

// =============================================================================
// Link back-pressure and stalls
// =============================================================================

task automatic test_link();
    load_case("workload");
    set_watchdog(case_frames + 5.0);
    power_up(1000.0);
    set_case_floors();
    link_gap_pct  = 35;
    link_stall_pm = 1;
    sen_gap_pct   = 1;
    for (int frame = 0; frame < case_frames; frame++) begin
        queue_frame(frame, case_frame(frame, 32'd0));
    end
    wait_out(case_frames, case_frames + 4.0);
    check_idle_counts();
endtask

// =============================================================================
// Late reference
// =============================================================================

// The reference frames are held back until the live frame to be dropped has
// started, so that the live frames before it still hold both buffers. Later
// live frames wait for the output to catch up, so that no other is dropped.
// The dropped frame also stalls before the last beat of its window until the
// frame before it leaves, and that frame's reference is sent only during the
// stall, so its search starts while the window is open. A window-done event
// from the stalled frame would hold that search back for good.
task automatic test_late_ref();
    int dropped;
    sen_item_t item;
    link_item_t link;

    load_case("late_ref");
    dropped = -1;
    for (int frame = case_frames - 1; frame >= 0; frame--) begin
        if (case_dropped[frame]) begin
            dropped = frame;
        end
    end
    if (dropped < 2) begin
        fatal($sformatf("case late_ref drops frame %0d, not 2 or later", dropped));
    end
    set_watchdog(case_frames + 8.0);
    power_up(1000.0);
    set_case_floors();
    for (int frame = 0; frame < case_frames; frame++) begin
        link = link_item(frame, REF_WORDS, frame == dropped - 1 ? dropped : -1);
        link.after_stall = (frame == dropped - 1);
        push_link(link);
        item = sen_item(frame, LIVE_BEATS);
        if (frame == dropped) begin
            item.stall_at        = 19*256 + 255;
            item.stall_until_out = dropped;
        end
        if (frame > dropped) begin
            item.after_out = frame - 1;
        end
        push_sen(item);
        exp_q.push_back(case_frame(frame, 32'd0));
    end
    wait_out(case_frames, case_frames + 7.0);
    check_idle_counts();
endtask

// =============================================================================
// Inputs too fast
// =============================================================================

task automatic test_too_fast();
    sen_item_t item;
    frame_t    short_frame;

    // Long link frame, extra beats and an early sen_sof in case late_ref
    load_case("late_ref");
    if (case_dropped != 32'h4) begin
        fatal($sformatf("case late_ref drops 0x%0h, not frame 2", case_dropped));
    end
    set_watchdog(12.0);
    power_up(1000.0);
    set_case_floors();
    event_may = FLAG_LINK_LONG;
    push_link(link_item(0, REF_WORDS + 37, -1));
    for (int frame = 1; frame < 4; frame++) begin
        push_link(link_item(frame, REF_WORDS, -1));
    end
    push_sen(sen_item(0, LIVE_BEATS));
    item       = sen_item(1, LIVE_BEATS);
    item.extra = 50;
    push_sen(item);
    push_sen(sen_item(2, 3000));
    push_sen(sen_item(3, LIVE_BEATS));
    exp_q.push_back(case_frame(0, FLAG_LINK_LONG));
    exp_q.push_back(case_frame(1, 32'd0));
    exp_q.push_back(case_frame(2, FLAG_DROPPED));
    exp_q.push_back(case_frame(3, 32'd0));
    wait_out(4, 6.0);
    check_idle_counts();

    // Short link frame and a sensor overrun, with unwarped frames
    rst_n = 1'b0;
    wait_drivers();
    wait_clk(30);
    release_rst_n();
    fill_random(RAND_BASE, 3);
    cfg_write(REG_VAR_FLOOR, 32'hFFFF_FFFF);
    cfg_write(REG_PIVOT_FLOOR, 32'h0000_FFFF);
    event_may = FLAG_LINK_SHORT | FLAG_SEN_OVERRUN;
    push_link(link_item(RAND_BASE, 2000, -1));
    push_link(link_item(RAND_BASE + 1, REF_WORDS, -1));
    push_link(link_item(RAND_BASE + 2, REF_WORDS, -1));
    push_sen(sen_item(RAND_BASE, LIVE_BEATS));
    item           = sen_item(RAND_BASE + 1, LIVE_BEATS);
    item.burst_at  = 3584;
    item.burst_len = 400;
    push_sen(item);
    push_sen(sen_item(RAND_BASE + 2, LIVE_BEATS));
    // Only lines 0 to 14 of the short frame are defined
    short_frame       = identity_frame(RAND_BASE, FLAG_NO_PEAK | FLAG_UNOBSERVED | FLAG_LINK_SHORT);
    short_frame.beats = 15 * 256;
    exp_q.push_back(short_frame);
    exp_q.push_back(identity_frame(RAND_BASE + 1, FLAG_DROPPED | FLAG_SEN_OVERRUN));
    exp_q.push_back(identity_frame(RAND_BASE + 2, FLAG_NO_PEAK | FLAG_UNOBSERVED));
    wait_out(3, 5.0);
    check_idle_counts();
endtask

// =============================================================================
// Core reset in mid-traffic
// =============================================================================

task automatic test_rst_core();
    load_case("workload");
    set_watchdog(9.0);
    power_up(1000.0);
    set_case_floors();
    for (int frame = 0; frame < 3; frame++) begin
        queue_frame(frame, case_frame(frame, 32'd0));
    end

    // Registers away from their reset values, once frame 0 has been solved
    wait_started(1, 3.0);
    cfg_write(REG_VAR_FLOOR, 32'h00AB_CDEF);
    cfg_write(REG_PIVOT_FLOOR, 32'h0000_0BAD);
    wait_clk(3000);

    // Reset with a register read waiting across it
    fork
        begin
            logic [31:0] id;
            cfg_read(REG_ID, id);
            if (id !== ID_VALUE) begin
                error($sformatf("ID read across rst_n returns %h", id));
            end
        end
    join_none
    wait (cfg_req);
    #(2.0 * CFG_PERIOD);
    rst_n      = 1'b0;
    link_abort = 1'b1;
    flush_link();
    flush_sen();
    #(1000.0);

    // A link word in the first cycle after the release
    wait (!link_busy);
    link_abort = 1'b0;
    for (int frame = 0; frame < 2; frame++) begin
        push_link(link_item(frame, REF_WORDS, -1));
        exp_q.push_back(case_frame(frame, 32'd0));
    end
    @(negedge clk);
    #0.5;
    rst_n        = 1'b1;
    live_started = 0;

    // The sensor frame in progress ends early, and frame 0 follows
    repeat (500) begin
        @(negedge sen_clk);
    end
    sen_abort = 1'b1;
    wait (!sen_busy);
    sen_abort = 1'b0;
    push_sen(sen_item(0, LIVE_BEATS));
    push_sen(sen_item(1, LIVE_BEATS));

    wait_checks();
    expect_reset_values("after rst_n");
    wait_out(2, 4.0);
    check_idle_counts();
endtask

// =============================================================================
// Sensor reset in mid-traffic
// =============================================================================

task automatic test_rst_sensor();
    sen_item_t item;
    int        dropped;

    load_case("late_ref");
    dropped = -1;
    for (int frame = case_frames - 1; frame >= 0; frame--) begin
        if (case_dropped[frame]) begin
            dropped = frame;
        end
    end
    if (dropped < 1 || dropped == case_frames - 1) begin
        fatal($sformatf("case late_ref drops frame %0d", dropped));
    end
    set_watchdog(case_frames + 5.0);
    power_up(1000.0);
    set_case_floors();
    for (int frame = 0; frame < case_frames; frame++) begin
        push_link(link_item(frame, REF_WORDS, -1));
        exp_q.push_back(case_frame(frame, 32'd0));
    end
    for (int frame = 0; frame <= dropped; frame++) begin
        push_sen(sen_item(frame, LIVE_BEATS));
    end

    // Reset inside the live window of the dropped frame
    wait (live_started == dropped + 1 && sen_beat >= 4000);
    #(5.3);
    sen_rst_n = 1'b0;
    sen_abort = 1'b1;
    wait (!sen_busy);
    sen_abort = 1'b0;

    // A frame start during the reset is not taken
    item         = sen_item(-1, 20);
    item.gap     = 3;
    item.counted = 1'b0;
    push_sen(item);
    expect_reg(REG_ID, ID_VALUE, "ID during sen_rst_n");
    wait (!sen_busy && sen_pending == 0);
    #(600.0);

    // A lone frame start in the first cycle after the release is not taken either
    item         = sen_item(-1, 1);
    item.counted = 1'b0;
    push_sen(item);
    @(negedge sen_clk);
    #0.5;
    sen_rst_n = 1'b1;
    for (int frame = dropped + 1; frame < case_frames; frame++) begin
        item = sen_item(frame, LIVE_BEATS);
        if (frame == dropped + 1) begin
            item.gap = 6;
        end
        push_sen(item);
    end
    wait_out(case_frames, case_frames + 4.0);
    check_idle_counts();
endtask

// =============================================================================
// Register-port reset in mid-traffic
// =============================================================================

task automatic test_rst_cfg();
    load_case("corners");
    set_watchdog(7.0);
    power_up(1000.0);
    set_case_floors();
    for (int frame = 0; frame < 2; frame++) begin
        queue_frame(frame, case_frame(frame, 32'd0));
    end

    // Reset during a read, with the request again right after
    wait_started(1, 3.0);
    wait_checks();
    fork
        begin
            logic [31:0] id;
            cfg_read(REG_ID, id);
            if (id !== ID_VALUE) begin
                error($sformatf("ID read across cfg_rst_n returns %h", id));
            end
            if (cfg_clean) begin
                error("ID read across cfg_rst_n was not interrupted");
            end
        end
    join_none
    wait (cfg_req);
    #(2.0 * CFG_PERIOD + 3.3);
    cfg_rst_n = 1'b0;
    #(400.0);
    release_cfg_rst_n();
    wait (!cfg_lock);
    wait_out(2, 3.0);
    check_idle_counts();

    // Registers keep their values
    cfg_write(REG_VAR_FLOOR, 32'h1357_9BDF);
    cfg_write(REG_PIVOT_FLOOR, 32'h0000_2468);
    fork
        cfg_write(REG_PIVOT_FLOOR, 32'h0000_1111);
    join_none
    wait (cfg_req);
    #(3.0 * CFG_PERIOD + 7.1);
    cfg_rst_n = 1'b0;
    #(200.0);
    release_cfg_rst_n();
    wait (!cfg_lock);
    expect_reg(REG_VAR_FLOOR, 32'h1357_9BDF, "VAR_FLOOR after cfg_rst_n");
    expect_reg(REG_PIVOT_FLOOR, 32'h0000_1111, "PIVOT_FLOOR after cfg_rst_n");
    expect_reg(REG_FRAME_COUNT, 32'd2, "FRAME_COUNT after cfg_rst_n");
    expect_reg(REG_LAST_FLAGS, regs_mem[7], "LAST_FLAGS after cfg_rst_n");
    expect_reg(REG_WARP_TX, regs_mem[4], "WARP_TX after cfg_rst_n");
endtask

// =============================================================================
// Resets at their minimum length
// =============================================================================

localparam real RST_MIN     = 200.0;
localparam real SEN_RST_MIN = 100.0;
localparam real CFG_RST_MIN = 200.0;

// Random inputs on every port while the design starts from its power-up state.
task automatic random_start();
    real length;
    rst_n     = 1'b1;
    sen_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    length    = 100.0 + ($urandom % 500);
    fork
        begin
            while ($realtime < length) begin
                fs_valid = $urandom;
                fs_sof   = $urandom;
                fs_data  = {$urandom, $urandom};
                @(negedge clk);
            end
            fs_valid = 1'b0;
        end
        begin
            while ($realtime < length) begin
                sen_valid = $urandom;
                sen_sof   = $urandom;
                sen_data  = $urandom;
                @(negedge sen_clk);
            end
            sen_valid = 1'b0;
        end
        begin
            while ($realtime < length) begin
                cfg_req   = $urandom;
                cfg_we    = $urandom;
                cfg_addr  = $urandom;
                cfg_wdata = $urandom;
                @(negedge cfg_clk);
            end
            cfg_req = 1'b0;
        end
    join
endtask

task automatic test_rst_min();
    logic [31:0] value;
    logic [31:0] written;
    real         fine;
    real         ack_ns;
    real         release_ns;
    sen_item_t   item;
    int          sweep_frames;

    load_case("workload");
    set_watchdog(10.0);

    // Every reset together from a random state
    random_start();
    rst_n     = 1'b0;
    #(0.1 * ($urandom % 30));
    sen_rst_n = 1'b0;
    #(0.1 * ($urandom % 30));
    cfg_rst_n = 1'b0;
    checks_on = 1'b1;
    fork
        begin
            #(RST_MIN);
            rst_n        = 1'b1;
            live_started = 0;
        end
        begin
            #(SEN_RST_MIN);
            sen_rst_n = 1'b1;
        end
        begin
            #(CFG_RST_MIN);
            cfg_rst_n = 1'b1;
        end
    join
    expect_reset_values("after the resets together");

    // cfg_rst_n over each cycle of a register write
    for (int cycle = 0; cycle < 12; cycle++) begin
        written = $urandom;
        fine    = 1.3 + ($urandom % 37);
        fork
            cfg_write(REG_VAR_FLOOR, written);
        join_none
        wait (cfg_req);
        #(cycle * CFG_PERIOD + fine);
        cfg_rst_n = 1'b0;
        #(CFG_RST_MIN);
        cfg_rst_n = 1'b1;
        wait (!cfg_lock);
        expect_reg(REG_VAR_FLOOR, written, $sformatf("VAR_FLOOR after cfg_rst_n in cycle %0d of a write", cycle));
        expect_reg(REG_ID, ID_VALUE, "ID after cfg_rst_n");
    end

    // rst_n over each cycle of a register write
    for (int cycle = 0; cycle < 12; cycle++) begin
        written = $urandom;
        fine    = 1.3 + ($urandom % 37);
        fork
            cfg_write(REG_VAR_FLOOR, written);
        join_none
        wait (cfg_req);
        #(cycle * CFG_PERIOD + fine);
        rst_n = 1'b0;
        #(RST_MIN);
        rst_n        = 1'b1;
        release_ns   = $realtime;
        live_started = 0;
        wait (!cfg_lock);
        ack_ns = cfg_ack_ns;
        cfg_read(REG_VAR_FLOOR, value);
        if (ack_ns > release_ns && value !== written) begin
            error($sformatf("VAR_FLOOR reads %h after a write acknowledged after rst_n in cycle %0d, expected %h", value, cycle, written));
        end
        if (ack_ns < release_ns && value !== VAR_FLOOR_RESET) begin
            error($sformatf("VAR_FLOOR reads %h after a write acknowledged before rst_n in cycle %0d", value, cycle));
        end
        expect_reg(REG_ID, ID_VALUE, "ID after rst_n");
    end

    // rst_n over each clk cycle of a sensor beat crossing the FIFO
    for (int cycle = 0; cycle < 6; cycle++) begin
        item         = sen_item(-1, 200);
        item.counted = 1'b0;
        push_sen(item);
        wait (sen_beat == 64);
        #(cycle * clk_period + 0.25 + 0.1 * ($urandom % 40));
        rst_n     = 1'b0;
        sen_abort = 1'b1;
        wait (!sen_busy);
        sen_abort = 1'b0;
        #(RST_MIN);
        rst_n        = 1'b1;
        live_started = 0;
        wait_clk(8);
        expect_reg(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT after rst_n");
        expect_reg(REG_DROP_COUNT, 32'd0, "DROP_COUNT after rst_n");
    end
    cfg_write(REG_VAR_FLOOR, case_var_floor);
    cfg_write(REG_PIVOT_FLOOR, case_pivot_floor);

    // sen_rst_n over each sen_clk cycle of a beat crossing the FIFO, each
    // dropping its frame, which leaves unwarped with the parameters of reset
    sweep_frames = 5;
    for (int cycle = 0; cycle < sweep_frames; cycle++) begin
        push_link(link_item(cycle % case_frames, REF_WORDS, -1));
        exp_q.push_back(identity_frame(cycle % case_frames, FLAG_DROPPED));
        push_sen(sen_item(-1, LIVE_BEATS));
        wait (sen_beat == 64);
        #(cycle * SEN_PERIOD + 0.25 + 0.1 * ($urandom % 40));
        sen_rst_n = 1'b0;
        sen_abort = 1'b1;
        wait (!sen_busy);
        sen_abort = 1'b0;
        #(SEN_RST_MIN);
        sen_rst_n = 1'b1;
        repeat (16) begin
            @(negedge sen_clk);
        end
    end

    // Frames of the case after the dropped ones. The live frames wait for the
    // last dropped frame to start, because the reference of case frame 0 is
    // taken only as the dropped frames free their buffers, and a search still
    // waiting for it at line 12 of the next window drops that window.
    for (int frame = 0; frame < 2; frame++) begin
        push_link(link_item(frame, REF_WORDS, -1));
        item = sen_item(frame, LIVE_BEATS);
        if (frame == 0) begin
            item.after_out = sweep_frames;
        end
        push_sen(item);
        exp_q.push_back(case_frame(frame, 32'd0));
    end
    wait_out(sweep_frames + 2, 7.0);
    check_idle_counts();
endtask

// =============================================================================
// Sequences with dropped frames
// =============================================================================

// Alignment passes with their solves, the shift fill and a few cycles of
// command and merge latency, from the end of a search to the first beat
localparam int PASSES_MIN_CYCLES = 3*2048;
localparam int PASSES_MAX_CYCLES = 3*(2100 + 150) + 32 + 40;

// Line 12 of a live frame at the full rate
localparam real WINDOW_NS = 12*256*SEN_PERIOD;

// Final warp of the frame queued last, which a dropped frame takes
logic [31:0] prior_tx;
logic [31:0] prior_ty;
logic [31:0] prior_sigma;

initial begin
    prior_tx    = 32'd0;
    prior_ty    = 32'd0;
    prior_sigma = 32'd0;
end

always @(negedge rst_n) begin
    prior_tx    = 32'd0;
    prior_ty    = 32'd0;
    prior_sigma = 32'd0;
end

task automatic expect_aligned(input int src);
    exp_q.push_back(case_frame(src, 32'd0));
    prior_tx    = regs_mem[4*src];
    prior_ty    = regs_mem[4*src + 1];
    prior_sigma = regs_mem[4*src + 2];
endtask

task automatic expect_dropped(input int src);
    exp_q.push_back(warp_frame(src, prior_tx, prior_ty, prior_sigma, FLAG_DROPPED));
endtask

// Frame n takes case frame (n + n div 8) modulo the case length, so that
// frames one or eight apart never share their data.
function automatic int case_src(input int frame);
    return (frame + frame / 8) % case_frames;
endfunction

function automatic sen_item_t live_frame(input int frame, input int beats, input int gap);
    sen_item_t item;
    item     = sen_item(case_src(frame), beats);
    item.gap = gap;
    return item;
endfunction

task automatic queue_links(input int first, input int count);
    for (int frame = first; frame < first + count; frame++) begin
        push_link(link_item(case_src(frame), REF_WORDS, -1));
    end
endtask

// Pacing that still lets the later frames come if the output never begins
task automatic wait_started_for(input int count, input real frames);
    real limit;
    limit = $realtime + frames * FRAME_NS;
    while (out_started < count && $realtime < limit) begin
        @(negedge clk);
    end
endtask

// The frame in progress stops at the sensor with the fall of sen_rst_n.
task automatic pulse_sen_rst(input real length_ns);
    real fall_ns;
    fall_ns   = $realtime;
    sen_rst_n = 1'b0;
    sen_abort = 1'b1;
    wait (!sen_busy);
    sen_abort = 1'b0;
    #(fall_ns + length_ns - $realtime);
    sen_rst_n = 1'b1;
endtask

// End of the search of a frame whose window was complete before its
// reference, with the window's crossing and the settling of the template
function automatic real search_end_ns(input int frame);
    return sen_window_ns[frame] + (frame_search[frame] + 30) * clk_period;
endfunction

// A test whose timing does not give the intended order of events fails.
task automatic expect_order(input real early_ns, input real late_ns, input real margin_ns, input string what);
    $display("schedule: %s, %0.1f ns before %0.1f ns", what, early_ns, late_ns);
    if (early_ns + margin_ns > late_ns) begin
        error($sformatf("schedule not met: %s, %0.1f ns is not %0.1f ns before %0.1f ns",
                        what, early_ns, margin_ns, late_ns));
    end
endtask

// =============================================================================
// Sensor reset at a frame start
// =============================================================================

localparam int START_POINTS = 8;
localparam int IDLE_GAP     = 4600;

// sen_rst_n falls in each sen_clk cycle from the edge that takes a frame's
// sen_sof beat until well after the core has counted that frame, at a new
// phase each time. A frame start after an idle gap finds the top's live read
// gate closed, with its reference already loaded, and one on the cycle after
// the last beat of the frame before finds the gate open. The two frames after
// each reset must be aligned with their own references. The first of them
// waits for the output of the dropped frame, so that the references, held
// back by its shift pass, are not late for the next windows.
task automatic test_rst_start(input bit busy);
    int  frame;
    real phase;

    load_case("workload");
    check_warp_model();
    set_watchdog(4.0 * START_POINTS + 8.0);
    power_up(1000.0);
    queue_links(0, 3*START_POINTS + 1);
    push_sen(live_frame(0, LIVE_BEATS, 0));
    expect_aligned(case_src(0));

    for (int point = 0; point < START_POINTS; point++) begin
        frame = 3*point + 1;
        push_sen(live_frame(frame, LIVE_BEATS, busy ? 0 : IDLE_GAP));
        expect_dropped(case_src(frame));

        // Fall in the given cycle after the edge that takes sen_sof
        wait (live_started == frame + 1);
        @(posedge sen_clk);
        phase = ((7*point + (busy ? 3 : 0)) % 16) + 0.5;
        #(point * SEN_PERIOD + phase);
        pulse_sen_rst(SEN_RST_MIN + 12.5 * point);

        wait_started_for(frame + 1, 2.0);
        push_sen(live_frame(frame + 1, LIVE_BEATS, 0));
        push_sen(live_frame(frame + 2, LIVE_BEATS, 0));
        expect_aligned(case_src(frame + 1));
        expect_aligned(case_src(frame + 2));
    end
    wait_out(3*START_POINTS + 1, 6.0);
    check_idle_counts();
endtask

// sen_rst_n falls up to three cycles after the edge that takes a frame's
// 8,192nd beat, which leaves that frame whole.
task automatic test_rst_last_beat();
    int  frame;
    real phase;

    load_case("workload");
    set_watchdog(14.0);
    power_up(1000.0);
    queue_links(0, 6);
    push_sen(live_frame(0, LIVE_BEATS, 0));
    expect_aligned(case_src(0));
    for (int point = 0; point < 4; point++) begin
        frame = point + 1;
        push_sen(live_frame(frame, LIVE_BEATS, 8));
        expect_aligned(case_src(frame));
        wait (live_started == frame + 1 && sen_beat == LIVE_BEATS - 1);
        @(posedge sen_clk);
        phase = ((5*point) % 16) + 1.5;
        #(point * SEN_PERIOD + phase);
        pulse_sen_rst(SEN_RST_MIN + 30.0 * point);
    end
    push_sen(live_frame(5, LIVE_BEATS, 8));
    expect_aligned(case_src(5));
    wait_out(6, 5.0);
    check_idle_counts();
endtask

// =============================================================================
// Eight live frames waiting
// =============================================================================

// Hold of reference 1, in frame periods from the start of traffic, and the
// pause before live frame 9, in sen_clk cycles
localparam real LATE_EIGHT = 8.35;
localparam real LATE_NINE  = 9.95;
localparam int  LATE_PAUSE = 2*LIVE_BEATS;

// Live frames 0 to 8 come at the full rate while reference 1 is held back,
// so that the windows of frames 2 to 8 are lost behind the search of frame 1
// and frames 1 to 8 wait together. Frame 9 comes after a pause, once frame 1
// has left (eight waiting) or before (nine, and frame 9 is dropped). Each
// later frame waits for the output of the one before.
task automatic test_late_ref_wait(input bit nine);
    sen_item_t item;
    real       start_ns;

    load_case("workload");
    check_warp_model();
    set_watchdog(32.0);
    power_up(1000.0);
    start_ns = $realtime;
    push_link(link_item(case_src(0), REF_WORDS, -1));
    for (int frame = 0; frame < 13; frame++) begin
        item = live_frame(frame, LIVE_BEATS, frame == 9 ? LATE_PAUSE : 0);
        if (frame > 9) begin
            item.after_out = frame;
        end
        push_sen(item);
        if (frame < 2 || frame > 9 || (frame == 9 && !nine)) begin
            expect_aligned(case_src(frame));
        end else begin
            expect_dropped(case_src(frame));
        end
    end
    #(start_ns + (nine ? LATE_NINE : LATE_EIGHT) * FRAME_NS - $realtime);
    queue_links(1, 12);
    wait_out(13, 16.0);

    expect_order(sen_sof_ns[8] + WINDOW_NS, first_beat_ns[1] - PASSES_MAX_CYCLES * clk_period, 10000.0,
                 "window 8 begins before the search of frame 1 ends");
    expect_order(sen_sof_ns[8], last_beat_ns[1], 10000.0, "frame 8 starts before frame 1 leaves");
    if (nine) begin
        expect_order(sen_sof_ns[9], last_beat_ns[1], 10000.0, "frame 9 starts before frame 1 leaves");
    end else begin
        expect_order(last_beat_ns[1], sen_sof_ns[9], 10000.0, "frame 1 leaves before frame 9 starts");
    end
    check_idle_counts();
endtask

localparam int SHORT_GAP = 60000;

// A normal frame, six or seven frames of one to three beats, each cut short
// by the next sen_sof, and two normal frames, the last after a long gap. The
// first normal frame after six short ones makes eight frames waiting, and
// after seven it is the ninth and is dropped.
task automatic test_short_frames();
    int first;
    int normal;

    load_case("workload");
    check_warp_model();
    set_watchdog(30.0);
    power_up(1000.0);
    first = 0;
    for (int shorts = 6; shorts <= 7; shorts++) begin
        normal = first + shorts + 1;
        queue_links(first, shorts + 3);
        push_sen(live_frame(first, LIVE_BEATS, 0));
        expect_aligned(case_src(first));
        for (int frame = first + 1; frame < normal; frame++) begin
            push_sen(live_frame(frame, 1 + frame % 3, 0));
            expect_dropped(case_src(frame));
        end
        push_sen(live_frame(normal, LIVE_BEATS, 0));
        if (shorts == 6) begin
            expect_aligned(case_src(normal));
        end else begin
            expect_dropped(case_src(normal));
        end
        push_sen(live_frame(normal + 1, LIVE_BEATS, SHORT_GAP));
        expect_aligned(case_src(normal + 1));
        wait_out(normal + 2, 13.0);

        expect_order(sen_sof_ns[normal], last_beat_ns[first], 10000.0,
                     $sformatf("frame %0d starts before frame %0d leaves", normal, first));
        expect_order(first_beat_ns[first] - PASSES_MIN_CYCLES * clk_period, sen_sof_ns[normal] + WINDOW_NS, 10000.0,
                     $sformatf("the search of frame %0d ends before window %0d begins", first, normal));
        first = normal + 2;
    end
    check_idle_counts();
endtask

// =============================================================================
// Frames cut short after their window
// =============================================================================

// Frames of case corners, each aligned with CLAMPED. A frame cut before its
// shift command is dropped with the previous frame's final warp and without
// the flags of its search and solves, and a short frame right after it shows
// that the next frame takes that warp too. A frame cut after its shift
// command is output as it is.
task automatic test_cut_frames();
    sen_item_t item;
    real       cut_ns;

    load_case("corners");
    check_warp_model();
    set_watchdog(30.0);
    power_up(1000.0);
    queue_links(0, 11);

    // sen_sof during the alignment passes
    push_sen(live_frame(0, LIVE_BEATS, 0));
    push_sen(live_frame(1, 6639, 20000));
    push_sen(live_frame(2, 200, 5000));
    push_sen(live_frame(3, LIVE_BEATS, 0));
    expect_aligned(case_src(0));
    expect_dropped(case_src(1));
    expect_dropped(case_src(2));
    expect_aligned(case_src(3));

    // sen_sof during the search, after the output of the frame before began
    item           = live_frame(4, 7839, 0);
    item.after_out = 4;
    push_sen(item);
    push_sen(live_frame(5, LIVE_BEATS, 0));
    expect_dropped(case_src(4));
    expect_aligned(case_src(5));

    // sen_sof during the output
    item                 = live_frame(6, 7001, 0);
    item.stall_at        = 7000;
    item.stall_until_out = 7;
    push_sen(item);
    push_sen(live_frame(7, LIVE_BEATS, 1000));
    expect_aligned(case_src(6));
    expect_aligned(case_src(7));

    // sen_rst_n during the alignment passes. The searches of corners take
    // about 9,300 cycles, so the frame has 55% idle cycles between beats to
    // bring beat 7,900 about 2,000 cycles into the passes.
    push_sen(live_frame(8, LIVE_BEATS, 0));
    expect_dropped(case_src(8));
    wait (live_started == 9);
    sen_gap_pct = 55;
    wait (sen_beat >= 7900);
    #(5.3);
    cut_ns = $realtime;
    pulse_sen_rst(SEN_RST_MIN);
    sen_gap_pct = 0;
    push_sen(live_frame(9, 200, 8));
    push_sen(live_frame(10, LIVE_BEATS, 0));
    expect_dropped(case_src(9));
    expect_aligned(case_src(10));
    wait_out(11, 8.0);

    // SEARCH_CYCLES after each of these frames is the length of its own search.
    expect_order(search_end_ns(1), sen_sof_ns[2], 100 * clk_period, "the search of frame 1 ends before its cut");
    expect_order(sen_sof_ns[2], first_beat_ns[1], 100 * clk_period, "the cut of frame 1 comes before its output");
    expect_order(sen_window_ns[4], sen_sof_ns[5], 1000 * clk_period, "the window of frame 4 is complete before its cut");
    expect_order(sen_sof_ns[5], search_end_ns(4), 1000 * clk_period, "the cut of frame 4 comes before its search ends");
    expect_order(search_end_ns(4), sen_sof_ns[5] + WINDOW_NS, 500 * clk_period, "the search of frame 4 ends before window 5 begins");
    expect_order(first_beat_ns[6], sen_sof_ns[7], 100 * clk_period, "the output of frame 6 begins before its cut");
    expect_order(sen_sof_ns[7], last_beat_ns[6], 100 * clk_period, "the cut of frame 6 comes before its output ends");
    expect_order(search_end_ns(8), cut_ns, 100 * clk_period, "the search of frame 8 ends before its cut");
    expect_order(cut_ns, first_beat_ns[8], 100 * clk_period, "the cut of frame 8 comes before its output");
    check_idle_counts();
endtask

// =============================================================================
// Test selection
// =============================================================================

// Further cases of a run, each from its own power-up with every reset
task automatic play_cases(input string names);
    string name;
    int    first;
    first = 0;
    for (int index = 0; index <= names.len(); index++) begin
        if (index == names.len() || names[index] == ",") begin
            name  = names.substr(first, index - 1);
            first = index + 1;
            if (name.len() != 0) begin
                wait_checks();
                wait_drivers();
                idle_noise    = 1'b1;
                link_gap_pct  = 0;
                link_stall_pm = 0;
                sen_gap_pct   = 0;
                test_case(name);
            end
        end
    end
endtask

initial begin
    string more_cases;
    rst_n     = 1'b1;
    sen_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_name  = "workload";
    seed       = 1;
    more_cases = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", more_cases));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
        "workload":       test_workload();
        "corners":        test_corners();
        "seams":          test_case("seams");
        "flat_lines":     test_case("flat_lines");
        "pivot_zero":     test_case("pivot_zero");
        "line_offset":    test_case("line_offset");
        "faint":          test_case("faint");
        "line_pair":      test_case("line_pair");
        "regs":           test_regs();
        "link":           test_link();
        "late_ref":       test_late_ref();
        "too_fast":       test_too_fast();
        "rst_core":       test_rst_core();
        "rst_sensor":     test_rst_sensor();
        "rst_cfg":        test_rst_cfg();
        "rst_min":        test_rst_min();
        "rst_start_idle": test_rst_start(1'b0);
        "rst_start_busy": test_rst_start(1'b1);
        "rst_last_beat":  test_rst_last_beat();
        "late_ref_eight": test_late_ref_wait(1'b0);
        "late_ref_nine":  test_late_ref_wait(1'b1);
        "short_frames":   test_short_frames();
        "cut_frames":     test_cut_frames();
        default:          fatal($sformatf("unknown test %s", test_name));
    endcase
    play_cases(more_cases);
    finish_run();
end

endmodule
