// -----------------------------------------------------------------------------
// sample_clock.v     free-running clk for the snapshot bank proof
// -----------------------------------------------------------------------------

module sample_clock (
  output reg clk
);

  initial clk = 1'b0;

  // Two steps a cycle. $global_clock needs read_verilog -formal, because
  // read_slang refuses it.
  always @($global_clock) begin
    clk <= ~clk;
  end

endmodule
