// ==============================================================================
// levee_lane.v  Lane partition of the registration engine
// ==============================================================================

module levee_lane #(
    parameter MAC_LANES = 2
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,
    input  [1:0]   lane_index,

    input          en_ref,
    input          en_corr,
    input          en_interp,
    input          en_live,
    input          en_ctrl,

    input          ref_valid,
    input          ref_buffer,
    input  [4:0]   ref_line,
    input  [4:0]   ref_word,
    input  [63:0]  ref_data,
    output         ref_ready,

    input          live_valid,
    input          live_buffer,
    input  [2:0]   live_line,
    input  [4:0]   live_word,
    input  [63:0]  live_data,

    input          par_valid,
    input  [1:0]   par_op,
    input          par_ref_buffer,
    input          par_live_buffer,
    input  [11:0]  par_tx,
    input  [9:0]   par_ty,
    input  [9:0]   par_sigma,
    input  [31:0]  par_var_floor,
    output         par_search_busy,
    output         par_pass_busy,
    output [2:0]   par_read_cycles,

    output         peak_valid,
    output         peak_found,
    output [12:0]  peak_dx,
    output [10:0]  peak_dy,

    output         sum_valid,
    output [3:0]   sum_index,
    output [63:0]  sum_data,

    output         pix_valid,
    output         pix_sof,
    output [7:0]   pix_data,

    output         nbr_req_valid,
    output         nbr_req_side,
    output [4:0]   nbr_req_word,
    output [19:0]  nbr_req_lines,
    input          nbr_srv_valid,
    input  [4:0]   nbr_srv_word,
    input  [19:0]  nbr_srv_lines,
    output         nbr_rsp_valid,
    output         nbr_rsp_side,
    output [255:0] nbr_rsp_data,
    input          nbr_ret_valid,
    input  [255:0] nbr_ret_data
);

    // The first interpolated pixel of an alignment pass follows the unit
    // start by this many cycles. 25 is the shortest the interpolator allows,
    // and above 30 the first shift-pass pixel misses its 32-cycle limit.
    localparam PIXEL_LEAD = 25;

    // Scan chains are stitched by the flow.
    assign scan_out = 8'd0;

    // --------------------------------------------------------------------------
    // Clock gates
    // --------------------------------------------------------------------------

    wire gclk_ref;
    wire gclk_corr;
    wire gclk_interp;
    wire gclk_live;
    wire gclk_ctrl;

    levee_clock_gate u_gate_ref (
        .clk     (clk),
        .en      (en_ref),
        .test_en (scan_en),
        .gclk    (gclk_ref)
    );

    levee_clock_gate u_gate_corr (
        .clk     (clk),
        .en      (en_corr),
        .test_en (scan_en),
        .gclk    (gclk_corr)
    );

    levee_clock_gate u_gate_interp (
        .clk     (clk),
        .en      (en_interp),
        .test_en (scan_en),
        .gclk    (gclk_interp)
    );

    levee_clock_gate u_gate_live (
        .clk     (clk),
        .en      (en_live),
        .test_en (scan_en),
        .gclk    (gclk_live)
    );

    levee_clock_gate u_gate_ctrl (
        .clk     (clk),
        .en      (en_ctrl),
        .test_en (scan_en),
        .gclk    (gclk_ctrl)
    );

    // --------------------------------------------------------------------------
    // Unit connections
    // --------------------------------------------------------------------------

    wire          wr_valid;
    wire          wr_buffer;
    wire [4:0]    wr_line;
    wire [4:0]    wr_word;
    wire [63:0]   wr_data;
    wire          wr_ready;
    wire [1:0]    slot_phase;
    wire          pass_start;
    wire          pass_ref_buffer;
    wire          srv_valid;
    wire [4:0]    srv_word;
    wire [19:0]   srv_lines;
    wire          rsp_valid;
    wire          rsp_side;
    wire [255:0]  rsp_data;
    wire          ret_valid;
    wire [255:0]  ret_data;
    wire [2:0]    read_cycles;

    wire          fetch_valid;
    wire          fetch_remote;
    wire [4:0]    fetch_word;
    wire [6:0]    fetch_line;
    wire          fetch_window;
    wire          fetch_slot;
    wire [1023:0] window;

    wire          live_wr_valid;
    wire          live_wr_buffer;
    wire [2:0]    live_wr_line;
    wire [4:0]    live_wr_word;
    wire [63:0]   live_wr_data;
    wire [767:0]  tmpl_flat;

    wire          search_start;
    wire          search_ref_buffer;
    wire          search_live_buffer;
    wire [31:0]   search_var_floor;
    wire          search_busy;
    wire          search_peak_valid;
    wire          search_peak_found;
    wire [12:0]   search_peak_dx;
    wire [10:0]   search_peak_dy;
    wire          corr_rd_req;
    wire [8:0]    corr_rd_addr;
    wire          corr_rd_grant;
    wire          corr_rd_valid;
    wire [255:0]  corr_rd_data;
    wire          corr_live_req;
    wire [8:0]    corr_live_addr;
    wire          corr_live_grant;
    wire          corr_live_valid;
    wire [63:0]   corr_live_data;

    wire          pass_shift;
    wire          pass_live_buffer;
    wire [11:0]   pass_tx;
    wire [9:0]    pass_ty;
    wire [9:0]    pass_sigma;
    wire          interp_req_valid;
    wire          interp_req_side;
    wire [4:0]    interp_req_word;
    wire [19:0]   interp_req_lines;
    wire          ipx_valid;
    wire [7:0]    ipx_x;
    wire [4:0]    ipx_y;
    wire [7:0]    ipx_data;
    wire          ipx_inside;
    wire          interp_pix_valid;
    wire          interp_pix_sof;
    wire          interp_pass_done;

    wire          grd_rd_req;
    wire          grd_rd_buffer;
    wire [2:0]    grd_rd_line;
    wire [4:0]    grd_rd_word;
    wire          grd_rd_valid;
    wire [63:0]   grd_rd_data;
    wire          gradient_sum_valid;
    wire [3:0]    gradient_sum_index;
    wire [63:0]   gradient_sum_data;

    // --------------------------------------------------------------------------
    // Units
    // --------------------------------------------------------------------------

    lane_ref_store u_ref_store (
        .clk           (gclk_ref),
        .rst_n         (rst_n),
        .wr_valid      (wr_valid),
        .wr_buffer     (wr_buffer),
        .wr_line       (wr_line),
        .wr_word       (wr_word),
        .wr_data       (wr_data),
        .wr_ready      (wr_ready),
        .slot_phase    (slot_phase),
        .pass_start    (pass_start),
        .pass_buffer   (pass_ref_buffer),
        .fetch_valid   (fetch_valid),
        .fetch_remote  (fetch_remote),
        .fetch_word    (fetch_word),
        .fetch_line    (fetch_line),
        .fetch_window  (fetch_window),
        .fetch_slot    (fetch_slot),
        .window        (window),
        .srv_valid     (srv_valid),
        .srv_word      (srv_word),
        .srv_lines     (srv_lines),
        .rsp_valid     (rsp_valid),
        .rsp_side      (rsp_side),
        .rsp_data      (rsp_data),
        .ret_valid     (ret_valid),
        .ret_data      (ret_data),
        .corr_rd_req   (corr_rd_req),
        .corr_rd_addr  (corr_rd_addr),
        .corr_rd_grant (corr_rd_grant),
        .corr_rd_valid (corr_rd_valid),
        .corr_rd_data  (corr_rd_data),
        .read_cycles   (read_cycles)
    );

    lane_live_store u_live_store (
        .clk           (gclk_live),
        .rst_n         (rst_n),
        .wr_valid      (live_wr_valid),
        .wr_buffer     (live_wr_buffer),
        .wr_line       (live_wr_line),
        .wr_word       (live_wr_word),
        .wr_data       (live_wr_data),
        .tmpl_flat     (tmpl_flat),
        .grd_rd_req    (grd_rd_req),
        .grd_rd_buffer (grd_rd_buffer),
        .grd_rd_line   (grd_rd_line),
        .grd_rd_word   (grd_rd_word),
        .grd_rd_valid  (grd_rd_valid),
        .grd_rd_data   (grd_rd_data),
        .corr_rd_req   (corr_live_req),
        .corr_rd_addr  (corr_live_addr),
        .corr_rd_grant (corr_live_grant),
        .corr_rd_valid (corr_live_valid),
        .corr_rd_data  (corr_live_data)
    );

    lane_correlator #(
        .MAC_LANES (MAC_LANES)
    ) u_correlator (
        .clk           (gclk_corr),
        .rst_n         (rst_n),
        .start         (search_start),
        .ref_buffer    (search_ref_buffer),
        .live_buffer   (search_live_buffer),
        .var_floor     (search_var_floor),
        .tmpl_flat     (tmpl_flat),
        .rd_req        (corr_rd_req),
        .rd_addr       (corr_rd_addr),
        .rd_grant      (corr_rd_grant),
        .rd_valid      (corr_rd_valid),
        .rd_data       (corr_rd_data),
        .live_rd_req   (corr_live_req),
        .live_rd_addr  (corr_live_addr),
        .live_rd_grant (corr_live_grant),
        .live_rd_valid (corr_live_valid),
        .live_rd_data  (corr_live_data),
        .busy          (search_busy),
        .peak_valid    (search_peak_valid),
        .peak_found    (search_peak_found),
        .peak_dx       (search_peak_dx),
        .peak_dy       (search_peak_dy)
    );

    lane_interpolator #(
        .PIXEL_LEAD (PIXEL_LEAD)
    ) u_interpolator (
        .clk          (gclk_interp),
        .rst_n        (rst_n),
        .lane_index   (lane_index),
        .start        (pass_start),
        .shift        (pass_shift),
        .tx           (pass_tx),
        .ty           (pass_ty),
        .sigma        (pass_sigma),
        .phase        (slot_phase),
        .fetch_valid  (fetch_valid),
        .fetch_remote (fetch_remote),
        .fetch_word   (fetch_word),
        .fetch_line   (fetch_line),
        .fetch_window (fetch_window),
        .fetch_slot   (fetch_slot),
        .window       (window),
        .req_valid    (interp_req_valid),
        .req_side     (interp_req_side),
        .req_word     (interp_req_word),
        .req_lines    (interp_req_lines),
        .ipx_valid    (ipx_valid),
        .ipx_x        (ipx_x),
        .ipx_y        (ipx_y),
        .ipx_data     (ipx_data),
        .ipx_inside   (ipx_inside),
        .pix_valid    (interp_pix_valid),
        .pix_sof      (interp_pix_sof),
        .pass_done    (interp_pass_done)
    );

    lane_gradient #(
        .PIXEL_LEAD (PIXEL_LEAD)
    ) u_gradient (
        .clk         (gclk_interp),
        .rst_n       (rst_n),
        .lane_index  (lane_index),
        .start       (pass_start & ~pass_shift),
        .live_buffer (pass_live_buffer),
        .ipx_valid   (ipx_valid),
        .ipx_x       (ipx_x),
        .ipx_y       (ipx_y),
        .ipx_data    (ipx_data),
        .ipx_inside  (ipx_inside),
        .rd_req      (grd_rd_req),
        .rd_buffer   (grd_rd_buffer),
        .rd_line     (grd_rd_line),
        .rd_word     (grd_rd_word),
        .rd_valid    (grd_rd_valid),
        .rd_data     (grd_rd_data),
        .sum_valid   (gradient_sum_valid),
        .sum_index   (gradient_sum_index),
        .sum_data    (gradient_sum_data)
    );

    lane_control u_control (
        .clk                (gclk_ctrl),
        .rst_n              (rst_n),
        .ref_valid          (ref_valid),
        .ref_buffer         (ref_buffer),
        .ref_line           (ref_line),
        .ref_word           (ref_word),
        .ref_data           (ref_data),
        .live_valid         (live_valid),
        .live_buffer        (live_buffer),
        .live_line          (live_line),
        .live_word          (live_word),
        .live_data          (live_data),
        .par_valid          (par_valid),
        .par_op             (par_op),
        .par_ref_buffer     (par_ref_buffer),
        .par_live_buffer    (par_live_buffer),
        .par_tx             (par_tx),
        .par_ty             (par_ty),
        .par_sigma          (par_sigma),
        .par_var_floor      (par_var_floor),
        .nbr_srv_valid      (nbr_srv_valid),
        .nbr_srv_word       (nbr_srv_word),
        .nbr_srv_lines      (nbr_srv_lines),
        .nbr_ret_valid      (nbr_ret_valid),
        .nbr_ret_data       (nbr_ret_data),
        .ref_ready          (ref_ready),
        .par_search_busy    (par_search_busy),
        .par_pass_busy      (par_pass_busy),
        .par_read_cycles    (par_read_cycles),
        .peak_valid         (peak_valid),
        .peak_found         (peak_found),
        .peak_dx            (peak_dx),
        .peak_dy            (peak_dy),
        .sum_valid          (sum_valid),
        .sum_index          (sum_index),
        .sum_data           (sum_data),
        .pix_valid          (pix_valid),
        .pix_sof            (pix_sof),
        .pix_data           (pix_data),
        .nbr_req_valid      (nbr_req_valid),
        .nbr_req_side       (nbr_req_side),
        .nbr_req_word       (nbr_req_word),
        .nbr_req_lines      (nbr_req_lines),
        .nbr_rsp_valid      (nbr_rsp_valid),
        .nbr_rsp_side       (nbr_rsp_side),
        .nbr_rsp_data       (nbr_rsp_data),
        .wr_valid           (wr_valid),
        .wr_buffer          (wr_buffer),
        .wr_line            (wr_line),
        .wr_word            (wr_word),
        .wr_data            (wr_data),
        .wr_ready           (wr_ready),
        .slot_phase         (slot_phase),
        .pass_start         (pass_start),
        .pass_ref_buffer    (pass_ref_buffer),
        .srv_valid          (srv_valid),
        .srv_word           (srv_word),
        .srv_lines          (srv_lines),
        .rsp_valid          (rsp_valid),
        .rsp_side           (rsp_side),
        .rsp_data           (rsp_data),
        .ret_valid          (ret_valid),
        .ret_data           (ret_data),
        .read_cycles        (read_cycles),
        .live_wr_valid      (live_wr_valid),
        .live_wr_buffer     (live_wr_buffer),
        .live_wr_line       (live_wr_line),
        .live_wr_word       (live_wr_word),
        .live_wr_data       (live_wr_data),
        .search_start       (search_start),
        .search_ref_buffer  (search_ref_buffer),
        .search_live_buffer (search_live_buffer),
        .search_var_floor   (search_var_floor),
        .search_busy        (search_busy),
        .search_peak_valid  (search_peak_valid),
        .search_peak_found  (search_peak_found),
        .search_peak_dx     (search_peak_dx),
        .search_peak_dy     (search_peak_dy),
        .pass_shift         (pass_shift),
        .pass_live_buffer   (pass_live_buffer),
        .pass_tx            (pass_tx),
        .pass_ty            (pass_ty),
        .pass_sigma         (pass_sigma),
        .interp_pix_valid   (interp_pix_valid),
        .interp_pix_sof     (interp_pix_sof),
        .interp_pix_data    (ipx_data),
        .interp_pass_done   (interp_pass_done),
        .interp_req_valid   (interp_req_valid),
        .interp_req_side    (interp_req_side),
        .interp_req_word    (interp_req_word),
        .interp_req_lines   (interp_req_lines),
        .gradient_sum_valid (gradient_sum_valid),
        .gradient_sum_index (gradient_sum_index),
        .gradient_sum_data  (gradient_sum_data)
    );

endmodule
