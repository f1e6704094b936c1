// ==============================================================================
// lane_control.v  Lane port registers and command decode
// ==============================================================================

module lane_control (
    input                clk,
    input                rst_n,

    // Lane inputs
    input                ref_valid,
    input                ref_buffer,
    input  [4:0]         ref_line,
    input  [4:0]         ref_word,
    input  [63:0]        ref_data,
    input                live_valid,
    input                live_buffer,
    input  [2:0]         live_line,
    input  [4:0]         live_word,
    input  [63:0]        live_data,
    input                par_valid,
    input  [1:0]         par_op,
    input                par_ref_buffer,
    input                par_live_buffer,
    input  [11:0]        par_tx,
    input  [9:0]         par_ty,
    input  [9:0]         par_sigma,
    input  [31:0]        par_var_floor,
    input                nbr_srv_valid,
    input  [4:0]         nbr_srv_word,
    input  [19:0]        nbr_srv_lines,
    input                nbr_ret_valid,
    input  [255:0]       nbr_ret_data,

    // Lane outputs
    output reg           ref_ready,
    output reg           par_search_busy,
    output reg           par_pass_busy,
    output reg [2:0]     par_read_cycles,
    output reg           peak_valid,
    output reg           peak_found,
    output reg [12:0]    peak_dx,
    output reg [10:0]    peak_dy,
    output reg           sum_valid,
    output reg [3:0]     sum_index,
    output reg [63:0]    sum_data,
    output reg           pix_valid,
    output reg           pix_sof,
    output reg [7:0]     pix_data,
    output reg           nbr_req_valid,
    output reg           nbr_req_side,
    output reg [4:0]     nbr_req_word,
    output reg [19:0]    nbr_req_lines,
    output reg           nbr_rsp_valid,
    output reg           nbr_rsp_side,
    output reg [255:0]   nbr_rsp_data,

    // Reference store
    output reg           wr_valid,
    output reg           wr_buffer,
    output reg [4:0]     wr_line,
    output reg [4:0]     wr_word,
    output reg [63:0]    wr_data,
    input                wr_ready,
    output reg [1:0]     slot_phase,
    output reg           pass_start,
    output reg           pass_ref_buffer,
    output reg           srv_valid,
    output reg [4:0]     srv_word,
    output reg [19:0]    srv_lines,
    input                rsp_valid,
    input                rsp_side,
    input  [255:0]       rsp_data,
    output reg           ret_valid,
    output reg [255:0]   ret_data,
    input  [2:0]         read_cycles,

    // Live store
    output reg           live_wr_valid,
    output reg           live_wr_buffer,
    output reg [2:0]     live_wr_line,
    output reg [4:0]     live_wr_word,
    output reg [63:0]    live_wr_data,

    // Correlator
    output reg           search_start,
    output reg           search_ref_buffer,
    output reg           search_live_buffer,
    output reg [31:0]    search_var_floor,
    input                search_busy,
    input                search_peak_valid,
    input                search_peak_found,
    input  [12:0]        search_peak_dx,
    input  [10:0]        search_peak_dy,

    // Interpolator and gradient
    output reg           pass_shift,
    output reg           pass_live_buffer,
    output reg [11:0]    pass_tx,
    output reg [9:0]     pass_ty,
    output reg [9:0]     pass_sigma,
    input                interp_pix_valid,
    input                interp_pix_sof,
    input  [7:0]         interp_pix_data,
    input                interp_pass_done,
    input                interp_req_valid,
    input                interp_req_side,
    input  [4:0]         interp_req_word,
    input  [19:0]        interp_req_lines,
    input                gradient_sum_valid,
    input  [3:0]         gradient_sum_index,
    input  [63:0]        gradient_sum_data
);

    // --------------------------------------------------------------------------
    // Input registers
    // --------------------------------------------------------------------------

    reg         command_valid;
    reg  [1:0]  command_op;
    reg         command_ref_buffer;
    reg         command_live_buffer;
    reg  [11:0] command_tx;
    reg  [9:0]  command_ty;
    reg  [9:0]  command_sigma;
    reg  [31:0] command_var_floor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid      <= 1'b0;
            live_wr_valid <= 1'b0;
            command_valid <= 1'b0;
            srv_valid     <= 1'b0;
            ret_valid     <= 1'b0;
        end else begin
            wr_valid      <= ref_valid;
            live_wr_valid <= live_valid;
            command_valid <= par_valid;
            srv_valid     <= nbr_srv_valid;
            ret_valid     <= nbr_ret_valid;
        end
    end

    // Data fields are only used with their valid, so they load every cycle.
    always @(posedge clk) begin
        wr_buffer           <= ref_buffer;
        wr_line             <= ref_line;
        wr_word             <= ref_word;
        wr_data             <= ref_data;
        live_wr_buffer      <= live_buffer;
        live_wr_line        <= live_line;
        live_wr_word        <= live_word;
        live_wr_data        <= live_data;
        command_op          <= par_op;
        command_ref_buffer  <= par_ref_buffer;
        command_live_buffer <= par_live_buffer;
        command_tx          <= par_tx;
        command_ty          <= par_ty;
        command_sigma       <= par_sigma;
        command_var_floor   <= par_var_floor;
        srv_word            <= nbr_srv_word;
        srv_lines           <= nbr_srv_lines;
        ret_data            <= nbr_ret_data;
    end

    // --------------------------------------------------------------------------
    // Command decode
    // --------------------------------------------------------------------------

    wire search_command = command_valid & (command_op == 2'd0);
    wire align_command  = command_valid & (command_op == 2'd1);
    wire shift_command  = command_valid & (command_op == 2'd2);
    wire pass_command   = align_command | shift_command;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_start <= 1'b0;
            pass_start   <= 1'b0;
            pass_shift   <= 1'b0;
        end else begin
            search_start <= search_command;
            pass_start   <= pass_command;
            if (pass_command) begin
                pass_shift <= shift_command;
            end
        end
    end

    always @(posedge clk) begin
        if (search_command) begin
            search_ref_buffer  <= command_ref_buffer;
            search_live_buffer <= command_live_buffer;
            search_var_floor   <= command_var_floor;
        end
        if (pass_command) begin
            pass_ref_buffer  <= command_ref_buffer;
            pass_live_buffer <= command_live_buffer;
            pass_tx          <= command_tx;
            pass_ty          <= command_ty;
            pass_sigma       <= command_sigma;
        end
    end

    // --------------------------------------------------------------------------
    // Pass state and bank slots
    // --------------------------------------------------------------------------

    reg  pass_active;

    wire pass_end = pass_shift ? interp_pass_done : (gradient_sum_valid & (gradient_sum_index == 4'd8));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            slot_phase  <= 2'd0;
        end else begin
            if (pass_command) begin
                pass_active <= 1'b1;
            end else if (pass_end) begin
                pass_active <= 1'b0;
            end
            if (pass_command) begin
                slot_phase <= 2'd1;
            end else begin
                slot_phase <= slot_phase + 2'd1;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Output registers
    // --------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_ready       <= 1'b0;
            par_search_busy <= 1'b0;
            par_pass_busy   <= 1'b0;
            par_read_cycles <= 3'd0;
            peak_valid      <= 1'b0;
            sum_valid       <= 1'b0;
            pix_valid       <= 1'b0;
            pix_sof         <= 1'b0;
            nbr_req_valid   <= 1'b0;
            nbr_rsp_valid   <= 1'b0;
        end else begin
            ref_ready       <= wr_ready;
            par_search_busy <= search_command | search_start | search_busy;
            par_pass_busy   <= pass_command | pass_active;
            par_read_cycles <= read_cycles;
            peak_valid      <= search_peak_valid;
            sum_valid       <= gradient_sum_valid;
            pix_valid       <= interp_pix_valid;
            pix_sof         <= interp_pix_sof;
            nbr_req_valid   <= interp_req_valid;
            nbr_rsp_valid   <= rsp_valid;
        end
    end

    always @(posedge clk) begin
        peak_found    <= search_peak_found;
        peak_dx       <= search_peak_dx;
        peak_dy       <= search_peak_dy;
        sum_index     <= gradient_sum_index;
        sum_data      <= gradient_sum_data;
        pix_data      <= interp_pix_data;
        nbr_req_side  <= interp_req_side;
        nbr_req_word  <= interp_req_word;
        nbr_req_lines <= interp_req_lines;
        // The bank select behind the response changes on every read, so the
        // response loads only when valid to keep the port quiet.
        if (rsp_valid) begin
            nbr_rsp_side <= rsp_side;
            nbr_rsp_data <= rsp_data;
        end
    end

endmodule
