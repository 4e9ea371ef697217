// Gacrux-ME timing probes

`timescale 1ns/1ps

module gacrux_me_probe #(
  parameter int N_COL = 8
);

  gacrux_me_tb #(.N_COL(N_COL)) bench ();

  // Run settings
  int latency = -1;
  int reset_probe = -1;
  int reset_phase_ps = 300;
  bit core_reset_only = 1'b0;
  bit fabric_reset_only = 1'b0;
  int reset_after = 201;
  bit tracing = 1'b0;
  bit request_lines = 1'b0;

  // Edge counts of both clocks
  longint core_edge = 0;
  longint fabric_edge = 0;

  // Input beats
  int rows_left = 0;
  logic [15:0] block_tag = '0;
  logic [3:0] block_mask = '0;

  // Search commands in the order taken, and the running one
  typedef struct {
    logic [1:0] ref_index;
    logic none;
    longint accept;
    longint start;
    longint last_read;
  } search_t;

  search_t commands [$];
  search_t running;
  search_t finished [$];
  search_t done;

  // Refinement
  longint take_edge = -1;
  logic [1:0] take_ref = '0;
  logic [15:0] take_tag = '0;
  logic [15:0] take_sx = '0;
  logic [15:0] take_sy = '0;
  logic [1:0] take_fset = '0;
  bit take_none = 1'b0;
  int queue_wait = 0;

  // Results
  bit result_seen = 1'b0;

  // Read the settings
  initial begin
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("reset_probe=%d", reset_probe));
    void'($value$plusargs("reset_phase_ps=%d", reset_phase_ps));
    request_lines = $test$plusargs("request_lines");
    core_reset_only = $test$plusargs("core_reset_only");
    fabric_reset_only = $test$plusargs("fabric_reset_only");
    void'($value$plusargs("reset_after=%d", reset_after));
    $display("PROBE setup n_col %0d latency %0d reset_probe %0d", N_COL, latency, reset_probe);

    // Fix the fabric latency once the bench has chosen its own
    wait (bench.setup_done);
    if (latency >= 0) begin
      bench.latency_min = latency;
      bench.latency_max = latency;
    end
  end

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Core side events, sampled as the edge takes them
  always @(posedge bench.clk) begin : core_events
    core_edge++;

    // Report the edge that takes the last row beat of a block
    if (bench.in_valid && bench.in_ready && bench.rst_n) begin
      if (rows_left > 0) begin
        rows_left--;
        if (rows_left == 0 && block_mask != 4'd0)
          $display("PROBE block_in tag %04h mask %0h last_beat %0d ps %0d", block_tag, block_mask, core_edge, now_ps());
      end else if (bench.in_data[127:124] == 4'h2) begin
        rows_left = 16;
        block_tag = bench.in_data[111:96];
        block_mask = bench.in_data[115:112];
      end
    end

    // Report each search from its command to its best candidate
    if (bench.dut.rst_c) begin
      commands.delete();
      finished.delete();
    end else begin
      if (bench.dut.srch_valid && bench.dut.srch_ready)
        commands.push_back('{ref_index: bench.dut.srch_ref, none: bench.dut.srch_none, accept: core_edge, start: -1,
                             last_read: -1});

      // Close the running search first, because the next one can start at the edge of its last read
      if (bench.dut.u_gather.done_rd) begin
        running.last_read = core_edge;
        finished.push_back(running);
      end
      if ((bench.dut.u_gather.start_cmd || bench.dut.u_gather.issue_none) && commands.size() > 0) begin
        running = commands.pop_front();
        running.start = core_edge;
      end
      if (bench.dut.done_valid && finished.size() > 0) begin
        done = finished.pop_front();
        $display("PROBE search_done ref %0d none %0d accept %0d start %0d last_read %0d done %0d", done.ref_index,
                 done.none, done.accept, done.start, done.last_read, core_edge);
      end
    end

    // Report each refinement from the entry taken to the result queue write
    if (bench.dut.u_refine.take && !bench.dut.rst_c) begin
      take_edge = core_edge;
      take_ref = bench.dut.rq_ref;
      take_tag = bench.dut.rq_tag;
      take_sx = bench.dut.rq_sx;
      take_sy = bench.dut.rq_sy;
      take_fset = bench.dut.rq_fset;
      take_none = bench.dut.rq_none;
      queue_wait = 0;
    end

    // Count the cycles that a finished refinement waits for room in the result queue (state ST_DONE)
    if (bench.dut.u_refine.state == 2'd3 && !bench.dut.u_refine.q_ready) queue_wait++;
    if (bench.dut.u_refine.push_res && !bench.dut.rst_c && take_edge >= 0) begin
      $display("PROBE refine tag %04h ref %0d sx %0d sy %0d fset %0d none %0d take %0d write %0d cycles %0d queue_wait %0d",
               take_tag, take_ref, take_sx, take_sy, take_fset, take_none, take_edge, core_edge, core_edge - take_edge,
               queue_wait);
      take_edge = -1;
    end

    // Report the edge after which res_valid is high, and each result taken
    if (bench.res_valid && !result_seen)
      $display("PROBE res_valid_rise tag %04h ref %0d edge %0d", bench.res_data[63:48], bench.res_data[47:46], core_edge - 1);
    result_seen = bench.res_valid && !(bench.res_ready && bench.rst_n);
    if (bench.res_valid && bench.res_ready && bench.rst_n)
      $display("PROBE result tag %04h ref %0d edge %0d", bench.res_data[63:48], bench.res_data[47:46], core_edge);
  end

  // Fabric side events
  always @(posedge bench.fclk) begin : fabric_events
    fabric_edge++;

    // Report each request and word taken
    if (bench.rf_req_valid && bench.rf_req_ready && bench.frst_n && request_lines)
      $display("PROBE request addr %06h fedge %0d ps %0d", bench.rf_req_addr, fabric_edge, now_ps());
    if (bench.rf_data_valid && bench.rf_data_ready && bench.frst_n && request_lines)
      $display("PROBE word fedge %0d ps %0d", fabric_edge, now_ps());

    // Trace the fabric ports around the probe's resets, as sampled by this edge
    if (tracing)
      $display("PROBE trace fedge %0d ps %0d frst_n %0d rst_n %0d rst_f %0d crst_f %0d discard %0d owed %0d rf_req_valid %0d rf_data_ready %0d",
               fabric_edge, now_ps(), bench.frst_n, bench.rst_n, bench.dut.rst_f, bench.dut.crst_f,
               bench.dut.u_refill.discard, bench.dut.u_refill.owed, bench.rf_req_valid, bench.rf_data_ready);
  end

  // Apply frst_n, then rst_n a number of fclk edges after frst_n rises, in mid-refill, through the bench's own task
  // so that its fabric drops and discards as on its own resets. With +fabric_reset_only, frst_n alone is applied once
  // +reset_after requests have been taken, and the ports are traced for 40 fclk edges after it rises.
  task automatic settle_off_edges();
    while (bench.near_any_edge(now_ps()) || bench.near_any_edge(now_ps() + bench.reset_ps)) #0.001;
  endtask

  initial begin : reset_probe_run
    longint rise_edge;
    longint fall_edge;
    wait (bench.setup_done);
    if (reset_probe >= 0) begin
      wait (!bench.reset_active && bench.requests_accepted >= reset_after);
      $display("PROBE reset requests_taken %0d", bench.requests_accepted);
      @(posedge bench.fclk);
      #(reset_phase_ps / 1000.0);
      settle_off_edges();
      tracing = 1'b1;
      rise_edge = fabric_edge;
      if (!core_reset_only) begin
        $display("PROBE reset frst_n falls ps %0d fedge %0d", now_ps(), fabric_edge);
        bench.apply_reset(bench.FABRIC, 1'b0, "fabric reset of the probe");
        rise_edge = fabric_edge;
        $display("PROBE reset frst_n rises ps %0d after fedge %0d", now_ps(), rise_edge);
        if (fabric_reset_only) begin
          repeat (40) @(posedge bench.fclk);
          $display("PROBE reset done");
          $finish;
        end
        while (fabric_edge < rise_edge + reset_probe) begin
          @(posedge bench.fclk);
          #0.001;
        end
        #(reset_phase_ps / 1000.0);
        settle_off_edges();
      end
      fall_edge = fabric_edge;
      $display("PROBE reset rst_n falls ps %0d after fedge %0d, %0d edges after frst_n rose", now_ps(), fall_edge,
               fall_edge - rise_edge);
      bench.apply_reset(bench.CORE, 1'b0, "core reset of the probe");
      $display("PROBE reset rst_n rises ps %0d after fedge %0d", now_ps(), fabric_edge);
      repeat (40) @(posedge bench.fclk);
      $display("PROBE reset done");
      $finish;
    end
  end

endmodule
