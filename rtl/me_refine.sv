// Subpel refiner

module me_refine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [1:0]   rq_ref,
  input  logic         rq_buf,
  input  logic [15:0]  rq_tag,
  input  logic [9:0]   rq_bx,
  input  logic [9:0]   rq_by,
  input  logic [15:0]  rq_sx,
  input  logic [15:0]  rq_sy,
  input  logic [8:0]   rq_org_col,
  input  logic [12:0]  rq_org_row,
  input  logic [1:0]   rq_fset,
  input  logic [4:0]   rq_dx,
  input  logic [2:0]   rq_dy,
  input  logic         rq_none,
  output logic [3:0]   rd_busy,
  output logic         cp_done,
  output logic         fin_valid,
  output logic [1:0]   fin_ref,

  output logic         ref_rd_valid,
  output logic [1:0]   ref_rd_ref,
  output logic [12:0]  ref_rd_row,
  output logic [8:0]   ref_rd_word,
  input  logic [255:0] ref_rd_data,

  output logic         bb_cp_buf,
  output logic [3:0]   bb_cp_row,
  input  logic [127:0] bb_cp_data,

  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready
);

  // Group, row set and candidate codes
  localparam logic [1:0] G_L = 2'd0;
  localparam logic [1:0] G_C = 2'd1;
  localparam logic [1:0] G_R = 2'd2;
  localparam logic [1:0] Y_U = 2'd0;
  localparam logic [1:0] Y_M = 2'd1;
  localparam logic [1:0] Y_D = 2'd2;
  localparam logic [2:0] C_M = 3'd0;
  localparam logic [2:0] C_L = 3'd1;
  localparam logic [2:0] C_R = 3'd2;
  localparam logic [2:0] C_U = 3'd3;
  localparam logic [2:0] C_D = 3'd4;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_NONE,
    ST_RUN,
    ST_DONE
  } state_t;

  typedef enum logic [1:0] {
    OP_WAIT,
    OP_H,
    OP_V,
    OP_END
  } op_t;

  state_t state;
  logic   take;
  logic   push_res;
  logic   q_ready;
  logic   q_empty;
  logic [63:0] res_word;

  // Entry settings
  logic [1:0]  e_ref;
  logic        e_buf;
  logic [15:0] e_tag;
  logic [15:0] e_sx;
  logic [15:0] e_sy;
  logic [8:0]  e_oc;
  logic [12:0] e_or;
  logic [4:0]  e_dx;
  logic [2:0]  e_dy;
  logic signed [16:1] e_hy;
  logic        e_split;
  logic signed [16:0] hy;

  // Take an entry only once it has been offered for a cycle, so that the
  // x product starts from registered operands and not from the scheduler's
  // entry select. The offered entry does not change until it is taken.
  logic rq_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_seen <= 1'b0;
    end else begin
      rq_seen <= rq_valid & !take;
    end
  end

  assign rq_ready = (state == ST_IDLE) & rq_seen;
  assign take = rq_valid & rq_ready;

  logic take_clk;

  me_icg u_take_icg (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (take_clk)
  );

  // Store half-sample coordinates without bit 0
  // A coordinate 2n - 1 is always odd, so its bit 0 is written as a constant.
  assign hy = {2'b00, rq_by, 5'd0} + {{13{rq_dy[2]}}, rq_dy, 1'b0} - 17'sd1;

  always_ff @(posedge take_clk) begin
    e_ref <= rq_ref;
    e_buf <= rq_buf;
    e_tag <= rq_tag;
    e_sx <= rq_sx;
    e_sy <= rq_sy;
    e_oc <= rq_org_col;
    e_or <= rq_org_row;
    e_dx <= rq_dx;
    e_dy <= rq_dy;
    e_hy <= hy[16:1];
    e_split <= (rq_sy < 16'd16384);
  end

  // Copy the cost samples of even rows and columns
  logic       cp_run;
  logic [2:0] cp_n;
  logic       cp_v1;
  logic [2:0] cp_n1;
  logic [2:0] cp_row;
  logic [7:0][7:0][7:0] cur;

  always_ff @(posedge clk) begin
    if (rst) begin
      cp_run <= 1'b0;
      cp_n <= 3'd0;
      cp_v1 <= 1'b0;
      cp_done <= 1'b0;
    end else begin
      cp_v1 <= cp_run;
      cp_done <= (cp_v1 & (cp_n1 == 3'd7)) | (take & rq_none);
      if (take & ~rq_none) begin
        cp_run <= 1'b1;
        cp_n <= 3'd0;
      end else if (cp_run) begin
        cp_n <= cp_n + 3'd1;
        if (cp_n == 3'd7) begin
          cp_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cp_n1 <= cp_n;
    bb_cp_buf <= take ? rq_buf : e_buf;
    cp_row <= take ? 3'd0 : cp_n + 3'd1;
  end

  assign bb_cp_row = {cp_row, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_cur
    logic row_clk;

    me_icg u_icg (
      .clk     (clk),
      .en      (cp_v1 & (cp_n1 == 3'(i))),
      .test_en (test_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int j = 0; j < 8; j++) begin
        cur[i][j] <= bb_cp_data[16*j +: 8];
      end
    end
  end

  // Intake step counter
  logic [2:0] step;
  logic       intake;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake <= 1'b0;
      step <= 3'd0;
    end else if (take & ~rq_none) begin
      intake <= 1'b1;
      step <= 3'd0;
    end else if (intake) begin
      step <= step + 3'd1;
      if (step == 3'd3) begin
        intake <= 1'b0;
      end
    end
  end

  // Multiply the first half-sample coordinates by the scale factors
  // x is multiplied in the take cycle from the request, and y in the first
  // intake cycle from the stored entry.
  logic signed [16:0] hx;
  logic signed [8:0]  sy_lo;
  logic signed [8:0]  sy_hi;
  logic signed [25:0] m_lo;
  logic signed [25:0] m_hi;
  logic signed [25:0] my_lo;
  logic signed [25:0] my_hi;
  logic signed [31:0] num;
  logic signed [31:0] num_y;
  logic signed [31:0] nx0;
  logic signed [31:0] ny0;
  logic signed [31:0] sxw;
  logic signed [31:0] syw;
  logic mult_clk;
  logic nx_clk;

  assign hx = {2'b00, rq_bx, 5'd0} + {{11{rq_dx[4]}}, rq_dx, 1'b0} - 17'sd1;
  assign sy_lo = {1'b0, e_sy[7:0]};
  assign sy_hi = {1'b0, e_sy[15:8]};
  assign sxw = {16'd0, e_sx};
  assign syw = {16'd0, e_sy};

  me_icg u_mult_icg (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (mult_clk)
  );

  // Register the x operands of the offered entry
  logic signed [16:1] hx_q;
  logic [7:0]         sx_lo_q;
  logic [7:0]         sx_hi_q;

  always_ff @(posedge clk) begin
    hx_q <= hx[16:1];
    sx_lo_q <= rq_sx[7:0];
    sx_hi_q <= rq_sx[15:8];
  end

  always_ff @(posedge mult_clk) begin
    m_lo <= $signed({hx_q, 1'b1}) * $signed({1'b0, sx_lo_q});
    m_hi <= $signed({hx_q, 1'b1}) * $signed({1'b0, sx_hi_q});
  end

  assign num = 32'(m_lo) + (32'(m_hi) <<< 8) + 32'sd1024;
  assign num_y = 32'(my_lo) + (32'(my_hi) <<< 8) + 32'sd1024;

  me_icg u_nx_icg (
    .clk     (clk),
    .en      (intake & (step == 3'd0)),
    .test_en (test_en),
    .gclk    (nx_clk)
  );

  always_ff @(posedge nx_clk) begin
    nx0 <= num;
    my_lo <= $signed({e_hy, 1'b1}) * sy_lo;
    my_hi <= $signed({e_hy, 1'b1}) * sy_hi;
  end

  // Step positions of the three groups and row sets, four columns a cycle
  // Only bits 20:2 of a numerator are stepped, which is exact for the stored
  // phase and the low six bits of the integer position. Every column offset
  // is a multiple of four, so bits 1:0 never carry into the stored bits.
  logic signed [31:0] px0 [3];
  logic signed [31:0] py0 [3];
  logic signed [31:0] px30 [3];
  logic signed [31:0] py30 [3];
  logic [2:0][20:2] gx;
  logic [2:0][20:2] gy;
  logic [2:0][3:0][20:2] ax;
  logic [2:0][3:0][20:2] ay;
  logic [2:0][7:0][5:0] x6;
  logic [2:0][7:0][3:0] xph;
  logic [2:0][7:0][5:0] y6;
  logic [2:0][7:0][3:0] yph;
  logic signed [16:0] xb;
  logic signed [16:0] yb;
  logic [3:0][20:2] qx;
  logic [3:0][20:2] qy;
  logic [19:2] qx3;
  logic [19:2] qy3;
  logic [20:1] kx30;
  logic [20:1] ky30;
  logic [20:0] kx31;
  logic [20:0] ky31;

  // Register 12, 30 and 31 times the scales ahead of their use
  // The low bits that are always zero are not stored.
  always_ff @(posedge nx_clk) begin
    qx3 <= 18'(e_sx) + {1'b0, e_sx, 1'b0};
    qy3 <= 18'(e_sy) + {1'b0, e_sy, 1'b0};
    kx30 <= {e_sx, 4'd0} - {4'd0, e_sx};
    ky30 <= {e_sy, 4'd0} - {4'd0, e_sy};
    kx31 <= {e_sx, 5'd0} - {5'd0, e_sx};
    ky31 <= {e_sy, 5'd0} - {5'd0, e_sy};
  end

  // Form the column offsets 0, 4, 8 and 12 times the scale
  assign qx[0] = 19'd0;
  assign qx[1] = {3'd0, e_sx};
  assign qx[2] = {2'd0, e_sx, 1'b0};
  assign qx[3] = {1'b0, qx3};
  assign qy[0] = 19'd0;
  assign qy[1] = {3'd0, e_sy};
  assign qy[2] = {2'd0, e_sy, 1'b0};
  assign qy[3] = {1'b0, qy3};

  for (genvar g = 0; g < 3; g++) begin : g_base
    assign px0[g] = nx0 + sxw * g;
    assign py0[g] = ny0 + syw * g;
  end

  assign px30[0] = nx0 + {11'd0, kx30, 1'b0};
  assign py30[0] = ny0 + {11'd0, ky30, 1'b0};
  assign px30[1] = nx0 + {11'd0, kx31};
  assign py30[1] = ny0 + {11'd0, ky31};
  assign px30[2] = nx0 + (sxw <<< 5);
  assign py30[2] = ny0 + (syw <<< 5);

  logic first_clk;
  logic second_clk;

  me_icg u_first_icg (
    .clk     (clk),
    .en      (intake & (step == 3'd1)),
    .test_en (test_en),
    .gclk    (first_clk)
  );

  me_icg u_second_icg (
    .clk     (clk),
    .en      (intake & (step == 3'd2)),
    .test_en (test_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    ny0 <= num_y;
  end

  // Keep each group's base sixteen columns on for the second half
  always_ff @(posedge first_clk) begin
    for (int g = 0; g < 3; g++) begin
      logic [20:0] base;
      base = 21'(nx0) + 21'(e_sx * g) + {e_sx, 4'd0};
      gx[g] <= base[20:2];
    end
  end

  always_ff @(posedge second_clk) begin
    for (int g = 0; g < 3; g++) begin
      logic [20:0] base;
      base = 21'(ny0) + 21'(e_sy * g) + {e_sy, 4'd0};
      gy[g] <= base[20:2];
    end
  end

  // Keep the integer row of column 7 for the plan of the first pass, which is
  // made before that column's position is stored
  // The last row set of a plan is never the upper one, so only the middle and
  // lower row sets are kept, at index 0 and 1.
  logic [1:0][5:0] ylast6;
  logic [1:0][20:0] ylast;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ylast[i] = 21'(ny0) + 21'(e_sy * (i + 1)) + {e_sy, 4'd0} + {qy3, 2'd0};
    end
  end

  always_ff @(posedge second_clk) begin
    for (int i = 0; i < 2; i++) begin
      ylast6[i] <= ylast[i][20:15];
    end
  end

  // Add the column offsets to the base of this half
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      for (int q = 0; q < 4; q++) begin
        ax[g][q] = ((step == 3'd1) ? px0[g][20:2] : gx[g]) + qx[q];
        ay[g][q] = ((step == 3'd2) ? py0[g][20:2] : gy[g]) + qy[q];
      end
    end
  end

  // Store the positions of columns 0 to 3, then 4 to 7
  // Rows follow columns by one cycle, since y shares the scale multiplier.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic col_clk;
    logic row_clk;

    me_icg u_col_icg (
      .clk     (clk),
      .en      (intake & (step == 3'(h + 1))),
      .test_en (test_en),
      .gclk    (col_clk)
    );

    me_icg u_row_icg (
      .clk     (clk),
      .en      (intake & (step == 3'(h + 2))),
      .test_en (test_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge col_clk) begin
      for (int g = 0; g < 3; g++) begin
        for (int q = 0; q < 4; q++) begin
          x6[g][4 * h + q] <= ax[g][q][20:15];
          xph[g][4 * h + q] <= ax[g][q][14:11];
        end
      end
    end

    always_ff @(posedge row_clk) begin
      for (int g = 0; g < 3; g++) begin
        for (int q = 0; q < 4; q++) begin
          y6[g][4 * h + q] <= ay[g][q][20:15];
          yph[g][4 * h + q] <= ay[g][q][14:11];
        end
      end
    end
  end

  always_ff @(posedge first_clk) begin
    xb <= px0[0][31:15];
  end

  always_ff @(posedge second_clk) begin
    yb <= py0[0][31:15];
  end

  // Check each neighbour's footprint against the window
  logic signed [18:0] win_x_lo;
  logic signed [18:0] win_x_hi;
  logic signed [18:0] win_y_lo;
  logic signed [18:0] win_y_hi;
  logic [2:0] cols_in;
  logic [2:0] rows_in;
  logic act_l;
  logic act_r;
  logic act_u;
  logic act_d;

  // Fold the tap reach of 3 before and 4 after into the window bounds
  assign win_x_lo = {6'd0, e_oc, 4'd0} + 19'sd3;
  assign win_x_hi = {6'd0, e_oc, 4'd0} + 19'sd123;
  assign win_y_lo = {6'd0, e_or} + 19'sd3;
  assign win_y_hi = {6'd0, e_or} + 19'sd59;

  for (genvar g = 0; g < 3; g++) begin : g_check
    logic signed [16:0] xi_lo;
    logic signed [16:0] xi_hi;
    logic signed [16:0] yi_lo;
    logic signed [16:0] yi_hi;
    logic signed [18:0] xl;
    logic signed [18:0] xh;
    logic signed [18:0] yl;
    logic signed [18:0] yh;

    assign xi_lo = px0[g][31:15];
    assign xi_hi = px30[g][31:15];
    assign yi_lo = py0[g][31:15];
    assign yi_hi = py30[g][31:15];
    assign xl = 19'(xi_lo);
    assign xh = 19'(xi_hi);
    assign yl = 19'(yi_lo);
    assign yh = 19'(yi_hi);
    assign cols_in[g] = (xl >= win_x_lo) & (xh <= win_x_hi);
    assign rows_in[g] = (yl >= win_y_lo) & (yh <= win_y_hi);
  end

  // Check columns a cycle ahead of rows, since x is known first
  logic [2:0] cols_ok;

  always_ff @(posedge first_clk) begin
    cols_ok <= cols_in;
  end

  always_ff @(posedge second_clk) begin
    act_l <= cols_ok[G_L] & rows_in[Y_M];
    act_r <= cols_ok[G_R] & rows_in[Y_M];
    act_u <= cols_ok[G_C] & rows_in[Y_U];
    act_d <= cols_ok[G_C] & rows_in[Y_D];
  end

  // Pass plan
  // A vertical step below two rows would put more than four output rows of one
  // row set in flight, so each pass is then split into upper and lower halves.
  logic       split;
  logic       lr_on;
  logic [1:0] su_id;
  logic       su_go;
  logic       rd_take_pass;
  logic       op_take_pass;
  logic       pb_valid;
  logic       pb_rd;
  logic       pb_op;
  logic [1:0] pb_id;
  logic       pb_final;
  logic       pb_isc;
  logic       pb_ng2;
  logic [1:0] pb_hg0;
  logic [2:0] pb_tm;
  logic       pb_gs1;
  logic       pb_nlo;
  logic       pb_nhi;
  logic [12:0] pb_rf;
  logic [12:0] pb_rl;
  logic [8:0] pb_b;
  logic       pb_two;
  logic [8:0] pb_bw;
  logic       pb_bhi;
  logic [5:4] pb_off;

  assign split = e_split;
  assign lr_on = act_l | act_r;

  // Work out the plan of pass su_id
  logic        s_isc;
  logic        s_half;
  logic [2:0]  s_nlo;
  logic [2:0]  s_nhi;
  logic [1:0]  s_yfirst;
  logic [1:0]  s_ylast;
  logic [1:0]  s_gfirst;
  logic [1:0]  s_glast;
  logic signed [16:0] s_rf;
  logic signed [16:0] s_rl;
  logic signed [16:0] s_cmin;
  logic signed [16:0] s_cmax;
  logic [9:0]  s_wmin;
  logic [9:0]  s_wmax;
  logic [9:0]  s_wcap;
  logic [9:0]  s_b;
  logic [5:0]  s_yf6;
  logic [5:0]  s_yl6;
  logic [5:0]  s_xf6;
  logic [5:0]  s_xl6;

  assign s_isc = su_id[1];
  assign s_half = su_id[0];
  assign s_nlo = (split & s_half) ? 3'd4 : 3'd0;
  assign s_nhi = (split & ~s_half) ? 3'd3 : 3'd7;
  assign s_yfirst = (s_isc & act_u) ? Y_U : Y_M;
  assign s_ylast = (s_isc & act_d) ? Y_D : Y_M;
  assign s_gfirst = s_isc ? G_C : (act_l ? G_L : G_R);
  assign s_glast = s_isc ? G_C : (act_r ? G_R : G_L);
  assign s_yf6 = y6[s_yfirst][s_nlo] - yb[5:0];
  assign s_yl6 = ((intake & (s_nhi == 3'd7)) ? ylast6[s_ylast[1]] : y6[s_ylast][s_nhi]) - yb[5:0];
  assign s_xf6 = x6[s_gfirst][0] - xb[5:0];
  assign s_xl6 = x6[s_glast][7] - xb[5:0];
  assign s_rf = yb + {11'd0, s_yf6} - 17'sd3;
  assign s_rl = yb + {11'd0, s_yl6} + 17'sd4;
  assign s_cmin = xb + {11'd0, s_xf6} - 17'sd3;
  assign s_cmax = xb + {11'd0, s_xl6} + 17'sd4;
  assign s_wmin = s_cmin[13:4];
  assign s_wmax = s_cmax[13:4];
  assign s_wcap = {1'b0, e_oc} + 10'd6;

  // Compare the first word with the window bounds in parallel
  // The base is the first word when that lies below the cap, and the upper
  // word pair fits when the first word is at least 2 below the cap.
  logic s_low;
  logic s_fit;
  logic s_two;

  assign s_low = (s_wmin < s_wcap);
  assign s_fit = (s_wmin <= {1'b0, e_oc} + 10'd4);
  assign s_two = s_low ? (s_wmax > s_wmin + 10'd1) : (s_wmax > s_wcap + 10'd1);

  assign s_b = s_low ? s_wmin : s_wcap;

  assign su_id = intake ? (lr_on ? 2'd0 : 2'd2) : ((pb_id == 2'd0) ? (split ? 2'd1 : 2'd2) : (pb_id + 2'd1));
  assign su_go = (intake & (step == 3'd3)) | (pb_valid & pb_rd & pb_op & ~pb_final);

  always_ff @(posedge clk) begin
    if (rst | take) begin
      pb_valid <= 1'b0;
      pb_rd <= 1'b0;
      pb_op <= 1'b0;
    end else if (su_go) begin
      pb_valid <= 1'b1;
      pb_rd <= 1'b0;
      pb_op <= 1'b0;
    end else begin
      if (rd_take_pass) begin
        pb_rd <= 1'b1;
      end
      if (op_take_pass) begin
        pb_op <= 1'b1;
      end
    end
  end

  logic plan_clk;

  me_icg u_plan_icg (
    .clk     (clk),
    .en      (su_go),
    .test_en (test_en),
    .gclk    (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    pb_id <= su_id;
    pb_final <= s_isc & (~split | s_half);
    pb_isc <= s_isc;
    pb_ng2 <= ~s_isc & act_l & act_r;
    pb_hg0 <= s_gfirst;
    pb_tm <= s_isc ? {act_d, 1'b1, act_u} : {1'b0, act_r, act_l};
    pb_gs1 <= ~s_isc & act_l;
    // Keep bit 2 of the first and last columns, which are 0 or 4 and 3 or 7
    pb_nlo <= s_nlo[2];
    pb_nhi <= s_nhi[2];
    pb_rf <= s_rf[12:0];
    pb_rl <= s_rl[12:0];
    pb_b <= s_b[8:0];
    pb_two <= s_two;
    pb_bw <= s_fit ? s_wmin[8:0] + 9'd2 : s_wcap[8:0];
    pb_bhi <= s_fit;
    // Keep bits 5:4 of 61 less 16 times the base word, whose low bits are always 1101
    pb_off <= 2'd3 - s_b[1:0];
  end

  // Window read sequencer
  logic        rs_act;
  logic        rs_final;
  logic [1:0]  rs_id;
  logic [12:0] rs_row;
  logic [12:0] rs_rl;
  logic [8:0]  rs_b;
  logic        rs_two;
  logic [8:0]  rs_bw;
  logic        rs_bhi;
  logic        rs_half;
  logic [1:0]  rd_pend;
  logic        h_soon;
  logic        rd_done;
  logic        rd_issue;
  logic        rd_row_end;
  logic        rd_room;
  logic        rd_last;
  logic        busy_rd;
  logic        rq1_v;
  logic        rq1_half;
  logic        rq1_bhi;
  logic        rq1_end;
  logic        rq1_final;
  logic        rq2_v;
  logic        rq2_half;
  logic        rq2_bhi;
  logic        rq2_end;
  logic        rq3_v;
  logic        rq3_half;
  logic        rq3_bhi;
  logic        rq3_end;
  logic        buf_full;
  logic [511:0] rbuf;
  logic        h_start;
  logic        final_go;

  logic [12:0] r_row;
  logic        r_two;
  logic [8:0]  r_b;
  logic        r_bhi;

  // Take a new pass and issue its first read in the same cycle
  assign rd_take_pass = (state == ST_RUN) & ~rs_act & ~rd_done & pb_valid & ~pb_rd;
  assign r_row = rs_act ? rs_row : pb_rf;
  assign r_two = rs_act ? rs_two : pb_two;
  assign r_b = rs_act ? rs_b : pb_b;
  assign r_bhi = rs_act ? rs_bhi : pb_bhi;
  assign rd_last = rs_act & rs_final & (rs_row == rs_rl);
  assign rd_room = ((rd_pend == 2'd0) | ((rd_pend == 2'd1) & (h_start | h_soon))) & (~rd_last | final_go);
  assign rd_issue = (rs_act & rs_half) | ((rs_act | rd_take_pass) & ~rs_half & rd_room);
  assign rd_row_end = rd_issue & (rs_half | ~r_two);

  always_ff @(posedge clk) begin
    if (rst | take) begin
      rs_act <= 1'b0;
      rs_half <= 1'b0;
      rd_pend <= 2'd0;
      rd_done <= 1'b0;
    end else begin
      rd_pend <= rd_pend + {1'b0, rd_row_end} - {1'b0, h_start};
      if (rd_take_pass) begin
        rs_act <= 1'b1;
      end
      if (rd_issue) begin
        rs_half <= ~rs_half & r_two;
        if (rd_row_end & rd_last) begin
          rs_act <= 1'b0;
          rd_done <= 1'b1;
        end else if (rd_row_end & rs_act & (rs_row == rs_rl)) begin
          rs_act <= 1'b0;
        end
      end
    end
  end

  logic read_clk;

  me_icg u_read_icg (
    .clk     (clk),
    .en      (rd_take_pass),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rs_id <= pb_id;
    rs_final <= pb_final;
    rs_rl <= pb_rl;
    rs_b <= pb_b;
    rs_two <= pb_two;
    rs_bw <= pb_bw;
    rs_bhi <= pb_bhi;
  end

  always_ff @(posedge clk) begin
    if (rd_row_end) begin
      rs_row <= r_row + 13'd1;
    end else if (rd_take_pass) begin
      rs_row <= pb_rf;
    end
  end

  // Drive the bank port from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_rd_valid <= 1'b0;
      rq1_v <= 1'b0;
      rq2_v <= 1'b0;
      rq3_v <= 1'b0;
    end else begin
      ref_rd_valid <= rd_issue;
      rq1_v <= rd_issue;
      rq2_v <= rq1_v;
      rq3_v <= rq2_v;
    end
  end

  always_ff @(posedge clk) begin
    ref_rd_ref <= e_ref;
    ref_rd_row <= r_row;
    ref_rd_word <= rs_half ? rs_bw : r_b;
    rq1_half <= rs_half;
    rq1_bhi <= r_bhi;
    rq1_end <= rd_row_end;
    rq1_final <= rd_row_end & rd_last;
    rq2_half <= rq1_half;
    rq2_bhi <= rq1_bhi;
    rq2_end <= rq1_end;
    rq3_half <= rq2_half;
    rq3_bhi <= rq2_bhi;
    rq3_end <= rq2_end;
  end

  // Land window words in the row buffer
  logic rbuf_lo_clk;
  logic rbuf_mid_clk;
  logic rbuf_hi_clk;

  me_icg u_rbuf_lo_icg (
    .clk     (clk),
    .en      (rq3_v & ~rq3_half),
    .test_en (test_en),
    .gclk    (rbuf_lo_clk)
  );

  me_icg u_rbuf_mid_icg (
    .clk     (clk),
    .en      (rq3_v & rq3_half),
    .test_en (test_en),
    .gclk    (rbuf_mid_clk)
  );

  me_icg u_rbuf_hi_icg (
    .clk     (clk),
    .en      (rq3_v & rq3_half & rq3_bhi),
    .test_en (test_en),
    .gclk    (rbuf_hi_clk)
  );

  always_ff @(posedge rbuf_lo_clk) begin
    rbuf[255:0] <= ref_rd_data;
  end

  always_ff @(posedge rbuf_mid_clk) begin
    rbuf[383:256] <= rq3_bhi ? ref_rd_data[127:0] : ref_rd_data[255:128];
  end

  always_ff @(posedge rbuf_hi_clk) begin
    rbuf[511:384] <= ref_rd_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (rst | take) begin
      buf_full <= 1'b0;
    end else begin
      buf_full <= (buf_full & ~h_start) | (rq3_v & rq3_end);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_rd <= 1'b0;
    end else if (take & ~rq_none) begin
      busy_rd <= 1'b1;
    end else if (rq1_v & rq1_final) begin
      busy_rd <= 1'b0;
    end
  end

  assign rd_busy = ({3'd0, busy_rd} << e_ref) | ({3'd0, take & ~rq_none} << rq_ref);

  // Operation sequencer
  op_t         op_mode;
  logic        op_final;
  logic        op_isc;
  logic        op_ng2;
  logic [1:0]  op_hg0;
  logic [2:0]  op_tm;
  logic        op_gs1;
  logic        op_nlo;
  logic        op_nhi;
  logic [12:0] op_rf;
  logic [12:0] op_rl;
  logic [5:4]  op_off;
  logic [12:0] h_row;
  logic [1:0]  hc;
  logic [1:0]  hwait;
  logic [12:0] v_row;
  logic [1:0]  vc;
  logic [1:0]  vk;
  logic        h_issue;
  logic        h_lastc;
  logic        v_ready;
  logic        v_issue;
  logic        v_lastc;
  logic [1:0]  v_len;
  logic [1:0]  nx_k;
  logic        pass_end;
  logic        v_next_h;
  logic        land_now;
  logic        land_soon;
  logic        h_soon_next;
  logic [1:0]  op_id;
  logic [12:0] tab_row;
  logic [12:0] tab_row_q;

  assign op_take_pass = (state == ST_RUN) & ((op_mode == OP_WAIT) | (pass_end & ~op_final)) & pb_valid & ~pb_op;
  assign h_start = (op_mode == OP_H) & (hc == 2'd0) & buf_full;
  assign h_issue = (op_mode == OP_H) & ((hc != 2'd0) | buf_full);
  assign h_lastc = (hc == {op_ng2, 1'b1});
  assign v_ready = (tab_row_q == v_row) & ((v_row != h_row - 13'd1) | (hwait == 2'd0));
  assign v_issue = (op_mode == OP_V) & ((vc != 2'd0) | v_ready);
  assign v_len = (vc == 2'd0) ? nx_k : vk;
  assign v_lastc = (vc == v_len - 2'd1);
  assign pass_end = v_issue & v_lastc & (v_row == op_rl);
  assign v_next_h = (v_row != op_rl) & (h_row <= op_rl) & ~(op_final & (v_row == op_rl - 13'd2));

  // Release the last read of the final pass once the row before it is in its
  // vertical step, so that the result tail after that read stays short. A row
  // of two reads starts one cycle earlier, since the tail runs from its second.
  assign final_go = op_final & ((v_issue & v_lastc & (v_row == op_rl - 13'd2)) | (v_issue & rs_two & (v_len - vc == 2'd2) & (v_row == op_rl - 13'd2)) | ((op_mode == OP_V) & (v_row == op_rl - 13'd1)) | ((op_mode == OP_H) & (h_row == op_rl)));

  // Predict that a two-cycle horizontal step starts within two cycles
  // A read landing three cycles later then cannot overwrite samples that the
  // step still needs, which removes the read bubble of a single-group pass.
  assign land_now = buf_full | (rq3_v & rq3_end);
  assign land_soon = land_now | (rq2_v & rq2_end);
  assign h_soon_next = rs_act & (rs_id == pb_id) & pb_valid & ~pb_op & ~pb_ng2 & ~op_final & v_issue & (v_row == op_rl) & (((v_len - vc == 2'd1) & land_now) | ((v_len - vc == 2'd2) & land_soon));
  assign h_soon = rs_act & (rs_id == op_id) & ~op_ng2 & (((op_mode == OP_H) & (hc == 2'd0) & land_soon) | (h_issue & (h_row == op_rf) & (hc == 2'd1) & land_soon) | (h_issue & (h_row == op_rf) & (hc == 2'd0) & rq2_v & rq2_end) | (v_issue & v_next_h & (v_len - vc == 2'd1) & land_now) | (v_issue & v_next_h & (v_len - vc == 2'd2) & land_soon)) | h_soon_next;

  always_ff @(posedge clk) begin
    if (rst | take) begin
      op_mode <= OP_WAIT;
      hc <= 2'd0;
      vc <= 2'd0;
      hwait <= 2'd0;
    end else begin
      if (h_issue & h_lastc) begin
        hwait <= 2'd2;
      end else if (hwait != 2'd0) begin
        hwait <= hwait - 2'd1;
      end

      if (op_take_pass) begin
        op_mode <= OP_H;
        hc <= 2'd0;
      end else if (h_issue) begin
        hc <= h_lastc ? 2'd0 : hc + 2'd1;
        if (h_lastc & (h_row != op_rf)) begin
          op_mode <= OP_V;
          vc <= 2'd0;
        end
      end else if (v_issue) begin
        vc <= v_lastc ? 2'd0 : vc + 2'd1;
        if (v_lastc) begin
          if (v_row == op_rl) begin
            op_mode <= op_final ? OP_END : OP_WAIT;
          end else if (v_next_h) begin
            op_mode <= OP_H;
          end
        end
      end
    end
  end

  // Copy the vertical step count one-hot for each lane, to keep its load small
  logic [1:0] vc_next;
  logic [3:0][2:0] lane_vc;

  always_comb begin
    vc_next = vc;
    if (~op_take_pass & h_issue & h_lastc & (h_row != op_rf)) begin
      vc_next = 2'd0;
    end else if (~op_take_pass & ~h_issue & v_issue) begin
      vc_next = v_lastc ? 2'd0 : vc + 2'd1;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_step
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst | take) begin
        lane_vc[l] <= 3'b001;
      end else begin
        lane_vc[l] <= 3'b001 << vc_next;
      end
    end
  end

  // Copy the horizontal mode for each lane, to keep its load small
  logic       h_next;
  logic [3:0] lane_h;

  assign h_next = op_take_pass | (h_issue & ~(h_lastc & (h_row != op_rf))) | (v_issue & v_lastc & (v_row != op_rl) & v_next_h) | ((op_mode == OP_H) & ~h_issue);

  for (genvar l = 0; l < 4; l++) begin : g_mode
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst | take) begin
        lane_h[l] <= 1'b0;
      end else begin
        lane_h[l] <= h_next;
      end
    end
  end

  logic pass_clk;

  me_icg u_pass_icg (
    .clk     (clk),
    .en      (op_take_pass),
    .test_en (test_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    op_id <= pb_id;
    op_final <= pb_final;
    op_isc <= pb_isc;
    op_ng2 <= pb_ng2;
    op_hg0 <= pb_hg0;
    op_tm <= pb_tm;
    op_gs1 <= pb_gs1;
    op_nlo <= pb_nlo;
    op_nhi <= pb_nhi;
    op_rf <= pb_rf;
    op_rl <= pb_rl;
    op_off <= pb_off;
  end

  always_ff @(posedge clk) begin
    if (op_take_pass) begin
      h_row <= pb_rf;
      v_row <= pb_rf;
      tab_row <= pb_rf;
    end else begin
      if (h_issue & h_lastc) begin
        h_row <= h_row + 13'd1;
      end
      if (v_issue & v_lastc) begin
        v_row <= v_row + 13'd1;
      end
      if (v_issue & (vc == 2'd0)) begin
        tab_row <= v_row + 13'd1;
      end
    end
  end

  // Plan the vertical operations of row tab_row
  // Output n of track t lives in accumulator slot t of lane (t + n) mod 4, so a
  // lane holds at most one open output of each track. The plan keeps only bit 2
  // of n, since its low bits follow from the lane and the track.
  logic [3:0][2:0] nx_v;
  logic [3:0][1:0][1:0] nx_t;
  logic [3:0][2:0] nx_hi;
  logic [3:0][2:0][2:0] nx_tap;
  logic [3:0][2:0][3:0] nx_py;
  logic [3:0][2:0] cu_v;
  logic [3:0][1:0][1:0] cu_t;
  logic [3:0][2:0] cu_hi;
  logic [3:0][2:0][2:0] cu_tap;
  logic [3:0][2:0][3:0] cu_py;
  logic [3:0][2:0] pl_v;
  logic [3:0][2:0] pl_hi;
  logic [3:0][2:0][2:0] pl_tap;
  logic [3:0][2:0][3:0] pl_py;

  logic [3:0] plan_isc;

  for (genvar l = 0; l < 4; l++) begin : g_plan
    // Copy the pass type for each lane, to keep its load small
    (* keep *)
    always_ff @(posedge pass_clk) begin
      plan_isc[l] <= pb_isc;
    end

    for (genvar t = 0; t < 3; t++) begin : g_track
      logic [1:0] cy;
      logic [2:0] n0;
      logic [2:0] n1;
      logic [5:0] tap0;
      logic [5:0] tap1;
      logic       open0;
      logic       open1;

      assign cy = plan_isc[l] ? 2'(t) : Y_M;
      assign n0 = 3'((l - t + 4) % 4);
      assign n1 = n0 + 3'd4;
      assign tap0 = tab_row[5:0] - y6[cy][n0] + 6'd3;
      assign tap1 = tab_row[5:0] - y6[cy][n1] + 6'd3;
      assign open0 = op_tm[t] & (tap0 < 6'd8) & ~op_nlo;
      assign open1 = op_tm[t] & (tap1 < 6'd8) & op_nhi;
      assign pl_v[l][t] = open0 | open1;
      assign pl_hi[l][t] = open1;
      assign pl_tap[l][t] = open1 ? tap1[2:0] : tap0[2:0];
      assign pl_py[l][t] = open1 ? yph[cy][n1] : yph[cy][n0];
    end
  end

  // Pack each lane's operations in track order
  logic [3:0][2:0][1:0] pk_t;
  logic [3:0][2:0] pk_v;

  for (genvar l = 0; l < 4; l++) begin : g_pack
    assign pk_v[l][0] = pl_v[l][0] | pl_v[l][1] | pl_v[l][2];
    assign pk_t[l][0] = pl_v[l][0] ? 2'd0 : (pl_v[l][1] ? 2'd1 : 2'd2);
    assign pk_v[l][1] = (pl_v[l][0] & pl_v[l][1]) | ((pl_v[l][0] | pl_v[l][1]) & pl_v[l][2]);
    assign pk_t[l][1] = (pl_v[l][0] & pl_v[l][1]) ? 2'd1 : 2'd2;
    assign pk_v[l][2] = pl_v[l][0] & pl_v[l][1] & pl_v[l][2];
    assign pk_t[l][2] = 2'd2;
  end

  // Register the plan, with the tracks of the first two operations only
  // The third operation of a lane is always on track 2.
  always_ff @(posedge clk) begin
    tab_row_q <= tab_row;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 3; k++) begin
        nx_v[l][k] <= pk_v[l][k];
        nx_hi[l][k] <= pl_hi[l][pk_t[l][k]];
        nx_tap[l][k] <= pl_tap[l][pk_t[l][k]];
        nx_py[l][k] <= pl_py[l][pk_t[l][k]];
      end
      for (int k = 0; k < 2; k++) begin
        nx_t[l][k] <= pk_t[l][k];
      end
    end
    if (pk_v[0][2] | pk_v[1][2] | pk_v[2][2] | pk_v[3][2]) begin
      nx_k <= 2'd3;
    end else if (pk_v[0][1] | pk_v[1][1] | pk_v[2][1] | pk_v[3][1]) begin
      nx_k <= 2'd2;
    end else begin
      nx_k <= 2'd1;
    end
  end

  logic vplan_clk;

  me_icg u_vplan_icg (
    .clk     (clk),
    .en      (v_issue & (vc == 2'd0)),
    .test_en (test_en),
    .gclk    (vplan_clk)
  );

  always_ff @(posedge vplan_clk) begin
    vk <= nx_k;
    cu_v <= nx_v;
    cu_t <= nx_t;
    cu_hi <= nx_hi;
    cu_tap <= nx_tap;
    cu_py <= nx_py;
  end

  // Add three rows, with one extra bit into the free bit 0 of the carry
  function automatic logic [21:0] add3(logic [10:0] a, logic [10:0] b, logic [10:0] c, logic bit0);
    logic [10:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[9:0], bit0, a ^ b ^ c};
  endfunction

  // Filter lanes
  logic        lane_clk;
  logic        lane_en;
  logic [1:0][1:0][7:0][15:0] hrow_q;
  logic [1:0][1:0][7:0][2:0] hrow_cy;
  logic [1:0][7:0][15:0] hrow;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_en <= 1'b0;
    end else begin
      lane_en <= (state == ST_RUN) | take;
    end
  end

  // Pick both horizontal rows of the current vertical row
  // Each stored sum still lacks the carries out of its three lower nibbles,
  // which are added in here, where the vertical issue leaves time.
  for (genvar g = 0; g < 2; g++) begin : g_hrow
    for (genvar k = 0; k < 8; k++) begin : g_sample
      logic [2:0] cy;

      assign cy = hrow_cy[g][v_row[0]][k];
      assign hrow[g][k] = hrow_q[g][v_row[0]][k] + {3'd0, cy[2], 3'd0, cy[1], 3'd0, cy[0], 4'd0};
    end
  end

  me_icg u_icg (
    .clk     (clk),
    .en      (lane_en),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  logic [3:0] m1_v;
  logic [3:0] m1_h;
  logic [3:0] m1_gs;
  logic [3:0] m1_par;
  logic [3:0] m1_hi;
  logic [3:0][1:0] m1_t;
  logic [3:0][2:0] m1_tap;
  logic [3:0][2:0] m1_n;
  logic [3:0][2:0] m1_c;
  logic [3:0] m2_v;
  logic [3:0] m2_h;
  logic [3:0] m2_gs;
  logic [3:0] m2_par;
  logic [3:0] m2_hi;
  logic [3:0][1:0] m2_t;
  logic [3:0][2:0] m2_tap;
  logic [3:0][7:0][2:0] m2_read;
  logic [3:0][2:0] m2_n;
  logic [3:0][2:0] m2_c;
  logic [3:0] m3_v;
  logic [3:0][7:0][7:0] m3_row;
  logic [3:0][2:0] m3_c;
  logic [3:0] m4_v;
  logic [3:0][2:0] m4_c;
  logic [3:0][63:0] m4_ad;
  logic [3:0][7:0] m4_neg;
  logic [3:0][2:0][7:0][22:0] acc;
  logic [3:0][2:0][7:0] acc_cy;
  logic [3:0][7:0][11:0] row_top;
  logic [3:0][7:0] row_cy;
  logic [3:0][4:0] m5_sel;
  logic [3:0][9:0]  m5_sum;
  logic [3:0][10:0] m5_carry;

  // Cut a 24-sample window at the first lane's offset, rounded down to four
  // Neighbouring columns lie 1 to 4 samples apart for scales from 1:2 to 2:1,
  // so lane l starts between l and 3 + 4l samples into this window.
  // The window word, lane shifts and phases of a horizontal step are registered
  // one cycle ahead, from the new pass plan or from the step that follows.
  logic [1:0]        hs_hc;
  logic              hs_in;
  logic [1:0]        hs_grp;
  logic              hs_half;
  logic [5:0]        hs_off;
  logic [5:0]        hs_woff;
  logic              hsel_clk;
  logic [7:0][3:0]   win_word;
  logic [3:0][3:0]   lane_shift;
  logic [3:0][3:0]   lane_phase;
  logic [191:0]      win;

  // Load from the running pass on a horizontal step, else from the new plan
  // A new pass is only taken outside horizontal steps, so the mode selects
  // the source and the late take signal only enables the clock. The second
  // group of a two-group pass is always the right one.
  assign hs_hc = h_lastc ? 2'd0 : hc + 2'd1;
  assign hs_in = (op_mode == OP_H);
  assign hs_grp = hs_in ? (hs_hc[1] ? G_R : op_hg0) : pb_hg0;
  assign hs_half = hs_in & hs_hc[0];
  assign hs_off = {(hs_in ? op_off : pb_off), 4'b1101};
  assign hs_woff = x6[hs_grp][{hs_half, 2'd0}] + hs_off;

  me_icg u_hsel_icg (
    .clk     (clk),
    .en      (op_take_pass | h_issue),
    .test_en (test_en),
    .gclk    (hsel_clk)
  );

  // Copy the window word for each three samples of the window, to keep its
  // load small
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic [511:0] shifted;

    (* keep *)
    always_ff @(posedge hsel_clk) begin
      win_word[i] <= hs_woff[5:2];
    end

    assign shifted = rbuf >> {win_word[i], 5'd0};
    assign win[24*i +: 24] = shifted[24*i +: 24];
  end

  for (genvar l = 0; l < 4; l++) begin : g_hsel
    logic [2:0] col;
    logic [5:0] rel;

    assign col = {hs_half, 2'(l)};
    assign rel = x6[hs_grp][col] + hs_off - {hs_woff[5:2], 2'd0} - 6'(l);

    always_ff @(posedge hsel_clk) begin
      lane_shift[l] <= rel[3:0];
      lane_phase[l] <= xph[hs_grp][col];
    end
  end


  for (genvar l = 0; l < 4; l++) begin : g_lane
    localparam int SHIFT_BITS = (l == 0) ? 2 : ((l == 1) ? 3 : 4);

    logic [SHIFT_BITS-1:0] shift;
    logic [191:0] wide;
    logic [3:0]   phase;
    logic [63:0]  taps;
    logic [7:0]   vtap;
    logic         op_v;
    logic [1:0]   op_trk;
    logic [2:0]   op_n;
    logic [2:0]   op_tap;
    logic [3:0]   op_py;
    logic         op_gs;
    logic [127:0] mcand;
    logic [63:0]  coef;
    logic [367:0] prod;
    logic [15:0]  sum;
    logic [2:0]   carry;
    logic [2:0]   cand;

    // Select the operation of this cycle
    assign shift = lane_shift[l][SHIFT_BITS-1:0];
    assign wide = 192'(win[191:8*l] >> {shift, 3'd0});
    assign op_v = (lane_vc[l][0] & nx_v[l][0]) | (lane_vc[l][1] & cu_v[l][1]) | (lane_vc[l][2] & cu_v[l][2]);
    assign op_trk = ({2{lane_vc[l][0]}} & nx_t[l][0]) | ({2{lane_vc[l][1]}} & cu_t[l][1]) | {lane_vc[l][2], 1'b0};
    assign op_n = {(lane_vc[l][0] & nx_hi[l][0]) | (lane_vc[l][1] & cu_hi[l][1]) | (lane_vc[l][2] & cu_hi[l][2]), 2'(l) - op_trk};
    assign op_tap = ({3{lane_vc[l][0]}} & nx_tap[l][0]) | ({3{lane_vc[l][1]}} & cu_tap[l][1]) | ({3{lane_vc[l][2]}} & cu_tap[l][2]);
    assign op_py = ({4{lane_vc[l][0]}} & nx_py[l][0]) | ({4{lane_vc[l][1]}} & cu_py[l][1]) | ({4{lane_vc[l][2]}} & cu_py[l][2]);
    assign op_gs = (op_trk == 2'd1) & op_gs1;
    assign phase = lane_h[l] ? lane_phase[l] : op_py;

    // Copy the filter set for each lane, to keep its load small
    logic [1:0] fset;

    (* keep *)
    always_ff @(posedge take_clk) begin
      fset <= (rq_fset == 2'd3) ? 2'd0 : rq_fset;
    end

    me_coef u_coef (
      .fset  (fset),
      .phase (phase),
      .taps  (taps)
    );

    assign vtap = taps[63 - 8*op_tap -: 8];

    // Feed samples and taps, or a row of horizontal results and one tap
    logic feed_h;
    logic feed_0;
    logic feed_1;

    assign feed_h = lane_h[l];
    assign feed_0 = ~feed_h & ~op_gs;
    assign feed_1 = ~feed_h & op_gs;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        mcand[16*k +: 16] = ({16{feed_h}} & {8'd0, wide[8*k +: 8]}) | ({16{feed_0}} & hrow[0][k]) | ({16{feed_1}} & hrow[1][k]);
        coef[8*k +: 8] = feed_h ? taps[63 - 8*k -: 8] : vtap;
      end
    end

    me_fir8 u_fir (
      .clk   (lane_clk),
      .mcand (mcand),
      .coef  (coef),
      .prod  (prod),
      .sum   (sum),
      .carry (carry)
    );

    // Decode the block row that this output will need
    logic [1:0] back;
    logic [5:0] pick;

    assign back = 2'(l) - m2_n[l][1:0];
    assign pick = 6'd1 << (3 * m2_n[l][2] + ((back == 2'd3) ? 2'd2 : back));

    // Track the operation down the lane
    always_ff @(posedge clk) begin
      if (rst) begin
        m1_v[l] <= 1'b0;
        m2_v[l] <= 1'b0;
        m3_v[l] <= 1'b0;
        m4_v[l] <= 1'b0;
        m5_sel[l] <= 5'd0;
      end else begin
        m1_v[l] <= h_issue | (v_issue & op_v);
        m2_v[l] <= m1_v[l];
        m3_v[l] <= m2_v[l] & ~m2_h[l] & (m2_tap[l] == 3'd7);
        m4_v[l] <= m3_v[l];
        m5_sel[l] <= {4'd0, m4_v[l]} << m4_c[l];
      end
    end

    always_ff @(posedge clk) begin
      m1_h[l] <= (op_mode == OP_H);
      m1_gs[l] <= hc[1];
      m1_par[l] <= (op_mode == OP_H) ? h_row[0] : v_row[0];
      m1_hi[l] <= hc[0];
      m1_t[l] <= op_trk;
      m1_tap[l] <= op_tap;
      m1_n[l] <= op_n;
      m1_c[l] <= cand;
      m2_h[l] <= m1_h[l];
      m2_gs[l] <= m1_gs[l];
      m2_par[l] <= m1_par[l];
      m2_hi[l] <= m1_hi[l];
      m2_t[l] <= m1_t[l];
      m2_tap[l] <= m1_tap[l];
      m2_n[l] <= m1_n[l];
      m2_c[l] <= m1_c[l];
      m3_c[l] <= m2_c[l];
      m4_c[l] <= m3_c[l];
    end

    assign cand = op_isc ? ((op_trk == 2'd0) ? C_U : ((op_trk == 2'd1) ? C_M : C_D)) : ((op_trk == 2'd0) ? C_L : C_R);

    // Store horizontal results
    for (genvar s = 0; s < 8; s++) begin : g_hslot
      logic slot_clk;

      me_icg u_icg (
        .clk     (clk),
        .en      (m2_v[l] & m2_h[l] & ({m2_gs[l], m2_par[l], m2_hi[l]} == 3'(s))),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        hrow_q[s / 4][(s / 2) % 2][{1'(s % 2), 2'(l)}] <= sum;
        hrow_cy[s / 4][(s / 2) % 2][{1'(s % 2), 2'(l)}] <= carry;
      end
    end

    // Decode the read select once for each column
    // The copies keep each select's load small, and the keep attribute stops
    // synthesis from merging them back into one flop.
    for (genvar j = 0; j < 8; j++) begin : g_read
      (* keep *)
      always_ff @(posedge clk) begin
        m2_read[l][j] <= (m1_tap[l] == 3'd0) ? 3'd0 : (3'd1 << m1_t[l]);
      end
    end

    // Add the tap into the output row
    // The add is split at bit 11, and the carry out of the lower part is kept
    // beside the row and added into the upper part with the next tap. This
    // halves the carry chain of the accumulate stage.
    logic [7:0][22:0] acc_base;
    logic [7:0]       base_cy;
    logic [7:0][22:0] acc_sum;
    logic [7:0]       sum_cy;

    // Read the open row, or start a new one at 2048
    // 2048 is the rounding offset of (V + 32) >> 6 carried through the division
    // by 64. The one-hot read select is decoded a stage ahead.
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        acc_base[j] = ({23{m2_read[l][j][0]}} & acc[l][0][j]) | ({23{m2_read[l][j][1]}} & acc[l][1][j]) | ({23{m2_read[l][j][2]}} & acc[l][2][j]) | {11'd0, m2_read[l][j] == 3'd0, 11'd0};
        base_cy[j] = |(m2_read[l][j] & {acc_cy[l][2][j], acc_cy[l][1][j], acc_cy[l][0][j]});
      end
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        logic [22:0] a;
        logic [22:0] b;
        logic [22:0] bits;
        logic [22:0] carries;
        logic [11:0] low;
        a = prod[46*j +: 23];
        b = prod[46*j+23 +: 23];
        bits = acc_base[j] ^ a ^ b;
        carries = ((acc_base[j] & a) | (acc_base[j] & b) | (a & b)) << 1;
        low = {1'b0, bits[10:0]} + {1'b0, carries[10:0]};
        acc_sum[j][10:0] = low[10:0];
        acc_sum[j][22:11] = bits[22:11] + carries[22:11] + {11'd0, base_cy[j]};
        sum_cy[j] = low[11];
      end
    end

    for (genvar t = 0; t < 3; t++) begin : g_track
      logic track_clk;

      me_icg u_icg (
        .clk     (clk),
        .en      (m2_v[l] & ~m2_h[l] & (m2_t[l] == 2'(t))),
        .test_en (test_en),
        .gclk    (track_clk)
      );

      always_ff @(posedge track_clk) begin
        acc[l][t] <= acc_sum;
        acc_cy[l][t] <= sum_cy;
      end
    end

    // Keep the rounding bits of a row as its last tap lands
    // Bits below 11 cannot change the rounded result, so only the top twelve
    // bits and the carry still owed to them are kept, and the accumulators
    // need no second read port.
    logic last_clk;

    me_icg u_last_icg (
      .clk     (clk),
      .en      (m2_v[l] & ~m2_h[l] & (m2_tap[l] == 3'd7)),
      .test_en (test_en),
      .gclk    (last_clk)
    );

    always_ff @(posedge last_clk) begin
      for (int j = 0; j < 8; j++) begin
        row_top[l][j] <= acc_sum[j][22:11];
        row_cy[l][j] <= sum_cy[j];
      end
    end

    // Register the block row of the finished output beside its top bits
    // Output n of track t sits in lane (t + n) mod 4, so lane l never sees rows
    // 4k + l + 1 and selects from six rows only. The block rows do not change
    // while a refinement runs.
    always_ff @(posedge clk) begin
      logic [7:0][7:0] row;
      row = '0;
      for (int k = 0; k < 6; k++) begin
        row = row | ({64{pick[k]}} & cur[{1'(k / 3), 2'(l - k % 3)}]);
      end
      m3_row[l] <= row;
    end

    // Clip and take absolute differences of a finished output row
    // The rounded value is the top bits plus the owed carry. The carry is
    // taken into the subtract as a borrow, and the clip cases, which depend
    // on it only through the carry into bit 9, select the result after the
    // subtract. A sample clipped to 255 gives the difference as ~cur with no
    // increment, which has the same row sum.
    always_ff @(posedge clk) begin
      for (int j = 0; j < 8; j++) begin
        logic [11:0] top;
        logic        owed;
        logic        borrow;
        logic        wrap;
        logic [2:0]  high;
        logic        low_clip;
        logic        high_clip;
        logic        keep;
        logic [8:0]  diff;
        logic [7:0]  cur_j;
        top = row_top[l][j];
        owed = row_cy[l][j];
        cur_j = m3_row[l][j];
        borrow = owed & top[0];
        wrap = borrow & (&top[8:1]);
        high = top[11:9] + {2'd0, wrap};
        low_clip = high[2];
        high_clip = ~high[2] & (high[1:0] != 2'd0);
        keep = ~low_clip & ~high_clip & ~wrap;
        diff = {1'b0, cur_j} - {1'b0, top[8:1]} - {8'd0, borrow};
        m4_ad[l][8*j +: 8] <= keep ? (diff[7:0] ^ {8{diff[8]}}) : (cur_j ^ {8{high_clip}});
        m4_neg[l][j] <= keep & diff[8];
      end
    end

    // Reduce the row to a sum and a carry, and register both
    // Each 3:2 level leaves bit 0 of its carry free, which takes one sign bit
    // of the differences, and the eighth sign bit enters as a row of its own.
    // The row sum stays below 2048, so 11 bits lose nothing. Every row into
    // the last level is zero in bit 10, and bit 10 of the sum row is dropped.
    always_ff @(posedge clk) begin
      logic [7:0][10:0] ad;
      logic [7:0]  neg;
      logic [10:0] s1;
      logic [10:0] c1;
      logic [10:0] s2;
      logic [10:0] c2;
      logic [10:0] s3;
      logic [10:0] c3;
      logic [10:0] s4;
      logic [10:0] c4;
      logic [10:0] s5;
      logic [10:0] c5;
      logic [10:0] s6;
      logic [10:0] c6;
      logic [10:0] s7;
      logic [10:0] c7;
      for (int j = 0; j < 8; j++) begin
        ad[j] = {3'd0, m4_ad[l][8*j +: 8]};
      end
      neg = m4_neg[l];
      {c1, s1} = add3(ad[0], ad[1], ad[2], neg[0]);
      {c2, s2} = add3(ad[3], ad[4], ad[5], neg[1]);
      {c3, s3} = add3(ad[6], ad[7], {10'd0, neg[7]}, neg[2]);
      {c4, s4} = add3(s1, c1, s2, neg[3]);
      {c5, s5} = add3(c2, s3, c3, neg[4]);
      {c6, s6} = add3(s4, c4, s5, neg[5]);
      {c7, s7} = add3(s6, c6, c5, neg[6]);
      m5_carry[l] <= c7;
      m5_sum[l] <= s7[9:0];
    end
  end

  // Accumulate the cost of each candidate
  // The lane sends each candidate's row sums as a sum and carry pair, with its
  // candidate decoded one-hot a stage ahead.
  logic [4:0][13:0] sad;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      logic [10:0] add_sum;
      logic [10:0] add_carry;
      add_sum = 11'd0;
      add_carry = 11'd0;
      for (int l = 0; l < 4; l++) begin
        add_sum = add_sum | ({11{m5_sel[l][c]}} & {1'b0, m5_sum[l]});
        add_carry = add_carry | ({11{m5_sel[l][c]}} & m5_carry[l]);
      end
      if (take) begin
        sad[c] <= 14'd0;
      end else begin
        sad[c] <= sad[c] + {3'd0, add_sum} + {3'd0, add_carry};
      end
    end
  end

  // Compare candidates
  // Left and right finish in earlier passes, so their pick is registered ahead
  // to keep the final compare two levels deep.
  logic        lr_act;
  logic        lr_isr;
  logic [13:0] lr_sad;
  logic        ud_act;
  logic        ud_isd;
  logic [13:0] ud_sad;
  logic        w1_lr;
  logic [13:0] w1_sad;
  logic        w2_ud;
  logic [13:0] best_sad;
  logic signed [1:0] best_hx;
  logic signed [1:0] best_hy;
  logic [9:0]  mv_x;
  logic [9:0]  mv_y;

  always_ff @(posedge clk) begin
    lr_act <= act_l | act_r;
    lr_isr <= act_r & (~act_l | (sad[C_R] < sad[C_L]));
    lr_sad <= (act_r & (~act_l | (sad[C_R] < sad[C_L]))) ? sad[C_R] : sad[C_L];
  end

  assign ud_act = act_u | act_d;
  assign ud_isd = act_d & (~act_u | (sad[C_D] < sad[C_U]));
  assign ud_sad = ud_isd ? sad[C_D] : sad[C_U];
  assign w1_lr = lr_act & (lr_sad < sad[C_M]);
  assign w1_sad = w1_lr ? lr_sad : sad[C_M];
  assign w2_ud = ud_act & (ud_sad < w1_sad);
  assign best_sad = w2_ud ? ud_sad : w1_sad;
  assign best_hx = w2_ud ? 2'sd0 : (w1_lr ? (lr_isr ? 2'sd1 : -2'sd1) : 2'sd0);
  assign best_hy = w2_ud ? (ud_isd ? 2'sd1 : -2'sd1) : 2'sd0;
  assign mv_x = {e_dx[4], e_dx, 4'd0} + {{5{best_hx[1]}}, best_hx, 3'd0};
  assign mv_y = {{3{e_dy[2]}}, e_dy, 4'd0} + {{5{best_hy[1]}}, best_hy, 3'd0};

  // Format the result
  always_comb begin
    if (state == ST_NONE) begin
      res_word = {e_tag, e_ref, 10'd0, 10'd0, 1'b1, 9'd0, 16'hffff};
    end else begin
      res_word = {e_tag, e_ref, mv_x, mv_y, 1'b0, 9'd0, best_sad, 2'b00};
    end
  end

  // Wait out the lane pipeline after the last vertical operation
  logic [4:0] tail;

  always_ff @(posedge clk) begin
    if (rst | take) begin
      tail <= 5'd0;
    end else begin
      tail <= {tail[3:0], pass_end & op_final};
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (take) begin
            state <= rq_none ? ST_NONE : ST_RUN;
          end
        end
        ST_NONE: begin
          if (q_ready) begin
            state <= ST_IDLE;
          end
        end
        ST_RUN: begin
          if (tail[4]) begin
            state <= ST_DONE;
          end
        end
        default: begin
          if (q_ready) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  assign push_res = ((state == ST_NONE) | (state == ST_DONE)) & q_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= push_res;
    end
  end

  always_ff @(posedge clk) begin
    if (push_res) begin
      fin_ref <= e_ref;
    end
  end

  me_result u_result (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .in_valid  (push_res),
    .in_data   (res_word),
    .in_ready  (q_ready),
    .empty     (q_empty),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

  // Count cycles from the last window read to the result
  logic [5:0] lat;

  always_ff @(posedge clk) begin
    if (rst) begin
      lat <= 6'd0;
    end else if (rq1_v & rq1_final) begin
      lat <= 6'd1;
    end else if (lat != 6'd63) begin
      lat <= lat + 6'd1;
    end
  end

  // The lane copies must follow the sequencer's mode
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (lane_h == {4{op_mode == OP_H}});
      assert (lane_vc == {4{3'b001 << vc}});
    end
  end

  // The result must reach res_data within 16 cycles of the last read
  always_ff @(posedge clk) begin
    if (~rst & push_res & (state == ST_DONE) & q_empty) begin
      assert (lat <= 6'd15);
    end
  end

endmodule
