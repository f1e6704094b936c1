// ==============================================================================
// dre_regs.v  Register file and register-port crossing
// ==============================================================================

module dre_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,
    input  wire        publish,
    input  wire        publish_dropped,
    input  wire [11:0] publish_tx,
    input  wire [9:0]  publish_ty,
    input  wire [9:0]  publish_sigma,
    input  wire [6:0]  publish_flags,
    input  wire [15:0] publish_frame_cycles,
    input  wire [15:0] publish_search_cycles,
    input  wire [2:0]  publish_read_cycles,
    input  wire [6:0]  status_set,
    output reg  [31:0] var_floor,
    output reg  [15:0] pivot_floor
);

    // ==========================================================================
    // Register port in cfg_clk
    // ==========================================================================

    reg         port_req;
    reg         port_we;
    reg  [7:0]  port_addr;
    reg  [31:0] port_wdata;
    wire        ack_sync;
    reg         core_ack;
    reg  [31:0] core_rdata;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            port_req <= 1'b0;
        end else begin
            port_req <= cfg_req;
        end
    end

    // The request fields are loaded with the rising request and have no
    // reset, so that a cfg_rst_n in mid-access cannot change them under a
    // request that the core has already seen.
    always @(posedge cfg_clk) begin
        if (cfg_req & ~port_req) begin
            port_we    <= cfg_we;
            port_addr  <= cfg_addr;
            port_wdata <= cfg_wdata;
        end
    end

    levee_sync u_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= ack_sync;
            if (ack_sync & ~cfg_ack) begin
                cfg_rdata <= core_rdata;
            end
        end
    end

    // ==========================================================================
    // Access in clk
    // ==========================================================================

    wire req_sync;

    levee_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (port_req),
        .q     (req_sync)
    );

    wire       access  = req_sync & ~core_ack;
    wire       mapped  = (port_addr[1:0] == 2'b00);
    wire [5:0] word    = port_addr[7:2];
    wire       write   = access & port_we & mapped;

    // ==========================================================================
    // Registers
    // ==========================================================================

    reg  [6:0]  status;
    reg  [31:0] frame_count;
    reg  [31:0] drop_count;
    reg  [11:0] warp_tx;
    reg  [9:0]  warp_ty;
    reg  [9:0]  warp_sigma;
    reg  [15:0] frame_cycles;
    reg  [15:0] search_cycles;
    reg  [2:0]  read_cycles;
    reg  [6:0]  last_flags;

    wire [6:0]  status_clear = (write & (word == 6'h01)) ? port_wdata[6:0] : 7'd0;
    wire [6:0]  status_new   = status_set | (publish ? publish_flags : 7'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status        <= 7'd0;
            var_floor     <= 32'h00002400;
            pivot_floor   <= 16'h0100;
            frame_count   <= 32'd0;
            drop_count    <= 32'd0;
            warp_tx       <= 12'd0;
            warp_ty       <= 10'd0;
            warp_sigma    <= 10'd0;
            frame_cycles  <= 16'd0;
            search_cycles <= 16'd0;
            read_cycles   <= 3'd0;
            last_flags    <= 7'd0;
        end else begin
            status <= (status & ~status_clear) | status_new;

            if (write & (word == 6'h02)) begin
                var_floor <= port_wdata;
            end
            if (write & (word == 6'h03)) begin
                pivot_floor <= port_wdata[15:0];
            end

            if (publish) begin
                frame_count   <= frame_count + 32'd1;
                drop_count    <= drop_count + {31'd0, publish_dropped};
                warp_tx       <= publish_tx;
                warp_ty       <= publish_ty;
                warp_sigma    <= publish_sigma;
                frame_cycles  <= publish_frame_cycles;
                search_cycles <= publish_search_cycles;
                read_cycles   <= publish_read_cycles;
                last_flags    <= publish_flags;
            end
        end
    end

    // ==========================================================================
    // Read data and acknowledge
    // ==========================================================================

    reg [31:0] read_value;

    always @(*) begin
        case (word)
            6'h00:   read_value = 32'h4C445245;
            6'h01:   read_value = {25'd0, status};
            6'h02:   read_value = var_floor;
            6'h03:   read_value = {16'd0, pivot_floor};
            6'h04:   read_value = frame_count;
            6'h05:   read_value = drop_count;
            6'h06:   read_value = {{20{warp_tx[11]}}, warp_tx};
            6'h07:   read_value = {{22{warp_ty[9]}}, warp_ty};
            6'h08:   read_value = {{22{warp_sigma[9]}}, warp_sigma};
            6'h09:   read_value = {16'd0, frame_cycles};
            6'h0A:   read_value = {16'd0, search_cycles};
            6'h0B:   read_value = {29'd0, read_cycles};
            6'h0C:   read_value = {25'd0, last_flags};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ack <= 1'b0;
        end else if (access) begin
            core_ack <= 1'b1;
        end else if (!req_sync) begin
            core_ack <= 1'b0;
        end
    end

    // The read data has no reset. An acknowledge already on its way to
    // cfg_clk when rst_n falls still finds the data of its own access.
    always @(posedge clk) begin
        if (access) begin
            core_rdata <= (mapped & ~port_we) ? read_value : 32'd0;
        end
    end

endmodule
