// ==============================================================================
// dre_solver.v  Lane sum totals and Lucas-Kanade step solve
// ==============================================================================

module dre_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sum_valid,
    input  wire [3:0]   sum_index,
    input  wire [255:0] sum_data,
    input  wire [15:0]  pivot_floor,
    input  wire         load_coarse,
    input  wire         load_previous,
    input  wire         commit,
    input  wire [11:0]  coarse_tx,
    input  wire [9:0]   coarse_ty,
    input  wire [9:0]   coarse_sigma,
    input  wire         coarse_none,
    output reg  [11:0]  par_tx,
    output reg  [9:0]   par_ty,
    output reg  [9:0]   par_sigma,
    output wire [11:0]  final_tx,
    output wire [9:0]   final_ty,
    output wire [9:0]   final_sigma,
    output wire         busy,
    output reg          solve_done,
    output reg          solve_unobserved,
    output reg          solve_clamped
);

    // ==========================================================================
    // Parameters of the frame
    // ==========================================================================

    reg  [11:0] prev_tx;
    reg  [9:0]  prev_ty;
    reg  [9:0]  prev_sigma;
    reg         update;
    wire [11:0] next_tx;
    wire [9:0]  next_ty;
    wire [9:0]  next_sigma;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            par_tx     <= 12'd0;
            par_ty     <= 10'd0;
            par_sigma  <= 10'd0;
            prev_tx    <= 12'd0;
            prev_ty    <= 10'd0;
            prev_sigma <= 10'd0;
        end else begin
            if (load_previous | (load_coarse & coarse_none)) begin
                par_tx    <= prev_tx;
                par_ty    <= prev_ty;
                par_sigma <= prev_sigma;
            end else if (load_coarse) begin
                par_tx    <= coarse_tx;
                par_ty    <= coarse_ty;
                par_sigma <= coarse_sigma;
            end else if (update) begin
                par_tx    <= next_tx;
                par_ty    <= next_ty;
                par_sigma <= next_sigma;
            end
            if (commit) begin
                prev_tx    <= par_tx;
                prev_ty    <= par_ty;
                prev_sigma <= par_sigma;
            end
        end
    end

    // ==========================================================================
    // Totals over the four lanes
    // ==========================================================================

    // The lanes' sums are registered as they arrive, so that the lane port
    // paths end in a register beside the spine and the adders start from it.
    reg         lane_valid;
    reg  [3:0]  lane_index;
    reg  [41:0] lane_sum0;
    reg  [41:0] lane_sum1;
    reg  [41:0] lane_sum2;
    reg  [41:0] lane_sum3;
    reg         pair_valid;
    reg  [3:0]  pair_index;
    reg  [42:0] pair_low;
    reg  [42:0] pair_high;
    reg         total_valid;
    reg  [3:0]  total_index;
    reg  [43:0] total;
    reg         magnitude_valid;
    reg  [43:0] magnitude_or;
    reg  [43:0] totals [0:8];

    wire [43:0] total_next = {pair_low[42], pair_low} + {pair_high[42], pair_high};
    wire [43:0] total_abs  = total[43] ? (~total + 44'd1) : total;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid      <= 1'b0;
            lane_index      <= 4'd0;
            lane_sum0       <= 42'd0;
            lane_sum1       <= 42'd0;
            lane_sum2       <= 42'd0;
            lane_sum3       <= 42'd0;
            pair_valid      <= 1'b0;
            pair_index      <= 4'd0;
            pair_low        <= 43'd0;
            pair_high       <= 43'd0;
            total_valid     <= 1'b0;
            total_index     <= 4'd0;
            total           <= 44'd0;
            magnitude_valid <= 1'b0;
            magnitude_or    <= 44'd0;
        end else begin
            lane_valid <= sum_valid;
            lane_index <= sum_index;
            lane_sum0  <= sum_data[41:0];
            lane_sum1  <= sum_data[105:64];
            lane_sum2  <= sum_data[169:128];
            lane_sum3  <= sum_data[233:192];

            pair_valid <= lane_valid;
            pair_index <= lane_index;
            pair_low   <= {lane_sum0[41], lane_sum0} + {lane_sum1[41], lane_sum1};
            pair_high  <= {lane_sum2[41], lane_sum2} + {lane_sum3[41], lane_sum3};

            total_valid <= pair_valid;
            total_index <= pair_index;
            total       <= total_next;

            magnitude_valid <= total_valid & (total_index == 4'd8);
            if (total_valid) begin
                magnitude_or <= (total_index == 4'd0) ? total_abs : (magnitude_or | total_abs);
            end
        end
    end

    // The totals are written from the total register, which keeps the adder
    // off the write enables of the nine entries.
    always @(posedge clk) begin
        if (total_valid) begin
            totals[total_index] <= total;
        end
    end

    // ==========================================================================
    // Sequencer
    // ==========================================================================

    localparam PHASE_IDLE   = 3'd0;
    localparam PHASE_SCALE  = 3'd1;
    localparam PHASE_NORM   = 3'd2;
    localparam PHASE_MAC    = 3'd3;
    localparam PHASE_DIVIDE = 3'd4;
    localparam PHASE_UPDATE = 3'd5;

    reg  [2:0]  phase;
    reg  [5:0]  step;
    reg  [4:0]  shift;
    reg  [1:0]  divide_index;
    reg         divide_wait;

    // ==========================================================================
    // Normalisation
    // ==========================================================================

    reg  [4:0]  top_bit;
    integer     bit_index;

    always @(*) begin
        top_bit = 5'd0;
        for (bit_index = 15; bit_index < 44; bit_index = bit_index + 1) begin
            if (magnitude_or[bit_index]) begin
                top_bit = bit_index - 14;
            end
        end
    end

    // Each total is read into norm_total at steps 0 to 8 and shifted into
    // its entry one step later, so that the normalisation takes ten steps.
    reg  [15:0] norm [0:8];
    reg  [43:0] norm_total;
    reg  [3:0]  norm_index;
    reg         norm_write;
    wire        norm_read    = (phase == PHASE_NORM) & (step != 6'd9);
    wire [43:0] norm_shifted = $signed(norm_total) >>> shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_total <= 44'd0;
            norm_index <= 4'd0;
            norm_write <= 1'b0;
        end else begin
            norm_write <= norm_read;
            norm_index <= step[3:0];
            if (norm_read) begin
                norm_total <= totals[step[3:0]];
            end
        end
    end

    always @(posedge clk) begin
        if (norm_write) begin
            norm[norm_index] <= norm_shifted[15:0];
        end
    end

    wire [15:0] a  = norm[0];
    wire [15:0] b  = norm[1];
    wire [15:0] c  = norm[2];
    wire [15:0] d  = norm[3];
    wire [15:0] e  = norm[4];
    wire [15:0] f  = norm[5];
    wire [15:0] u1 = norm[6];
    wire [15:0] u2 = norm[7];
    wire [15:0] u3 = norm[8];

    // ==========================================================================
    // Microcode of the determinant steps
    // ==========================================================================

    localparam X_A     = 4'd0;
    localparam X_B     = 4'd1;
    localparam X_C     = 4'd2;
    localparam X_D     = 4'd3;
    localparam X_E     = 4'd4;
    localparam X_F     = 4'd5;
    localparam X_U1    = 4'd6;
    localparam X_U2    = 4'd7;
    localparam X_U3    = 4'd8;
    localparam X_FLOOR = 4'd9;

    localparam Y_B     = 4'd1;
    localparam Y_C     = 4'd2;
    localparam Y_D     = 4'd3;
    localparam Y_E     = 4'd4;
    localparam Y_F     = 4'd5;
    localparam Y_C11   = 4'd6;
    localparam Y_C12   = 4'd7;
    localparam Y_C13   = 4'd8;
    localparam Y_C22   = 4'd9;
    localparam Y_C23   = 4'd10;
    localparam Y_C33   = 4'd11;
    localparam Y_PREV  = 4'd12;

    localparam W_NONE  = 4'd0;
    localparam W_C11   = 4'd1;
    localparam W_C12   = 4'd2;
    localparam W_C13   = 4'd3;
    localparam W_C22   = 4'd4;
    localparam W_C23   = 4'd5;
    localparam W_C33   = 4'd6;
    localparam W_DET   = 4'd7;
    localparam W_D1    = 4'd8;
    localparam W_D2    = 4'd9;
    localparam W_D3    = 4'd10;

    // The step ahead is decoded into registers, so that the operand selects
    // start from a register. A step's operands are still taken in that step.
    wire [5:0] step_ahead = (phase == PHASE_MAC) ? step + 6'd1 : 6'd0;

    reg        next_issue;
    reg [3:0]  next_x;
    reg [3:0]  next_y;
    reg [1:0]  next_chunk;
    reg        next_subtract;
    reg        next_clear;
    reg [3:0]  next_write;

    always @(*) begin
        next_issue    = 1'b1;
        next_x        = X_A;
        next_y        = Y_B;
        next_chunk    = 2'd0;
        next_subtract = 1'b0;
        next_clear    = 1'b0;
        next_write    = W_NONE;
        case (step_ahead)
            6'd0:  begin next_x = X_D;     next_y = Y_F;    next_clear = 1'b1; end
            6'd1:  begin next_x = X_E;     next_y = Y_E;    next_subtract = 1'b1; next_write = W_C11; end
            6'd2:  begin next_x = X_C;     next_y = Y_E;    next_clear = 1'b1; end
            6'd3:  begin next_x = X_B;     next_y = Y_F;    next_subtract = 1'b1; next_write = W_C12; end
            6'd4:  begin next_x = X_B;     next_y = Y_E;    next_clear = 1'b1; end
            6'd5:  begin next_x = X_C;     next_y = Y_D;    next_subtract = 1'b1; next_write = W_C13; end
            6'd6:  begin next_x = X_A;     next_y = Y_F;    next_clear = 1'b1; end
            6'd7:  begin next_x = X_C;     next_y = Y_C;    next_subtract = 1'b1; next_write = W_C22; end
            6'd8:  begin next_x = X_B;     next_y = Y_C;    next_clear = 1'b1; end
            6'd9:  begin next_x = X_A;     next_y = Y_E;    next_subtract = 1'b1; next_write = W_C23; end
            6'd10: begin next_x = X_A;     next_y = Y_D;    next_clear = 1'b1; end
            6'd11: begin next_x = X_B;     next_y = Y_B;    next_subtract = 1'b1; next_write = W_C33; end
            6'd12: begin next_x = X_A;     next_y = Y_C11;  next_clear = 1'b1; end
            6'd13: begin next_x = X_A;     next_y = Y_C11;  next_chunk = 2'd1; end
            6'd14: begin next_x = X_B;     next_y = Y_C12; end
            6'd15: begin next_x = X_B;     next_y = Y_C12;  next_chunk = 2'd1; end
            6'd16: begin next_x = X_C;     next_y = Y_C13; end
            6'd17: begin next_x = X_C;     next_y = Y_C13;  next_chunk = 2'd1; next_write = W_DET; end
            6'd18: begin next_x = X_FLOOR; next_y = Y_PREV; next_clear = 1'b1; end
            6'd19: begin next_x = X_FLOOR; next_y = Y_PREV; next_chunk = 2'd1; end
            6'd20: begin next_x = X_FLOOR; next_y = Y_PREV; next_chunk = 2'd2; end
            6'd26: begin next_x = X_FLOOR; next_y = Y_PREV; next_clear = 1'b1; end
            6'd27: begin next_x = X_FLOOR; next_y = Y_PREV; next_chunk = 2'd1; end
            6'd28: begin next_x = X_FLOOR; next_y = Y_PREV; next_chunk = 2'd2; end
            6'd35: begin next_x = X_U1;    next_y = Y_C11;  next_clear = 1'b1; end
            6'd36: begin next_x = X_U1;    next_y = Y_C11;  next_chunk = 2'd1; end
            6'd37: begin next_x = X_U2;    next_y = Y_C12; end
            6'd38: begin next_x = X_U2;    next_y = Y_C12;  next_chunk = 2'd1; end
            6'd39: begin next_x = X_U3;    next_y = Y_C13; end
            6'd40: begin next_x = X_U3;    next_y = Y_C13;  next_chunk = 2'd1; next_write = W_D1; end
            6'd41: begin next_x = X_U1;    next_y = Y_C12;  next_clear = 1'b1; end
            6'd42: begin next_x = X_U1;    next_y = Y_C12;  next_chunk = 2'd1; end
            6'd43: begin next_x = X_U2;    next_y = Y_C22; end
            6'd44: begin next_x = X_U2;    next_y = Y_C22;  next_chunk = 2'd1; end
            6'd45: begin next_x = X_U3;    next_y = Y_C23; end
            6'd46: begin next_x = X_U3;    next_y = Y_C23;  next_chunk = 2'd1; next_write = W_D2; end
            6'd47: begin next_x = X_U1;    next_y = Y_C13;  next_clear = 1'b1; end
            6'd48: begin next_x = X_U1;    next_y = Y_C13;  next_chunk = 2'd1; end
            6'd49: begin next_x = X_U2;    next_y = Y_C23; end
            6'd50: begin next_x = X_U2;    next_y = Y_C23;  next_chunk = 2'd1; end
            6'd51: begin next_x = X_U3;    next_y = Y_C33; end
            6'd52: begin next_x = X_U3;    next_y = Y_C33;  next_chunk = 2'd1; next_write = W_D3; end
            default: begin next_issue = 1'b0; end
        endcase
    end

    reg        issue;
    reg [3:0]  x_select;
    reg [3:0]  y_select;
    reg [1:0]  chunk;
    reg        subtract;
    reg        clear;
    reg [3:0]  write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue    <= 1'b0;
            x_select <= X_A;
            y_select <= Y_B;
            chunk    <= 2'd0;
            subtract <= 1'b0;
            clear    <= 1'b0;
            write    <= W_NONE;
        end else begin
            issue    <= next_issue;
            x_select <= next_x;
            y_select <= next_y;
            chunk    <= next_chunk;
            subtract <= next_subtract;
            clear    <= next_clear;
            write    <= next_write;
        end
    end

    // ==========================================================================
    // Operand selection
    // ==========================================================================

    reg  [32:0] c11;
    reg  [32:0] c12;
    reg  [32:0] c13;
    reg  [32:0] c22;
    reg  [32:0] c23;
    reg  [32:0] c33;
    reg  [48:0] det3;
    reg  [48:0] prev_det;
    reg  [49:0] cramer1;
    reg  [49:0] cramer2;
    reg  [49:0] cramer3;
    reg         accept1;
    reg         accept2;
    reg         accept3;

    reg  [16:0] x_value;
    reg  [48:0] y_wide;
    reg         y_short;

    always @(*) begin
        case (x_select)
            X_A:     x_value = {a[15], a};
            X_B:     x_value = {b[15], b};
            X_C:     x_value = {c[15], c};
            X_D:     x_value = {d[15], d};
            X_E:     x_value = {e[15], e};
            X_F:     x_value = {f[15], f};
            X_U1:    x_value = accept1 ? {u1[15], u1} : 17'd0;
            X_U2:    x_value = accept2 ? {u2[15], u2} : 17'd0;
            X_U3:    x_value = accept3 ? {u3[15], u3} : 17'd0;
            default: x_value = {1'b0, pivot_floor};
        endcase
    end

    always @(*) begin
        y_short = 1'b0;
        case (y_select)
            Y_B:     begin y_wide = {{33{b[15]}}, b}; y_short = 1'b1; end
            Y_C:     begin y_wide = {{33{c[15]}}, c}; y_short = 1'b1; end
            Y_D:     begin y_wide = {{33{d[15]}}, d}; y_short = 1'b1; end
            Y_E:     begin y_wide = {{33{e[15]}}, e}; y_short = 1'b1; end
            Y_F:     begin y_wide = {{33{f[15]}}, f}; y_short = 1'b1; end
            Y_C11:   y_wide = {{16{c11[32]}}, c11};
            Y_C12:   y_wide = {{16{c12[32]}}, c12};
            Y_C13:   y_wide = {{16{c13[32]}}, c13};
            Y_C22:   y_wide = {{16{c22[32]}}, c22};
            Y_C23:   y_wide = {{16{c23[32]}}, c23};
            Y_C33:   y_wide = {{16{c33[32]}}, c33};
            default: y_wide = prev_det;
        endcase
    end

    // Low chunks are unsigned and the top chunk carries the sign. A 16-bit
    // entry goes in one step as a signed chunk.
    reg [16:0] y_value;

    always @(*) begin
        case (chunk)
            2'd0:    y_value = y_short ? y_wide[16:0] : {1'b0, y_wide[15:0]};
            2'd1:    y_value = (y_select == Y_PREV) ? {1'b0, y_wide[31:16]} : y_wide[32:16];
            default: y_value = y_wide[48:32];
        endcase
    end

    // ==========================================================================
    // Multiply and accumulate, four stages
    // ==========================================================================

    reg               op_valid;
    reg signed [16:0] op_x;
    reg signed [16:0] op_y;
    reg        [1:0]  op_chunk;
    reg               op_subtract;
    reg               op_clear;
    reg        [3:0]  op_write;
    reg               mult_valid;
    reg signed [33:0] mult_product;
    reg        [1:0]  mult_chunk;
    reg               mult_subtract;
    reg               mult_clear;
    reg        [3:0]  mult_write;
    reg               product_valid;
    reg        [65:0] product_shifted;
    reg               product_subtract;
    reg               product_clear;
    reg        [3:0]  product_write;
    reg        [65:0] acc;

    // The multiply has a stage of its own. The chunk shift and the inversion
    // of a subtrahend follow in the next stage, so that the accumulator stage
    // holds one 66-bit add whose carry-in completes the two's complement.
    wire        [65:0] mult_wide = {{32{mult_product[33]}}, mult_product};
    wire        [65:0] acc_base  = product_clear ? 66'd0 : acc;
    wire        [65:0] acc_next  = acc_base + product_shifted + {65'd0, product_subtract};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid         <= 1'b0;
            op_x             <= 17'sd0;
            op_y             <= 17'sd0;
            op_chunk         <= 2'd0;
            op_subtract      <= 1'b0;
            op_clear         <= 1'b0;
            op_write         <= W_NONE;
            mult_valid       <= 1'b0;
            mult_product     <= 34'sd0;
            mult_chunk       <= 2'd0;
            mult_subtract    <= 1'b0;
            mult_clear       <= 1'b0;
            mult_write       <= W_NONE;
            product_valid    <= 1'b0;
            product_shifted  <= 66'd0;
            product_subtract <= 1'b0;
            product_clear    <= 1'b0;
            product_write    <= W_NONE;
            acc              <= 66'd0;
        end else begin
            op_valid    <= (phase == PHASE_MAC) & issue;
            op_x        <= x_value;
            op_y        <= y_value;
            op_chunk    <= chunk;
            op_subtract <= subtract;
            op_clear    <= clear;
            op_write    <= ((phase == PHASE_MAC) & issue) ? write : W_NONE;

            mult_valid    <= op_valid;
            mult_product  <= op_x * op_y;
            mult_chunk    <= op_chunk;
            mult_subtract <= op_subtract;
            mult_clear    <= op_clear;
            mult_write    <= op_write;

            product_valid    <= mult_valid;
            product_shifted  <= (mult_wide << {mult_chunk, 4'd0}) ^ {66{mult_subtract}};
            product_subtract <= mult_subtract;
            product_clear    <= mult_clear;
            product_write    <= mult_write;

            if (product_valid) begin
                acc <= acc_next;
            end
        end
    end

    // The cofactor step is decoded one step early, which keeps the step count
    // off the selects of the six cofactors.
    reg cofactor_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cofactor_step <= 1'b0;
        end else begin
            cofactor_step <= (phase == PHASE_MAC) & (step == 6'd33);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c11     <= 33'd0;
            c12     <= 33'd0;
            c13     <= 33'd0;
            c22     <= 33'd0;
            c23     <= 33'd0;
            c33     <= 33'd0;
            det3    <= 49'd0;
            cramer1 <= 50'd0;
            cramer2 <= 50'd0;
            cramer3 <= 50'd0;
        end else if (cofactor_step) begin
            // Cofactors of the system with the rejected parameters replaced
            // by identity rows, only where both indices are accepted.
            if (!(accept1 & accept2 & accept3)) begin
                c11 <= (accept1 & accept2) ? {{17{d[15]}}, d} : (accept1 & accept3) ? {{17{f[15]}}, f} : 33'd1;
                c22 <= (accept1 & accept2) ? {{17{a[15]}}, a} : (accept2 & accept3) ? {{17{f[15]}}, f} : 33'd1;
                c33 <= (accept1 & accept3) ? {{17{a[15]}}, a} : (accept2 & accept3) ? {{17{d[15]}}, d} : 33'd1;
                c12 <= -{{17{b[15]}}, b};
                c13 <= -{{17{c[15]}}, c};
                c23 <= -{{17{e[15]}}, e};
            end
        end else begin
            case (product_write)
                W_C11:   c11     <= acc_next[32:0];
                W_C12:   c12     <= acc_next[32:0];
                W_C13:   c13     <= acc_next[32:0];
                W_C22:   c22     <= acc_next[32:0];
                W_C23:   c23     <= acc_next[32:0];
                W_C33:   c33     <= acc_next[32:0];
                W_DET:   det3    <= acc_next[48:0];
                W_D1:    cramer1 <= acc_next[49:0];
                W_D2:    cramer2 <= acc_next[49:0];
                W_D3:    cramer3 <= acc_next[49:0];
                default: ;
            endcase
        end
    end

    // ==========================================================================
    // Pivot tests
    // ==========================================================================

    // A test takes three steps. The trial determinant is registered at
    // steps 23 and 31, compared with PIVOT_FLOOR * D_prev in acc at steps 24
    // and 32, and the result is applied at steps 25 and 33. The accept flags
    // and prev_det, which fan out across the solver, stay off the 66-bit
    // compare that way.
    wire signed [16:0] floor_value = {1'b0, pivot_floor};
    wire signed [48:0] trial2 = accept1 ? {{16{c33[32]}}, c33} : {{33{d[15]}}, d};
    wire signed [48:0] trial3 = (accept1 & accept2) ? det3
                              : accept1 ? {{16{c22[32]}}, c22}
                              : accept2 ? {{16{c11[32]}}, c11}
                              : {{33{f[15]}}, f};

    reg  [48:0] trial;
    reg         passed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passed <= 1'b0;
        end else begin
            passed <= $signed({{17{trial[48]}}, trial}) >= $signed(acc);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept1  <= 1'b0;
            accept2  <= 1'b0;
            accept3  <= 1'b0;
            prev_det <= 49'd1;
            trial    <= 49'd0;
        end else if (phase == PHASE_MAC) begin
            case (step)
                6'd0: begin
                    accept1 <= ($signed({a[15], a}) >= floor_value);
                    accept2 <= 1'b0;
                    accept3 <= 1'b0;
                end
                6'd1: begin
                    prev_det <= accept1 ? {{33{a[15]}}, a} : 49'd1;
                end
                6'd23: begin
                    trial <= trial2;
                end
                6'd25: begin
                    accept2 <= passed;
                    if (passed) begin
                        prev_det <= trial;
                    end
                end
                6'd31: begin
                    trial <= trial3;
                end
                6'd33: begin
                    accept3 <= passed;
                    if (passed) begin
                        prev_det <= trial;
                    end
                end
                default: ;
            endcase
        end
    end

    // ==========================================================================
    // Division and update
    // ==========================================================================

    reg         divide_start;
    reg  [49:0] divide_numerator;
    wire        divide_done;
    wire [15:0] divide_quotient;
    reg  [15:0] q1;
    reg  [15:0] q2;
    reg  [15:0] q3;

    dre_solver_divider u_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (divide_start),
        .numerator   (divide_numerator),
        .denominator (prev_det),
        .done        (divide_done),
        .quotient    (divide_quotient)
    );

    wire accepted_now = (divide_index == 2'd0) ? accept1 : (divide_index == 2'd1) ? accept2 : accept3;

    // The numerator is registered in every cycle. divide_index settles at
    // least one cycle before divide_start, so the divider still takes the
    // numerator of its own parameter.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_numerator <= 50'd0;
        end else begin
            case (divide_index)
                2'd0:    divide_numerator <= cramer1;
                2'd1:    divide_numerator <= cramer2;
                default: divide_numerator <= cramer3;
            endcase
        end
    end

    wire signed [14:0] step_tx    = $signed({par_tx[11], par_tx[11], par_tx[11], par_tx}) + ($signed(q1) >>> 2);
    wire signed [14:0] step_ty    = $signed({{5{par_ty[9]}}, par_ty}) + ($signed(q2) >>> 2);
    wire signed [16:0] step_sigma = $signed({{7{par_sigma[9]}}, par_sigma}) + $signed({q3[15], q3});

    wire tx_high    = step_tx > 15'sd1920;
    wire tx_low     = step_tx < -15'sd1920;
    wire ty_high    = step_ty > 15'sd448;
    wire ty_low     = step_ty < -15'sd448;
    wire sigma_high = step_sigma > 17'sd327;
    wire sigma_low  = step_sigma < -17'sd327;

    assign next_tx    = !accept1 ? prev_tx : tx_high ? 12'sd1920 : tx_low ? -12'sd1920 : step_tx[11:0];
    assign next_ty    = !accept2 ? prev_ty : ty_high ? 10'sd448 : ty_low ? -10'sd448 : step_ty[9:0];
    assign next_sigma = !accept3 ? prev_sigma : sigma_high ? 10'sd327 : sigma_low ? -10'sd327 : step_sigma[9:0];

    // ==========================================================================
    // Phase control
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase            <= PHASE_IDLE;
            step             <= 6'd0;
            shift            <= 5'd0;
            divide_index     <= 2'd0;
            divide_wait      <= 1'b0;
            divide_start     <= 1'b0;
            q1               <= 16'd0;
            q2               <= 16'd0;
            q3               <= 16'd0;
            update           <= 1'b0;
            solve_done       <= 1'b0;
            solve_unobserved <= 1'b0;
            solve_clamped    <= 1'b0;
        end else begin
            divide_start <= 1'b0;
            update       <= 1'b0;
            solve_done   <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (magnitude_valid) begin
                        phase <= PHASE_SCALE;
                    end
                end
                PHASE_SCALE: begin
                    shift <= top_bit;
                    step  <= 6'd0;
                    phase <= PHASE_NORM;
                end
                PHASE_NORM: begin
                    step <= step + 6'd1;
                    if (step == 6'd9) begin
                        step  <= 6'd0;
                        phase <= PHASE_MAC;
                    end
                end
                PHASE_MAC: begin
                    step <= step + 6'd1;
                    if (step == 6'd55) begin
                        q1           <= 16'd0;
                        q2           <= 16'd0;
                        q3           <= 16'd0;
                        divide_index <= 2'd0;
                        divide_wait  <= 1'b0;
                        phase        <= PHASE_DIVIDE;
                    end
                end
                PHASE_DIVIDE: begin
                    if (!divide_wait) begin
                        if (divide_index == 2'd3) begin
                            update <= 1'b1;
                            phase  <= PHASE_UPDATE;
                        end else if (accepted_now) begin
                            divide_start <= 1'b1;
                            divide_wait  <= 1'b1;
                        end else begin
                            divide_index <= divide_index + 2'd1;
                        end
                    end else if (divide_done) begin
                        divide_wait  <= 1'b0;
                        divide_index <= divide_index + 2'd1;
                        case (divide_index)
                            2'd0:    q1 <= divide_quotient;
                            2'd1:    q2 <= divide_quotient;
                            default: q3 <= divide_quotient;
                        endcase
                    end
                end
                default: begin
                    solve_done       <= 1'b1;
                    solve_unobserved <= ~(accept1 & accept2 & accept3);
                    solve_clamped    <= (accept1 & (tx_high | tx_low)) | (accept2 & (ty_high | ty_low)) | (accept3 & (sigma_high | sigma_low));
                    phase            <= PHASE_IDLE;
                end
            endcase
        end
    end

    assign final_tx    = prev_tx;
    assign final_ty    = prev_ty;
    assign final_sigma = prev_sigma;
    assign busy = (phase != PHASE_IDLE) | pair_valid | total_valid | magnitude_valid;

endmodule
