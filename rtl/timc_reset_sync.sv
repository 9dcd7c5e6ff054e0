// -----------------------------------------------------------------------------
// timc_reset_sync.sv     reset synchronizer, active-low in, active-high out
// -----------------------------------------------------------------------------

module timc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta;
  logic released;

  always_ff @(posedge clk) begin
    meta     <= rst_n_in;
    released <= meta;
  end

  assign rst = ~released;

endmodule
