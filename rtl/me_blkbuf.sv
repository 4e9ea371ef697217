// Current block buffers

module me_blkbuf (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic         row_buf,
  input  logic [127:0] row_data,

  input  logic         bb_sad_buf,
  input  logic [3:0]   bb_sad_row,
  output logic [127:0] bb_sad_data,

  input  logic         bb_cp_buf,
  input  logic [3:0]   bb_cp_row,
  output logic [127:0] bb_cp_data
);

  logic         write0;
  logic         write1;
  logic         clk0;
  logic         clk1;
  logic [127:0] rows0 [16];
  logic [127:0] rows1 [16];

  // Gate each buffer on its own writes
  assign write0 = row_valid & !row_buf;
  assign write1 = row_valid & row_buf;

  me_icg u_icg0 (
    .clk     (clk),
    .en      (write0),
    .test_en (scan_en),
    .gclk    (clk0)
  );

  me_icg u_icg1 (
    .clk     (clk),
    .en      (write1),
    .test_en (scan_en),
    .gclk    (clk1)
  );

  // Shift rows in at the top of the buffer. A block always writes its 16
  // rows in order, so row 0 ends at the bottom without any write decode.
  always_ff @(posedge clk0) begin
    for (int i = 0; i < 15; i++) begin
      rows0[i] <= rows0[i + 1];
    end
    rows0[15] <= row_data;
  end

  always_ff @(posedge clk1) begin
    for (int i = 0; i < 15; i++) begin
      rows1[i] <= rows1[i + 1];
    end
    rows1[15] <= row_data;
  end

  // Register both read ports
  always_ff @(posedge clk) begin
    bb_sad_data <= bb_sad_buf ? rows1[bb_sad_row] : rows0[bb_sad_row];
    bb_cp_data <= bb_cp_buf ? rows1[bb_cp_row] : rows0[bb_cp_row];
  end

endmodule
