// Result queue and port

module me_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        empty,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  // The output register is the head, so three more entries make a queue of four
  logic [2:0][63:0] mem;
  logic [1:0]  rd_ptr;
  logic [1:0]  wr_ptr;
  logic [1:0]  count;
  logic        pop;
  logic        load_head;
  logic        push;
  logic        bypass;
  logic        to_mem;
  logic        from_mem;

  assign pop = res_valid & res_ready;
  assign load_head = ~res_valid | pop;
  assign push = in_valid & in_ready;
  assign from_mem = load_head & (count != 2'd0);
  assign bypass = push & load_head & (count == 2'd0);
  assign to_mem = push & ~bypass;

  assign in_ready = ~(res_valid & (count == 2'd3));
  assign empty = ~res_valid & (count == 2'd0);

  // Advance the head
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (load_head) begin
      res_valid <= from_mem | bypass;
    end
  end

  logic head_clk;

  me_icg u_head_icg (
    .clk     (clk),
    .en      (from_mem | bypass),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= from_mem ? mem[rd_ptr] : in_data;
  end

  // Queue behind the head
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_clk;

    me_icg u_icg (
      .clk     (clk),
      .en      (to_mem & (wr_ptr == 2'(i))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mem[i] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= 2'd0;
      wr_ptr <= 2'd0;
      count <= 2'd0;
    end else begin
      if (to_mem) begin
        wr_ptr <= (wr_ptr == 2'd2) ? 2'd0 : wr_ptr + 2'd1;
      end
      if (from_mem) begin
        rd_ptr <= (rd_ptr == 2'd2) ? 2'd0 : rd_ptr + 2'd1;
      end
      count <= count + {1'b0, to_mem} - {1'b0, from_mem};
    end
  end

endmodule
