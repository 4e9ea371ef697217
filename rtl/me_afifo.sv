// Dual-clock FIFO

module me_afifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic                     scan_en,

  input  logic                     wr_clk,
  input  logic                     wr_block,
  input  logic                     wr_clear,
  input  logic                     wr_push,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_used,

  input  logic                     rd_clk,
  input  logic                     rd_block,
  input  logic                     rd_clear,
  input  logic                     rd_pop,
  output logic                     rd_empty,
  output logic [WIDTH-1:0]         rd_data
);

  localparam int AW = $clog2(DEPTH);

  // Cycles each side stays blocked after its reset inputs fall, one more
  // than the synchronizer depth so that the far pointer has settled.
  localparam logic [1:0] HOLD = 2'd3;

  logic [1:0]       wr_hold;
  logic             wr_blocked;
  logic             wr_write;
  logic [AW:0]      wr_bin;
  logic [AW:0]      wr_bin_next;
  logic [AW:0]      wr_gray;
  logic [AW:0]      rd_gray_sync;
  logic [AW:0]      rd_sync_bin;
  logic [AW:0]      wr_count;

  logic [1:0]       rd_hold;
  logic             rd_blocked;
  logic             rd_read;
  logic [AW:0]      rd_bin;
  logic [AW:0]      rd_bin_next;
  logic [AW:0]      rd_gray;
  logic [AW:0]      wr_gray_sync;

  wire  [WIDTH-1:0] entries [DEPTH];

  // Write side hold
  always_ff @(posedge wr_clk) begin
    if (wr_block) begin
      wr_hold <= HOLD;
    end else if (wr_hold != 2'd0) begin
      wr_hold <= wr_hold - 2'd1;
    end
  end

  assign wr_blocked = wr_block | (wr_hold != 2'd0);

  // Count entries as seen from the write side
  me_sync #(.WIDTH(AW + 1)) u_rd_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i <= AW; i++) begin
      rd_sync_bin[i] = ^(rd_gray_sync >> i);
    end
  end

  assign wr_count = wr_bin - rd_sync_bin;
  assign wr_full = wr_blocked | wr_count[AW];
  assign wr_used = wr_blocked ? (AW + 1)'(DEPTH) : wr_count;
  assign wr_write = wr_push & !wr_full;

  // Advance the write pointer
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Store entries on their own gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_en;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign entry_en = wr_write & (wr_bin[AW-1:0] == AW'(i));

    me_icg u_icg (
      .clk     (wr_clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_data;
    end

    assign entries[i] = entry_q;
  end

  // Read side hold
  always_ff @(posedge rd_clk) begin
    if (rd_block) begin
      rd_hold <= HOLD;
    end else if (rd_hold != 2'd0) begin
      rd_hold <= rd_hold - 2'd1;
    end
  end

  assign rd_blocked = rd_block | (rd_hold != 2'd0);

  // Compare with the synchronized write pointer
  me_sync #(.WIDTH(AW + 1)) u_wr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_empty = rd_blocked | (rd_gray == wr_gray_sync);
  assign rd_read = rd_pop & !rd_empty;
  assign rd_data = entries[rd_bin[AW-1:0]];

  // Advance the read pointer
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_read) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
