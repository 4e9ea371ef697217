// Search and refinement scheduler

module me_sched (
  input  logic             clk,
  input  logic             rst_c,

  output logic             free_valid,
  output logic             free_buf,
  input  logic             blk_start,
  input  logic             blk_buf,
  input  logic [15:0]      blk_tag,
  input  logic [9:0]       blk_bx,
  input  logic [9:0]       blk_by,
  input  logic [3:0]       blk_mask,
  input  logic             blk_loaded,

  input  logic             cfg_valid,
  input  logic [1:0]       cfg_ref,
  input  logic [3:0]       pend_full,
  input  logic [3:0]       ref_cfg,
  input  logic [3:0][15:0] ref_sx,
  input  logic [3:0][15:0] ref_sy,
  input  logic [3:0][8:0]  ref_org_col,
  input  logic [3:0][12:0] ref_org_row,
  input  logic [3:0][1:0]  ref_fset,
  output logic             act_valid,
  output logic [1:0]       act_ref,

  input  logic [3:0]       rf_idle,

  output logic             srch_valid,
  input  logic             srch_ready,
  output logic             srch_none,
  output logic [1:0]       srch_ref,
  output logic             srch_buf,
  output logic [9:0]       srch_bx,
  output logic [9:0]       srch_by,
  output logic [15:0]      srch_sx,
  output logic [15:0]      srch_sy,
  output logic [8:0]       srch_org_col,
  output logic [12:0]      srch_org_row,
  input  logic             done_valid,
  input  logic             done_none,
  input  logic [4:0]       done_dx,
  input  logic [2:0]       done_dy,

  output logic             rq_valid,
  input  logic             rq_ready,
  output logic [1:0]       rq_ref,
  output logic             rq_buf,
  output logic [15:0]      rq_tag,
  output logic [9:0]       rq_bx,
  output logic [9:0]       rq_by,
  output logic [15:0]      rq_sx,
  output logic [15:0]      rq_sy,
  output logic [8:0]       rq_org_col,
  output logic [12:0]      rq_org_row,
  output logic [1:0]       rq_fset,
  output logic [4:0]       rq_dx,
  output logic [2:0]       rq_dy,
  output logic             rq_none,
  input  logic [3:0]       rd_busy,
  input  logic             cp_done,
  input  logic             fin_valid,
  input  logic [1:0]       fin_ref
);

  // Cycles after an activation in which the refill may not yet show the
  // move on rf_idle. The move leaves me_refregs one cycle later and the
  // refill needs up to two more to lower its idle bit.
  localparam logic [1:0] MOVE_HOLD = 2'd3;

  // Block slots, one per block buffer
  logic [1:0]       slot_busy;
  logic [1:0]       slot_loaded;
  logic [1:0][15:0] slot_tag;
  logic [1:0][9:0]  slot_bx;
  logic [1:0][9:0]  slot_by;
  logic [1:0][3:0]  slot_left;
  logic [1:0][3:0]  slot_wait;
  logic             alloc_ptr;
  logic             srch_ptr;

  // Per-reference accounting
  logic [3:0][2:0]  open_count;
  logic [3:0][2:0]  before_count;
  logic [3:0][1:0]  hold;
  logic [3:0]       fin_hit;
  logic [3:0]       window_ready;
  logic [3:0]       can_activate;

  // Jobs from search command to refiner take
  logic [1:0]       job_valid;
  logic [1:0]       job_done;
  logic [1:0][1:0]  job_ref;
  logic [1:0]       job_buf;
  logic [1:0]       job_none;
  logic [1:0]       job_last;
  logic [1:0][15:0] job_sx;
  logic [1:0][15:0] job_sy;
  logic [1:0][8:0]  job_org_col;
  logic [1:0][12:0] job_org_row;
  logic [1:0][1:0]  job_fset;
  logic [1:0][4:0]  job_dx;
  logic [1:0][2:0]  job_dy;
  logic             job_alloc_ptr;
  logic             job_done_ptr;
  logic             job_head_ptr;
  logic [3:0]       ref_reading;

  // Copies taken by the refiner and not yet done
  logic [1:0]       copy_buf;
  logic [1:0]       copy_last;
  logic [1:0]       copy_count;
  logic             copy_rd_ptr;
  logic             copy_wr_ptr;

  logic             cur_ready;
  logic [3:0]       cur_left;
  logic [1:0]       cur_ref;
  logic [3:0]       cur_bit;
  logic             cur_last;
  logic             cur_none;
  logic             cmd_free;
  logic [3:0]       cur_wait;
  logic [3:0]       act_bit;
  logic             issue;
  logic             take;
  logic             release_slot;

  // Offer the free buffer
  assign free_valid = !slot_busy[alloc_ptr];
  assign free_buf = alloc_ptr;

  // Pick the next reference of the oldest block
  assign cur_left = slot_left[srch_ptr];
  assign cur_ready = slot_busy[srch_ptr] & slot_loaded[srch_ptr] & (cur_left != 4'd0);

  always_comb begin
    cur_ref = 2'd3;
    for (int r = 3; r >= 0; r--) begin
      if (cur_left[r]) begin
        cur_ref = 2'(r);
      end
    end
  end

  assign cur_bit = 4'd1 << cur_ref;
  assign cur_wait = slot_wait[srch_ptr];
  assign cur_last = (cur_left & ~cur_bit) == 4'd0;
  assign cur_none = !ref_cfg[cur_ref];

  // Find references with window reads left
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ref_reading[r] = rd_busy[r];
      for (int j = 0; j < 2; j++) begin
        if (job_valid[j] && !job_none[j] && job_ref[j] == 2'(r)) begin
          ref_reading[r] = 1'b1;
        end
      end
    end
  end

  assign window_ready = rf_idle & ~ref_reading;

  // Issue when the command register frees and a job place is sure
  assign issue = cur_ready
               & cmd_free
               & !job_valid[job_alloc_ptr]
               & !cur_wait[cur_ref]
               & (cur_none | (window_ready[cur_ref] & (hold[cur_ref] == 2'd0)));

  // Set the command valid bit
  always_ff @(posedge clk) begin
    if (rst_c) begin
      srch_valid <= 1'b0;
    end else if (issue) begin
      srch_valid <= 1'b1;
    end else if (srch_ready) begin
      srch_valid <= 1'b0;
    end
  end

  // Load the fields whenever the register frees. Only the valid bit waits
  // for the issue decision, which keeps that decision off the wide enables.
  assign cmd_free = !srch_valid | srch_ready;

  always_ff @(posedge clk) begin
    if (cmd_free) begin
      srch_none <= cur_none;
      srch_ref <= cur_ref;
      srch_buf <= srch_ptr;
      srch_bx <= slot_bx[srch_ptr];
      srch_by <= slot_by[srch_ptr];
      srch_sx <= ref_sx[cur_ref];
      srch_sy <= ref_sy[cur_ref];
      srch_org_col <= ref_org_col[cur_ref];
      srch_org_row <= ref_org_row[cur_ref];
    end
  end

  // Present the refine queue head
  assign rq_valid = job_valid[job_head_ptr] & job_done[job_head_ptr];
  assign rq_ref = job_ref[job_head_ptr];
  assign rq_buf = job_buf[job_head_ptr];
  assign rq_tag = slot_tag[job_buf[job_head_ptr]];
  assign rq_bx = slot_bx[job_buf[job_head_ptr]];
  assign rq_by = slot_by[job_buf[job_head_ptr]];
  assign rq_sx = job_sx[job_head_ptr];
  assign rq_sy = job_sy[job_head_ptr];
  assign rq_org_col = job_org_col[job_head_ptr];
  assign rq_org_row = job_org_row[job_head_ptr];
  assign rq_fset = job_fset[job_head_ptr];
  assign rq_dx = job_dx[job_head_ptr];
  assign rq_dy = job_dy[job_head_ptr];
  assign rq_none = job_none[job_head_ptr];
  assign take = rq_valid & rq_ready;

  // Update job flags and pointers
  always_ff @(posedge clk) begin
    if (rst_c) begin
      job_valid <= 2'b00;
      job_done <= 2'b00;
      job_alloc_ptr <= 1'b0;
      job_done_ptr <= 1'b0;
      job_head_ptr <= 1'b0;
    end else begin
      if (issue) begin
        job_valid[job_alloc_ptr] <= 1'b1;
        job_done[job_alloc_ptr] <= 1'b0;
        job_alloc_ptr <= !job_alloc_ptr;
      end
      if (done_valid) begin
        job_done[job_done_ptr] <= 1'b1;
        job_done_ptr <= !job_done_ptr;
      end
      if (take) begin
        job_valid[job_head_ptr] <= 1'b0;
        job_head_ptr <= !job_head_ptr;
      end
    end
  end

  // Job contents, with the settings taken at issue. A free entry is
  // written every cycle, so that only its valid bit waits for the issue.
  for (genvar j = 0; j < 2; j++) begin : g_job
    logic job_load;

    assign job_load = !job_valid[j] & (job_alloc_ptr == 1'(j));

    always_ff @(posedge clk) begin
      if (job_load) begin
        job_ref[j] <= cur_ref;
        job_buf[j] <= srch_ptr;
        job_last[j] <= cur_last;
        job_sx[j] <= ref_sx[cur_ref];
        job_sy[j] <= ref_sy[cur_ref];
        job_org_col[j] <= ref_org_col[cur_ref];
        job_org_row[j] <= ref_org_row[cur_ref];
        job_fset[j] <= ref_fset[cur_ref];
      end
      if (job_load) begin
        job_none[j] <= cur_none;
      end else if (done_valid && job_done_ptr == 1'(j)) begin
        job_none[j] <= done_none;
      end
      if (done_valid && job_done_ptr == 1'(j)) begin
        job_dx[j] <= done_dx;
        job_dy[j] <= done_dy;
      end
    end
  end

  // Track copies so that a buffer is freed after its last copy
  assign release_slot = cp_done & (copy_count != 2'd0) & copy_last[copy_rd_ptr];

  always_ff @(posedge clk) begin
    if (rst_c) begin
      copy_count <= 2'd0;
      copy_rd_ptr <= 1'b0;
      copy_wr_ptr <= 1'b0;
    end else begin
      copy_count <= copy_count + {1'b0, take} - {1'b0, cp_done};
      copy_wr_ptr <= copy_wr_ptr ^ take;
      copy_rd_ptr <= copy_rd_ptr ^ cp_done;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      copy_buf[copy_wr_ptr] <= rq_buf;
      copy_last[copy_wr_ptr] <= job_last[job_head_ptr];
    end
  end

  // Update block slots
  always_ff @(posedge clk) begin
    if (rst_c) begin
      slot_busy <= 2'b00;
      slot_loaded <= 2'b00;
      slot_wait <= '0;
      alloc_ptr <= 1'b0;
      srch_ptr <= 1'b0;
    end else begin
      if (blk_start) begin
        slot_busy[blk_buf] <= 1'b1;
        slot_loaded[blk_buf] <= 1'b0;
        slot_left[blk_buf] <= blk_mask;
        alloc_ptr <= !alloc_ptr;
      end
      if (blk_loaded) begin
        slot_loaded[alloc_ptr ^ 1'b1] <= 1'b1;
      end
      if (issue) begin
        slot_left[srch_ptr] <= cur_left & ~cur_bit;
        if (cur_last) begin
          srch_ptr <= !srch_ptr;
        end
      end
      if (release_slot) begin
        slot_busy[copy_buf[copy_rd_ptr]] <= 1'b0;
      end

      // Hold blocks behind a pending configuration
      if (blk_start && !blk_buf) begin
        slot_wait[0] <= blk_mask & pend_full & ~act_bit;
      end else begin
        slot_wait[0] <= slot_wait[0] & ~act_bit;
      end
      if (blk_start && blk_buf) begin
        slot_wait[1] <= blk_mask & pend_full & ~act_bit;
      end else begin
        slot_wait[1] <= slot_wait[1] & ~act_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_start) begin
      slot_tag[blk_buf] <= blk_tag;
      slot_bx[blk_buf] <= blk_bx;
      slot_by[blk_buf] <= blk_by;
    end
  end

  // Count open blocks per reference
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      fin_hit[r] = fin_valid & (fin_ref == 2'(r));
    end
  end

  // A configuration records how many open blocks precede it. Results of one
  // reference finish in block order, so each finish counts one of them down.
  always_ff @(posedge clk) begin
    if (rst_c) begin
      open_count <= '0;
      before_count <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        open_count[r] <= open_count[r] + {2'd0, blk_start & blk_mask[r]} - {2'd0, fin_hit[r]};
        if (cfg_valid && cfg_ref == 2'(r)) begin
          before_count[r] <= open_count[r] - {2'd0, fin_hit[r]};
        end else if (fin_hit[r] && before_count[r] != 3'd0) begin
          before_count[r] <= before_count[r] - 3'd1;
        end
      end
    end
  end

  // Activate one reference at a time
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      can_activate[r] = pend_full[r] & (before_count[r] == 3'd0) & rf_idle[r] & (hold[r] == 2'd0);
    end
  end

  assign act_bit = {3'b000, act_valid} << act_ref;

  always_comb begin
    act_valid = can_activate != 4'd0;
    act_ref = 2'd3;
    for (int r = 3; r >= 0; r--) begin
      if (can_activate[r]) begin
        act_ref = 2'(r);
      end
    end
  end

  // Count down the move hold
  always_ff @(posedge clk) begin
    if (rst_c) begin
      hold <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (act_valid && act_ref == 2'(r)) begin
          hold[r] <= MOVE_HOLD;
        end else if (hold[r] != 2'd0) begin
          hold[r] <= hold[r] - 2'd1;
        end
      end
    end
  end

endmodule
