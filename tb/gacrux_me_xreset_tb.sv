// Four-state reset check

`timescale 1ns / 1ps

module gacrux_me_xreset_tb;

  logic         clk = 1'b0;
  logic         fclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frst_n = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [23:0]  rf_req_addr;
  logic         rf_req_valid;
  logic         rf_req_ready = 1'b1;
  logic [127:0] rf_data = '0;
  logic         rf_data_valid = 1'b0;
  logic         rf_data_ready;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
  integer       errors = 0;
  integer       cycle;

  gacrux_me dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .rf_req_addr   (rf_req_addr),
    .rf_req_valid  (rf_req_valid),
    .rf_req_ready  (rf_req_ready),
    .rf_data       (rf_data),
    .rf_data_valid (rf_data_valid),
    .rf_data_ready (rf_data_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks
  always #0.4715 clk = ~clk;
  always #0.625 fclk = ~fclk;

  // Check the control outputs at every core edge after reset
  task automatic check_outputs;
    if ((^{in_ready, res_valid, rf_req_valid, rf_data_ready}) === 1'bx) begin
      $display("xreset: FAIL at %t: in_ready %b res_valid %b rf_req_valid %b rf_data_ready %b",
               $time, in_ready, res_valid, rf_req_valid, rf_data_ready);
      errors = errors + 1;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold both resets for the minimum length, 8 cycles of the slower clock,
    // unless the run asks for none
    if (!$test$plusargs("no_reset")) begin
      $display("xreset: resets low for 10 ns");
      #10.0;
    end else begin
      $display("xreset: no reset applied");
      rst_n = 1'b1;
      frst_n = 1'b1;
    end
    rst_n = 1'b1;
    frst_n = 1'b1;

    // Let the synchronized releases and the FIFO holds pass
    repeat (12) @(posedge clk);
    $display("xreset: resets released, checking control outputs for 200 cycles");
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs();
    end

    if (errors == 0) begin
      $display("xreset: pass (in_ready %b res_valid %b rf_req_valid %b rf_data_ready %b)",
               in_ready, res_valid, rf_req_valid, rf_data_ready);
    end else begin
      $display("xreset: FAIL (%0d cycles with an unknown control output)", errors);
    end
    $finish;
  end

endmodule
