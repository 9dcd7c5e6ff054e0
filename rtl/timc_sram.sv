// -----------------------------------------------------------------------------
// timc_sram.sv     256x128 single-port SRAM wrapper
// -----------------------------------------------------------------------------

module timc_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Chip enable is held off in scan shift, so that shifting never writes the array
  logic ce_functional;

  assign ce_functional = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_functional),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
