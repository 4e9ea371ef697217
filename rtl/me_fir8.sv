// Eight-tap filter lane

module me_fir8 (
  input  logic         clk,
  input  logic [127:0] mcand,
  input  logic [63:0]  coef,
  output logic [367:0] prod,
  output logic [15:0]  sum,
  output logic [2:0]   carry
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
  function automatic logic [45:0] compress(logic [22:0] a, logic [22:0] b, logic [22:0] c, logic [22:0] d);
    logic [22:0] t;
    logic [22:0] cin;
    logic [22:0] total;
    logic [22:0] cout;
    t = a ^ b ^ c ^ d;
    cin = ((a & b) | (a & c) | (b & c)) << 1;
    total = t ^ cin;
    cout = ((t & cin) | (~t & d)) << 1;
    return {cout, total};
  endfunction

  logic [22:0] r [16];
  logic [22:0] l1 [8];
  logic [22:0] l2 [4];
  logic [22:0] l3 [2];

  for (genvar k = 0; k < 16; k++) begin : g_row
    assign r[k] = prod[23*k +: 23];
  end

  for (genvar i = 0; i < 4; i++) begin : g_first
    assign {l1[2*i+1], l1[2*i]} = compress(r[4*i], r[4*i+1], r[4*i+2], r[4*i+3]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_second
    assign {l2[2*i+1], l2[2*i]} = compress(l1[4*i], l1[4*i+1], l1[4*i+2], l1[4*i+3]);
  end

  assign {l3[1], l3[0]} = compress(l2[0], l2[1], l2[2], l2[3]);

  // Add each nibble of the sum alone and pass on its carry
  // The sum fits in 16 bits, and the reader adds the three carries in at bits
  // 4, 8 and 12. This keeps the carry chain of this stage to four bits.
  for (genvar i = 0; i < 4; i++) begin : g_nibble
    logic [4:0] part;

    assign part = {1'b0, l3[0][4*i +: 4]} + {1'b0, l3[1][4*i +: 4]};
    assign sum[4*i +: 4] = part[3:0];
    if (i < 3) begin : g_carry
      assign carry[i] = part[4];
    end
  end

endmodule
