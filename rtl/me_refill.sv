// Window refill

module me_refill (
  input  logic         clk,
  input  logic         fclk,
  input  logic         rst_c,
  input  logic         frst_c,
  input  logic         rst_f,
  input  logic         crst_f,
  input  logic         scan_en,

  input  logic         mv_valid,
  input  logic [1:0]   mv_ref,
  input  logic         mv_all,
  input  logic [8:0]   mv_old_col,
  input  logic [12:0]  mv_old_row,
  input  logic [8:0]   mv_new_col,
  input  logic [12:0]  mv_new_row,
  output logic [3:0]   rf_idle,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [1:0]   wr_ref,
  output logic [12:0]  wr_row,
  output logic [8:0]   wr_word,
  output logic [127:0] wr_data,

  output logic [23:0]  rf_req_addr,
  output logic         rf_req_valid,
  input  logic         rf_req_ready,
  input  logic [127:0] rf_data,
  input  logic         rf_data_valid,
  output logic         rf_data_ready
);

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_SETUP,
    GEN_RUN,
    GEN_DRAIN
  } gen_state_t;

  // Reset handling on each side of the crossing
  logic         crst_seen_c;
  logic         frst_seen_f;
  logic         fifo_block_c;
  logic         fifo_clear_c;
  logic         fifo_block_f;
  logic         fifo_clear_f;

  // Moves waiting, the head one running
  logic [3:0]   busy;
  logic         move_all [4];
  logic [1:0]   move_ref [4];
  logic [8:0]   move_old_col [4];
  logic [12:0]  move_old_row [4];
  logic [8:0]   move_new_col [4];
  logic [12:0]  move_new_row [4];
  logic [1:0]   move_head;
  logic [1:0]   move_tail;
  logic [2:0]   move_count;
  logic         move_done;

  // Request generator
  gen_state_t   gen_state;
  logic         restart;
  logic         whole;
  logic signed [9:0]  col_step;
  logic signed [13:0] row_step;
  logic         col_far;
  logic         row_far;
  logic [2:0]   part_lo;
  logic [2:0]   part_hi;
  logic [5:0]   split_row;
  logic         first_on;
  logic [2:0]   first_lo;
  logic [2:0]   first_hi;
  logic         second_on;
  logic [2:0]   second_lo;
  logic [2:0]   second_hi;

  logic [1:0]   gen_ref;
  logic [8:0]   gen_col;
  logic [12:0]  gen_row;
  logic [5:0]   gen_split;
  logic [2:0]   gen_first_lo;
  logic [2:0]   gen_first_hi;
  logic         gen_second_on;
  logic [2:0]   gen_second_lo;
  logic [2:0]   gen_second_hi;
  logic         gen_second;
  logic [5:0]   gen_row_offset;
  logic [2:0]   gen_word_offset;
  logic [2:0]   gen_lo;
  logic [2:0]   gen_hi;
  logic         gen_last_word;
  logic         gen_last_row;
  logic         gen_push;
  logic [12:0]  req_row;
  logic [8:0]   req_word;

  // Outstanding addresses in request order
  wire  [21:0]  tag_entries [16];
  logic [4:0]   tag_wr;
  logic [4:0]   tag_rd;
  logic [4:0]   tag_count;
  logic         tag_full;
  logic         tag_empty;

  // Crossing FIFOs
  logic         req_full;
  logic         req_empty;
  logic [23:0]  req_head;
  logic         req_pop;
  logic         data_full;
  logic [3:0]   data_used;
  logic         data_empty;
  logic         data_push;
  logic         data_pop;

  // Fabric side
  logic         req_load;
  logic         req_taken;
  logic [4:0]   owed;
  logic         discard;
  logic         discard_end;
  logic         data_taken;
  logic         accept_q;
  logic [4:0]   data_room;

  // Synchronize each domain's view of the other side's reset copy
  me_sync u_crst_seen (
    .clk (clk),
    .d   (crst_f),
    .q   (crst_seen_c)
  );

  me_sync u_frst_seen (
    .clk (fclk),
    .d   (frst_c),
    .q   (frst_seen_f)
  );

  // Clear a side's pointers on its own reset only once the other side
  // shows the copy of that reset, so the far side never reads a pointer
  // that jumps while it is running.
  assign fifo_block_c = rst_c | frst_c;
  assign fifo_clear_c = frst_c | (rst_c & crst_seen_c);
  assign fifo_block_f = rst_f | crst_f;
  assign fifo_clear_f = crst_f | (rst_f & frst_seen_f);

  // Queue moves in activation order
  always_ff @(posedge clk) begin
    if (mv_valid) begin
      move_all[move_tail] <= mv_all;
      move_ref[move_tail] <= mv_ref;
      move_old_col[move_tail] <= mv_old_col;
      move_old_row[move_tail] <= mv_old_row;
      move_new_col[move_tail] <= mv_new_col;
      move_new_row[move_tail] <= mv_new_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_c) begin
      move_head <= 2'd0;
      move_tail <= 2'd0;
      move_count <= 3'd0;
    end else begin
      move_tail <= move_tail + {1'b0, mv_valid};
      move_head <= move_head + {1'b0, move_done};
      move_count <= move_count + {2'd0, mv_valid} - {2'd0, move_done};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_c) begin
      busy <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (mv_valid && mv_ref == 2'(r)) begin
          busy[r] <= 1'b1;
        end else if (move_done && gen_ref == 2'(r)) begin
          busy[r] <= 1'b0;
        end
      end
    end
  end

  assign rf_idle = ~busy;

  // Split the new window into rows whose words all change and rows whose
  // words change over one column range
  assign col_step = signed'({1'b0, move_new_col[move_head]}) - signed'({1'b0, move_old_col[move_head]});
  assign row_step = signed'({1'b0, move_new_row[move_head]}) - signed'({1'b0, move_old_row[move_head]});
  assign col_far = (col_step > 10'sd7) | (col_step < -10'sd7);
  assign row_far = (row_step > 14'sd63) | (row_step < -14'sd63);
  assign whole = move_all[move_head] | restart | col_far | row_far;

  assign part_lo = col_step[9] ? 3'd0 : 3'd0 - col_step[2:0];
  assign part_hi = col_step[9] ? ~col_step[2:0] : 3'd7;

  always_comb begin
    split_row = ~row_step[5:0];
    first_on = col_step != 10'sd0;
    first_lo = part_lo;
    first_hi = part_hi;
    second_on = 1'b0;
    second_lo = 3'd0;
    second_hi = 3'd7;
    if (whole) begin
      split_row = 6'd63;
      first_on = 1'b1;
      first_lo = 3'd0;
      first_hi = 3'd7;
    end else if (row_step < 14'sd0) begin
      first_on = 1'b1;
      first_lo = 3'd0;
      first_hi = 3'd7;
      second_on = col_step != 10'sd0;
      second_lo = part_lo;
      second_hi = part_hi;
    end else if (row_step > 14'sd0) begin
      second_on = 1'b1;
    end
  end

  // Step through the changed words in row-major order
  assign gen_lo = gen_second ? gen_second_lo : gen_first_lo;
  assign gen_hi = gen_second ? gen_second_hi : gen_first_hi;
  assign gen_last_word = gen_word_offset == gen_hi;
  assign gen_last_row = gen_second ? (gen_row_offset == 6'd63) : (gen_row_offset == gen_split);
  assign gen_push = (gen_state == GEN_RUN) & !req_full & !tag_full;
  assign move_done = (gen_state == GEN_DRAIN) & tag_empty & !frst_c;

  always_ff @(posedge clk) begin
    if (rst_c) begin
      gen_state <= GEN_IDLE;
      restart <= 1'b0;
    end else if (frst_c) begin
      if (gen_state != GEN_IDLE) begin
        gen_state <= GEN_SETUP;
        restart <= 1'b1;
      end
    end else begin
      case (gen_state)
        GEN_IDLE: begin
          if (move_count != 3'd0) begin
            gen_state <= GEN_SETUP;
          end
        end
        GEN_SETUP: begin
          if (first_on || second_on) begin
            gen_state <= GEN_RUN;
          end else begin
            gen_state <= GEN_DRAIN;
          end
        end
        GEN_RUN: begin
          if (gen_push && gen_last_word && gen_last_row && (gen_second || !gen_second_on)) begin
            gen_state <= GEN_DRAIN;
          end
        end
        default: begin
          if (move_done) begin
            gen_state <= GEN_IDLE;
            restart <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (gen_state == GEN_SETUP) begin
      gen_ref <= move_ref[move_head];
      gen_col <= move_new_col[move_head];
      gen_row <= move_new_row[move_head];
      gen_split <= split_row;
      gen_first_lo <= first_lo;
      gen_first_hi <= first_hi;
      gen_second_on <= second_on;
      gen_second_lo <= second_lo;
      gen_second_hi <= second_hi;
      gen_second <= !first_on;
      gen_row_offset <= first_on ? 6'd0 : split_row + 6'd1;
      gen_word_offset <= first_on ? first_lo : second_lo;
    end else if (gen_push) begin
      if (!gen_last_word) begin
        gen_word_offset <= gen_word_offset + 3'd1;
      end else if (!gen_last_row) begin
        gen_row_offset <= gen_row_offset + 6'd1;
        gen_word_offset <= gen_lo;
      end else begin
        gen_second <= 1'b1;
        gen_row_offset <= gen_split + 6'd1;
        gen_word_offset <= gen_second_lo;
      end
    end
  end

  assign req_row = gen_row + {7'd0, gen_row_offset};
  assign req_word = gen_col + {6'd0, gen_word_offset};

  // Keep the address of every word in flight
  assign tag_full = tag_count[4];
  assign tag_empty = tag_count == 5'd0;
  assign tag_count = tag_wr - tag_rd;

  always_ff @(posedge clk) begin
    if (rst_c || frst_c) begin
      tag_wr <= 5'd0;
      tag_rd <= 5'd0;
    end else begin
      tag_wr <= tag_wr + {4'd0, gen_push};
      tag_rd <= tag_rd + {4'd0, data_pop};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_tag
    logic        tag_en;
    logic        tag_clk;
    logic [21:0] tag_q;

    assign tag_en = gen_push & (tag_wr[3:0] == 4'(i));

    me_icg u_icg (
      .clk     (clk),
      .en      (tag_en),
      .test_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= {req_row, req_word};
    end

    assign tag_entries[i] = tag_q;
  end

  // Request FIFO to the fabric clock
  me_afifo #(.WIDTH(24), .DEPTH(4)) u_req_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_block (fifo_block_c),
    .wr_clear (fifo_clear_c),
    .wr_push  (gen_push),
    .wr_data  ({gen_ref, req_row, req_word}),
    .wr_full  (req_full),
    .wr_used  (),
    .rd_clk   (fclk),
    .rd_block (fifo_block_f),
    .rd_clear (fifo_clear_f),
    .rd_pop   (req_pop),
    .rd_empty (req_empty),
    .rd_data  (req_head)
  );

  // Present one request and hold it until the fabric takes it. A core
  // reset leaves it in place, because the fabric may already be acting on it.
  assign req_taken = rf_req_valid & rf_req_ready;
  assign req_load = !req_empty & !discard & !crst_f & (!rf_req_valid | rf_req_ready);
  assign req_pop = req_load;

  always_ff @(posedge fclk) begin
    if (rst_f) begin
      rf_req_valid <= 1'b0;
    end else if (req_load) begin
      rf_req_valid <= 1'b1;
    end else if (rf_req_ready) begin
      rf_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (req_load) begin
      rf_req_addr <= req_head;
    end
  end

  always_ff @(posedge fclk) begin
    if (rst_f) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= data_taken;
    end
  end

  // Count words owed by the fabric
  always_ff @(posedge fclk) begin
    if (rst_f) begin
      owed <= 5'd0;
    end else begin
      owed <= owed + {4'd0, req_taken} - {4'd0, accept_q};
    end
  end

  // Drop every word owed at a core reset before a new request leaves
  assign discard_end = !crst_f & (owed == 5'd0) & !rf_req_valid;

  always_ff @(posedge fclk) begin
    if (rst_f) begin
      discard <= 1'b0;
    end else if (crst_f) begin
      discard <= 1'b1;
    end else if (discard_end) begin
      discard <= 1'b0;
    end
  end

  // Write words straight from the port into the data FIFO, and offer room
  // only for a word that the FIFO is sure to take
  assign data_taken = rf_data_valid & rf_data_ready;
  assign data_push = data_taken & !discard & !crst_f;
  assign data_room = {1'b0, data_used} + {4'd0, rf_data_ready};

  always_ff @(posedge fclk) begin
    if (rst_f) begin
      rf_data_ready <= 1'b0;
    end else begin
      rf_data_ready <= crst_f | discard | (data_room < 5'd8);
    end
  end

  // Data FIFO to the core clock
  me_afifo #(.WIDTH(128), .DEPTH(8)) u_data_fifo (
    .scan_en  (scan_en),
    .wr_clk   (fclk),
    .wr_block (fifo_block_f),
    .wr_clear (fifo_clear_f),
    .wr_push  (data_push),
    .wr_data  (rf_data),
    .wr_full  (data_full),
    .wr_used  (data_used),
    .rd_clk   (clk),
    .rd_block (fifo_block_c),
    .rd_clear (fifo_clear_c),
    .rd_pop   (data_pop),
    .rd_empty (data_empty),
    .rd_data  (wr_data)
  );

  // Pair each word with its address for the banks
  assign wr_valid = !data_empty & !tag_empty;
  assign data_pop = wr_valid & wr_ready;
  assign wr_ref = gen_ref;
  assign wr_row = tag_entries[tag_rd[3:0]][21:9];
  assign wr_word = tag_entries[tag_rd[3:0]][8:0];

  // Check the crossing for lost words
  always_ff @(posedge fclk) begin
    if (!rst_f) begin
      assert (!(data_push && data_full));
      assert (!(req_taken && owed == 5'd31));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_c && !frst_c) begin
      assert (!(mv_valid && busy[mv_ref]));
      assert (!(!data_empty && tag_empty));
    end
  end

endmodule
