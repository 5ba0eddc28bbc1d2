// Trace of the top-level testbench's own signals, bound into it for a comparison of two RTL builds
module otg_port_trace;
  string trace_file;

  initial begin
    if ($value$plusargs("trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(1, otg_tb);
    end
  end
endmodule

bind otg_tb otg_port_trace u_port_trace ();
