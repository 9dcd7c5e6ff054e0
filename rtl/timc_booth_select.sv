// -----------------------------------------------------------------------------
// timc_booth_select.sv     partial product of one stored Booth digit
// -----------------------------------------------------------------------------

module timc_booth_select (
  input  logic [13:0] sample,
  input  logic        one,
  input  logic        two,
  input  logic        negative,
  output logic [14:0] product
);

  logic [14:0] single;
  logic [14:0] double;
  logic [14:0] magnitude;

  assign single    = {sample[13], sample};
  assign double    = {sample, 1'b0};
  assign magnitude = ({15{one}} & single) | ({15{two}} & double);

  // The +1 of a negative digit is added in the tree
  assign product   = magnitude ^ {15{negative}};

endmodule
