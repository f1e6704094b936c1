// ==============================================================================
// lane_correlator_refine.v  Sub-bin refinement of the peak column
// ==============================================================================

module lane_correlator_refine (
    input         clk,
    input         rst_n,
    input         start,
    input  [4:0]  best_column,
    input  [30:0] best_cov,
    input  [30:0] best_cm,
    input  [30:0] best_cp,
    output [12:0] peak_dx
);

    localparam IDLE   = 2'd0;
    localparam SPLIT  = 2'd1;
    localparam DIVIDE = 2'd2;
    localparam REPORT = 2'd3;

    reg [1:0] state;

    // ==========================================================================
    // Curvature and slope
    // ==========================================================================

    // Two guard bits for den = cm - 2*c0 + cp
    wire [32:0] cm_wide = {{2{best_cm[30]}}, best_cm};
    wire [32:0] cp_wide = {{2{best_cp[30]}}, best_cp};
    wire [32:0] c0_wide = {{2{best_cov[30]}}, best_cov};

    reg  [4:0]  column;
    reg  [32:0] den;
    reg  [32:0] diff;

    wire [32:0] den_magnitude  = 33'd0 - den;
    wire [32:0] diff_magnitude = diff[32] ? 33'd0 - diff : diff;
    wire        edge_column    = (column == 5'd0) || (column == 5'd16);

    // ==========================================================================
    // Restoring divider, five quotient bits
    // ==========================================================================

    reg         zero_step;
    reg         saturated;
    reg         slope_negative;
    reg  [33:0] remainder;
    reg  [4:0]  quotient;
    reg  [2:0]  count;

    wire [33:0] doubled   = {remainder[32:0], 1'b0};
    wire [33:0] reduced   = doubled - {1'b0, den_magnitude};
    wire        subtracts = !reduced[33];

    // ==========================================================================
    // Result
    // ==========================================================================

    wire [5:0]  magnitude = zero_step ? 6'd0 : saturated ? 6'd32 : {1'b0, quotient};
    wire [12:0] step_dx   = slope_negative ? {5'd0, magnitude, 2'b00} : 13'd0 - {5'd0, magnitude, 2'b00};
    wire [12:0] column_dx = {column - 5'd8, 8'd0};

    reg [12:0] dx_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            column         <= 5'd0;
            den            <= 33'd0;
            diff           <= 33'd0;
            zero_step      <= 1'b0;
            saturated      <= 1'b0;
            slope_negative <= 1'b0;
            remainder      <= 34'd0;
            quotient       <= 5'd0;
            count          <= 3'd0;
            dx_q           <= 13'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        column <= best_column;
                        den    <= cm_wide - {c0_wide[31:0], 1'b0} + cp_wide;
                        diff   <= cm_wide - cp_wide;
                        state  <= SPLIT;
                    end
                end
                SPLIT: begin
                    zero_step      <= edge_column || !den[32];
                    saturated      <= (diff_magnitude >= den_magnitude);
                    slope_negative <= diff[32];
                    remainder      <= {1'b0, diff_magnitude};
                    quotient       <= 5'd0;
                    count          <= 3'd0;
                    state          <= DIVIDE;
                end
                DIVIDE: begin
                    if (subtracts)
                        remainder <= reduced;
                    else
                        remainder <= doubled;
                    quotient <= {quotient[3:0], subtracts};
                    count    <= count + 3'd1;
                    if (count == 3'd4)
                        state <= REPORT;
                end
                default: begin
                    dx_q  <= column_dx + step_dx;
                    state <= IDLE;
                end
            endcase
        end
    end

    assign peak_dx = dx_q;

endmodule
