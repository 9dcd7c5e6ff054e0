// -----------------------------------------------------------------------------
// timc_carry_save.sv     carry-save reduction of many rows to two
// -----------------------------------------------------------------------------

module timc_carry_save #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 40
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Row count after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Compressor levels
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT*WIDTH-1:0] level_rows;

    if (level == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first    = g_level[level-1].level_rows[(3*group)*WIDTH +: WIDTH];
        assign second   = g_level[level-1].level_rows[(3*group+1)*WIDTH +: WIDTH];
        assign third    = g_level[level-1].level_rows[(3*group+2)*WIDTH +: WIDTH];
        assign majority = (first & second) | (first & third) | (second & third);

        assign level_rows[(2*group)*WIDTH +: WIDTH]   = first ^ second ^ third;
        assign level_rows[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign level_rows[(rest-GROUPS)*WIDTH +: WIDTH] = g_level[level-1].level_rows[rest*WIDTH +: WIDTH];
      end
    end
  end

  // Two rows out
  assign sum = g_level[LEVELS].level_rows[WIDTH-1:0];

  if (rows_after(LEVELS) == 2) begin : g_two
    assign carry = g_level[LEVELS].level_rows[2*WIDTH-1:WIDTH];
  end else begin : g_one
    assign carry = '0;
  end

endmodule
