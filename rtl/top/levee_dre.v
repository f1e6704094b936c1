// ==============================================================================
// levee_dre.v  LEVEE-DRE top level with four lanes
// ==============================================================================

module levee_dre (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fs_valid,
    output wire        fs_ready,
    input  wire        fs_sof,
    input  wire [63:0] fs_data,
    input  wire        sen_clk,
    input  wire        sen_rst_n,
    input  wire        sen_valid,
    input  wire        sen_sof,
    input  wire [31:0] sen_data,
    output reg         cmp_valid,
    output reg         cmp_sof,
    output reg  [31:0] cmp_data,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [37:0] scan_in,
    output wire [37:0] scan_out
);

    // ==========================================================================
    // Resets
    // ==========================================================================

    wire core_rst_n;
    wire sen_core_rst_n;
    wire cfg_core_rst_n;

    levee_reset_sync u_rst_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    levee_reset_sync u_rst_sen (
        .clk       (sen_clk),
        .rst_in_n  (sen_rst_n),
        .test_mode (test_mode),
        .rst_out_n (sen_core_rst_n)
    );

    levee_reset_sync u_rst_cfg (
        .clk       (cfg_clk),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (cfg_core_rst_n)
    );

    // ==========================================================================
    // Top clock gates
    // ==========================================================================

    wire en_link;
    wire en_live_read;
    wire en_peak;
    wire en_solve;
    wire en_out;
    wire en_seam;
    wire gclk_link;
    wire gclk_live;
    wire gclk_peak;
    wire gclk_solve;
    wire gclk_out;
    wire gclk_seam;

    levee_clock_gate u_gate_link (
        .clk     (clk),
        .en      (en_link),
        .test_en (scan_en),
        .gclk    (gclk_link)
    );

    levee_clock_gate u_gate_live (
        .clk     (clk),
        .en      (en_live_read),
        .test_en (scan_en),
        .gclk    (gclk_live)
    );

    levee_clock_gate u_gate_peak (
        .clk     (clk),
        .en      (en_peak),
        .test_en (scan_en),
        .gclk    (gclk_peak)
    );

    levee_clock_gate u_gate_solve (
        .clk     (clk),
        .en      (en_solve),
        .test_en (scan_en),
        .gclk    (gclk_solve)
    );

    levee_clock_gate u_gate_out (
        .clk     (clk),
        .en      (en_out),
        .test_en (scan_en),
        .gclk    (gclk_out)
    );

    levee_clock_gate u_gate_seam (
        .clk     (clk),
        .en      (en_seam),
        .test_en (scan_en),
        .gclk    (gclk_seam)
    );

    // ==========================================================================
    // Lane buses
    // ==========================================================================

    wire          en_ref;
    wire          en_corr;
    wire          en_interp;
    wire          en_live;
    wire          en_ctrl;

    wire [3:0]    ref_valid;
    wire          ref_buffer;
    wire [4:0]    ref_line;
    wire [4:0]    ref_word;
    wire [63:0]   ref_data;
    wire [3:0]    ref_ready;

    wire [3:0]    live_valid;
    wire          live_buffer;
    wire [2:0]    live_line;
    wire [4:0]    live_word;
    wire [63:0]   live_data;

    wire [3:0]    par_valid;
    wire [1:0]    par_op;
    wire          par_ref_buffer;
    wire          par_live_buffer;
    wire [11:0]   par_tx;
    wire [9:0]    par_ty;
    wire [9:0]    par_sigma;
    wire [31:0]   var_floor;
    wire [15:0]   pivot_floor;
    wire [3:0]    search_busy;
    wire [3:0]    pass_busy;
    wire [11:0]   read_cycles;

    wire [3:0]    peak_valid;
    wire [3:0]    peak_found;
    wire [51:0]   peak_dx;
    wire [43:0]   peak_dy;
    wire [3:0]    sum_valid;
    wire [15:0]   sum_index;
    wire [255:0]  sum_data;
    wire [3:0]    pix_valid;
    wire [3:0]    pix_sof;
    wire [31:0]   pix_data;

    wire [3:0]    nbr_req_valid;
    wire [3:0]    nbr_req_side;
    wire [19:0]   nbr_req_word;
    wire [79:0]   nbr_req_lines;
    wire [3:0]    nbr_srv_valid;
    wire [19:0]   nbr_srv_word;
    wire [79:0]   nbr_srv_lines;
    wire [3:0]    nbr_rsp_valid;
    wire [3:0]    nbr_rsp_side;
    wire [1023:0] nbr_rsp_data;
    wire [3:0]    nbr_ret_valid;
    wire [1023:0] nbr_ret_data;

    // ==========================================================================
    // Frame-store link
    // ==========================================================================

    wire       link_busy;
    wire [1:0] ref_free;
    wire       ref_start;
    wire       ref_done;
    wire       ref_short;
    wire       ref_long;

    dre_fs_rx u_fs_rx (
        .clk            (clk),
        .gclk           (gclk_link),
        .rst_n          (core_rst_n),
        .fs_valid       (fs_valid),
        .fs_sof         (fs_sof),
        .fs_data        (fs_data),
        .fs_ready       (fs_ready),
        .ref_ready      (ref_ready),
        .buffer_free    (ref_free),
        .ref_valid      (ref_valid),
        .ref_buffer     (ref_buffer),
        .ref_line       (ref_line),
        .ref_word       (ref_word),
        .ref_data       (ref_data),
        .link_busy      (link_busy),
        .ev_frame_start (ref_start),
        .ev_frame_done  (ref_done),
        .ev_short       (ref_short),
        .ev_long        (ref_long)
    );

    // ==========================================================================
    // Sensor and live window
    // ==========================================================================

    wire        fifo_read;
    wire        fifo_empty;
    wire        fifo_pending;
    wire [34:0] fifo_entry;
    wire        live_take;
    wire        live_take_buffer;
    wire        live_drop;
    wire        live_drop_overrun;
    wire        live_start;
    wire        live_start_lost;
    wire        live_window_begin;
    wire        live_window_done;

    dre_sensor_rx u_sensor_rx (
        .sen_clk    (sen_clk),
        .sen_rst_n  (sen_core_rst_n),
        .sen_valid  (sen_valid),
        .sen_sof    (sen_sof),
        .sen_data   (sen_data),
        .test_mode  (test_mode),
        .clk        (clk),
        .gclk       (gclk_live),
        .rst_n      (core_rst_n),
        .rd_en      (fifo_read),
        .rd_empty   (fifo_empty),
        .rd_pending (fifo_pending),
        .rd_entry   (fifo_entry)
    );

    dre_live_dist u_live_dist (
        .clk             (gclk_live),
        .rst_n           (core_rst_n),
        .rd_empty        (fifo_empty),
        .rd_entry        (fifo_entry),
        .rd_en           (fifo_read),
        .take            (live_take),
        .take_buffer     (live_take_buffer),
        .live_valid      (live_valid),
        .live_buffer     (live_buffer),
        .live_line       (live_line),
        .live_word       (live_word),
        .live_data       (live_data),
        .ev_drop         (live_drop),
        .ev_drop_overrun (live_drop_overrun),
        .ev_start        (live_start),
        .ev_start_lost   (live_start_lost),
        .ev_window_begin (live_window_begin),
        .ev_window_done  (live_window_done)
    );

    // ==========================================================================
    // Peak fit and solve
    // ==========================================================================

    wire        peak_start;
    wire        peak_done;
    wire [11:0] coarse_tx;
    wire [9:0]  coarse_ty;
    wire [9:0]  coarse_sigma;
    wire        coarse_none;
    wire        coarse_clamped;
    wire        load_coarse;
    wire        load_previous;
    wire        commit;
    wire [11:0] final_tx;
    wire [9:0]  final_ty;
    wire [9:0]  final_sigma;
    wire        solver_busy;
    wire        solve_done;
    wire        solve_unobserved;
    wire        solve_clamped;

    dre_peak_merge u_peak_merge (
        .clk            (gclk_peak),
        .rst_n          (core_rst_n),
        .start          (peak_start),
        .peak_valid     (peak_valid),
        .peak_found     (peak_found),
        .peak_dx        (peak_dx),
        .peak_dy        (peak_dy),
        .done           (peak_done),
        .coarse_tx      (coarse_tx),
        .coarse_ty      (coarse_ty),
        .coarse_sigma   (coarse_sigma),
        .coarse_none    (coarse_none),
        .coarse_clamped (coarse_clamped)
    );

    dre_solver u_solver (
        .clk              (gclk_solve),
        .rst_n            (core_rst_n),
        .sum_valid        (sum_valid[0]),
        .sum_index        (sum_index[3:0]),
        .sum_data         (sum_data),
        .pivot_floor      (pivot_floor),
        .load_coarse      (load_coarse),
        .load_previous    (load_previous),
        .commit           (commit),
        .coarse_tx        (coarse_tx),
        .coarse_ty        (coarse_ty),
        .coarse_sigma     (coarse_sigma),
        .coarse_none      (coarse_none),
        .par_tx           (par_tx),
        .par_ty           (par_ty),
        .par_sigma        (par_sigma),
        .final_tx         (final_tx),
        .final_ty         (final_ty),
        .final_sigma      (final_sigma),
        .busy             (solver_busy),
        .solve_done       (solve_done),
        .solve_unobserved (solve_unobserved),
        .solve_clamped    (solve_clamped)
    );

    // ==========================================================================
    // Frame control
    // ==========================================================================

    wire        merge_valid;
    wire        merge_sof;
    wire [31:0] merge_data;
    wire        merge_last;
    wire        publish;
    wire        publish_dropped;
    wire [6:0]  publish_flags;
    wire [15:0] publish_frame_cycles;
    wire [15:0] publish_search_cycles;
    wire [2:0]  publish_read_cycles;
    wire [6:0]  status_set;

    dre_frame_control u_frame_control (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .link_busy             (link_busy),
        .ref_start             (ref_start),
        .ref_done              (ref_done),
        .ref_short             (ref_short),
        .ref_long              (ref_long),
        .ref_free              (ref_free),
        .live_pending          (fifo_pending),
        .live_drop             (live_drop),
        .live_drop_overrun     (live_drop_overrun),
        .live_start            (live_start),
        .live_start_lost       (live_start_lost),
        .live_window_begin     (live_window_begin),
        .live_window_done      (live_window_done),
        .live_take             (live_take),
        .live_take_buffer      (live_take_buffer),
        .search_busy           (search_busy),
        .pass_busy             (pass_busy),
        .read_cycles           (read_cycles[2:0]),
        .peak_start            (peak_start),
        .peak_done             (peak_done),
        .peak_none             (coarse_none),
        .peak_clamped          (coarse_clamped),
        .solver_busy           (solver_busy),
        .solve_done            (solve_done),
        .solve_unobserved      (solve_unobserved),
        .solve_clamped         (solve_clamped),
        .load_coarse           (load_coarse),
        .load_previous         (load_previous),
        .commit                (commit),
        .merge_last            (merge_last),
        .par_valid             (par_valid),
        .par_op                (par_op),
        .par_ref_buffer        (par_ref_buffer),
        .par_live_buffer       (par_live_buffer),
        .publish               (publish),
        .publish_dropped       (publish_dropped),
        .publish_flags         (publish_flags),
        .publish_frame_cycles  (publish_frame_cycles),
        .publish_search_cycles (publish_search_cycles),
        .publish_read_cycles   (publish_read_cycles),
        .status_set            (status_set),
        .en_ref                (en_ref),
        .en_corr               (en_corr),
        .en_interp             (en_interp),
        .en_live               (en_live),
        .en_ctrl               (en_ctrl),
        .en_link               (en_link),
        .en_live_read          (en_live_read),
        .en_peak               (en_peak),
        .en_solve              (en_solve),
        .en_out                (en_out),
        .en_seam               (en_seam)
    );

    // ==========================================================================
    // Register file
    // ==========================================================================

    dre_regs u_regs (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .cfg_clk               (cfg_clk),
        .cfg_rst_n             (cfg_core_rst_n),
        .cfg_req               (cfg_req),
        .cfg_we                (cfg_we),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata),
        .cfg_ack               (cfg_ack),
        .cfg_rdata             (cfg_rdata),
        .publish               (publish),
        .publish_dropped       (publish_dropped),
        .publish_tx            (final_tx),
        .publish_ty            (final_ty),
        .publish_sigma         (final_sigma),
        .publish_flags         (publish_flags),
        .publish_frame_cycles  (publish_frame_cycles),
        .publish_search_cycles (publish_search_cycles),
        .publish_read_cycles   (publish_read_cycles),
        .status_set            (status_set),
        .var_floor             (var_floor),
        .pivot_floor           (pivot_floor)
    );

    // ==========================================================================
    // Comparator stream
    // ==========================================================================

    dre_out_merge u_out_merge (
        .clk         (gclk_out),
        .rst_n       (core_rst_n),
        .pix_valid   (pix_valid),
        .pix_sof     (pix_sof),
        .pix_data    (pix_data),
        .merge_valid (merge_valid),
        .merge_sof   (merge_sof),
        .merge_data  (merge_data),
        .merge_last  (merge_last)
    );

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cmp_valid <= 1'b0;
            cmp_sof   <= 1'b0;
            cmp_data  <= 32'd0;
        end else begin
            cmp_valid <= merge_valid;
            cmp_sof   <= merge_sof;
            cmp_data  <= merge_data;
        end
    end

    // ==========================================================================
    // Seam exchange
    // ==========================================================================

    // Each seam has its own part, so that it can be placed between the pin
    // groups of its two lanes.
    wire          seam01_left_srv_valid;
    wire          seam01_right_srv_valid;
    wire [4:0]    seam01_srv_word;
    wire [19:0]   seam01_srv_lines;
    wire          seam01_left_ret_valid;
    wire          seam01_right_ret_valid;
    wire [255:0]  seam01_ret_data;
    wire          seam12_left_srv_valid;
    wire          seam12_right_srv_valid;
    wire [4:0]    seam12_srv_word;
    wire [19:0]   seam12_srv_lines;
    wire          seam12_left_ret_valid;
    wire          seam12_right_ret_valid;
    wire [255:0]  seam12_ret_data;
    wire          seam23_left_srv_valid;
    wire          seam23_right_srv_valid;
    wire [4:0]    seam23_srv_word;
    wire [19:0]   seam23_srv_lines;
    wire          seam23_left_ret_valid;
    wire          seam23_right_ret_valid;
    wire [255:0]  seam23_ret_data;

    dre_seam u_seam01 (
        .clk             (gclk_seam),
        .rst_n           (core_rst_n),
        .left_req_valid  (nbr_req_valid[0]),
        .left_req_side   (nbr_req_side[0]),
        .left_req_word   (nbr_req_word[4:0]),
        .left_req_lines  (nbr_req_lines[19:0]),
        .right_req_valid (nbr_req_valid[1]),
        .right_req_side  (nbr_req_side[1]),
        .right_req_word  (nbr_req_word[9:5]),
        .right_req_lines (nbr_req_lines[39:20]),
        .left_srv_valid  (seam01_left_srv_valid),
        .right_srv_valid (seam01_right_srv_valid),
        .srv_word        (seam01_srv_word),
        .srv_lines       (seam01_srv_lines),
        .left_rsp_valid  (nbr_rsp_valid[0]),
        .left_rsp_side   (nbr_rsp_side[0]),
        .left_rsp_data   (nbr_rsp_data[255:0]),
        .right_rsp_valid (nbr_rsp_valid[1]),
        .right_rsp_side  (nbr_rsp_side[1]),
        .right_rsp_data  (nbr_rsp_data[511:256]),
        .left_ret_valid  (seam01_left_ret_valid),
        .right_ret_valid (seam01_right_ret_valid),
        .ret_data        (seam01_ret_data)
    );

    dre_seam u_seam12 (
        .clk             (gclk_seam),
        .rst_n           (core_rst_n),
        .left_req_valid  (nbr_req_valid[1]),
        .left_req_side   (nbr_req_side[1]),
        .left_req_word   (nbr_req_word[9:5]),
        .left_req_lines  (nbr_req_lines[39:20]),
        .right_req_valid (nbr_req_valid[2]),
        .right_req_side  (nbr_req_side[2]),
        .right_req_word  (nbr_req_word[14:10]),
        .right_req_lines (nbr_req_lines[59:40]),
        .left_srv_valid  (seam12_left_srv_valid),
        .right_srv_valid (seam12_right_srv_valid),
        .srv_word        (seam12_srv_word),
        .srv_lines       (seam12_srv_lines),
        .left_rsp_valid  (nbr_rsp_valid[1]),
        .left_rsp_side   (nbr_rsp_side[1]),
        .left_rsp_data   (nbr_rsp_data[511:256]),
        .right_rsp_valid (nbr_rsp_valid[2]),
        .right_rsp_side  (nbr_rsp_side[2]),
        .right_rsp_data  (nbr_rsp_data[767:512]),
        .left_ret_valid  (seam12_left_ret_valid),
        .right_ret_valid (seam12_right_ret_valid),
        .ret_data        (seam12_ret_data)
    );

    dre_seam u_seam23 (
        .clk             (gclk_seam),
        .rst_n           (core_rst_n),
        .left_req_valid  (nbr_req_valid[2]),
        .left_req_side   (nbr_req_side[2]),
        .left_req_word   (nbr_req_word[14:10]),
        .left_req_lines  (nbr_req_lines[59:40]),
        .right_req_valid (nbr_req_valid[3]),
        .right_req_side  (nbr_req_side[3]),
        .right_req_word  (nbr_req_word[19:15]),
        .right_req_lines (nbr_req_lines[79:60]),
        .left_srv_valid  (seam23_left_srv_valid),
        .right_srv_valid (seam23_right_srv_valid),
        .srv_word        (seam23_srv_word),
        .srv_lines       (seam23_srv_lines),
        .left_rsp_valid  (nbr_rsp_valid[2]),
        .left_rsp_side   (nbr_rsp_side[2]),
        .left_rsp_data   (nbr_rsp_data[767:512]),
        .right_rsp_valid (nbr_rsp_valid[3]),
        .right_rsp_side  (nbr_rsp_side[3]),
        .right_rsp_data  (nbr_rsp_data[1023:768]),
        .left_ret_valid  (seam23_left_ret_valid),
        .right_ret_valid (seam23_right_ret_valid),
        .ret_data        (seam23_ret_data)
    );

    // Seam merge
    // Lanes 1 and 2 take reads from both of their seams, and the right-hand
    // seam's registered valid selects the source. The two sides never arrive
    // in the same cycle, because their service slots differ.
    assign nbr_srv_valid[0]        = seam01_left_srv_valid;
    assign nbr_srv_word[4:0]       = seam01_srv_word;
    assign nbr_srv_lines[19:0]     = seam01_srv_lines;
    assign nbr_ret_valid[0]        = seam01_left_ret_valid;
    assign nbr_ret_data[255:0]     = seam01_ret_data;

    assign nbr_srv_valid[1]        = seam01_right_srv_valid | seam12_left_srv_valid;
    assign nbr_srv_word[9:5]       = seam12_left_srv_valid ? seam12_srv_word : seam01_srv_word;
    assign nbr_srv_lines[39:20]    = seam12_left_srv_valid ? seam12_srv_lines : seam01_srv_lines;
    assign nbr_ret_valid[1]        = seam01_right_ret_valid | seam12_left_ret_valid;
    assign nbr_ret_data[511:256]   = seam12_left_ret_valid ? seam12_ret_data : seam01_ret_data;

    assign nbr_srv_valid[2]        = seam12_right_srv_valid | seam23_left_srv_valid;
    assign nbr_srv_word[14:10]     = seam23_left_srv_valid ? seam23_srv_word : seam12_srv_word;
    assign nbr_srv_lines[59:40]    = seam23_left_srv_valid ? seam23_srv_lines : seam12_srv_lines;
    assign nbr_ret_valid[2]        = seam12_right_ret_valid | seam23_left_ret_valid;
    assign nbr_ret_data[767:512]   = seam23_left_ret_valid ? seam23_ret_data : seam12_ret_data;

    assign nbr_srv_valid[3]        = seam23_right_srv_valid;
    assign nbr_srv_word[19:15]     = seam23_srv_word;
    assign nbr_srv_lines[79:60]    = seam23_srv_lines;
    assign nbr_ret_valid[3]        = seam23_right_ret_valid;
    assign nbr_ret_data[1023:768]  = seam23_ret_data;

    // ==========================================================================
    // Lanes
    // ==========================================================================

    // The top's own chains are stitched by the flow.
    assign scan_out[37:32] = 6'd0;

    levee_lane u_lane0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0]),
        .lane_index      (2'd0),
        .en_ref          (en_ref),
        .en_corr         (en_corr),
        .en_interp       (en_interp),
        .en_live         (en_live),
        .en_ctrl         (en_ctrl),
        .ref_valid       (ref_valid[0]),
        .ref_buffer      (ref_buffer),
        .ref_line        (ref_line),
        .ref_word        (ref_word),
        .ref_data        (ref_data),
        .ref_ready       (ref_ready[0]),
        .live_valid      (live_valid[0]),
        .live_buffer     (live_buffer),
        .live_line       (live_line),
        .live_word       (live_word),
        .live_data       (live_data),
        .par_valid       (par_valid[0]),
        .par_op          (par_op),
        .par_ref_buffer  (par_ref_buffer),
        .par_live_buffer (par_live_buffer),
        .par_tx          (par_tx),
        .par_ty          (par_ty),
        .par_sigma       (par_sigma),
        .par_var_floor   (var_floor),
        .par_search_busy (search_busy[0]),
        .par_pass_busy   (pass_busy[0]),
        .par_read_cycles (read_cycles[2:0]),
        .peak_valid      (peak_valid[0]),
        .peak_found      (peak_found[0]),
        .peak_dx         (peak_dx[12:0]),
        .peak_dy         (peak_dy[10:0]),
        .sum_valid       (sum_valid[0]),
        .sum_index       (sum_index[3:0]),
        .sum_data        (sum_data[63:0]),
        .pix_valid       (pix_valid[0]),
        .pix_sof         (pix_sof[0]),
        .pix_data        (pix_data[7:0]),
        .nbr_req_valid   (nbr_req_valid[0]),
        .nbr_req_side    (nbr_req_side[0]),
        .nbr_req_word    (nbr_req_word[4:0]),
        .nbr_req_lines   (nbr_req_lines[19:0]),
        .nbr_srv_valid   (nbr_srv_valid[0]),
        .nbr_srv_word    (nbr_srv_word[4:0]),
        .nbr_srv_lines   (nbr_srv_lines[19:0]),
        .nbr_rsp_valid   (nbr_rsp_valid[0]),
        .nbr_rsp_side    (nbr_rsp_side[0]),
        .nbr_rsp_data    (nbr_rsp_data[255:0]),
        .nbr_ret_valid   (nbr_ret_valid[0]),
        .nbr_ret_data    (nbr_ret_data[255:0])
    );

    levee_lane u_lane1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8]),
        .lane_index      (2'd1),
        .en_ref          (en_ref),
        .en_corr         (en_corr),
        .en_interp       (en_interp),
        .en_live         (en_live),
        .en_ctrl         (en_ctrl),
        .ref_valid       (ref_valid[1]),
        .ref_buffer      (ref_buffer),
        .ref_line        (ref_line),
        .ref_word        (ref_word),
        .ref_data        (ref_data),
        .ref_ready       (ref_ready[1]),
        .live_valid      (live_valid[1]),
        .live_buffer     (live_buffer),
        .live_line       (live_line),
        .live_word       (live_word),
        .live_data       (live_data),
        .par_valid       (par_valid[1]),
        .par_op          (par_op),
        .par_ref_buffer  (par_ref_buffer),
        .par_live_buffer (par_live_buffer),
        .par_tx          (par_tx),
        .par_ty          (par_ty),
        .par_sigma       (par_sigma),
        .par_var_floor   (var_floor),
        .par_search_busy (search_busy[1]),
        .par_pass_busy   (pass_busy[1]),
        .par_read_cycles (read_cycles[5:3]),
        .peak_valid      (peak_valid[1]),
        .peak_found      (peak_found[1]),
        .peak_dx         (peak_dx[25:13]),
        .peak_dy         (peak_dy[21:11]),
        .sum_valid       (sum_valid[1]),
        .sum_index       (sum_index[7:4]),
        .sum_data        (sum_data[127:64]),
        .pix_valid       (pix_valid[1]),
        .pix_sof         (pix_sof[1]),
        .pix_data        (pix_data[15:8]),
        .nbr_req_valid   (nbr_req_valid[1]),
        .nbr_req_side    (nbr_req_side[1]),
        .nbr_req_word    (nbr_req_word[9:5]),
        .nbr_req_lines   (nbr_req_lines[39:20]),
        .nbr_srv_valid   (nbr_srv_valid[1]),
        .nbr_srv_word    (nbr_srv_word[9:5]),
        .nbr_srv_lines   (nbr_srv_lines[39:20]),
        .nbr_rsp_valid   (nbr_rsp_valid[1]),
        .nbr_rsp_side    (nbr_rsp_side[1]),
        .nbr_rsp_data    (nbr_rsp_data[511:256]),
        .nbr_ret_valid   (nbr_ret_valid[1]),
        .nbr_ret_data    (nbr_ret_data[511:256])
    );

    levee_lane u_lane2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16]),
        .lane_index      (2'd2),
        .en_ref          (en_ref),
        .en_corr         (en_corr),
        .en_interp       (en_interp),
        .en_live         (en_live),
        .en_ctrl         (en_ctrl),
        .ref_valid       (ref_valid[2]),
        .ref_buffer      (ref_buffer),
        .ref_line        (ref_line),
        .ref_word        (ref_word),
        .ref_data        (ref_data),
        .ref_ready       (ref_ready[2]),
        .live_valid      (live_valid[2]),
        .live_buffer     (live_buffer),
        .live_line       (live_line),
        .live_word       (live_word),
        .live_data       (live_data),
        .par_valid       (par_valid[2]),
        .par_op          (par_op),
        .par_ref_buffer  (par_ref_buffer),
        .par_live_buffer (par_live_buffer),
        .par_tx          (par_tx),
        .par_ty          (par_ty),
        .par_sigma       (par_sigma),
        .par_var_floor   (var_floor),
        .par_search_busy (search_busy[2]),
        .par_pass_busy   (pass_busy[2]),
        .par_read_cycles (read_cycles[8:6]),
        .peak_valid      (peak_valid[2]),
        .peak_found      (peak_found[2]),
        .peak_dx         (peak_dx[38:26]),
        .peak_dy         (peak_dy[32:22]),
        .sum_valid       (sum_valid[2]),
        .sum_index       (sum_index[11:8]),
        .sum_data        (sum_data[191:128]),
        .pix_valid       (pix_valid[2]),
        .pix_sof         (pix_sof[2]),
        .pix_data        (pix_data[23:16]),
        .nbr_req_valid   (nbr_req_valid[2]),
        .nbr_req_side    (nbr_req_side[2]),
        .nbr_req_word    (nbr_req_word[14:10]),
        .nbr_req_lines   (nbr_req_lines[59:40]),
        .nbr_srv_valid   (nbr_srv_valid[2]),
        .nbr_srv_word    (nbr_srv_word[14:10]),
        .nbr_srv_lines   (nbr_srv_lines[59:40]),
        .nbr_rsp_valid   (nbr_rsp_valid[2]),
        .nbr_rsp_side    (nbr_rsp_side[2]),
        .nbr_rsp_data    (nbr_rsp_data[767:512]),
        .nbr_ret_valid   (nbr_ret_valid[2]),
        .nbr_ret_data    (nbr_ret_data[767:512])
    );

    levee_lane u_lane3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24]),
        .lane_index      (2'd3),
        .en_ref          (en_ref),
        .en_corr         (en_corr),
        .en_interp       (en_interp),
        .en_live         (en_live),
        .en_ctrl         (en_ctrl),
        .ref_valid       (ref_valid[3]),
        .ref_buffer      (ref_buffer),
        .ref_line        (ref_line),
        .ref_word        (ref_word),
        .ref_data        (ref_data),
        .ref_ready       (ref_ready[3]),
        .live_valid      (live_valid[3]),
        .live_buffer     (live_buffer),
        .live_line       (live_line),
        .live_word       (live_word),
        .live_data       (live_data),
        .par_valid       (par_valid[3]),
        .par_op          (par_op),
        .par_ref_buffer  (par_ref_buffer),
        .par_live_buffer (par_live_buffer),
        .par_tx          (par_tx),
        .par_ty          (par_ty),
        .par_sigma       (par_sigma),
        .par_var_floor   (var_floor),
        .par_search_busy (search_busy[3]),
        .par_pass_busy   (pass_busy[3]),
        .par_read_cycles (read_cycles[11:9]),
        .peak_valid      (peak_valid[3]),
        .peak_found      (peak_found[3]),
        .peak_dx         (peak_dx[51:39]),
        .peak_dy         (peak_dy[43:33]),
        .sum_valid       (sum_valid[3]),
        .sum_index       (sum_index[15:12]),
        .sum_data        (sum_data[255:192]),
        .pix_valid       (pix_valid[3]),
        .pix_sof         (pix_sof[3]),
        .pix_data        (pix_data[31:24]),
        .nbr_req_valid   (nbr_req_valid[3]),
        .nbr_req_side    (nbr_req_side[3]),
        .nbr_req_word    (nbr_req_word[19:15]),
        .nbr_req_lines   (nbr_req_lines[79:60]),
        .nbr_srv_valid   (nbr_srv_valid[3]),
        .nbr_srv_word    (nbr_srv_word[19:15]),
        .nbr_srv_lines   (nbr_srv_lines[79:60]),
        .nbr_rsp_valid   (nbr_rsp_valid[3]),
        .nbr_rsp_side    (nbr_rsp_side[3]),
        .nbr_rsp_data    (nbr_rsp_data[1023:768]),
        .nbr_ret_valid   (nbr_ret_valid[3]),
        .nbr_ret_data    (nbr_ret_data[1023:768])
    );

endmodule
