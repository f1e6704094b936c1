// ==============================================================================
// dre_live_dist.v  Live FIFO read and live window distribution
// ==============================================================================

module dre_live_dist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rd_empty,
    input  wire [34:0] rd_entry,
    output wire        rd_en,
    input  wire        take,
    input  wire        take_buffer,
    output reg  [3:0]  live_valid,
    output reg         live_buffer,
    output reg  [2:0]  live_line,
    output reg  [4:0]  live_word,
    output reg  [63:0] live_data,
    output reg         ev_drop,
    output reg         ev_drop_overrun,
    output reg         ev_start,
    output reg         ev_start_lost,
    output reg         ev_window_begin,
    output reg         ev_window_done
);

    // ==========================================================================
    // FIFO read
    // ==========================================================================

    reg        entry_valid;
    reg [34:0] entry;

    assign rd_en = ~rd_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry       <= 35'd0;
        end else begin
            entry_valid <= rd_en;
            if (rd_en) begin
                entry <= rd_entry;
            end
        end
    end

    // ==========================================================================
    // Beat position
    // ==========================================================================

    reg         frame_active;
    wire        entry_overrun = entry[34];
    wire        entry_sof     = entry[33];
    wire        entry_beat    = entry[32];
    wire        entry_reset   = ~entry_beat & entry[0];
    wire        drop_current  = frame_active & entry_valid & (entry_overrun | entry_sof | entry_reset);
    wire        beat_taken    = entry_valid & entry_beat & (entry_sof | frame_active);

    reg  [12:0] position;
    wire [12:0] beat_position = entry_sof ? 13'd0 : position;
    wire [4:0]  beat_row      = beat_position[12:8];
    wire [7:0]  beat_column   = beat_position[7:0];
    wire        in_window     = (beat_row >= 5'd12) & (beat_row <= 5'd19);
    wire        word_ready    = beat_taken & take & in_window & beat_column[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position     <= 13'd0;
            frame_active <= 1'b0;
        end else if (beat_taken) begin
            position     <= beat_position + 13'd1;
            frame_active <= (beat_position != 13'd8191);
        end else if (drop_current) begin
            frame_active <= 1'b0;
        end
    end

    // ==========================================================================
    // Frame events
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_drop         <= 1'b0;
            ev_drop_overrun <= 1'b0;
            ev_start        <= 1'b0;
            ev_start_lost   <= 1'b0;
            ev_window_begin <= 1'b0;
            ev_window_done  <= 1'b0;
        end else begin
            ev_drop         <= drop_current;
            ev_drop_overrun <= entry_valid & entry_overrun;
            ev_start        <= entry_valid & entry_sof;
            ev_start_lost   <= entry_valid & entry_sof & ~entry_beat;
            ev_window_begin <= beat_taken & (beat_position == {5'd11, 8'd255});
            ev_window_done  <= word_ready & (beat_position == {5'd19, 8'd255});
        end
    end

    // ==========================================================================
    // Word packing and distribution
    // ==========================================================================

    reg [31:0] low_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_half    <= 32'd0;
            live_valid  <= 4'd0;
            live_buffer <= 1'b0;
            live_line   <= 3'd0;
            live_word   <= 5'd0;
            live_data   <= 64'd0;
        end else begin
            if (beat_taken & ~beat_column[0]) begin
                low_half <= entry[31:0];
            end

            live_valid <= 4'd0;
            if (word_ready) begin
                live_valid[beat_column[7:6]] <= 1'b1;
                live_buffer <= take_buffer;
                live_line   <= {~beat_row[2], beat_row[1:0]};
                live_word   <= beat_column[5:1];
                live_data   <= {entry[31:0], low_half};
            end
        end
    end

endmodule
