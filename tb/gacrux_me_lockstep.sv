// RTL and netlist in lockstep

`timescale 1ns/1ps

module gacrux_me (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic         fclk,
  input  logic         frst_n,
  output logic [23:0]  rf_req_addr,
  output logic         rf_req_valid,
  input  logic         rf_req_ready,
  input  logic [127:0] rf_data,
  input  logic         rf_data_valid,
  output logic         rf_data_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int PORTS = 6;
  localparam int OUTPUT_BITS = 92;
  localparam int SHOWN = 20;

  // Netlist outputs
  logic         gate_in_ready;
  logic [63:0]  gate_res_data;
  logic         gate_res_valid;
  logic [23:0]  gate_rf_req_addr;
  logic         gate_rf_req_valid;
  logic         gate_rf_data_ready;
  logic [23:0]  gate_scan_out;

  gacrux_me_rtl u_rtl (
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

  gacrux_me_gate u_gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (gate_in_ready),
    .res_data      (gate_res_data),
    .res_valid     (gate_res_valid),
    .res_ready     (res_ready),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .rf_req_addr   (gate_rf_req_addr),
    .rf_req_valid  (gate_rf_req_valid),
    .rf_req_ready  (rf_req_ready),
    .rf_data       (rf_data),
    .rf_data_valid (rf_data_valid),
    .rf_data_ready (gate_rf_data_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (gate_scan_out)
  );

  // Compared outputs, in the order of port_name
  // scan_out is left out because the RTL ties it low and a netlist with
  // stitched chains drives it.
  logic [OUTPUT_BITS-1:0] rtl_outputs;
  logic [OUTPUT_BITS-1:0] gate_outputs;

  assign rtl_outputs = {in_ready, res_data, res_valid, rf_req_addr, rf_req_valid, rf_data_ready};
  assign gate_outputs = {gate_in_ready, gate_res_data, gate_res_valid, gate_rf_req_addr, gate_rf_req_valid,
                         gate_rf_data_ready};

  function automatic string port_name(input int port);
    case (port)
      0: return "in_ready";
      1: return "res_data";
      2: return "res_valid";
      3: return "rf_req_addr";
      4: return "rf_req_valid";
      default: return "rf_data_ready";
    endcase
  endfunction

  function automatic int port_width(input int port);
    case (port)
      1: return 64;
      3: return 24;
      default: return 1;
    endcase
  endfunction

  function automatic string show_value(input logic [63:0] value, input int width);
    if (width == 1) return $sformatf("%b", value[0]);
    if (width == 24) return $sformatf("24'h%h", value[23:0]);
    return $sformatf("64'h%h", value);
  endfunction

  // Comparison counts
  longint clk_edges = 0;
  longint fclk_edges = 0;
  longint mismatches = 0;
  longint unknown_bits = 0;
  longint unknown_edges = 0;
  bit core_reset_seen = 1'b0;
  bit fabric_reset_seen = 1'b0;
  bit comparing = 1'b0;
  bit [PORTS-1:0] failed_ports = '0;
  string first_mismatch = "";

  // Compare every port at one clock edge
  // A bit that differs where the RTL holds X or Z is counted apart and is
  // not an error, because the netlist may resolve an unknown either way.
  task automatic compare(input string clock, input logic [OUTPUT_BITS-1:0] rtl_now,
                         input logic [OUTPUT_BITS-1:0] gate_now);
    int offset;
    int width;
    int known;
    int unknown;
    logic [63:0] rtl_value;
    logic [63:0] gate_value;
    string text;
    offset = OUTPUT_BITS;
    for (int port = 0; port < PORTS; port++) begin
      width = port_width(port);
      offset -= width;
      rtl_value = '0;
      gate_value = '0;
      for (int i = 0; i < width; i++) begin
        rtl_value[i] = rtl_now[offset + i];
        gate_value[i] = gate_now[offset + i];
      end
      known = 0;
      unknown = 0;
      for (int i = 0; i < width; i++) begin
        if (rtl_value[i] !== gate_value[i]) begin
          if ($isunknown(rtl_value[i])) unknown++;
          else known++;
        end
      end
      if (known > 0) begin
        mismatches++;
        failed_ports[port] = 1'b1;
        text = $sformatf("%0.3f ns, %s edge, %s rtl %s netlist %s", $realtime, clock, port_name(port),
                         show_value(rtl_value, width), show_value(gate_value, width));
        if (first_mismatch == "") first_mismatch = text;
        if (mismatches <= SHOWN) $display("lockstep: mismatch at %s", text);
        if (mismatches == SHOWN) $display("lockstep: further mismatches are counted, not shown");
      end
      if (unknown > 0) begin
        unknown_edges++;
        unknown_bits += unknown;
        if (unknown_edges <= SHOWN)
          $display("lockstep: unknown RTL bits at %0.3f ns, %s edge, %s rtl %s netlist %s", $realtime, clock,
                   port_name(port), show_value(rtl_value, width), show_value(gate_value, width));
      end
    end
  endtask

  // Start once both resets have been asserted and released
  // Comparison then goes on through every later reset.
  task automatic track_resets(input logic core_reset_n, input logic fabric_reset_n);
    if (core_reset_n !== 1'b1) core_reset_seen = 1'b1;
    if (fabric_reset_n !== 1'b1) fabric_reset_seen = 1'b1;
    if (core_reset_seen && fabric_reset_seen && core_reset_n === 1'b1 && fabric_reset_n === 1'b1) comparing = 1'b1;
  endtask

  // Compare the values held just before each rising edge
  always @(posedge clk) begin
    track_resets($sampled(rst_n), $sampled(frst_n));
    if (comparing) begin
      clk_edges++;
      compare("clk", $sampled(rtl_outputs), $sampled(gate_outputs));
    end
  end

  always @(posedge fclk) begin
    track_resets($sampled(rst_n), $sampled(frst_n));
    if (comparing) begin
      fclk_edges++;
      compare("fclk", $sampled(rtl_outputs), $sampled(gate_outputs));
    end
  end

  // Verdict
  final begin
    string ports;
    ports = "";
    for (int port = 0; port < PORTS; port++)
      if (failed_ports[port]) ports = {ports, ports == "" ? "" : " ", port_name(port)};
    $display("lockstep: %0d clk and %0d fclk edges compared, %0d mismatches, %0d unknown RTL bits differed on %0d edges",
             clk_edges, fclk_edges, mismatches, unknown_bits, unknown_edges);
    if (clk_edges + fclk_edges == 0)
      $display("lockstep: fail (no edge compared, %0d outputs)", OUTPUT_BITS);
    else if (mismatches > 0)
      $display("lockstep: fail (%0d mismatches on %s, first at %s; %0d cycles compared, %0d outputs)", mismatches, ports,
               first_mismatch, clk_edges + fclk_edges, OUTPUT_BITS);
    else
      $display("lockstep: pass (%0d cycles compared, %0d outputs)", clk_edges + fclk_edges, OUTPUT_BITS);
  end

endmodule
