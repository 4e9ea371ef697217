// Position scaler

module me_scale #(
  parameter int N_COL = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  input  logic                     cmd_load,
  input  logic [9:0]               cmd_bx,
  input  logic [9:0]               cmd_by,
  input  logic [15:0]              cmd_sx,
  input  logic [15:0]              cmd_sy,
  input  logic [8:0]               cmd_org_col,
  input  logic [12:0]              cmd_org_row,

  output logic                     plan_ready,
  output logic                     plan_first,
  output logic [8:0]               plan_word,
  output logic [1:0]               plan_reads,
  output logic [7*(N_COL+15)-1:0]  plan_index,
  output logic [N_COL-1:0]         plan_col_ok,
  input  logic                     plan_start,
  input  logic                     plan_take,

  input  logic [2:0]               row_step,
  output logic [12:0]              row_addr,
  output logic                     row_lo_ok,
  output logic                     row_hi_ok
);

  localparam int NSEL = N_COL + 15;
  localparam int NPASS = 8 * 32 / N_COL;
  localparam int SWEEP = (NSEL + 2) / 3;
  localparam int CHAIN = 3 * SWEEP;
  localparam int SHIFT = N_COL == 16 ? 4 : 3;
  localparam int STEP_BITS = N_COL == 16 ? 1 : 2;

  localparam logic [2:0] ROW_HOLD = 3'd0;
  localparam logic [2:0] ROW_NEXT = 3'd1;
  localparam logic [2:0] ROW_PASS = 3'd2;
  localparam logic [2:0] ROW_DY   = 3'd3;
  localparam logic [2:0] ROW_CMD  = 3'd4;

  // Positions are kept as X * S + 8704, so that bits 31:14 give the rounded sample
  // and bits 31:13 compare against the window limits of the truncated sample.
  localparam logic signed [31:0] ROUND = 32'sd8704;

  logic                next_valid;
  logic                next_ready;
  logic                next_swept;
  logic [3:0]          mult_step;
  logic [9:0]          next_bx;
  logic [9:0]          next_by;
  logic [15:0]         next_sx;
  logic [15:0]         next_sy;
  logic [8:0]          next_org_col;
  logic [12:0]         next_org_row;
  logic signed [31:0]  next_hbase;
  logic signed [31:0]  next_vbase;

  logic                sweep_cmd;
  logic                sweep_busy;
  logic [3:0]          sweep_count;
  logic                plan_full;
  logic                plan_used;
  logic [4:0]          pass_index;
  logic [15:0]         step_sx;
  logic [17:0]         step_3sx;
  logic [20:1]         span_sx;
  logic [12:4]         col_lo;
  logic [13:4]         col_hi;
  logic signed [31:0]  cmd_base;
  logic signed [31:0]  pass_base;
  logic signed [31:0]  sweep_acc;
  logic                chain_free;
  logic                sweep_next;
  logic                sweep_load;
  logic                sweep_start;
  logic                sweep_last;
  logic                chain_clk;

  logic signed [31:0]  num [3];
  logic [8:0]          entry [3];
  logic [8:0]          chain [CHAIN];
  logic [31:0]         span_end;
  logic [2:0]          word_span;

  logic [15:0]         row_sy;
  logic [13:0]         row_lo;
  logic [13:0]         row_hi;
  logic signed [31:0]  dy_base;
  logic signed [31:0]  row_num;

  // Hold the next command
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
      next_swept <= 1'b0;
      mult_step <= 4'd0;
    end else if (cmd_load) begin
      next_valid <= 1'b1;
      next_ready <= 1'b0;
      next_swept <= 1'b0;
      mult_step <= 4'd0;
    end else begin
      if (next_valid && !next_ready) begin
        mult_step <= mult_step + 4'd1;
      end
      if (next_valid && !next_ready && mult_step == 4'd11) begin
        next_ready <= 1'b1;
      end
      if (sweep_load) begin
        next_swept <= 1'b1;
      end
      if (row_step == ROW_CMD) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Multiply the block corner by the scale, one bit a cycle
  always_ff @(posedge clk) begin
    if (cmd_load) begin
      next_bx <= cmd_bx;
      next_by <= cmd_by;
      next_sx <= cmd_sx;
      next_sy <= cmd_sy;
      next_org_col <= cmd_org_col;
      next_org_row <= cmd_org_row;
      next_hbase <= '0;
      next_vbase <= '0;
    end else if (next_valid && !next_ready) begin
      if (mult_step < 4'd10) begin
        next_hbase <= (next_hbase <<< 1) + (next_bx[9] ? 32'(next_sx) : 32'd0);
        next_vbase <= (next_vbase <<< 1) + (next_by[9] ? 32'(next_sy) : 32'd0);
        next_bx <= next_bx << 1;
        next_by <= next_by << 1;
      end else if (mult_step == 4'd10) begin
        next_hbase <= next_hbase - 32'(next_sx);
        next_vbase <= (next_vbase <<< 2) - 32'(next_sy);
      end else begin
        next_hbase <= (next_hbase <<< 4) + ROUND;
        next_vbase <= (next_vbase <<< 2) + ROUND;
      end
    end
  end

  // Sequence the pass sweeps
  assign chain_free = !sweep_busy && (!plan_full || plan_take);
  assign sweep_next = chain_free && sweep_cmd;
  assign sweep_load = chain_free && !sweep_cmd && next_valid && next_ready && !next_swept;
  assign sweep_start = sweep_next || sweep_load;
  assign sweep_last = sweep_busy && sweep_count == 4'(SWEEP - 1);
  assign plan_ready = plan_full && !plan_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_cmd <= 1'b0;
      sweep_busy <= 1'b0;
      sweep_count <= 4'd0;
      plan_full <= 1'b0;
      plan_used <= 1'b0;
      pass_index <= 5'd0;
    end else begin
      if (sweep_start) begin
        sweep_busy <= 1'b1;
        sweep_count <= 4'd0;
      end else if (sweep_last) begin
        sweep_busy <= 1'b0;
      end else if (sweep_busy) begin
        sweep_count <= sweep_count + 4'd1;
      end

      if (sweep_load) begin
        sweep_cmd <= 1'b1;
        pass_index <= 5'd0;
      end else if (plan_start) begin
        pass_index <= pass_index + 5'd1;
        if (pass_index == 5'(NPASS - 1)) begin
          sweep_cmd <= 1'b0;
        end
      end

      if (sweep_last) begin
        plan_full <= 1'b1;
        plan_used <= 1'b0;
      end else if (plan_take) begin
        plan_full <= 1'b0;
      end else if (plan_start) begin
        plan_used <= 1'b1;
      end
    end
  end

  // Load the sweep with a new command
  // NSEL - 1 is even, so bit 0 of the span is zero. The column limits are
  // 16 x origin + 3 and 16 x (origin + 7) + 12, and only their word parts
  // are stored.
  always_ff @(posedge clk) begin
    if (sweep_load) begin
      step_sx <= next_sx;
      step_3sx <= 18'(next_sx) + 18'({next_sx, 1'b0});
      span_sx <= 20'(next_sx) * 20'((NSEL - 1) / 2);
      col_lo <= next_org_col;
      col_hi <= {1'b0, next_org_col} + 10'd7;
      cmd_base <= next_hbase;
    end
  end

  // Step the pass base at each pass start
  always_ff @(posedge clk) begin
    if (sweep_load) begin
      pass_base <= next_hbase;
    end else if (plan_start) begin
      if (pass_index[STEP_BITS-1:0] == {STEP_BITS{1'b1}})
        pass_base <= cmd_base;
      else
        pass_base <= pass_base + 32'({step_sx, {SHIFT{1'b0}}});
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_load) begin
      sweep_acc <= next_hbase;
    end else if (sweep_next) begin
      sweep_acc <= pass_base;
    end else if (sweep_busy) begin
      sweep_acc <= sweep_acc + 32'(step_3sx);
    end
  end

  // Convert three positions a cycle
  assign num[0] = sweep_acc;
  assign num[1] = sweep_acc + 32'(step_sx);
  assign num[2] = sweep_acc + 32'({step_sx, 1'b0});

  for (genvar j = 0; j < 3; j++) begin : g_entry
    logic [2:0]          word_low;
    logic signed [18:0]  limit;
    logic                above_lo;
    logic                below_hi;
    assign limit = num[j][31:13];
    assign above_lo = limit >= $signed({5'd0, col_lo, 4'd3, 1'b1});
    assign below_hi = limit < $signed({4'd0, col_hi, 4'd12, 1'b1});
    assign word_low = num[j][20:18] - pass_base[20:18];
    assign entry[j] = {below_hi, above_lo, word_low, num[j][17:14]};
  end

  me_icg u_gate_chain (
    .clk     (clk),
    .en      (sweep_busy),
    .test_en (test_en),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int e = 0; e < CHAIN - 3; e++) begin
      chain[e] <= chain[e+3];
    end
    for (int j = 0; j < 3; j++) begin
      chain[CHAIN-3+j] <= entry[j];
    end
  end

  // Publish the plan of the swept pass
  assign span_end = pass_base + 32'({span_sx, 1'b0});
  assign word_span = span_end[20:18] - pass_base[20:18];

  always_ff @(posedge clk) begin
    if (sweep_last) begin
      plan_word <= pass_base[26:18];
      plan_reads <= word_span[2:1] + 2'd1;
      plan_first <= pass_index == 5'd0;
    end
  end

  for (genvar k = 0; k < NSEL; k++) begin : g_index
    assign plan_index[7*k +: 7] = chain[k][6:0];
  end

  for (genvar c = 0; c < N_COL; c++) begin : g_col_ok
    assign plan_col_ok[c] = chain[c][7] && chain[c+15][8];
  end

  // Step the reference row
  always_ff @(posedge clk) begin
    case (row_step)
      ROW_NEXT: begin
        row_num <= row_num + 32'(row_sy);
      end
      ROW_PASS: begin
        row_num <= dy_base;
      end
      ROW_DY: begin
        dy_base <= dy_base + 32'(row_sy);
        row_num <= dy_base + 32'(row_sy);
      end
      ROW_CMD: begin
        dy_base <= next_vbase;
        row_num <= next_vbase;
        row_sy <= next_sy;
        row_lo <= 14'(next_org_row) + 14'd3;
        row_hi <= 14'(next_org_row) + 14'd60;
      end
      default: begin
      end
    endcase
  end

  assign row_addr = row_num[26:14];
  assign row_lo_ok = $signed(row_num[31:13]) >= $signed({4'd0, row_lo, 1'b1});
  assign row_hi_ok = $signed(row_num[31:13]) < $signed({4'd0, row_hi, 1'b1});

endmodule
