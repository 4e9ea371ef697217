// Window banks

module me_wbank (
  input  logic         clk,
  input  logic         rst_c,
  input  logic         scan_en,

  input  logic         sad_rd_valid,
  input  logic [1:0]   sad_rd_ref,
  input  logic [12:0]  sad_rd_row,
  input  logic [8:0]   sad_rd_word,
  output logic [255:0] sad_rd_data,

  input  logic         ref_rd_valid,
  input  logic [1:0]   ref_rd_ref,
  input  logic [12:0]  ref_rd_row,
  input  logic [8:0]   ref_rd_word,
  output logic [255:0] ref_rd_data,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [1:0]   wr_ref,
  input  logic [12:0]  wr_row,
  input  logic [8:0]   wr_word,
  input  logic [127:0] wr_data
);

  logic         write_load;
  logic         write_valid;
  logic [1:0]   write_ref;
  logic [5:0]   write_row;
  logic [2:0]   write_word;
  logic [127:0] write_data;
  logic         write_clk;
  logic [3:0]   write_grant;

  logic [3:0]   sad_hit;
  logic [3:0]   ref_hit;
  logic [3:0]   write_hit;

  logic         sad_valid_q;
  logic [1:0]   sad_ref_q;
  logic         sad_swap_q;
  logic         ref_valid_q;
  logic [1:0]   ref_ref_q;
  logic         ref_swap_q;

  logic [3:0]   sad_straight;
  logic [3:0]   sad_swapped;
  logic [3:0]   ref_straight;
  logic [3:0]   ref_swapped;

  logic [127:0] even_data [4];
  logic [127:0] odd_data [4];

  // Hold one refill word until its bank pair is free
  assign wr_ready = !write_valid | write_grant[write_ref];
  assign write_load = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (rst_c) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load | (write_valid & !write_grant[write_ref]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_ref <= wr_ref;
      write_row <= wr_row[5:0];
      write_word <= wr_word[2:0];
    end
  end

  me_icg u_write_icg (
    .clk     (clk),
    .en      (write_load),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  // Decode the reference of each request
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sad_hit[k] = sad_rd_valid & (sad_rd_ref == 2'(k));
      ref_hit[k] = ref_rd_valid & (ref_rd_ref == 2'(k));
      write_hit[k] = write_valid & (write_ref == 2'(k));
    end
  end

  // Bank pairs, one per reference
  me_bankctl u_bank0 (
    .clk       (clk),
    .rst_c     (rst_c),
    .scan_en   (scan_en),
    .sad_valid (sad_hit[0]),
    .sad_row   (sad_rd_row[5:0]),
    .sad_word  (sad_rd_word[2:0]),
    .ref_valid (ref_hit[0]),
    .ref_row   (ref_rd_row[5:0]),
    .ref_word  (ref_rd_word[2:0]),
    .wr_valid  (write_hit[0]),
    .wr_row    (write_row),
    .wr_word   (write_word),
    .wr_data   (write_data),
    .wr_grant  (write_grant[0]),
    .even_data (even_data[0]),
    .odd_data  (odd_data[0])
  );

  me_bankctl u_bank1 (
    .clk       (clk),
    .rst_c     (rst_c),
    .scan_en   (scan_en),
    .sad_valid (sad_hit[1]),
    .sad_row   (sad_rd_row[5:0]),
    .sad_word  (sad_rd_word[2:0]),
    .ref_valid (ref_hit[1]),
    .ref_row   (ref_rd_row[5:0]),
    .ref_word  (ref_rd_word[2:0]),
    .wr_valid  (write_hit[1]),
    .wr_row    (write_row),
    .wr_word   (write_word),
    .wr_data   (write_data),
    .wr_grant  (write_grant[1]),
    .even_data (even_data[1]),
    .odd_data  (odd_data[1])
  );

  me_bankctl u_bank2 (
    .clk       (clk),
    .rst_c     (rst_c),
    .scan_en   (scan_en),
    .sad_valid (sad_hit[2]),
    .sad_row   (sad_rd_row[5:0]),
    .sad_word  (sad_rd_word[2:0]),
    .ref_valid (ref_hit[2]),
    .ref_row   (ref_rd_row[5:0]),
    .ref_word  (ref_rd_word[2:0]),
    .wr_valid  (write_hit[2]),
    .wr_row    (write_row),
    .wr_word   (write_word),
    .wr_data   (write_data),
    .wr_grant  (write_grant[2]),
    .even_data (even_data[2]),
    .odd_data  (odd_data[2])
  );

  me_bankctl u_bank3 (
    .clk       (clk),
    .rst_c     (rst_c),
    .scan_en   (scan_en),
    .sad_valid (sad_hit[3]),
    .sad_row   (sad_rd_row[5:0]),
    .sad_word  (sad_rd_word[2:0]),
    .ref_valid (ref_hit[3]),
    .ref_row   (ref_rd_row[5:0]),
    .ref_word  (ref_rd_word[2:0]),
    .wr_valid  (write_hit[3]),
    .wr_row    (write_row),
    .wr_word   (write_word),
    .wr_data   (write_data),
    .wr_grant  (write_grant[3]),
    .even_data (even_data[3]),
    .odd_data  (odd_data[3])
  );

  // Follow each read to its channel register
  always_ff @(posedge clk) begin
    if (rst_c) begin
      sad_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
    end else begin
      sad_valid_q <= sad_rd_valid;
      ref_valid_q <= ref_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    sad_ref_q <= sad_rd_ref;
    sad_swap_q <= sad_rd_word[0];
    ref_ref_q <= ref_rd_ref;
    ref_swap_q <= ref_rd_word[0];
  end

  // Register one-hot selects so that the output mux decodes nothing
  always_ff @(posedge clk) begin
    if (rst_c) begin
      sad_straight <= 4'd0;
      sad_swapped <= 4'd0;
      ref_straight <= 4'd0;
      ref_swapped <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sad_straight[k] <= sad_valid_q & (sad_ref_q == 2'(k)) & !sad_swap_q;
        sad_swapped[k] <= sad_valid_q & (sad_ref_q == 2'(k)) & sad_swap_q;
        ref_straight[k] <= ref_valid_q & (ref_ref_q == 2'(k)) & !ref_swap_q;
        ref_swapped[k] <= ref_valid_q & (ref_ref_q == 2'(k)) & ref_swap_q;
      end
    end
  end

  // Select the reference and put word w in the low half
  always_comb begin
    sad_rd_data = '0;
    ref_rd_data = '0;
    for (int k = 0; k < 4; k++) begin
      sad_rd_data |= {odd_data[k], even_data[k]} & {256{sad_straight[k]}};
      sad_rd_data |= {even_data[k], odd_data[k]} & {256{sad_swapped[k]}};
      ref_rd_data |= {odd_data[k], even_data[k]} & {256{ref_straight[k]}};
      ref_rd_data |= {even_data[k], odd_data[k]} & {256{ref_swapped[k]}};
    end
  end

  // The scheduler keeps the two readers on different references
  always_ff @(posedge clk) begin
    if (!rst_c) begin
      assert (!(sad_rd_valid && ref_rd_valid && sad_rd_ref == ref_rd_ref));
    end
  end

endmodule
