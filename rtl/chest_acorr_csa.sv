// Carry-save reduction of a stack of rows

module chest_acorr_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int height(input int count, input int level);
    int remaining;
    remaining = count;
    for (int step = 0; step < level; step++) begin
      if (remaining > OUTPUTS) begin
        remaining = (remaining / 3) * 2 + remaining % 3;
      end
    end
    return remaining;
  endfunction

  function automatic int depth(input int count);
    int remaining;
    int levels;
    remaining = count;
    levels = 0;
    while (remaining > OUTPUTS) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  // 3:2 compressors, three rows at a time
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = height(ROWS, level);
    localparam int OUT = height(ROWS, level + 1);
    for (genvar group = 0; group < IN / 3; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign tree[level+1][2*group] = a ^ b ^ c;
      assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar rest = 0; rest < IN % 3; rest++) begin : g_rest
      assign tree[level+1][2*(IN/3)+rest] = tree[level][3*(IN/3)+rest];
    end
    for (genvar unused = OUT; unused < ROWS; unused++) begin : g_unused
      assign tree[level+1][unused] = '0;
    end
  end

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_out
    if (index < height(ROWS, LEVELS)) begin : g_row
      assign reduced[index] = tree[LEVELS][index];
    end else begin : g_zero
      assign reduced[index] = '0;
    end
  end

endmodule
