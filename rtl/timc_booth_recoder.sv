// -----------------------------------------------------------------------------
// timc_booth_recoder.sv     radix-4 Booth digits of one tap
// -----------------------------------------------------------------------------

module timc_booth_recoder (
  input  logic [11:0] tap,
  output logic [5:0]  one,
  output logic [5:0]  two,
  output logic [5:0]  negative
);

  logic [12:0] padded;

  assign padded = {tap, 1'b0};

  // Digit from bits 2i+1, 2i, 2i-1
  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      one[digit]      = padded[2*digit+1] ^ padded[2*digit];
      two[digit]      = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit]) | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
      negative[digit] = padded[2*digit+2] & ~(padded[2*digit+1] & padded[2*digit]);
    end
  end

endmodule
