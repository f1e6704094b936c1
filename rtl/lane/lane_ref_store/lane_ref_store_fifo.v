// ==============================================================================
// lane_ref_store_fifo.v  Sixteen-entry reference write FIFO
// ==============================================================================

module lane_ref_store_fifo (
    input         clk,
    input         rst_n,
    input         push,
    input  [74:0] push_data,
    input         pop,
    output [74:0] head,
    output        not_empty,
    output        ready
);

    reg [74:0] entry [0:15];
    reg [3:0]  write_ptr;
    reg [3:0]  read_ptr;
    reg [4:0]  count;

    // Storage
    always @(posedge clk) begin
        if (push) begin
            entry[write_ptr] <= push_data;
        end
    end

    // Pointers and fill level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            count     <= 5'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 4'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 4'd1;
            end
            if (push & ~pop) begin
                count <= count + 5'd1;
            end else if (pop & ~push) begin
                count <= count - 5'd1;
            end
        end
    end

    assign head      = entry[read_ptr];
    assign not_empty = (count != 5'd0);
    assign ready     = (count <= 5'd8);

endmodule
