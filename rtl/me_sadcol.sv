// SAD column

module me_sadcol (
  input  logic         clk,
  input  logic [127:0] cur_row,
  input  logic [127:0] ref_row,
  input  logic         row_end,
  input  logic         row_start,
  output logic [15:0]  cost
);

  // Row sums stay below 16 x 255 = 4080, so 12 bits hold them exactly.
  localparam int W = 12;
  localparam int SIZE [7] = '{16, 11, 8, 6, 4, 3, 2};
  localparam int FIRST [7] = '{0, 5, 8, 10, 12, 13, 14};

  logic [7:0]   magnitude [16];
  logic [15:0]  negative;
  logic [W-1:0] node [7][16];
  logic [W-1:0] row_sum;
  logic [W-1:0] row_carry;
  logic [1:0]   row_fix;
  logic         sum_valid;
  logic         acc_clear;
  logic [15:0]  row_total;
  logic [15:0]  running;
  logic [15:0]  part_sum;
  logic [15:0]  part_carry;

  // Register each difference as its ones' complement magnitude and sign.
  // A negative difference is stored one short, and its sign bit is added back
  // below in a carry position that is otherwise always zero.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      logic [8:0] diff;
      diff = {1'b0, cur_row[8*j +: 8]} - {1'b0, ref_row[8*j +: 8]};
      magnitude[j] <= diff[7:0] ^ {8{diff[8]}};
      negative[j] <= diff[8];
    end
  end

  // Reduce sixteen terms to two, adding one sign bit into the free low bit of each carry
  for (genvar j = 0; j < 16; j++) begin : g_leaf
    assign node[0][j] = {{(W-8){1'b0}}, magnitude[j]};
  end

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int GROUPS = SIZE[level] / 3;
    localparam int REST = SIZE[level] % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;
      assign a = node[level][3*g];
      assign b = node[level][3*g+1];
      assign c = node[level][3*g+2];
      assign node[level+1][2*g] = a ^ b ^ c;
      assign node[level+1][2*g+1] = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]), negative[FIRST[level]+g]};
    end

    for (genvar t = 0; t < REST; t++) begin : g_pass
      assign node[level+1][2*GROUPS+t] = node[level][3*GROUPS+t];
    end

    for (genvar t = 2 * GROUPS + REST; t < 16; t++) begin : g_unused
      assign node[level+1][t] = '0;
    end
  end

  // Register the row controls in each column to keep their fanout local
  always_ff @(posedge clk) begin
    sum_valid <= row_end;
    acc_clear <= row_start;
  end

  // Register the sum and carry pair
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      row_sum <= node[6][0];
      row_carry <= node[6][1];
      row_fix <= negative[15:14];
    end else begin
      row_sum <= '0;
      row_carry <= '0;
      row_fix <= '0;
    end
  end

  // Accumulate through one 3:2 level, the last two sign bits entering as carries.
  // The first row of a pass is summed on its own and selected last, so the clear,
  // which reaches every column, stays off the adder path.
  assign part_sum = cost ^ {4'd0, row_sum} ^ {4'd0, row_carry};
  assign part_carry = {(cost[14:0] & {3'd0, row_sum}) | (cost[14:0] & {3'd0, row_carry}) | ({3'd0, row_sum} & {3'd0, row_carry}), row_fix[0]};
  assign row_total = 16'(row_sum) + 16'(row_carry) + 16'(row_fix[0]) + 16'(row_fix[1]);
  assign running = 16'(({part_sum, 1'b1} + {part_carry, row_fix[1]}) >> 1);

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      cost <= row_total;
    end else begin
      cost <= running;
    end
  end

endmodule
