// ==============================================================================
// lane_correlator_score.v  Offset scores, validity and best-offset tracking
// ==============================================================================

module lane_correlator_score #(
    parameter MAC_LANES = 2
) (
    input                      clk,
    input                      rst_n,
    input                      clear,
    input                      line_mode,
    input                      hold_full,
    input  [2:0]               hold_row,
    input  [4:0]               hold_column,
    input  [2:0]               hold_count,
    input                      hold_last,
    input  [25*MAC_LANES-1:0]  held_tr,
    input  [17*MAC_LANES-1:0]  held_r,
    input  [25*MAC_LANES-1:0]  held_rr,
    input  [16:0]              sum_t,
    input  [24:0]              sum_tt,
    input  [31:0]              var_floor,
    output                     release_hold,
    output                     finished,
    output                     found,
    output [2:0]               best_row,
    output [4:0]               best_column,
    output [30:0]              best_cov,
    output [30:0]              best_cm,
    output [30:0]              best_cp
);

    localparam IDLE       = 4'd0;
    localparam VT_START   = 4'd1;
    localparam VT_WAIT    = 4'd2;
    localparam VT_TEST    = 4'd3;
    localparam COV_START  = 4'd4;
    localparam COV_WAIT   = 4'd5;
    localparam CHECK      = 4'd6;
    localparam CROSS      = 4'd7;
    localparam CROSS_WAIT = 4'd8;

    reg [3:0] state;
    reg [1:0] lane;

    // ==========================================================================
    // Engine select
    // ==========================================================================

    reg [24:0] lane_tr;
    reg [16:0] lane_r;
    reg [24:0] lane_rr;
    integer    k;

    always @* begin
        lane_tr = 25'd0;
        lane_r  = 17'd0;
        lane_rr = 25'd0;
        for (k = 0; k < MAC_LANES; k = k + 1) begin
            if (lane == k) begin
                lane_tr = held_tr[25*k +: 25];
                lane_r  = held_r[17*k +: 17];
                lane_rr = held_rr[25*k +: 25];
            end
        end
    end

    // ==========================================================================
    // Serial multipliers
    // ==========================================================================

    // Short runs form sum(T)*sum(R) and sum(R)^2 for cov and vr, or sum(T)^2
    // for vt. Long runs form |cov_a|^2 * vr_b and |cov_b|^2 * vr_a as
    // |cov| * (|cov| * vr) in two passes.
    reg         have_best;
    reg  [32:0] cov;
    reg  [31:0] vr;
    reg  [32:0] best_cov_q;
    reg  [31:0] best_vr;
    reg         vt_ok;

    // vr holds vt until the vt test, then the vr of each offset
    wire        above_floor    = (vr >= var_floor);
    wire        offset_valid   = vt_ok && above_floor;
    wire [31:0] cov_magnitude  = cov[32] ? 32'd0 - cov[31:0] : cov[31:0];
    wire [31:0] best_magnitude = best_cov_q[32] ? 32'd0 - best_cov_q[31:0] : best_cov_q[31:0];

    wire        candidate_busy;
    wire [95:0] candidate_product;
    wire        best_busy;
    wire [95:0] best_product;
    wire        multipliers_idle = !candidate_busy && !best_busy;

    wire short_start  = (state == VT_START) || (state == COV_START);
    wire first_pass   = (state == CHECK) && offset_valid && have_best;
    wire second_pass  = (state == CROSS) && multipliers_idle;
    wire long_start   = first_pass || second_pass;

    reg  [63:0] candidate_operand;
    reg  [31:0] candidate_digits;
    reg  [63:0] best_operand;
    reg  [31:0] best_digits;

    always @* begin
        if (state == VT_START) begin
            candidate_operand = {47'd0, sum_t};
            candidate_digits  = {15'd0, sum_t};
        end else if (state == COV_START) begin
            candidate_operand = {47'd0, sum_t};
            candidate_digits  = {15'd0, lane_r};
        end else if (state == CHECK) begin
            candidate_operand = {32'd0, best_vr};
            candidate_digits  = cov_magnitude;
        end else begin
            candidate_operand = candidate_product[63:0];
            candidate_digits  = cov_magnitude;
        end
        if (state == COV_START) begin
            best_operand = {47'd0, lane_r};
            best_digits  = {15'd0, lane_r};
        end else if (state == CHECK) begin
            best_operand = {32'd0, vr};
            best_digits  = best_magnitude;
        end else begin
            best_operand = best_product[63:0];
            best_digits  = best_magnitude;
        end
    end

    lane_correlator_mult u_candidate_mult (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (short_start || long_start),
        .short        (short_start),
        .multiplicand (candidate_operand),
        .multiplier   (candidate_digits),
        .busy         (candidate_busy),
        .product      (candidate_product)
    );

    lane_correlator_mult u_best_mult (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        ((state == COV_START) || long_start),
        .short        (state == COV_START),
        .multiplicand (best_operand),
        .multiplier   (best_digits),
        .busy         (best_busy),
        .product      (best_product)
    );

    // ==========================================================================
    // Covariance and variances
    // ==========================================================================

    // N is 96 in the coarse phase and 384 in the line phase. Each result is
    // kept modulo 2^32 or 2^33, which holds it exactly, since vt and vr lie
    // below N^2 * 255^2 / 4 < 2^32 and |cov| below their geometric mean.
    wire [32:0] candidate_short = {candidate_product[44:32], candidate_product[31:12]};
    wire [32:0] best_short      = {best_product[44:32], best_product[31:12]};

    wire [24:0] square_sum    = (state == VT_WAIT) ? sum_tt : lane_rr;
    wire [32:0] square_short  = (state == VT_WAIT) ? candidate_short : best_short;
    wire [31:0] square_scaled = square_sum * 7'd96;
    wire [31:0] tr_scaled     = lane_tr * 7'd96;
    wire [31:0] square_n      = line_mode ? {square_scaled[29:0], 2'b00} : square_scaled;
    wire [32:0] tr_n          = line_mode ? {tr_scaled[30:0], 2'b00} : {1'b0, tr_scaled};
    wire [31:0] variance      = square_n - square_short[31:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vt_ok <= 1'b0;
            cov   <= 33'd0;
            vr    <= 32'd0;
        end else begin
            if (state == VT_TEST)
                vt_ok <= above_floor;
            if (((state == VT_WAIT) || (state == COV_WAIT)) && multipliers_idle)
                vr <= variance;
            if ((state == COV_WAIT) && multipliers_idle)
                cov <= tr_n - candidate_short;
        end
    end

    // ==========================================================================
    // Cross-multiplied comparison
    // ==========================================================================

    wire [96:0] product_difference = {1'b0, candidate_product} - {1'b0, best_product};
    wire        product_less       = product_difference[96];
    wire        product_equal      = (product_difference == 97'd0);
    wire        product_greater    = !product_less && !product_equal;
    wire        product_nonzero    = (candidate_product != 96'd0) || (best_product != 96'd0);
    wire        candidate_negative = cov[32];
    wire        best_negative      = best_cov_q[32];

    wire replaces = (!candidate_negative && !best_negative && product_greater)
                 || ( candidate_negative &&  best_negative && product_less)
                 || (!candidate_negative &&  best_negative && product_nonzero);

    // ==========================================================================
    // Sequencer
    // ==========================================================================

    reg        cp_pending;
    reg [30:0] previous_cov;
    reg [2:0]  best_row_q;
    reg [4:0]  best_column_q;
    reg [30:0] best_cm_q;
    reg [30:0] best_cp_q;

    wire [4:0] column    = hold_column + {3'd0, lane};
    wire       last_lane = ({1'b0, lane} == hold_count - 3'd1);

    // The first valid offset is taken without a comparison
    wire       offset_done = ((state == CHECK) && !(offset_valid && have_best))
                          || ((state == CROSS_WAIT) && multipliers_idle);
    wire       accept      = (state == CHECK) ? offset_valid : replaces;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            lane          <= 2'd0;
            have_best     <= 1'b0;
            cp_pending    <= 1'b0;
            previous_cov  <= 31'd0;
            best_cov_q    <= 33'd0;
            best_vr       <= 32'd0;
            best_row_q    <= 3'd0;
            best_column_q <= 5'd0;
            best_cm_q     <= 31'd0;
            best_cp_q     <= 31'd0;
        end else if (clear) begin
            state      <= IDLE;
            have_best  <= 1'b0;
            cp_pending <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    lane <= 2'd0;
                    if (hold_full)
                        state <= (hold_row == 3'd0 && hold_column == 5'd0) ? VT_START : COV_START;
                end
                VT_START: begin
                    state <= VT_WAIT;
                end
                VT_WAIT: begin
                    if (multipliers_idle)
                        state <= VT_TEST;
                end
                VT_TEST: begin
                    state <= COV_START;
                end
                COV_START: begin
                    state <= COV_WAIT;
                end
                COV_WAIT: begin
                    if (multipliers_idle)
                        state <= CHECK;
                end
                CHECK: begin
                    if (cp_pending)
                        best_cp_q <= cov[30:0];
                    cp_pending <= 1'b0;
                    if (offset_valid && have_best)
                        state <= CROSS;
                end
                CROSS: begin
                    if (multipliers_idle)
                        state <= CROSS_WAIT;
                end
            endcase

            if (offset_done) begin
                if (accept) begin
                    have_best     <= 1'b1;
                    best_cov_q    <= cov;
                    best_vr       <= vr;
                    best_row_q    <= hold_row;
                    best_column_q <= column;
                    best_cm_q     <= previous_cov;
                    cp_pending    <= (column != 5'd16);
                end
                previous_cov <= cov[30:0];
                lane         <= lane + 2'd1;
                state        <= last_lane ? IDLE : COV_START;
            end
        end
    end

    assign release_hold = offset_done && last_lane;
    assign finished     = offset_done && last_lane && hold_last;
    assign found        = have_best;
    assign best_row     = best_row_q;
    assign best_column  = best_column_q;
    assign best_cov     = best_cov_q[30:0];
    assign best_cm      = best_cm_q;
    assign best_cp      = best_cp_q;

endmodule
