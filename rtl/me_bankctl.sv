// Bank pair controller

module me_bankctl (
  input  logic         clk,
  input  logic         rst_c,
  input  logic         scan_en,

  input  logic         sad_valid,
  input  logic [5:0]   sad_row,
  input  logic [2:0]   sad_word,

  input  logic         ref_valid,
  input  logic [5:0]   ref_row,
  input  logic [2:0]   ref_word,

  input  logic         wr_valid,
  input  logic [5:0]   wr_row,
  input  logic [2:0]   wr_word,
  input  logic [127:0] wr_data,
  output logic         wr_grant,

  output logic [127:0] even_data,
  output logic [127:0] odd_data
);

  logic         read;
  logic [5:0]   read_row;
  logic [2:0]   read_word;
  logic [1:0]   odd_column;
  logic [1:0]   even_column;
  logic [7:0]   write_addr;
  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;
  logic         read_q;
  logic         channel_clk;

  // Pick the reader, SAD array first
  assign read = sad_valid | ref_valid;
  assign read_row = sad_valid ? sad_row : ref_row;
  assign read_word = sad_valid ? sad_word : ref_word;
  assign wr_grant = wr_valid & !read;

  // Word w sits in the bank of its slot parity and w + 1 in the other one,
  // one address further on when w is odd
  assign odd_column = read_word[2:1];
  assign even_column = read_word[2:1] + {1'b0, read_word[0]};
  assign write_addr = {wr_row, wr_word[2:1]};

  assign even_we = wr_grant & !wr_word[0];
  assign even_ce = read | even_we;
  assign even_addr = read ? {read_row, even_column} : write_addr;

  assign odd_we = wr_grant & wr_word[0];
  assign odd_ce = read | odd_we;
  assign odd_addr = read ? {read_row, odd_column} : write_addr;

  me_sram u_even (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (wr_data),
    .rdata (even_rdata)
  );

  me_sram u_odd (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (wr_data),
    .rdata (odd_rdata)
  );

  // Register the SRAM outputs only after a read, because they are
  // undefined after a cycle without an access
  always_ff @(posedge clk) begin
    if (rst_c) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  me_icg u_channel_icg (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    even_data <= even_rdata;
    odd_data <= odd_rdata;
  end

endmodule
