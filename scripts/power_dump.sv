// =============================================================================
// power_dump.sv  Testbench wrapper that dumps activity over one window
// =============================================================================

module power_dump;

levee_tb levee_tb ();

string file;
real   from_ns;
real   to_ns;

// The run ends with the window, since the bench has already passed once
initial begin
    if ($value$plusargs("saif=%s", file)) begin
        from_ns = 0.0;
        to_ns   = 0.0;
        void'($value$plusargs("from_ns=%f", from_ns));
        void'($value$plusargs("to_ns=%f", to_ns));
        #(from_ns);
        $dumpfile(file);
        $dumpvars(0, levee_tb.dut);
        #(to_ns - from_ns);
        $finish;
    end
end

endmodule
