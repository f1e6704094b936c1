// ==============================================================================
// dre_fs_rx.v  Frame-store link capture and reference distribution
// ==============================================================================

module dre_fs_rx (
    input  wire        clk,
    input  wire        gclk,
    input  wire        rst_n,
    input  wire        fs_valid,
    input  wire        fs_sof,
    input  wire [63:0] fs_data,
    output reg         fs_ready,
    input  wire [3:0]  ref_ready,
    input  wire [1:0]  buffer_free,
    output reg  [3:0]  ref_valid,
    output reg         ref_buffer,
    output reg  [4:0]  ref_line,
    output reg  [4:0]  ref_word,
    output reg  [63:0] ref_data,
    output wire        link_busy,
    output reg         ev_frame_start,
    output reg         ev_frame_done,
    output reg         ev_short,
    output reg         ev_long
);

    // ==========================================================================
    // Die edge and wake stage (free clock)
    // ==========================================================================

    // The second stage holds a word for the cycle in which the link gate is
    // still opening. The gated logic never sees a word straight from the pins.
    reg        edge_valid;
    reg        edge_sof;
    reg [63:0] edge_data;
    reg        wake_valid;
    reg        wake_sof;
    reg [63:0] wake_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
            edge_sof   <= 1'b0;
            edge_data  <= 64'd0;
            wake_valid <= 1'b0;
            wake_sof   <= 1'b0;
            wake_data  <= 64'd0;
        end else begin
            edge_valid <= fs_valid & fs_ready;
            edge_sof   <= fs_sof;
            edge_data  <= fs_data;
            wake_valid <= edge_valid;
            wake_sof   <= edge_sof;
            wake_data  <= edge_data;
        end
    end

    // ==========================================================================
    // Skid buffer
    // ==========================================================================

    reg  [64:0] skid_mem [0:3];
    reg  [1:0]  skid_read;
    reg  [1:0]  skid_write;
    reg  [2:0]  skid_count;

    wire        skid_empty = (skid_count == 3'd0);
    wire        head_valid = ~skid_empty | wake_valid;
    wire [64:0] head       = skid_empty ? {wake_sof, wake_data} : skid_mem[skid_read];
    wire        head_sof   = head[64];

    // ==========================================================================
    // Word counting
    // ==========================================================================

    reg         in_frame;
    reg         seen_frame;
    reg         load_buffer;
    reg  [11:0] word_count;

    wire        lanes_ready = &ref_ready;
    wire        next_buffer = seen_frame ? ~load_buffer : 1'b0;
    wire        cut_frame   = head_valid & head_sof & in_frame;
    wire        start_frame = head_valid & head_sof & ~in_frame & buffer_free[next_buffer] & lanes_ready;
    wire        write_word  = head_valid & ~head_sof & in_frame & lanes_ready;
    wire        drop_word   = head_valid & ~head_sof & ~in_frame;
    wire        head_taken  = start_frame | write_word | drop_word;
    wire [11:0] word_index  = start_frame ? 12'd0 : word_count;

    wire        skid_push   = wake_valid & ~(skid_empty & head_taken);
    wire        skid_pop    = ~skid_empty & head_taken;

    always @(posedge gclk) begin
        if (skid_push) begin
            skid_mem[skid_write] <= {wake_sof, wake_data};
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            skid_read  <= 2'd0;
            skid_write <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (skid_push) begin
                skid_write <= skid_write + 2'd1;
            end
            if (skid_pop) begin
                skid_read <= skid_read + 2'd1;
            end
            if (skid_push & ~skid_pop) begin
                skid_count <= skid_count + 3'd1;
            end else if (skid_pop & ~skid_push) begin
                skid_count <= skid_count - 3'd1;
            end
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame    <= 1'b0;
            seen_frame  <= 1'b0;
            load_buffer <= 1'b0;
            word_count  <= 12'd0;
        end else begin
            if (start_frame) begin
                seen_frame  <= 1'b1;
                load_buffer <= next_buffer;
            end
            if (cut_frame) begin
                in_frame <= 1'b0;
            end else if (start_frame | write_word) begin
                in_frame   <= (word_index != 12'd4095);
                word_count <= word_index + 12'd1;
            end
        end
    end

    // ==========================================================================
    // Distribution to the lanes
    // ==========================================================================

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid      <= 4'd0;
            ref_buffer     <= 1'b0;
            ref_line       <= 5'd0;
            ref_word       <= 5'd0;
            ref_data       <= 64'd0;
            ev_frame_start <= 1'b0;
            ev_frame_done  <= 1'b0;
            ev_short       <= 1'b0;
            ev_long        <= 1'b0;
        end else begin
            ref_valid <= 4'd0;
            if (start_frame | write_word) begin
                ref_valid[word_index[6:5]] <= 1'b1;
                ref_buffer <= start_frame ? next_buffer : load_buffer;
                ref_line   <= word_index[11:7];
                ref_word   <= word_index[4:0];
                ref_data   <= head[63:0];
            end
            ev_frame_start <= start_frame;
            ev_frame_done  <= cut_frame | (write_word & (word_index == 12'd4095));
            ev_short       <= cut_frame;
            ev_long        <= drop_word & seen_frame;
        end
    end

    // ==========================================================================
    // Link ready
    // ==========================================================================

    // Words are counted at the pins so that fs_ready falls before the first
    // word of a frame for which no reference buffer is free.
    reg  [12:0] port_count;
    reg         port_seen;
    reg         port_buffer;

    wire        edge_start  = edge_valid & edge_sof;
    wire        frame_seen  = port_seen | edge_start;
    wire        frame_buf   = edge_start ? (port_seen & ~port_buffer) : port_buffer;
    wire [12:0] frame_words = (edge_start ? 13'd1 : (port_count + {12'd0, edge_valid})) + {12'd0, fs_ready};
    wire        frame_end   = ~frame_seen | (frame_words >= 13'd4096);
    wire        buffer_open = ~frame_end | buffer_free[frame_seen & ~frame_buf];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_count  <= 13'd0;
            port_seen   <= 1'b0;
            port_buffer <= 1'b0;
        end else if (edge_start) begin
            port_count  <= 13'd1;
            port_seen   <= 1'b1;
            port_buffer <= frame_buf;
        end else if (edge_valid & (port_count != 13'd4096)) begin
            port_count <= port_count + 13'd1;
        end
    end

    // Every word already accepted must fit the skid buffer if the lanes stop
    // taking words now: the skid contents, both pin stages, the word that may
    // arrive at this edge and the one that the new value would let in.
    wire [2:0] in_flight = skid_count + {2'd0, edge_valid} + {2'd0, wake_valid} + {2'd0, fs_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fs_ready <= 1'b0;
        end else begin
            fs_ready <= (in_flight <= 3'd3) & lanes_ready & buffer_open;
        end
    end

    assign link_busy = edge_valid | wake_valid | ~skid_empty | (|ref_valid)
                     | ev_frame_start | ev_frame_done | ev_long;

endmodule
