// Eight-tap filter lane

module me_fir8 (
  input  logic         clk,
  input  logic [127:0] mcand,
  input  logic [63:0]  coef,
  output logic [367:0] prod,
  output logic [15:0]  sum
);

  logic [127:0] mcand_q;
  logic [63:0]  coef_q;
  logic [367:0] prod_d;

  // Register operands
  always_ff @(posedge clk) begin
    mcand_q <= mcand;
    coef_q <= coef;
  end

  // Form eight products with radix-4 Booth digits of the tap
  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic [15:0] m;
    logic [8:0]  c;
    logic [22:0] mx1;
    logic [22:0] mx2;
    logic [22:0] pp [4];
    logic [22:0] negs;
    logic [22:0] s0;
    logic [22:0] c0;
    logic [22:0] s1;
    logic [22:0] c1;
    logic [22:0] s2;
    logic [22:0] c2;

    assign m = mcand_q[16*k +: 16];
    assign c = {coef_q[8*k +: 8], 1'b0};
    assign mx1 = {{7{m[15]}}, m};
    assign mx2 = {{6{m[15]}}, m, 1'b0};

    for (genvar i = 0; i < 4; i++) begin : g_digit
      logic one;
      logic two;
      logic neg;
      logic [22:0] sel;

      // Decode digit i from tap bits 2i+1, 2i and 2i-1
      assign one = c[2*i+1] ^ c[2*i];
      assign two = (c[2*i+2] & ~c[2*i+1] & ~c[2*i]) | (~c[2*i+2] & c[2*i+1] & c[2*i]);
      assign neg = c[2*i+2];
      assign sel = ({23{one}} & mx1) | ({23{two}} & mx2);
      assign pp[i] = (sel ^ {23{neg}}) << (2 * i);
    end

    // Collect the increments of the negated digits
    assign negs = {16'd0, c[8], 1'b0, c[6], 1'b0, c[4], 1'b0, c[2]};

    // Reduce five rows to two
    assign s0 = pp[0] ^ pp[1] ^ pp[2];
    assign c0 = ((pp[0] & pp[1]) | (pp[0] & pp[2]) | (pp[1] & pp[2])) << 1;
    assign s1 = pp[3] ^ negs ^ s0;
    assign c1 = ((pp[3] & negs) | (pp[3] & s0) | (negs & s0)) << 1;
    assign s2 = c0 ^ s1 ^ c1;
    assign c2 = ((c0 & s1) | (c0 & c1) | (s1 & c1)) << 1;

    assign prod_d[46*k +: 46] = {c2, s2};
  end

  // Register products in carry-save form
  always_ff @(posedge clk) begin
    prod <= prod_d;
  end

  // Reduce the sixteen product rows of the horizontal pass to two
  logic [22:0] r [16];
  logic [22:0] ts [14];
  logic [22:0] tc [14];

  for (genvar k = 0; k < 16; k++) begin : g_row
    assign r[k] = prod[23*k +: 23];
  end

  assign ts[0] = r[0] ^ r[1] ^ r[2];
  assign tc[0] = ((r[0] & r[1]) | (r[0] & r[2]) | (r[1] & r[2])) << 1;
  assign ts[1] = r[3] ^ r[4] ^ r[5];
  assign tc[1] = ((r[3] & r[4]) | (r[3] & r[5]) | (r[4] & r[5])) << 1;
  assign ts[2] = r[6] ^ r[7] ^ r[8];
  assign tc[2] = ((r[6] & r[7]) | (r[6] & r[8]) | (r[7] & r[8])) << 1;
  assign ts[3] = r[9] ^ r[10] ^ r[11];
  assign tc[3] = ((r[9] & r[10]) | (r[9] & r[11]) | (r[10] & r[11])) << 1;
  assign ts[4] = r[12] ^ r[13] ^ r[14];
  assign tc[4] = ((r[12] & r[13]) | (r[12] & r[14]) | (r[13] & r[14])) << 1;
  assign ts[5] = ts[0] ^ tc[0] ^ ts[1];
  assign tc[5] = ((ts[0] & tc[0]) | (ts[0] & ts[1]) | (tc[0] & ts[1])) << 1;
  assign ts[6] = tc[1] ^ ts[2] ^ tc[2];
  assign tc[6] = ((tc[1] & ts[2]) | (tc[1] & tc[2]) | (ts[2] & tc[2])) << 1;
  assign ts[7] = ts[3] ^ tc[3] ^ ts[4];
  assign tc[7] = ((ts[3] & tc[3]) | (ts[3] & ts[4]) | (tc[3] & ts[4])) << 1;
  assign ts[8] = ts[5] ^ tc[5] ^ ts[6];
  assign tc[8] = ((ts[5] & tc[5]) | (ts[5] & ts[6]) | (tc[5] & ts[6])) << 1;
  assign ts[9] = tc[6] ^ ts[7] ^ tc[7];
  assign tc[9] = ((tc[6] & ts[7]) | (tc[6] & tc[7]) | (ts[7] & tc[7])) << 1;
  assign ts[10] = ts[8] ^ tc[8] ^ ts[9];
  assign tc[10] = ((ts[8] & tc[8]) | (ts[8] & ts[9]) | (tc[8] & ts[9])) << 1;
  assign ts[11] = tc[9] ^ tc[4] ^ r[15];
  assign tc[11] = ((tc[9] & tc[4]) | (tc[9] & r[15]) | (tc[4] & r[15])) << 1;
  assign ts[12] = ts[10] ^ tc[10] ^ ts[11];
  assign tc[12] = ((ts[10] & tc[10]) | (ts[10] & ts[11]) | (tc[10] & ts[11])) << 1;
  assign ts[13] = ts[12] ^ tc[12] ^ tc[11];
  assign tc[13] = ((ts[12] & tc[12]) | (ts[12] & tc[11]) | (tc[12] & tc[11])) << 1;

  // Resolve the sum, which fits in 16 bits
  assign sum = ts[13][15:0] + tc[13][15:0];

endmodule
