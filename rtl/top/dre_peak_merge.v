// ==============================================================================
// dre_peak_merge.v  Coarse shift and scale fit to the lane peaks
// ==============================================================================

module dre_peak_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [3:0]  peak_valid,
    input  wire [3:0]  peak_found,
    input  wire [51:0] peak_dx,
    input  wire [43:0] peak_dy,
    output reg         done,
    output reg  [11:0] coarse_tx,
    output reg  [9:0]  coarse_ty,
    output reg  [9:0]  coarse_sigma,
    output reg         coarse_none,
    output reg         coarse_clamped
);

    // ==========================================================================
    // Peak collection
    // ==========================================================================

    reg  [3:0]  got;
    reg  [3:0]  found;
    reg  [51:0] dx;
    reg  [43:0] dy;
    reg         fitting;

    integer lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            got   <= 4'd0;
            found <= 4'd0;
            dx    <= 52'd0;
            dy    <= 44'd0;
        end else if (start) begin
            got <= 4'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (peak_valid[lane]) begin
                    got[lane]          <= 1'b1;
                    found[lane]        <= peak_found[lane];
                    dx[13*lane +: 13]  <= peak_dx[13*lane +: 13];
                    dy[11*lane +: 11]  <= peak_dy[11*lane +: 11];
                end
            end
        end
    end

    // ==========================================================================
    // Stage 1, sums over the peaks found
    // ==========================================================================

    wire signed [14:0] dx0 = found[0] ? {{2{dx[12]}}, dx[12:0]}  : 15'sd0;
    wire signed [14:0] dx1 = found[1] ? {{2{dx[25]}}, dx[25:13]} : 15'sd0;
    wire signed [14:0] dx2 = found[2] ? {{2{dx[38]}}, dx[38:26]} : 15'sd0;
    wire signed [14:0] dx3 = found[3] ? {{2{dx[51]}}, dx[51:39]} : 15'sd0;
    wire signed [12:0] dy0 = found[0] ? {{2{dy[10]}}, dy[10:0]}  : 13'sd0;
    wire signed [12:0] dy1 = found[1] ? {{2{dy[21]}}, dy[21:11]} : 13'sd0;
    wire signed [12:0] dy2 = found[2] ? {{2{dy[32]}}, dy[32:22]} : 13'sd0;
    wire signed [12:0] dy3 = found[3] ? {{2{dy[43]}}, dy[43:33]} : 13'sd0;

    wire signed [16:0] slope_sum = 17'sd3 * (dx3 - dx0) + (dx2 - dx1);
    wire        [2:0]  found_count = found[0] + found[1] + found[2] + found[3];

    reg                 stage1;
    reg signed [14:0]   sum_dx;
    reg signed [12:0]   sum_dy;
    reg signed [16:0]   slope;
    reg        [2:0]    count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fitting <= 1'b0;
            stage1  <= 1'b0;
            sum_dx  <= 15'sd0;
            sum_dy  <= 13'sd0;
            slope   <= 17'sd0;
            count   <= 3'd0;
        end else begin
            stage1 <= (&got) & ~fitting & ~start;
            if (start) begin
                fitting <= 1'b0;
            end else if (&got) begin
                fitting <= 1'b1;
            end
            sum_dx <= dx0 + dx1 + dx2 + dx3;
            sum_dy <= dy0 + dy1 + dy2 + dy3;
            slope  <= slope_sum;
            count  <= found_count;
        end
    end

    // ==========================================================================
    // Stage 2, scaled means and slope
    // ==========================================================================

    // The constants factor as 21845 = 5 * 17 * 257 and 13107 = 3 * 17 * 257,
    // which leaves three adders for each product.
    wire signed [17:0] five_dx   = {{3{sum_dx[14]}}, sum_dx} + {sum_dx[14], sum_dx, 2'b00};
    wire signed [22:0] times_dx  = {{5{five_dx[17]}}, five_dx} + {five_dx[17], five_dx, 4'b0000};
    wire signed [30:0] scaled_dx = {{8{times_dx[22]}}, times_dx} + {times_dx, 8'd0};

    wire signed [15:0] five_dy   = {{3{sum_dy[12]}}, sum_dy} + {sum_dy[12], sum_dy, 2'b00};
    wire signed [20:0] times_dy  = {{5{five_dy[15]}}, five_dy} + {five_dy[15], five_dy, 4'b0000};
    wire signed [28:0] scaled_dy = {{8{times_dy[20]}}, times_dy} + {times_dy, 8'd0};

    wire signed [18:0] three_sl  = {{2{slope[16]}}, slope} + {slope[16], slope, 1'b0};
    wire signed [23:0] times_sl  = {{5{three_sl[18]}}, three_sl} + {three_sl[18], three_sl, 4'b0000};
    wire signed [31:0] scaled_sl = {{8{times_sl[23]}}, times_sl} + {times_sl, 8'd0};

    reg                stage2;
    reg signed [30:0]  third_dx;
    reg signed [28:0]  third_dy;
    reg signed [31:0]  slope_scaled;
    reg signed [14:0]  held_dx;
    reg signed [12:0]  held_dy;
    reg        [2:0]   held_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2       <= 1'b0;
            third_dx     <= 31'sd0;
            third_dy     <= 29'sd0;
            slope_scaled <= 32'sd0;
            held_dx      <= 15'sd0;
            held_dy      <= 13'sd0;
            held_count   <= 3'd0;
        end else begin
            stage2       <= stage1;
            third_dx     <= scaled_dx;
            third_dy     <= scaled_dy;
            slope_scaled <= scaled_sl;
            held_dx      <= sum_dx;
            held_dy      <= sum_dy;
            held_count   <= count;
        end
    end

    // ==========================================================================
    // Stage 3, selection and clamp
    // ==========================================================================

    reg signed [16:0] fit_tx;
    reg signed [16:0] fit_ty;
    reg signed [16:0] fit_sigma;

    always @(*) begin
        fit_sigma = 17'sd0;
        case (held_count)
            3'd4: begin
                fit_tx    = held_dx >>> 2;
                fit_ty    = held_dy >>> 2;
                fit_sigma = slope_scaled >>> 15;
            end
            3'd3: begin
                fit_tx = third_dx >>> 16;
                fit_ty = third_dy >>> 16;
            end
            3'd2: begin
                fit_tx = held_dx >>> 1;
                fit_ty = held_dy >>> 1;
            end
            default: begin
                fit_tx = held_dx;
                fit_ty = held_dy;
            end
        endcase
    end

    wire tx_high    = fit_tx > 17'sd1920;
    wire tx_low     = fit_tx < -17'sd1920;
    wire ty_high    = fit_ty > 17'sd448;
    wire ty_low     = fit_ty < -17'sd448;
    wire sigma_high = fit_sigma > 17'sd327;
    wire sigma_low  = fit_sigma < -17'sd327;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done           <= 1'b0;
            coarse_tx      <= 12'd0;
            coarse_ty      <= 10'd0;
            coarse_sigma   <= 10'd0;
            coarse_none    <= 1'b0;
            coarse_clamped <= 1'b0;
        end else begin
            done <= stage2;
            if (stage2) begin
                coarse_tx      <= tx_high ? 12'sd1920 : tx_low ? -12'sd1920 : fit_tx[11:0];
                coarse_ty      <= ty_high ? 10'sd448 : ty_low ? -10'sd448 : fit_ty[9:0];
                coarse_sigma   <= sigma_high ? 10'sd327 : sigma_low ? -10'sd327 : fit_sigma[9:0];
                coarse_none    <= (held_count == 3'd0);
                coarse_clamped <= (held_count != 3'd0) & (tx_high | tx_low | ty_high | ty_low | sigma_high | sigma_low);
            end
        end
    end

endmodule
