// SAD column

module me_sadcol (
  input  logic         clk,
  input  logic [127:0] cur_row,
  input  logic [127:0] ref_row,
  input  logic         sum_valid,
  input  logic         acc_clear,
  output logic [15:0]  cost
);

  // Row sums stay below 16 x 255 = 4080, so 12 bits hold them exactly.
  localparam int W = 12;
  localparam int SIZE [7] = '{16, 11, 8, 6, 4, 3, 2};

  logic [7:0]   diff [16];
  logic [W-1:0] node [7][16];
  logic [W-1:0] row_sum;
  logic [W-1:0] row_carry;
  logic [15:0]  base;
  logic [15:0]  part_sum;
  logic [15:0]  part_carry;

  // Register absolute differences
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (cur_row[8*j +: 8] > ref_row[8*j +: 8])
        diff[j] <= cur_row[8*j +: 8] - ref_row[8*j +: 8];
      else
        diff[j] <= ref_row[8*j +: 8] - cur_row[8*j +: 8];
    end
  end

  // Reduce sixteen terms to two
  for (genvar j = 0; j < 16; j++) begin : g_leaf
    assign node[0][j] = {{(W-8){1'b0}}, diff[j]};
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
      assign node[level+1][2*g+1] = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]), 1'b0};
    end

    for (genvar t = 0; t < REST; t++) begin : g_pass
      assign node[level+1][2*GROUPS+t] = node[level][3*GROUPS+t];
    end

    for (genvar t = 2 * GROUPS + REST; t < 16; t++) begin : g_unused
      assign node[level+1][t] = '0;
    end
  end

  // Register the sum and carry pair
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      row_sum <= node[6][0];
      row_carry <= node[6][1];
    end else begin
      row_sum <= '0;
      row_carry <= '0;
    end
  end

  // Accumulate through one 3:2 level
  assign base = acc_clear ? 16'd0 : cost;
  assign part_sum = base ^ {4'd0, row_sum} ^ {4'd0, row_carry};
  assign part_carry = {(base[14:0] & {3'd0, row_sum}) | (base[14:0] & {3'd0, row_carry}) | ({3'd0, row_sum} & {3'd0, row_carry}), 1'b0};

  always_ff @(posedge clk) begin
    cost <= part_sum + part_carry;
  end

endmodule
