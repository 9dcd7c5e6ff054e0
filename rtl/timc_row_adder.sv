// -----------------------------------------------------------------------------
// timc_row_adder.sv     prefix adder for the carry-save pair
// -----------------------------------------------------------------------------

module timc_row_adder #(
  parameter int WIDTH = 29
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] total
);

  function automatic int level_count(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]             carry;

  assign group_generate[0]  = a & b;
  assign group_propagate[0] = a ^ b;

  // Sklansky prefix tree
  // After level l, bit j holds the group that starts at j with its low l+1
  // bits cleared. The last level needs no group propagate.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_merge
        localparam int LOWER = ((bit_index >> level) << level) - 1;

        assign group_generate[level+1][bit_index] = group_generate[level][bit_index] | (group_propagate[level][bit_index] & group_generate[level][LOWER]);

        if (level < LEVELS - 1) begin : g_propagate
          assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][LOWER];
        end
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];

        if (level < LEVELS - 1) begin : g_propagate
          assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
        end
      end
    end
  end

  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign total = group_propagate[0] ^ carry;

endmodule
