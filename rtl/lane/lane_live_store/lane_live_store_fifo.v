// ==============================================================================
// lane_live_store_fifo.v  Four-entry live write FIFO
// ==============================================================================

module lane_live_store_fifo (
    input         clk,
    input         rst_n,
    input         push,
    input  [72:0] push_data,
    input         pop,
    output        empty,
    output [72:0] head
);

    reg [72:0] slot0;
    reg [72:0] slot1;
    reg [72:0] slot2;
    reg [72:0] slot3;
    reg [1:0]  write_ptr;
    reg [1:0]  read_ptr;
    reg [2:0]  count;

    // ==========================================================================
    // Storage
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0 <= 73'd0;
            slot1 <= 73'd0;
            slot2 <= 73'd0;
            slot3 <= 73'd0;
        end else if (push) begin
            case (write_ptr)
                2'd0:    slot0 <= push_data;
                2'd1:    slot1 <= push_data;
                2'd2:    slot2 <= push_data;
                default: slot3 <= push_data;
            endcase
        end
    end

    // ==========================================================================
    // Pointers
    // ==========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
            if (push && !pop)
                count <= count + 3'd1;
            else if (pop && !push)
                count <= count - 3'd1;
        end
    end

    assign empty = (count == 3'd0);

    assign head = (read_ptr == 2'd0) ? slot0 :
                  (read_ptr == 2'd1) ? slot1 :
                  (read_ptr == 2'd2) ? slot2 :
                                       slot3;

endmodule
