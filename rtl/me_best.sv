// Best candidate of a search

module me_best #(
  parameter int N_COL = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic [16*N_COL-1:0]   cost,
  input  logic [N_COL-1:0]      cand_ok,
  input  logic                  pass_end,
  input  logic                  none_end,
  input  logic [2:0]            pass_dy,
  input  logic [16/N_COL-1:0]   pass_step,
  input  logic                  pass_first,
  input  logic                  pass_last,
  output logic                  done_valid,
  output logic                  done_none,
  output logic [4:0]            done_dx,
  output logic [2:0]            done_dy,
  output logic [15:0]           done_sad
);

  localparam int LEVELS = N_COL == 16 ? 4 : 3;

  // A failed window check sets the key's top bit, so it loses to every candidate that passed.
  logic [16:0]     leaf_key [N_COL];
  logic [LEVELS:1] pass_pipe;
  logic [LEVELS:1] none_pipe;
  logic            tree_clk;
  logic            tree_en;

  logic [16:0]     best_key;
  logic [4:0]      best_dx;
  logic [2:0]      best_dy;
  logic [16:0]     pass_key;
  logic [4:0]      pass_dx;
  logic [2:0]      pass_dy_signed;
  logic            take;
  logic [16:0]     new_key;
  logic [4:0]      new_dx;
  logic [2:0]      new_dy;

  // Clock the tree only while a pass moves through it
  always_comb begin
    tree_en = pass_end;
    for (int level = 1; level < LEVELS; level++) begin
      tree_en = tree_en | pass_pipe[level];
    end
  end

  me_icg u_gate_tree (
    .clk     (clk),
    .en      (tree_en),
    .test_en (test_en),
    .gclk    (tree_clk)
  );

  // Form the keys of the columns
  for (genvar c = 0; c < N_COL; c++) begin : g_leaf
    assign leaf_key[c] = {!cand_ok[c], cost[16*c +: 16]};
  end

  // Compare pairs, lower column on a tie
  // A node keeps only the column bits below its level, since the bits above
  // are its own index in the level.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar n = 0; n < (N_COL >> level); n++) begin : g_node
      logic [16:0]      node_key;
      logic [level-1:0] node_pos;
      logic [16:0]      even_key;
      logic [16:0]      odd_key;
      logic             odd;

      if (level == 1) begin : g_leaf_pair
        assign even_key = leaf_key[2*n];
        assign odd_key = leaf_key[2*n+1];

        always_ff @(posedge tree_clk) begin
          node_pos <= odd;
        end
      end else begin : g_node_pair
        assign even_key = g_level[level-1].g_node[2*n].node_key;
        assign odd_key = g_level[level-1].g_node[2*n+1].node_key;

        always_ff @(posedge tree_clk) begin
          node_pos <= odd ? {1'b1, g_level[level-1].g_node[2*n+1].node_pos} : {1'b0, g_level[level-1].g_node[2*n].node_pos};
        end
      end

      assign odd = odd_key < even_key;

      always_ff @(posedge tree_clk) begin
        node_key <= odd ? odd_key : even_key;
      end
    end
  end

  // Track tree contents
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_pipe <= '0;
      none_pipe <= '0;
    end else begin
      pass_pipe <= {pass_pipe[LEVELS-1:1], pass_end};
      none_pipe <= {none_pipe[LEVELS-1:1], none_end};
    end
  end

  // Merge the pass into the search
  assign pass_key = g_level[LEVELS].g_node[0].node_key;
  assign pass_dx = {pass_step, g_level[LEVELS].g_node[0].node_pos} ^ 5'b10000;
  assign pass_dy_signed = pass_dy ^ 3'b100;
  assign take = pass_first || (pass_key < best_key);
  assign new_key = take ? pass_key : best_key;
  assign new_dx = take ? pass_dx : best_dx;
  assign new_dy = take ? pass_dy_signed : best_dy;

  always_ff @(posedge clk) begin
    if (pass_pipe[LEVELS]) begin
      best_key <= new_key;
      best_dx <= new_dx;
      best_dy <= new_dy;
    end
  end

  // Report the search
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= (pass_pipe[LEVELS] && pass_last) || none_pipe[LEVELS];
    end
  end

  always_ff @(posedge clk) begin
    if (none_pipe[LEVELS] || (pass_pipe[LEVELS] && pass_last && new_key[16])) begin
      done_none <= 1'b1;
      done_dx <= 5'd0;
      done_dy <= 3'd0;
      done_sad <= 16'hFFFF;
    end else if (pass_pipe[LEVELS] && pass_last) begin
      done_none <= 1'b0;
      done_dx <= new_dx;
      done_dy <= new_dy;
      done_sad <= new_key[15:0];
    end
  end

endmodule
