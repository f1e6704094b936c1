// ==============================================================================
// lane_correlator_mult.v  Serial multiplier, four multiplier bits a cycle
// ==============================================================================

module lane_correlator_mult (
    input         clk,
    input         rst_n,
    input         start,
    input         short,
    input  [59:0] multiplicand,
    input  [31:0] multiplier,
    output        busy,
    output [91:0] product
);

    reg [59:0] operand;
    reg [31:0] digits;
    reg [59:0] high;
    reg [31:0] low;
    reg [2:0]  count;
    reg        short_run;
    reg        running;

    wire [63:0] partial = {4'd0, high} + operand * digits[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand    <= 60'd0;
            digits     <= 32'd0;
            high       <= 60'd0;
            low        <= 32'd0;
            count      <= 3'd0;
            short_run  <= 1'b0;
            running    <= 1'b0;
        end else if (start) begin
            operand    <= multiplicand;
            digits     <= multiplier;
            high       <= 60'd0;
            count      <= 3'd0;
            short_run  <= short;
            running    <= 1'b1;
        end else if (running) begin
            high    <= partial[63:4];
            low     <= {partial[3:0], low[31:4]};
            digits  <= {4'd0, digits[31:4]};
            count   <= count + 3'd1;
            running <= (count != {!short_run, 2'b11});
        end
    end

    // A short run takes 16 multiplier bits and leaves its product in
    // {high, low[31:16]}
    assign busy    = running;
    assign product = {high, low};

endmodule
