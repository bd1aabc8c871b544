// Top-level testbench with counter loads, for the ERRORS and ERASED boundary.
module datca_cim_boundary_tb;

  datca_cim_tb bench ();

  // counter loads
  // Operation 8 asks at a clk edge, and the register takes the value before
  // the next one. Force and release leave it there until its own next edge.
  always @(negedge bench.clk) begin
    if (bench.load_now && !bench.load_taken) begin
      if (bench.load_address == 12'h028) begin
        force bench.dut.u_sequencer.stat_errors = bench.load_value;
        release bench.dut.u_sequencer.stat_errors;
      end else begin
        force bench.dut.u_erased_counter.stat_erased = bench.load_value;
        release bench.dut.u_erased_counter.stat_erased;
      end
      bench.load_taken = 1'b1;
    end
  end

endmodule
