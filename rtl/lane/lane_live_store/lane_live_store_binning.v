// ==============================================================================
// lane_live_store_binning.v  Template 4x4 binning of the live window
// ==============================================================================

module lane_live_store_binning (
    input          clk,
    input          rst_n,
    input          wr_valid,
    input  [2:0]   wr_line,
    input  [4:0]   wr_word,
    input  [63:0]  wr_data,
    output [767:0] tmpl_flat
);

    // ==========================================================================
    // Half-word sums
    // ==========================================================================

    // Words 4 to 27 hold template columns 8 to 55
    wire       template_word = (wr_word >= 5'd4) && (wr_word <= 5'd27);
    wire [4:0] word_pair     = wr_word - 5'd4;

    wire [9:0] low_sum  = {2'b00, wr_data[7:0]}   + {2'b00, wr_data[15:8]}
                        + {2'b00, wr_data[23:16]} + {2'b00, wr_data[31:24]};
    wire [9:0] high_sum = {2'b00, wr_data[39:32]} + {2'b00, wr_data[47:40]}
                        + {2'b00, wr_data[55:48]} + {2'b00, wr_data[63:56]};

    reg       stage_valid;
    reg       stage_row;
    reg [4:0] stage_pair;
    reg       stage_first;
    reg [9:0] stage_low;
    reg [9:0] stage_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_row   <= 1'b0;
            stage_pair  <= 5'd0;
            stage_first <= 1'b0;
            stage_low   <= 10'd0;
            stage_high  <= 10'd0;
        end else begin
            stage_valid <= wr_valid && template_word;
            if (wr_valid) begin
                stage_row   <= wr_line[2];
                stage_pair  <= word_pair;
                stage_first <= (wr_line[1:0] == 2'd0);
                stage_low   <= low_sum;
                stage_high  <= high_sum;
            end
        end
    end

    // ==========================================================================
    // Bin accumulators
    // ==========================================================================

    // One row of 48 sums is built at a time. The first line of row 4 moves
    // each finished row 3 mean to its own register before reloading the sum.
    wire [575:0] bin_sums;
    reg  [23:0]  pair_sums;
    integer      k;

    always @* begin
        pair_sums = 24'd0;
        for (k = 0; k < 24; k = k + 1)
            pair_sums = pair_sums | ({24{stage_pair == k}} & bin_sums[24*k +: 24]);
    end

    wire [11:0] low_base  = stage_first ? 12'd0 : pair_sums[11:0];
    wire [11:0] high_base = stage_first ? 12'd0 : pair_sums[23:12];
    wire [11:0] low_next  = low_base + {2'b00, stage_low};
    wire [11:0] high_next = high_base + {2'b00, stage_high};
    wire        row_move  = stage_first && stage_row;

    genvar bin;
    generate
        for (bin = 0; bin < 48; bin = bin + 1) begin : bin_g
            reg [11:0] sum;
            reg [7:0]  upper_mean;
            wire       hit = stage_valid && (stage_pair == (bin / 2));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum        <= 12'd0;
                    upper_mean <= 8'd0;
                end else if (hit) begin
                    sum <= (bin % 2) ? high_next : low_next;
                    if (row_move)
                        upper_mean <= sum[11:4];
                end
            end

            assign bin_sums[12*bin +: 12]     = sum;
            assign tmpl_flat[8*bin +: 8]      = upper_mean;
            assign tmpl_flat[8*(bin+48) +: 8] = sum[11:4];
        end
    endgenerate

endmodule
