// ==============================================================================
// lane_live_store.v  Live window bank with template binning
// ==============================================================================

module lane_live_store (
    input          clk,
    input          rst_n,
    input          wr_valid,
    input          wr_buffer,
    input  [2:0]   wr_line,
    input  [4:0]   wr_word,
    input  [63:0]  wr_data,
    output [767:0] tmpl_flat,
    input          grd_rd_req,
    input          grd_rd_buffer,
    input  [2:0]   grd_rd_line,
    input  [4:0]   grd_rd_word,
    output         grd_rd_valid,
    output [63:0]  grd_rd_data,
    input          corr_rd_req,
    input  [8:0]   corr_rd_addr,
    output         corr_rd_grant,
    output         corr_rd_valid,
    output [63:0]  corr_rd_data
);

    // ==========================================================================
    // Write FIFO
    // ==========================================================================

    wire        fifo_empty;
    wire [72:0] fifo_head;
    wire        write_issue = !grd_rd_req && !fifo_empty;
    wire        corr_issue  = !grd_rd_req && fifo_empty && corr_rd_req;

    lane_live_store_fifo u_write_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (wr_valid),
        .push_data ({wr_buffer, wr_line, wr_word, wr_data}),
        .pop       (write_issue),
        .empty     (fifo_empty),
        .head      (fifo_head)
    );

    // ==========================================================================
    // Bank port staging, gradient reads, then writes, then correlator reads
    // ==========================================================================

    reg        port_cs;
    reg        port_we;
    reg [8:0]  port_addr;
    reg [63:0] port_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_cs    <= 1'b0;
            port_we    <= 1'b0;
            port_addr  <= 9'd0;
            port_wdata <= 64'd0;
        end else begin
            port_cs <= grd_rd_req || write_issue || corr_issue;
            port_we <= write_issue;
            if (grd_rd_req)
                port_addr <= {grd_rd_buffer, grd_rd_line, grd_rd_word};
            else if (write_issue)
                port_addr <= fifo_head[72:64];
            else if (corr_issue)
                port_addr <= corr_rd_addr;
            if (write_issue)
                port_wdata <= fifo_head[63:0];
        end
    end

    // ==========================================================================
    // Live bank
    // ==========================================================================

    wire [63:0] bank_rdata;

    levee_sram_512x64 u_live_bank (
        .clk   (clk),
        .cs    (port_cs),
        .we    (port_we),
        .addr  (port_addr),
        .wdata (port_wdata),
        .rdata (bank_rdata)
    );

    // ==========================================================================
    // Read capture
    // ==========================================================================

    reg        read_issued;
    reg        read_in_macro;
    reg        capture_valid;
    reg        corr_issued;
    reg        corr_in_macro;
    reg        corr_valid;
    reg [63:0] capture_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued   <= 1'b0;
            read_in_macro <= 1'b0;
            capture_valid <= 1'b0;
            corr_issued   <= 1'b0;
            corr_in_macro <= 1'b0;
            corr_valid    <= 1'b0;
            capture_data  <= 64'd0;
        end else begin
            read_issued   <= grd_rd_req;
            read_in_macro <= read_issued;
            capture_valid <= read_in_macro;
            corr_issued   <= corr_issue;
            corr_in_macro <= corr_issued;
            corr_valid    <= corr_in_macro;
            if (read_in_macro || corr_in_macro)
                capture_data <= bank_rdata;
        end
    end

    assign grd_rd_valid  = capture_valid;
    assign grd_rd_data   = capture_data;
    assign corr_rd_grant = corr_issue;
    assign corr_rd_valid = corr_valid;
    assign corr_rd_data  = capture_data;

    // ==========================================================================
    // Template
    // ==========================================================================

    lane_live_store_binning u_binning (
        .clk         (clk),
        .rst_n       (rst_n),
        .wr_valid    (wr_valid),
        .wr_line     (wr_line),
        .wr_word     (wr_word),
        .wr_data     (wr_data),
        .tmpl_flat   (tmpl_flat)
    );

endmodule
