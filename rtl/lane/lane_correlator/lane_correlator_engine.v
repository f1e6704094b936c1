// ==============================================================================
// lane_correlator_engine.v  Correlation sums of one search offset
// ==============================================================================

module lane_correlator_engine (
    input         clk,
    input         rst_n,
    input         step,
    input  [7:0]  tmpl_value,
    input         tmpl_valid,
    input  [7:0]  ref_value,
    input         acc_step,
    input         acc_first,
    input  [7:0]  acc_ref,
    input  [15:0] acc_ref_square,
    input         transfer,
    output [24:0] held_tr,
    output [16:0] held_r,
    output [24:0] held_rr
);

    // ==========================================================================
    // Product
    // ==========================================================================

    reg        used;
    reg [15:0] product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used    <= 1'b0;
            product <= 16'd0;
        end else if (step) begin
            used    <= tmpl_valid;
            product <= tmpl_value * ref_value;
        end
    end

    // ==========================================================================
    // Accumulators
    // ==========================================================================

    wire [24:0] add_tr = used ? {9'd0, product}        : 25'd0;
    wire [16:0] add_r  = used ? {9'd0, acc_ref}        : 17'd0;
    wire [24:0] add_rr = used ? {9'd0, acc_ref_square} : 25'd0;

    reg [24:0] sum_tr;
    reg [16:0] sum_r;
    reg [24:0] sum_rr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_tr <= 25'd0;
            sum_r  <= 17'd0;
            sum_rr <= 25'd0;
        end else if (acc_step) begin
            sum_tr <= (acc_first ? 25'd0 : sum_tr) + add_tr;
            sum_r  <= (acc_first ? 17'd0 : sum_r)  + add_r;
            sum_rr <= (acc_first ? 25'd0 : sum_rr) + add_rr;
        end
    end

    // ==========================================================================
    // Hold for the score unit
    // ==========================================================================

    reg [24:0] hold_tr;
    reg [16:0] hold_r;
    reg [24:0] hold_rr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_tr <= 25'd0;
            hold_r  <= 17'd0;
            hold_rr <= 25'd0;
        end else if (transfer) begin
            hold_tr <= sum_tr;
            hold_r  <= sum_r;
            hold_rr <= sum_rr;
        end
    end

    assign held_tr = hold_tr;
    assign held_r  = hold_r;
    assign held_rr = hold_rr;

endmodule
