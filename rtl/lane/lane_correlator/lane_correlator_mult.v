// ==============================================================================
// lane_correlator_mult.v  Serial multiplier, four multiplier bits a cycle
// ==============================================================================

module lane_correlator_mult (
    input         clk,
    input         rst_n,
    input         start,
    input         short,
    input  [63:0] multiplicand,
    input  [31:0] multiplier,
    output        busy,
    output [95:0] product
);

    reg [63:0] operand;
    reg [31:0] digits;
    reg [63:0] high;
    reg [31:0] low;
    reg [2:0]  count;
    reg        short_run;
    reg        running;

    wire [67:0] partial = {4'd0, high} + operand * digits[3:0];
    wire [2:0]  last    = short_run ? 3'd4 : 3'd7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand    <= 64'd0;
            digits     <= 32'd0;
            high       <= 64'd0;
            low        <= 32'd0;
            count      <= 3'd0;
            short_run  <= 1'b0;
            running    <= 1'b0;
        end else if (start) begin
            operand    <= multiplicand;
            digits     <= multiplier;
            high       <= 64'd0;
            count      <= 3'd0;
            short_run  <= short;
            running    <= 1'b1;
        end else if (running) begin
            high    <= partial[67:4];
            low     <= {partial[3:0], low[31:4]};
            digits  <= {4'd0, digits[31:4]};
            count   <= count + 3'd1;
            running <= (count != last);
        end
    end

    // A short run takes 20 multiplier bits and leaves its product in
    // {high, low[31:12]}
    assign busy    = running;
    assign product = {high, low};

endmodule
