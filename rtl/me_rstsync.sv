// Reset synchronizer

module me_rstsync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;

  // The first flop is preset (QN high) and the second cleared (QN low) by
  // the raw reset, so the chain needs no inverters and releases on the
  // second edge after rst_n_in rises.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : second_qn;

endmodule
