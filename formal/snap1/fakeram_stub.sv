// -----------------------------------------------------------------------------
// fakeram_stub.sv     SRAM macro with free read data
// -----------------------------------------------------------------------------

// rd_out is left undriven, and the proof script makes it a free input
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

endmodule
