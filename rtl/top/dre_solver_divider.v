// ==============================================================================
// dre_solver_divider.v  Saturating quotient of 512 D_i over D
// ==============================================================================

module dre_solver_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [49:0] numerator,
    input  wire [48:0] denominator,
    output reg         done,
    output reg  [15:0] quotient
);

    wire        negative  = numerator[49];
    wire [49:0] magnitude = negative ? (~numerator + 50'd1) : numerator;

    reg         running;
    reg         first;
    reg         flip;
    reg  [3:0]  steps;
    reg  [57:0] remainder;
    reg  [63:0] divisor;
    reg  [48:0] limit;
    reg  [14:0] bits;

    // The step test is the borrow of the subtraction itself, and both signs
    // of the last quotient are prepared from bits, so that the test drives
    // only the selects.
    wire [58:0] difference  = {1'b0, remainder} - {1'b0, divisor[57:0]};
    wire        fits        = (divisor[63:58] == 6'd0) & ~difference[58];
    wire [14:0] shifted     = {bits[13:0], fits};
    wire [14:0] kept        = {1'b0, bits[13:0]};
    wire [14:0] negated     = ~kept + 15'd1;
    wire [15:0] result_one  = flip ? {~kept, 1'b1} : {kept, 1'b1};
    wire [15:0] result_zero = flip ? {negated, 1'b0} : {kept, 1'b0};

    // The first step compares against D << 15. Any quotient of 32768 or more
    // saturates, so the remaining 15 steps never overflow the quotient.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            first     <= 1'b0;
            flip      <= 1'b0;
            steps     <= 4'd0;
            remainder <= 58'd0;
            divisor   <= 64'd0;
            limit     <= 49'd0;
            bits      <= 15'd0;
            done      <= 1'b0;
            quotient  <= 16'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running   <= 1'b1;
                first     <= 1'b1;
                flip      <= negative;
                steps     <= 4'd0;
                remainder <= {magnitude[48:0], 9'd0};
                divisor   <= {denominator, 15'd0};
                limit     <= denominator;
                bits      <= 15'd0;
            end else if (running) begin
                first   <= 1'b0;
                divisor <= divisor >> 1;
                if (first) begin
                    if (limit == 49'd0) begin
                        running  <= 1'b0;
                        done     <= 1'b1;
                        quotient <= 16'd0;
                    end else if (fits) begin
                        running  <= 1'b0;
                        done     <= 1'b1;
                        quotient <= flip ? 16'h8000 : 16'h7FFF;
                    end
                end else begin
                    steps <= steps + 4'd1;
                    bits  <= shifted;
                    if (fits) begin
                        remainder <= difference[57:0];
                    end
                    if (steps == 4'd14) begin
                        running  <= 1'b0;
                        done     <= 1'b1;
                        quotient <= fits ? result_one : result_zero;
                    end
                end
            end
        end
    end

endmodule
