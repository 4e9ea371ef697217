// Scan shift bench

`timescale 1ns / 1ps

module gacrux_me_scan_tb #(
  parameter int WIDTH = 24,
  parameter int CYCLES = 1064
);

  logic             clk = 1'b0;
  logic             fclk = 1'b0;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] fclk_chains;
  logic [WIDTH-1:0] clk_bits = '0;
  logic [WIDTH-1:0] fclk_bits = '0;
  logic [WIDTH-1:0] pattern [0:CYCLES-1];
  string            pattern_file;
  string            out_prefix;
  integer           clk_log;
  integer           fclk_log;

  // Hold shift mode with both resets inactive
  // test_mode bypasses the reset synchronizers, so no reset pulse is needed
  // and none is given.
  gacrux_me dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_data       ('0),
    .in_valid      (1'b0),
    .in_ready      (),
    .res_data      (),
    .res_valid     (),
    .res_ready     (1'b0),
    .fclk          (fclk),
    .frst_n        (1'b1),
    .rf_req_addr   (),
    .rf_req_valid  (),
    .rf_req_ready  (1'b0),
    .rf_data       ('0),
    .rf_data_valid (1'b0),
    .rf_data_ready (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign scan_in = (clk_bits & ~fclk_chains) | (fclk_bits & fclk_chains);

  // Run both shift clocks at 200 MHz
  // fclk trails clk by a quarter period. A flop of the other domain inside
  // a chain then shows up as one cycle of latency missing.
  always #2.5 clk = ~clk;

  initial begin
    #1.25;
    forever #2.5 fclk = ~fclk;
  end

  // Drive and sample each domain at its own falling edge
  task automatic shift_clk;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(clk_log, "%b", scan_out);
      clk_bits = pattern[cycle];
    end
  endtask

  task automatic shift_fclk;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge fclk);
      $fdisplay(fclk_log, "%b", scan_out);
      fclk_bits = pattern[cycle];
    end
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("out=%s", out_prefix) ||
        !$value$plusargs("fclk_chains=%b", fclk_chains)) begin
      $display("scan_tb: FAIL, +pattern, +out and +fclk_chains are required");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    clk_log = $fopen({out_prefix, "_clk.txt"}, "w");
    fclk_log = $fopen({out_prefix, "_fclk.txt"}, "w");
    if (clk_log == 0 || fclk_log == 0) begin
      $display("scan_tb: FAIL, cannot write %s_*.txt", out_prefix);
      $fatal(1);
    end

    $display("scan_tb: shifting %0d cycles through %0d chains, fclk chains %b", CYCLES, WIDTH, fclk_chains);
    fork
      shift_clk();
      shift_fclk();
    join
    $fclose(clk_log);
    $fclose(fclk_log);
    $display("scan_tb: done");
    $finish;
  end

endmodule
