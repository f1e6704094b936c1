// ==============================================================================
// lane_ref_store.v  Reference banks, slot arbiter and kernel window
// ==============================================================================

module lane_ref_store (
    input           clk,
    input           rst_n,

    input           wr_valid,
    input           wr_buffer,
    input  [4:0]    wr_line,
    input  [4:0]    wr_word,
    input  [63:0]   wr_data,
    output          wr_ready,

    input  [1:0]    slot_phase,
    input           pass_start,
    input           pass_buffer,

    input           fetch_valid,
    input           fetch_remote,
    input  [4:0]    fetch_word,
    input  [6:0]    fetch_line,
    input           fetch_window,
    input           fetch_slot,
    output [1023:0] window,

    input           srv_valid,
    input  [4:0]    srv_word,
    input  [19:0]   srv_lines,
    output          rsp_valid,
    output          rsp_side,
    output [255:0]  rsp_data,
    input           ret_valid,
    input  [255:0]  ret_data,

    input           corr_rd_req,
    input  [8:0]    corr_rd_addr,
    output          corr_rd_grant,
    output          corr_rd_valid,
    output [255:0]  corr_rd_data,

    output [2:0]    read_cycles
);

    // --------------------------------------------------------------------------
    // Write queue, beside the port registers
    // --------------------------------------------------------------------------

    wire [74:0] queue_head;
    wire        queue_not_empty;
    wire        queue_pop;

    lane_ref_store_fifo u_write_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (wr_valid),
        .push_data ({wr_buffer, wr_line, wr_word, wr_data}),
        .pop       (queue_pop),
        .head      (queue_head),
        .not_empty (queue_not_empty),
        .ready     (wr_ready)
    );

    // The queue head waits in a write register, which keeps the read select
    // of the queue out of every path that crosses the macro column.
    reg         write_valid;
    reg         write_buffer;
    reg  [4:0]  write_line;
    reg  [4:0]  write_word;
    reg  [63:0] write_data;
    wire        write_moves;

    assign queue_pop = queue_not_empty & (~write_valid | write_moves);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else if (queue_pop) begin
            write_valid <= 1'b1;
        end else if (write_moves) begin
            write_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            write_buffer <= queue_head[74];
            write_line   <= queue_head[73:69];
            write_word   <= queue_head[68:64];
            write_data   <= queue_head[63:0];
        end
    end

    // --------------------------------------------------------------------------
    // Mouth occupancy, beside the port registers
    // --------------------------------------------------------------------------

    // Each channel mouth holds one word for its two banks (A for banks 0 and
    // 1, B for banks 2 and 3). Its occupancy is kept here with the queue, so
    // that the pop decision never waits for a flag from across the column.
    reg  [1:0]  mouth_held;
    wire [1:0]  mouth_go;
    wire [1:0]  mouth_load;

    assign mouth_load[0] = write_valid & ~write_line[1] & (~mouth_held[0] | mouth_go[0]);
    assign mouth_load[1] = write_valid & write_line[1] & (~mouth_held[1] | mouth_go[1]);
    assign write_moves   = |mouth_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mouth_held <= 2'd0;
        end else begin
            mouth_held <= mouth_load | (mouth_held & ~mouth_go);
        end
    end

    // --------------------------------------------------------------------------
    // Mouth registers, channels A and B
    // --------------------------------------------------------------------------

    reg  [8:0]  mouth_a_addr;
    reg         mouth_a_bank;
    reg  [63:0] mouth_a_data;
    reg  [8:0]  mouth_b_addr;
    reg         mouth_b_bank;
    reg  [63:0] mouth_b_data;

    always @(posedge clk) begin
        if (mouth_load[0]) begin
            mouth_a_addr <= {write_buffer, write_line[4:2], write_word};
            mouth_a_bank <= write_line[0];
            mouth_a_data <= write_data;
        end
    end

    always @(posedge clk) begin
        if (mouth_load[1]) begin
            mouth_b_addr <= {write_buffer, write_line[4:2], write_word};
            mouth_b_bank <= write_line[0];
            mouth_b_data <= write_data;
        end
    end

    wire [17:0] mouth_addr = {mouth_b_addr, mouth_a_addr};
    wire [3:0]  mouth_cs   = {mouth_go[1] & mouth_b_bank, mouth_go[1] & ~mouth_b_bank,
                              mouth_go[0] & mouth_a_bank, mouth_go[0] & ~mouth_a_bank};

    // --------------------------------------------------------------------------
    // Kernel line clamp
    // --------------------------------------------------------------------------

    reg  [19:0] fetch_lines;
    reg  [7:0]  line_sum;
    integer     j;

    always @(*) begin
        fetch_lines = 20'd0;
        line_sum    = 8'd0;
        for (j = 0; j < 4; j = j + 1) begin
            line_sum = {fetch_line[6], fetch_line} + j;
            if (line_sum[7]) begin
                fetch_lines[5*j +: 5] = 5'd0;
            end else if (line_sum[6:5] != 2'b00) begin
                fetch_lines[5*j +: 5] = 5'd31;
            end else begin
                fetch_lines[5*j +: 5] = line_sum[4:0];
            end
        end
    end

    // --------------------------------------------------------------------------
    // Issue register, edge 0
    // --------------------------------------------------------------------------

    reg         issue_valid;
    reg         issue_remote;
    reg  [4:0]  issue_word;
    reg  [19:0] issue_lines;
    reg         issue_window;
    reg         issue_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        issue_remote <= fetch_remote;
        issue_word   <= fetch_word;
        issue_lines  <= fetch_lines;
        issue_window <= fetch_window;
        issue_slot   <= fetch_slot;
    end

    // --------------------------------------------------------------------------
    // Slot arbiter
    // --------------------------------------------------------------------------

    // Own kernel reads own the even slots and neighbour service the odd ones.
    wire own_go    = issue_valid & ~issue_remote & ~slot_phase[0];
    wire ret_go    = issue_valid & issue_remote;
    wire srv_go    = srv_valid & slot_phase[0];
    wire kernel_go = own_go | srv_go;

    // One write a cycle, channel A first. The two mouths feed disjoint banks,
    // so their words may reach the macros in either order.
    assign mouth_go[0]   = ~kernel_go & mouth_held[0];
    assign mouth_go[1]   = ~kernel_go & mouth_held[1] & ~mouth_held[0];
    assign corr_rd_grant = ~kernel_go & ~(|mouth_held) & corr_rd_req;

    // --------------------------------------------------------------------------
    // Bank rows
    // --------------------------------------------------------------------------

    wire [19:0] kernel_lines = srv_go ? srv_lines : issue_lines;
    wire [4:0]  kernel_word  = srv_go ? srv_word : issue_word;

    reg  [3:0]  bank_hit;
    reg  [11:0] bank_row;
    reg  [7:0]  line_bank;
    integer     line;
    integer     b;

    always @(*) begin
        bank_hit  = 4'd0;
        bank_row  = 12'd0;
        line_bank = 8'd0;
        for (line = 3; line >= 0; line = line - 1) begin
            line_bank[2*line +: 2] = kernel_lines[5*line +: 2];
            for (b = 0; b < 4; b = b + 1) begin
                if (kernel_lines[5*line +: 2] == b) begin
                    bank_hit[b]        = 1'b1;
                    bank_row[3*b +: 3] = kernel_lines[5*line + 2 +: 3];
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // Staging registers, edge 1
    // --------------------------------------------------------------------------

    integer     n;

    reg  [3:0]   stage_cs;
    reg  [1:0]   stage_we;
    reg  [35:0]  stage_addr;
    reg  [127:0] stage_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_cs <= 4'd0;
            stage_we <= 2'd0;
        end else begin
            if (kernel_go) begin
                stage_cs <= bank_hit;
            end else begin
                stage_cs <= mouth_cs | {4{corr_rd_grant}};
            end
            stage_we <= mouth_go;
        end
    end

    always @(posedge clk) begin
        for (n = 0; n < 4; n = n + 1) begin
            if (kernel_go) begin
                stage_addr[9*n +: 9] <= {pass_buffer, bank_row[3*n +: 3], kernel_word};
            end else if (mouth_go[n/2]) begin
                stage_addr[9*n +: 9] <= mouth_addr[9*(n/2) +: 9];
            end else if (corr_rd_grant) begin
                stage_addr[9*n +: 9] <= corr_rd_addr;
            end
        end
    end

    // A mouth register may take its next word at the edge that stages the
    // last one, so the write data is staged once more beside the pins.
    always @(posedge clk) begin
        stage_wdata <= {mouth_b_data, mouth_a_data};
    end

    // --------------------------------------------------------------------------
    // Reference banks, edge 2
    // --------------------------------------------------------------------------

    wire [255:0] bank_rdata;

    levee_sram_512x64 u_ref_bank0 (
        .clk   (clk),
        .cs    (stage_cs[0]),
        .we    (stage_we[0]),
        .addr  (stage_addr[8:0]),
        .wdata (stage_wdata[63:0]),
        .rdata (bank_rdata[63:0])
    );

    levee_sram_512x64 u_ref_bank1 (
        .clk   (clk),
        .cs    (stage_cs[1]),
        .we    (stage_we[0]),
        .addr  (stage_addr[17:9]),
        .wdata (stage_wdata[63:0]),
        .rdata (bank_rdata[127:64])
    );

    levee_sram_512x64 u_ref_bank2 (
        .clk   (clk),
        .cs    (stage_cs[2]),
        .we    (stage_we[1]),
        .addr  (stage_addr[26:18]),
        .wdata (stage_wdata[127:64]),
        .rdata (bank_rdata[191:128])
    );

    levee_sram_512x64 u_ref_bank3 (
        .clk   (clk),
        .cs    (stage_cs[3]),
        .we    (stage_we[1]),
        .addr  (stage_addr[35:27]),
        .wdata (stage_wdata[127:64]),
        .rdata (bank_rdata[255:192])
    );

    // --------------------------------------------------------------------------
    // Read tags, edges 1 to 3
    // --------------------------------------------------------------------------

    reg  [2:0]  tag_own;
    reg  [2:0]  tag_ret;
    reg  [2:0]  tag_srv;
    reg  [2:0]  tag_corr;
    reg  [2:0]  tag_first;
    reg  [2:0]  tag_window;
    reg  [2:0]  tag_slot;
    reg  [2:0]  tag_side;
    reg  [23:0] tag_select;
    reg         first_armed;

    wire first_go = own_go & first_armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_own   <= 3'd0;
            tag_ret   <= 3'd0;
            tag_srv   <= 3'd0;
            tag_corr  <= 3'd0;
            tag_first <= 3'd0;
        end else begin
            tag_own   <= {tag_own[1:0], own_go};
            tag_ret   <= {tag_ret[1:0], ret_go};
            tag_srv   <= {tag_srv[1:0], srv_go};
            tag_corr  <= {tag_corr[1:0], corr_rd_grant};
            tag_first <= {tag_first[1:0], first_go};
        end
    end

    // Slot 1 serves the right neighbour and slot 3 the left one, so the
    // slot of a service read gives the side of its response.
    always @(posedge clk) begin
        tag_window <= {tag_window[1:0], issue_window};
        tag_slot   <= {tag_slot[1:0], issue_slot};
        tag_side   <= {tag_side[1:0], ~slot_phase[1]};
        tag_select <= {tag_select[15:0], line_bank};
    end

    // --------------------------------------------------------------------------
    // Capture registers, edge 3
    // --------------------------------------------------------------------------

    // The macro holds its output until the next read, so the capture
    // registers load every cycle without an enable.
    reg  [255:0] capture;

    always @(posedge clk) begin
        capture <= bank_rdata;
    end

    // --------------------------------------------------------------------------
    // Bank select and window register, edge 4
    // --------------------------------------------------------------------------

    wire [7:0]   select = tag_select[23:16];
    wire [255:0] line_data;

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_line
            assign line_data[64*g +: 64] = capture[64*select[2*g +: 2] +: 64];
        end
    endgenerate

    reg  [63:0]  window_word [0:15];
    integer      m;

    wire         window_load = tag_own[2] | (tag_ret[2] & ret_valid);
    wire [3:0]   window_base = {tag_window[2], 2'b00, tag_slot[2]};
    wire [255:0] window_data = tag_ret[2] ? ret_data : line_data;

    always @(posedge clk) begin
        if (window_load) begin
            for (m = 0; m < 4; m = m + 1) begin
                window_word[window_base + 2*m] <= window_data[64*m +: 64];
            end
        end
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_window
            assign window[64*g +: 64] = window_word[g];
        end
    endgenerate

    // --------------------------------------------------------------------------
    // Neighbour response and correlator data
    // --------------------------------------------------------------------------

    assign rsp_valid     = tag_srv[2];
    assign rsp_side      = tag_side[2];
    assign rsp_data      = line_data;
    assign corr_rd_valid = tag_corr[2];
    assign corr_rd_data  = capture;

    // --------------------------------------------------------------------------
    // Reference-read latency
    // --------------------------------------------------------------------------

    reg  [2:0] latency_count;
    reg  [2:0] latency;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_armed   <= 1'b0;
            latency_count <= 3'd0;
            latency       <= 3'd0;
        end else begin
            if (pass_start) begin
                first_armed <= 1'b1;
            end else if (first_go) begin
                first_armed <= 1'b0;
            end
            if (first_go) begin
                latency_count <= 3'd1;
            end else if (latency_count != 3'd0) begin
                latency_count <= latency_count + 3'd1;
            end
            if (tag_first[2]) begin
                latency       <= latency_count + 3'd1;
                latency_count <= 3'd0;
            end
        end
    end

    assign read_cycles = latency;

endmodule
