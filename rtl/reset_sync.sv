// Two-flop reset synchronizer; the output is used as a synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_n;

  always_ff @(posedge clk) begin
    stage1_n  <= rst_n_in;
    rst_n_out <= stage1_n;
  end

endmodule
