// Integer search engine

module me_gather #(
  parameter int N_COL = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,

  input  logic          srch_valid,
  output logic          srch_ready,
  input  logic          srch_none,
  input  logic [1:0]    srch_ref,
  input  logic          srch_buf,
  input  logic [9:0]    srch_bx,
  input  logic [9:0]    srch_by,
  input  logic [15:0]   srch_sx,
  input  logic [15:0]   srch_sy,
  input  logic [8:0]    srch_org_col,
  input  logic [12:0]   srch_org_row,

  output logic          done_valid,
  output logic          done_none,
  output logic [4:0]    done_dx,
  output logic [2:0]    done_dy,
  output logic [15:0]   done_sad,
  output logic          done_rd,

  output logic          sad_rd_valid,
  output logic [1:0]    sad_rd_ref,
  output logic [12:0]   sad_rd_row,
  output logic [8:0]    sad_rd_word,
  input  logic [255:0]  sad_rd_data,

  output logic          bb_sad_buf,
  output logic [3:0]    bb_sad_row,
  input  logic [127:0]  bb_sad_data
);

  localparam int NSEL = N_COL + 15;
  localparam int STEP_BITS = N_COL == 16 ? 1 : 2;
  localparam logic [STEP_BITS-1:0] LAST_STEP = {STEP_BITS{1'b1}};

  localparam logic [2:0] ROW_HOLD = 3'd0;
  localparam logic [2:0] ROW_NEXT = 3'd1;
  localparam logic [2:0] ROW_PASS = 3'd2;
  localparam logic [2:0] ROW_DY   = 3'd3;
  localparam logic [2:0] ROW_CMD  = 3'd4;

  // Pipeline stages, counted from the cycle a read is issued (stage 0)
  localparam int LAST = 7;

  logic                      next_valid;
  logic                      next_none;
  logic [1:0]                next_ref;
  logic                      next_buf;
  logic                      accept;

  logic                      plan_ready;
  logic                      plan_first;
  logic [8:0]                plan_word;
  logic [1:0]                plan_reads;
  logic [7*NSEL-1:0]         plan_index;
  logic [N_COL-1:0]          plan_col_ok;
  logic                      plan_start;
  logic                      plan_take;
  logic [2:0]                row_step;
  logic                      row_lo_ok;
  logic                      row_hi_ok;

  logic                      cmd_active;
  logic [1:0]                cmd_ref;
  logic                      cmd_buf;
  logic [2:0]                pass_dy;
  logic [STEP_BITS-1:0]      pass_step;
  logic [1:0]                pass_reads;
  logic [8:0]                pass_word;
  logic                      pass_lo_ok;

  logic                      rd_none;
  logic [1:0]                rd_read;
  logic [3:0]                rd_row;
  logic                      rd_row_last;
  logic                      rd_pass_first;
  logic                      rd_pass_last;
  logic                      rd_cmd_first;
  logic                      rd_cmd_last;

  logic                      go_on;
  logic                      row_end;
  logic                      start_pass;
  logic                      start_cmd;
  logic                      issue_none;
  logic                      issue;
  logic [1:0]                issue_read;
  logic [3:0]                issue_row;
  logic [8:0]                issue_word;
  logic [1:0]                issue_reads;
  logic [2:0]                issue_dy;
  logic [STEP_BITS-1:0]      issue_step;
  logic                      issue_row_last;
  logic                      issue_pass_last;
  logic                      issue_cmd_last;

  logic [LAST:1]             stage_valid;
  logic [LAST:1]             stage_none;
  logic [1:0]                stage_read [1:LAST];
  logic [3:0]                stage_row [1:LAST];
  logic [LAST:1]             stage_row_last;
  logic [LAST:1]             stage_pass_first;
  logic [LAST:1]             stage_pass_last;
  logic [LAST:1]             stage_cmd_first;
  logic [LAST:1]             stage_cmd_last;
  logic [LAST:1]             stage_buf;
  logic [2:0]                stage_dy [1:LAST];
  logic [STEP_BITS-1:0]      stage_step [1:LAST];
  logic [LAST:1]             stage_row_ok;

  logic                      index_clk;
  logic [7*NSEL-1:0]         index_cur;
  logic [N_COL-1:0]          col_ok_cur;

  logic [N_COL-1:0]          info_ok;
  logic [2:0]                info_dy;
  logic [STEP_BITS-1:0]      info_step;
  logic                      info_first;
  logic                      info_last;

  logic                      word_clk;
  logic [255:0]              word_data;
  logic                      select_clk;
  logic [7:0]                select [NSEL];

  logic                      column_clk;
  logic                      column_en;
  logic                      column_end;
  logic                      column_start;
  logic [16*N_COL-1:0]       cost;

  // Buffer one command
  assign srch_ready = !next_valid;
  assign accept = srch_valid && !next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (accept) begin
      next_valid <= 1'b1;
    end else if (start_cmd || issue_none) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      next_none <= srch_none;
      next_ref <= srch_ref;
      next_buf <= srch_buf;
    end
  end

  me_scale #(
    .N_COL (N_COL)
  ) u_scale (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .cmd_load    (accept && !srch_none),
    .cmd_bx      (srch_bx),
    .cmd_by      (srch_by),
    .cmd_sx      (srch_sx),
    .cmd_sy      (srch_sy),
    .cmd_org_col (srch_org_col),
    .cmd_org_row (srch_org_row),
    .plan_ready  (plan_ready),
    .plan_first  (plan_first),
    .plan_word   (plan_word),
    .plan_reads  (plan_reads),
    .plan_index  (plan_index),
    .plan_col_ok (plan_col_ok),
    .plan_start  (plan_start),
    .plan_take   (plan_take),
    .row_step    (row_step),
    .row_addr    (sad_rd_row),
    .row_lo_ok   (row_lo_ok),
    .row_hi_ok   (row_hi_ok)
  );

  // Choose the next read
  assign row_end = rd_read == pass_reads - 2'd1;
  assign go_on = sad_rd_valid && !rd_pass_last;
  assign start_pass = !go_on && cmd_active && plan_ready && !plan_first;
  assign start_cmd = !go_on && !cmd_active && next_valid && !next_none && plan_ready && plan_first;
  assign issue_none = !go_on && !cmd_active && next_valid && next_none;
  assign issue = go_on || start_pass || start_cmd;
  assign plan_start = start_pass || start_cmd;

  always_comb begin
    issue_read = 2'd0;
    issue_row = 4'd0;
    issue_word = plan_word;
    issue_reads = plan_reads;
    issue_dy = pass_dy;
    issue_step = pass_step;
    row_step = ROW_HOLD;
    if (go_on) begin
      issue_reads = pass_reads;
      if (row_end) begin
        issue_row = rd_row + 4'd1;
        issue_word = pass_word;
        row_step = ROW_NEXT;
      end else begin
        issue_read = rd_read + 2'd1;
        issue_row = rd_row;
        issue_word = sad_rd_word + 9'd2;
      end
    end else if (start_cmd) begin
      issue_dy = 3'd0;
      issue_step = '0;
      row_step = ROW_CMD;
    end else if (start_pass) begin
      if (pass_step == LAST_STEP) begin
        issue_dy = pass_dy + 3'd1;
        issue_step = '0;
        row_step = ROW_DY;
      end else begin
        issue_step = pass_step + 1'b1;
        row_step = ROW_PASS;
      end
    end
    issue_row_last = issue_read == issue_reads - 2'd1;
    issue_pass_last = issue_row == 4'd15 && issue_row_last;
    issue_cmd_last = issue_dy == 3'd7 && issue_step == LAST_STEP;
  end

  // Register the read
  always_ff @(posedge clk) begin
    if (rst) begin
      sad_rd_valid <= 1'b0;
      rd_none <= 1'b0;
      done_rd <= 1'b0;
      cmd_active <= 1'b0;
    end else begin
      sad_rd_valid <= issue;
      rd_none <= issue_none;
      done_rd <= issue_none || (issue && issue_pass_last && issue_cmd_last);
      if (start_cmd) begin
        cmd_active <= 1'b1;
      end else if (issue && issue_pass_last && issue_cmd_last) begin
        cmd_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_read <= issue_read;
      rd_row <= issue_row;
      rd_row_last <= issue_row_last;
      rd_pass_first <= issue_row == 4'd0 && issue_read == 2'd0;
      rd_pass_last <= issue_pass_last;
      rd_cmd_first <= issue_dy == 3'd0 && issue_step == '0;
      rd_cmd_last <= issue_cmd_last;
      sad_rd_word <= issue_word;
      pass_reads <= issue_reads;
      pass_dy <= issue_dy;
      pass_step <= issue_step;
    end
    if (plan_start) begin
      pass_word <= plan_word;
    end
    if (start_cmd) begin
      cmd_ref <= next_ref;
      cmd_buf <= next_buf;
    end
  end

  assign sad_rd_ref = cmd_ref;

  // Check the window rows of the pass
  always_ff @(posedge clk) begin
    if (sad_rd_valid && rd_pass_first) begin
      pass_lo_ok <= row_lo_ok;
    end
  end

  // Carry each read down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_none <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], sad_rd_valid};
      stage_none <= {stage_none[LAST-1:1], rd_none};
    end
  end

  always_ff @(posedge clk) begin
    stage_read[1] <= rd_read;
    stage_row[1] <= rd_row;
    stage_dy[1] <= pass_dy;
    stage_step[1] <= pass_step;
    for (int s = 2; s <= LAST; s++) begin
      stage_read[s] <= stage_read[s-1];
      stage_row[s] <= stage_row[s-1];
      stage_dy[s] <= stage_dy[s-1];
      stage_step[s] <= stage_step[s-1];
    end
    stage_row_last <= {stage_row_last[LAST-1:1], rd_row_last};
    stage_pass_first <= {stage_pass_first[LAST-1:1], rd_pass_first};
    stage_pass_last <= {stage_pass_last[LAST-1:1], rd_pass_last};
    stage_row_ok <= {stage_row_ok[LAST-1:1], pass_lo_ok && row_hi_ok};
    stage_cmd_first <= {stage_cmd_first[LAST-1:1], rd_cmd_first};
    stage_cmd_last <= {stage_cmd_last[LAST-1:1], rd_cmd_last};
    stage_buf <= {stage_buf[LAST-1:1], cmd_buf};
  end

  // Take the pass selection when its first read reaches stage 2
  assign plan_take = stage_valid[2] && stage_pass_first[2];

  me_icg u_gate_index (
    .clk     (clk),
    .en      (plan_take),
    .test_en (test_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_cur <= plan_index;
    col_ok_cur <= plan_col_ok;
  end

  // Keep the pass details for the comparator
  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage_pass_last[2]) begin
      info_ok <= col_ok_cur & {N_COL{stage_row_ok[2]}};
      info_dy <= stage_dy[2];
      info_step <= stage_step[2];
      info_first <= stage_cmd_first[2];
      info_last <= stage_cmd_last[2];
    end
  end

  // Register the words read
  me_icg u_gate_word (
    .clk     (clk),
    .en      (stage_valid[2]),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= sad_rd_data;
  end

  // Select the samples of the row as their words arrive
  me_icg u_gate_select (
    .clk     (clk),
    .en      (stage_valid[3]),
    .test_en (test_en),
    .gclk    (select_clk)
  );

  for (genvar k = 0; k < NSEL; k++) begin : g_select
    // Sample k lies between k / 2 and 15 + 2k of the first word read, so the low
    // outputs see only part of a read and never a later one.
    localparam int TOP = 15 + 2 * k;
    localparam int SPAN = TOP < 32 ? TOP + 1 : 32;
    logic [6:0]        index;
    logic [8*SPAN-1:0] reach;
    logic              hit;
    assign index = index_cur[7*k +: 7];
    assign reach = word_data[8*SPAN-1:0];
    if (TOP < 32) begin : g_first
      assign hit = stage_read[3] == 2'd0;
    end else if (TOP < 64) begin : g_second
      assign hit = stage_read[3] == {1'b0, index[5]};
    end else begin : g_third
      assign hit = stage_read[3] == index[6:5];
    end
    always_ff @(posedge select_clk) begin
      if (hit) begin
        select[k] <= reach[8*index[4:0] +: 8];
      end
    end
  end

  assign bb_sad_buf = stage_buf[3];
  assign bb_sad_row = stage_row[3];

  // Run the columns
  assign column_en = stage_valid[4] || stage_valid[5] || stage_valid[6];

  assign column_end = stage_valid[4] && stage_row_last[4];
  assign column_start = stage_valid[5] && stage_row_last[5] && stage_row[5] == 4'd0;

  me_icg u_gate_column (
    .clk     (clk),
    .en      (column_en),
    .test_en (test_en),
    .gclk    (column_clk)
  );

  for (genvar c = 0; c < N_COL; c++) begin : g_column
    logic [127:0] ref_row;
    for (genvar j = 0; j < 16; j++) begin : g_sample
      assign ref_row[8*j +: 8] = select[c+j];
    end
    me_sadcol u_column (
      .clk       (column_clk),
      .cur_row   (bb_sad_data),
      .ref_row   (ref_row),
      .row_end   (column_end),
      .row_start (column_start),
      .cost      (cost[16*c +: 16])
    );
  end

  // Keep the best candidate
  me_best #(
    .N_COL (N_COL)
  ) u_best (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .cost       (cost),
    .cand_ok    (info_ok),
    .pass_end   (stage_valid[7] && stage_pass_last[7]),
    .none_end   (stage_none[7]),
    .pass_dy    (info_dy),
    .pass_step  (info_step),
    .pass_first (info_first),
    .pass_last  (info_last),
    .done_valid (done_valid),
    .done_none  (done_none),
    .done_dx    (done_dx),
    .done_dy    (done_dy),
    .done_sad   (done_sad)
  );

endmodule
