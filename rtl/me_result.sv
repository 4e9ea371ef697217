// Result queue and port

module me_result (
  input  logic        clk,
  input  logic        rst,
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

  always_ff @(posedge clk) begin
    if (from_mem) begin
      res_data <= mem[rd_ptr];
    end else if (bypass) begin
      res_data <= in_data;
    end
  end

  // Queue behind the head
  always_ff @(posedge clk) begin
    if (to_mem) begin
      mem[wr_ptr] <= in_data;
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
