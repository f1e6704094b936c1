// ==============================================================================
// dre_sensor_rx.v  Sensor capture and live FIFO to clk
// ==============================================================================

module dre_sensor_rx (
    input  wire        sen_clk,
    input  wire        sen_rst_n,
    input  wire        sen_valid,
    input  wire        sen_sof,
    input  wire [31:0] sen_data,
    input  wire        test_mode,
    input  wire        clk,
    input  wire        gclk,
    input  wire        rst_n,
    input  wire        rd_en,
    output wire        rd_empty,
    output wire        rd_pending,
    output wire [34:0] rd_entry
);

    localparam LAST_BEAT = 13'd8191;

    // ==========================================================================
    // Core reset into sen_clk
    // ==========================================================================

    // The FIFO's write side is cleared by the core's reset, asserted at once
    // and released after two sen_clk edges. A sensor reset leaves the FIFO and
    // its pointers as they are, so that every beat taken before it reaches
    // the core, and is passed on as a marker behind those beats.
    wire write_rst_n;

    levee_reset_sync u_core_reset (
        .clk       (sen_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (write_rst_n)
    );

    // ==========================================================================
    // Capture at the die edge
    // ==========================================================================

    // The sensor reset is sampled beside the beat: a beat is taken at an edge
    // at which sen_rst_n was high before it, and a beat taken is written even
    // if the reset falls before its write.
    reg        cap_valid;
    reg        cap_run;
    reg        cap_sof;
    reg [31:0] cap_data;

    always @(posedge sen_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            cap_valid <= 1'b0;
            cap_run   <= 1'b0;
            cap_sof   <= 1'b0;
            cap_data  <= 32'd0;
        end else begin
            cap_valid <= sen_valid & sen_rst_n;
            cap_run   <= sen_rst_n;
            cap_sof   <= sen_sof;
            cap_data  <= sen_data;
        end
    end

    // ==========================================================================
    // Read pointer into sen_clk
    // ==========================================================================

    wire [4:0] read_sync;
    reg  [4:0] read_gray;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_read_sync
            levee_sync u_sync (
                .clk   (sen_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_sync[bit_index])
            );
        end
    endgenerate

    // ==========================================================================
    // Write side
    // ==========================================================================

    reg  [4:0]  write_ptr;
    reg  [4:0]  write_gray;
    reg         run_seen;
    reg         active;
    reg         aborted;
    reg  [12:0] beat_count;
    reg         pend_overrun;
    reg         pend_frame;
    reg         pend_reset;
    reg  [34:0] fifo_mem [0:15];

    // A marker entry has no beat: bit 34 marks an overrun of the frame in
    // progress, bit 33 a frame start whose beat was lost, and bit 0 a sensor
    // reset. The core reads them in that order.
    wire fifo_full   = (write_gray == {~read_sync[4:3], read_sync[2:0]});
    wire reset_fall  = run_seen & ~cap_run;
    wire new_frame   = cap_valid & cap_run & cap_sof;
    wire in_frame    = cap_valid & cap_run & ~cap_sof & active & ~aborted;
    wire pending     = pend_overrun | pend_frame | pend_reset | reset_fall;
    wire reset_mark  = pend_reset | reset_fall;

    // A pending marker goes out before any later beat. A start of frame that
    // meets an unsent frame marker is turned into a second marker, so that
    // every frame start reaches the core and the pairing holds.
    wire mark_write  = pending & ~fifo_full & ~(new_frame & ~pend_frame);
    wire merge_write = pending & ~fifo_full & new_frame & ~pend_frame;
    wire beat_write  = ~pending & ~fifo_full & (new_frame | in_frame);
    wire fifo_write  = mark_write | merge_write | beat_write;
    wire beat_lost   = ~fifo_full ? (mark_write & new_frame) : (new_frame | in_frame);

    wire [34:0] write_entry = mark_write ? {pend_overrun, pend_frame, 1'b0, 31'd0, reset_mark}
                                         : {pend_overrun, cap_sof, 1'b1, cap_data};

    wire [4:0] write_next = write_ptr + 5'd1;

    always @(posedge sen_clk) begin
        if (fifo_write) begin
            fifo_mem[write_ptr[3:0]] <= write_entry;
        end
    end

    always @(posedge sen_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_ptr    <= 5'd0;
            write_gray   <= 5'd0;
            run_seen     <= 1'b0;
            active       <= 1'b0;
            aborted      <= 1'b0;
            beat_count   <= 13'd0;
            pend_overrun <= 1'b0;
            pend_frame   <= 1'b0;
            pend_reset   <= 1'b0;
        end else begin
            run_seen <= cap_run;

            if (fifo_write) begin
                write_ptr  <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end

            // The sensor reset ends the frame in progress on the write side.
            if (!cap_run) begin
                active     <= 1'b0;
                aborted    <= 1'b0;
                beat_count <= 13'd0;
            end else if (new_frame) begin
                active     <= 1'b1;
                aborted    <= beat_lost;
                beat_count <= 13'd1;
            end else if (in_frame & beat_lost) begin
                aborted <= 1'b1;
            end else if (beat_write) begin
                beat_count <= beat_count + 13'd1;
                active     <= (beat_count != LAST_BEAT);
            end

            if (mark_write | merge_write) begin
                pend_overrun <= 1'b0;
            end else if (in_frame & beat_lost) begin
                pend_overrun <= 1'b1;
            end

            if (new_frame & beat_lost) begin
                pend_frame <= 1'b1;
            end else if (mark_write) begin
                pend_frame <= 1'b0;
            end

            if (mark_write | merge_write) begin
                pend_reset <= 1'b0;
            end else if (reset_fall) begin
                pend_reset <= 1'b1;
            end
        end
    end

    // ==========================================================================
    // Crossings into clk
    // ==========================================================================

    wire [4:0] write_sync;
    reg  [4:0] write_bin;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_write_sync
            levee_sync u_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_sync[bit_index])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bin <= 5'd0;
        end else begin
            write_bin[4] <= write_sync[4];
            write_bin[3] <= ^write_sync[4:3];
            write_bin[2] <= ^write_sync[4:2];
            write_bin[1] <= ^write_sync[4:1];
            write_bin[0] <= ^write_sync[4:0];
        end
    end

    // ==========================================================================
    // Read side
    // ==========================================================================

    reg  [4:0] read_ptr;
    wire [4:0] read_next = read_ptr + 5'd1;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr  <= 5'd0;
            read_gray <= 5'd0;
        end else if (rd_en) begin
            read_ptr  <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    assign rd_pending = (write_bin != read_ptr);
    assign rd_empty   = ~rd_pending;
    assign rd_entry   = fifo_mem[read_ptr[3:0]];

endmodule
