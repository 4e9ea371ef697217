// Gacrux-ME motion estimation engine

module gacrux_me #(
  parameter int N_COL = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic         fclk,
  input  logic         frst_n,
  output logic [23:0]  rf_req_addr,
  output logic         rf_req_valid,
  input  logic         rf_req_ready,
  input  logic [127:0] rf_data,
  input  logic         rf_data_valid,
  output logic         rf_data_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Resets
  logic rst_core_n;
  logic rst_fabric_n;
  logic frst_sync_n;
  logic rst_sync_n;
  logic rst_c;
  logic frst_c;
  logic rst_f;
  logic crst_f;

  // Port flops ahead of the reset masks
  logic in_ready_q;
  logic res_valid_q;
  logic rf_req_valid_q;
  logic rf_data_ready_q;

  // Unpacker to registers, scheduler and block buffers
  logic         cfg_valid;
  logic [1:0]   cfg_ref;
  logic [15:0]  cfg_sx;
  logic [15:0]  cfg_sy;
  logic [8:0]   cfg_org_col;
  logic [12:0]  cfg_org_row;
  logic [1:0]   cfg_fset;
  logic         cfg_newpic;
  logic         free_valid;
  logic         free_buf;
  logic         blk_start;
  logic         blk_buf;
  logic [15:0]  blk_tag;
  logic [9:0]   blk_bx;
  logic [9:0]   blk_by;
  logic [3:0]   blk_mask;
  logic         blk_loaded;
  logic         row_valid;
  logic         row_buf;
  logic [127:0] row_data;

  // Reference settings
  logic [3:0]       pend_full;
  logic             act_valid;
  logic [1:0]       act_ref;
  logic [3:0]       ref_cfg;
  logic [3:0][15:0] ref_sx;
  logic [3:0][15:0] ref_sy;
  logic [3:0][8:0]  ref_org_col;
  logic [3:0][12:0] ref_org_row;
  logic [3:0][1:0]  ref_fset;

  // Window moves
  logic         mv_valid;
  logic [1:0]   mv_ref;
  logic         mv_all;
  logic [8:0]   mv_old_col;
  logic [12:0]  mv_old_row;
  logic [8:0]   mv_new_col;
  logic [12:0]  mv_new_row;
  logic [3:0]   rf_idle;

  // Search commands and results
  logic         srch_valid;
  logic         srch_ready;
  logic         srch_none;
  logic [1:0]   srch_ref;
  logic         srch_buf;
  logic [9:0]   srch_bx;
  logic [9:0]   srch_by;
  logic [15:0]  srch_sx;
  logic [15:0]  srch_sy;
  logic [8:0]   srch_org_col;
  logic [12:0]  srch_org_row;
  logic         done_valid;
  logic         done_none;
  logic [4:0]   done_dx;
  logic [2:0]   done_dy;
  logic [15:0]  done_sad;
  logic         done_rd;

  // Refine queue
  logic         rq_valid;
  logic         rq_ready;
  logic [1:0]   rq_ref;
  logic         rq_buf;
  logic [15:0]  rq_tag;
  logic [9:0]   rq_bx;
  logic [9:0]   rq_by;
  logic [15:0]  rq_sx;
  logic [15:0]  rq_sy;
  logic [8:0]   rq_org_col;
  logic [12:0]  rq_org_row;
  logic [1:0]   rq_fset;
  logic [4:0]   rq_dx;
  logic [2:0]   rq_dy;
  logic         rq_none;
  logic [3:0]   rd_busy;
  logic         cp_done;
  logic         fin_valid;
  logic [1:0]   fin_ref;

  // Block buffer reads
  logic         bb_sad_buf;
  logic [3:0]   bb_sad_row;
  logic [127:0] bb_sad_data;
  logic         bb_cp_buf;
  logic [3:0]   bb_cp_row;
  logic [127:0] bb_cp_data;

  // Window bank ports
  logic         sad_rd_valid;
  logic [1:0]   sad_rd_ref;
  logic [12:0]  sad_rd_row;
  logic [8:0]   sad_rd_word;
  logic [255:0] sad_rd_data;
  logic         ref_rd_valid;
  logic [1:0]   ref_rd_ref;
  logic [12:0]  ref_rd_row;
  logic [8:0]   ref_rd_word;
  logic [255:0] ref_rd_data;
  logic         wr_valid;
  logic         wr_ready;
  logic [1:0]   wr_ref;
  logic [12:0]  wr_row;
  logic [8:0]   wr_word;
  logic [127:0] wr_data;

  // Synchronize each reset in its own domain
  me_rstsync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  me_rstsync u_rst_fabric (
    .clk       (fclk),
    .rst_n_in  (frst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_fabric_n)
  );

  assign rst_c = !rst_core_n;
  assign rst_f = !rst_fabric_n;

  // Copy each raw reset into the other domain. Both edges are synchronous
  // there because the logic of that domain keeps running.
  me_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_frst (
    .clk (clk),
    .d   (frst_n),
    .q   (frst_sync_n)
  );

  me_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_rst (
    .clk (fclk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign frst_c = test_mode ? !frst_n : !frst_sync_n;
  assign crst_f = test_mode ? !rst_n : !rst_sync_n;

  // Mask the handshake outputs with the synchronized resets. Those assert
  // at once, while the port flops clear only on the next clock edge, so a
  // port would otherwise offer a transfer in the first cycle of a reset.
  // Each port group has a synchronizer of its own so that the mask is made
  // next to its pins and not at the end of the core reset tree.
  logic rst_in_n;
  logic rst_res_n;
  logic rst_rf_n;

  me_rstsync u_rst_in (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_in_n)
  );

  me_rstsync u_rst_res (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_res_n)
  );

  me_rstsync u_rst_rf (
    .clk       (fclk),
    .rst_n_in  (frst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rf_n)
  );

  assign in_ready = in_ready_q & rst_in_n;
  assign res_valid = res_valid_q & rst_res_n;
  assign rf_req_valid = rf_req_valid_q & rst_rf_n;
  assign rf_data_ready = rf_data_ready_q & rst_rf_n;

  // Tie scan outputs until stitching
  assign scan_out = 24'd0;

  // Front end
  me_unpack u_unpack (
    .clk         (clk),
    .rst_c       (rst_c),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready_q),
    .pend_full   (pend_full),
    .cfg_valid   (cfg_valid),
    .cfg_ref     (cfg_ref),
    .cfg_sx      (cfg_sx),
    .cfg_sy      (cfg_sy),
    .cfg_org_col (cfg_org_col),
    .cfg_org_row (cfg_org_row),
    .cfg_fset    (cfg_fset),
    .cfg_newpic  (cfg_newpic),
    .free_valid  (free_valid),
    .free_buf    (free_buf),
    .blk_start   (blk_start),
    .blk_buf     (blk_buf),
    .blk_tag     (blk_tag),
    .blk_bx      (blk_bx),
    .blk_by      (blk_by),
    .blk_mask    (blk_mask),
    .blk_loaded  (blk_loaded),
    .row_valid   (row_valid),
    .row_buf     (row_buf),
    .row_data    (row_data)
  );

  me_refregs u_refregs (
    .clk         (clk),
    .rst_c       (rst_c),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_ref     (cfg_ref),
    .cfg_sx      (cfg_sx),
    .cfg_sy      (cfg_sy),
    .cfg_org_col (cfg_org_col),
    .cfg_org_row (cfg_org_row),
    .cfg_fset    (cfg_fset),
    .cfg_newpic  (cfg_newpic),
    .pend_full   (pend_full),
    .act_valid   (act_valid),
    .act_ref     (act_ref),
    .ref_cfg     (ref_cfg),
    .ref_sx      (ref_sx),
    .ref_sy      (ref_sy),
    .ref_org_col (ref_org_col),
    .ref_org_row (ref_org_row),
    .ref_fset    (ref_fset),
    .mv_valid    (mv_valid),
    .mv_ref      (mv_ref),
    .mv_all      (mv_all),
    .mv_old_col  (mv_old_col),
    .mv_old_row  (mv_old_row),
    .mv_new_col  (mv_new_col),
    .mv_new_row  (mv_new_row)
  );

  me_blkbuf u_blkbuf (
    .clk         (clk),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_buf     (row_buf),
    .row_data    (row_data),
    .bb_sad_buf  (bb_sad_buf),
    .bb_sad_row  (bb_sad_row),
    .bb_sad_data (bb_sad_data),
    .bb_cp_buf   (bb_cp_buf),
    .bb_cp_row   (bb_cp_row),
    .bb_cp_data  (bb_cp_data)
  );

  // Control
  me_sched u_sched (
    .clk          (clk),
    .rst_c        (rst_c),
    .free_valid   (free_valid),
    .free_buf     (free_buf),
    .blk_start    (blk_start),
    .blk_buf      (blk_buf),
    .blk_tag      (blk_tag),
    .blk_bx       (blk_bx),
    .blk_by       (blk_by),
    .blk_mask     (blk_mask),
    .blk_loaded   (blk_loaded),
    .cfg_valid    (cfg_valid),
    .cfg_ref      (cfg_ref),
    .pend_full    (pend_full),
    .ref_cfg      (ref_cfg),
    .ref_sx       (ref_sx),
    .ref_sy       (ref_sy),
    .ref_org_col  (ref_org_col),
    .ref_org_row  (ref_org_row),
    .ref_fset     (ref_fset),
    .act_valid    (act_valid),
    .act_ref      (act_ref),
    .rf_idle      (rf_idle),
    .srch_valid   (srch_valid),
    .srch_ready   (srch_ready),
    .srch_none    (srch_none),
    .srch_ref     (srch_ref),
    .srch_buf     (srch_buf),
    .srch_bx      (srch_bx),
    .srch_by      (srch_by),
    .srch_sx      (srch_sx),
    .srch_sy      (srch_sy),
    .srch_org_col (srch_org_col),
    .srch_org_row (srch_org_row),
    .done_valid   (done_valid),
    .done_none    (done_none),
    .done_dx      (done_dx),
    .done_dy      (done_dy),
    .rq_valid     (rq_valid),
    .rq_ready     (rq_ready),
    .rq_ref       (rq_ref),
    .rq_buf       (rq_buf),
    .rq_tag       (rq_tag),
    .rq_bx        (rq_bx),
    .rq_by        (rq_by),
    .rq_sx        (rq_sx),
    .rq_sy        (rq_sy),
    .rq_org_col   (rq_org_col),
    .rq_org_row   (rq_org_row),
    .rq_fset      (rq_fset),
    .rq_dx        (rq_dx),
    .rq_dy        (rq_dy),
    .rq_none      (rq_none),
    .rd_busy      (rd_busy),
    .cp_done      (cp_done),
    .fin_valid    (fin_valid),
    .fin_ref      (fin_ref)
  );

  // Search engine
  me_gather #(
    .N_COL (N_COL)
  ) u_gather (
    .clk          (clk),
    .rst          (rst_c),
    .test_en      (scan_en),
    .srch_valid   (srch_valid),
    .srch_ready   (srch_ready),
    .srch_none    (srch_none),
    .srch_ref     (srch_ref),
    .srch_buf     (srch_buf),
    .srch_bx      (srch_bx),
    .srch_by      (srch_by),
    .srch_sx      (srch_sx),
    .srch_sy      (srch_sy),
    .srch_org_col (srch_org_col),
    .srch_org_row (srch_org_row),
    .done_valid   (done_valid),
    .done_none    (done_none),
    .done_dx      (done_dx),
    .done_dy      (done_dy),
    .done_sad     (done_sad),
    .done_rd      (done_rd),
    .sad_rd_valid (sad_rd_valid),
    .sad_rd_ref   (sad_rd_ref),
    .sad_rd_row   (sad_rd_row),
    .sad_rd_word  (sad_rd_word),
    .sad_rd_data  (sad_rd_data),
    .bb_sad_buf   (bb_sad_buf),
    .bb_sad_row   (bb_sad_row),
    .bb_sad_data  (bb_sad_data)
  );

  // Refiner and result port
  me_refine u_refine (
    .clk          (clk),
    .rst          (rst_c),
    .test_en      (scan_en),
    .rq_valid     (rq_valid),
    .rq_ready     (rq_ready),
    .rq_ref       (rq_ref),
    .rq_buf       (rq_buf),
    .rq_tag       (rq_tag),
    .rq_bx        (rq_bx),
    .rq_by        (rq_by),
    .rq_sx        (rq_sx),
    .rq_sy        (rq_sy),
    .rq_org_col   (rq_org_col),
    .rq_org_row   (rq_org_row),
    .rq_fset      (rq_fset),
    .rq_dx        (rq_dx),
    .rq_dy        (rq_dy),
    .rq_none      (rq_none),
    .rd_busy      (rd_busy),
    .cp_done      (cp_done),
    .fin_valid    (fin_valid),
    .fin_ref      (fin_ref),
    .ref_rd_valid (ref_rd_valid),
    .ref_rd_ref   (ref_rd_ref),
    .ref_rd_row   (ref_rd_row),
    .ref_rd_word  (ref_rd_word),
    .ref_rd_data  (ref_rd_data),
    .bb_cp_buf    (bb_cp_buf),
    .bb_cp_row    (bb_cp_row),
    .bb_cp_data   (bb_cp_data),
    .res_data     (res_data),
    .res_valid    (res_valid_q),
    .res_ready    (res_ready)
  );

  // Window banks
  me_wbank u_wbank (
    .clk          (clk),
    .rst_c        (rst_c),
    .scan_en      (scan_en),
    .sad_rd_valid (sad_rd_valid),
    .sad_rd_ref   (sad_rd_ref),
    .sad_rd_row   (sad_rd_row),
    .sad_rd_word  (sad_rd_word),
    .sad_rd_data  (sad_rd_data),
    .ref_rd_valid (ref_rd_valid),
    .ref_rd_ref   (ref_rd_ref),
    .ref_rd_row   (ref_rd_row),
    .ref_rd_word  (ref_rd_word),
    .ref_rd_data  (ref_rd_data),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_ref       (wr_ref),
    .wr_row       (wr_row),
    .wr_word      (wr_word),
    .wr_data      (wr_data)
  );

  // Refill across the clock domains
  me_refill u_refill (
    .clk           (clk),
    .fclk          (fclk),
    .rst_c         (rst_c),
    .frst_c        (frst_c),
    .rst_f         (rst_f),
    .crst_f        (crst_f),
    .scan_en       (scan_en),
    .mv_valid      (mv_valid),
    .mv_ref        (mv_ref),
    .mv_all        (mv_all),
    .mv_old_col    (mv_old_col),
    .mv_old_row    (mv_old_row),
    .mv_new_col    (mv_new_col),
    .mv_new_row    (mv_new_row),
    .rf_idle       (rf_idle),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_ref        (wr_ref),
    .wr_row        (wr_row),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .rf_req_addr   (rf_req_addr),
    .rf_req_valid  (rf_req_valid_q),
    .rf_req_ready  (rf_req_ready),
    .rf_data       (rf_data),
    .rf_data_valid (rf_data_valid),
    .rf_data_ready (rf_data_ready_q)
  );

endmodule
