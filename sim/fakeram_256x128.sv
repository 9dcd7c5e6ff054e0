// -----------------------------------------------------------------------------
// fakeram_256x128.sv     simulation model of the 256x128 SRAM macro
// -----------------------------------------------------------------------------

// The platform's model ORs a write into the old word. This one overwrites, and
// keeps the platform's unknown read data without chip enable and its corruption
// of the whole array on an unknown address or write enable.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
