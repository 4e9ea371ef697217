// Input stream unpacker

module me_unpack (
  input  logic         clk,
  input  logic         rst_c,

  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  input  logic [3:0]   pend_full,
  output logic         cfg_valid,
  output logic [1:0]   cfg_ref,
  output logic [15:0]  cfg_sx,
  output logic [15:0]  cfg_sy,
  output logic [8:0]   cfg_org_col,
  output logic [12:0]  cfg_org_row,
  output logic [1:0]   cfg_fset,
  output logic         cfg_newpic,

  input  logic         free_valid,
  input  logic         free_buf,
  output logic         blk_start,
  output logic         blk_buf,
  output logic [15:0]  blk_tag,
  output logic [9:0]   blk_bx,
  output logic [9:0]   blk_by,
  output logic [3:0]   blk_mask,
  output logic         blk_loaded,

  output logic         row_valid,
  output logic         row_buf,
  output logic [127:0] row_data
);

  localparam logic [3:0] TYPE_CONFIG = 4'h1;
  localparam logic [3:0] TYPE_HEADER = 4'h2;

  logic [127:0] entry0;
  logic [127:0] entry1;
  logic [1:0]   count;
  logic         write_ptr;
  logic         read_ptr;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;

  logic [127:0] head;
  logic         head_valid;
  logic [3:0]   head_type;
  logic [4:0]   rows_left;
  logic         in_block;
  logic         rows_drop;
  logic         rows_buf;
  logic         is_row;
  logic         is_config;
  logic         is_header;
  logic         header_drop;
  logic         config_stall;
  logic         header_stall;

  // Store beats in the skid entries
  assign push = in_valid & in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push && !write_ptr) begin
      entry0 <= in_data;
    end
    if (push && write_ptr) begin
      entry1 <= in_data;
    end
  end

  // Register ready, low in reset
  always_ff @(posedge clk) begin
    if (rst_c) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      in_ready <= count_next != 2'd2;
    end
  end

  // Decode head beat
  assign head = read_ptr ? entry1 : entry0;
  assign head_valid = count != 2'd0;
  assign head_type = head[127:124];
  assign in_block = rows_left != 5'd0;

  assign is_row = head_valid & in_block;
  assign is_config = head_valid & !in_block & (head_type == TYPE_CONFIG);
  assign is_header = head_valid & !in_block & (head_type == TYPE_HEADER);
  assign header_drop = head[115:112] == 4'd0;

  assign config_stall = pend_full[head[121:120]];
  assign header_stall = !header_drop & !free_valid;

  // Pop every beat that need not wait
  assign pop = head_valid & !(is_config & config_stall) & !(is_header & header_stall);

  // Pass configurations on
  assign cfg_valid = is_config & !config_stall;
  assign cfg_ref = head[121:120];
  assign cfg_sx = head[111:96];
  assign cfg_sy = head[95:80];
  assign cfg_org_col = head[72:64];
  assign cfg_org_row = head[60:48];
  assign cfg_fset = (head[41:40] == 2'd3) ? 2'd0 : head[41:40];
  assign cfg_newpic = head[32];

  // Start a block
  assign blk_start = is_header & !header_drop & free_valid;
  assign blk_buf = free_buf;
  assign blk_mask = head[115:112];
  assign blk_tag = head[111:96];
  assign blk_bx = head[89:80];
  assign blk_by = head[73:64];

  // Pass rows to the buffer
  assign row_valid = is_row & !rows_drop;
  assign row_buf = rows_buf;
  assign row_data = head;
  assign blk_loaded = row_valid & (rows_left == 5'd1);

  // Count rows of the current block
  always_ff @(posedge clk) begin
    if (rst_c) begin
      rows_left <= 5'd0;
      rows_drop <= 1'b0;
      rows_buf <= 1'b0;
    end else if (is_header && pop) begin
      rows_left <= 5'd16;
      rows_drop <= header_drop;
      rows_buf <= free_buf;
    end else if (is_row) begin
      rows_left <= rows_left - 5'd1;
    end
  end

endmodule
