// Reference settings registers

module me_refregs (
  input  logic             clk,
  input  logic             rst_c,
  input  logic             scan_en,

  input  logic             cfg_valid,
  input  logic [1:0]       cfg_ref,
  input  logic [15:0]      cfg_sx,
  input  logic [15:0]      cfg_sy,
  input  logic [8:0]       cfg_org_col,
  input  logic [12:0]      cfg_org_row,
  input  logic [1:0]       cfg_fset,
  input  logic             cfg_newpic,
  output logic [3:0]       pend_full,

  input  logic             act_valid,
  input  logic [1:0]       act_ref,

  output logic [3:0]       ref_cfg,
  output logic [3:0][15:0] ref_sx,
  output logic [3:0][15:0] ref_sy,
  output logic [3:0][8:0]  ref_org_col,
  output logic [3:0][12:0] ref_org_row,
  output logic [3:0][1:0]  ref_fset,

  output logic             mv_valid,
  output logic [1:0]       mv_ref,
  output logic             mv_all,
  output logic [8:0]       mv_old_col,
  output logic [12:0]      mv_old_row,
  output logic [8:0]       mv_new_col,
  output logic [12:0]      mv_new_row
);

  logic [3:0][15:0] pend_sx;
  logic [3:0][15:0] pend_sy;
  logic [3:0][8:0]  pend_org_col;
  logic [3:0][12:0] pend_org_row;
  logic [3:0][1:0]  pend_fset;
  logic [3:0]       pend_newpic;

  logic [3:0]       pend_write;
  logic [3:0]       act_write;
  logic             refill_all;

  for (genvar r = 0; r < 4; r++) begin : g_ref
    logic pend_clk;
    logic act_clk;

    assign pend_write[r] = cfg_valid & (cfg_ref == 2'(r));
    assign act_write[r] = act_valid & (act_ref == 2'(r));

    me_icg u_pend_icg (
      .clk     (clk),
      .en      (pend_write[r]),
      .test_en (scan_en),
      .gclk    (pend_clk)
    );

    me_icg u_act_icg (
      .clk     (clk),
      .en      (act_write[r]),
      .test_en (scan_en),
      .gclk    (act_clk)
    );

    logic [15:0] pend_sx_q;
    logic [15:0] pend_sy_q;
    logic [8:0]  pend_org_col_q;
    logic [12:0] pend_org_row_q;
    logic [1:0]  pend_fset_q;
    logic        pend_newpic_q;
    logic [15:0] act_sx_q;
    logic [15:0] act_sy_q;
    logic [8:0]  act_org_col_q;
    logic [12:0] act_org_row_q;
    logic [1:0]  act_fset_q;

    // Write the pending copy
    always_ff @(posedge pend_clk) begin
      pend_sx_q <= cfg_sx;
      pend_sy_q <= cfg_sy;
      pend_org_col_q <= cfg_org_col;
      pend_org_row_q <= cfg_org_row;
      pend_fset_q <= cfg_fset;
      pend_newpic_q <= cfg_newpic;
    end

    // Copy pending to active
    always_ff @(posedge act_clk) begin
      act_sx_q <= pend_sx_q;
      act_sy_q <= pend_sy_q;
      act_org_col_q <= pend_org_col_q;
      act_org_row_q <= pend_org_row_q;
      act_fset_q <= pend_fset_q;
    end

    assign pend_sx[r] = pend_sx_q;
    assign pend_sy[r] = pend_sy_q;
    assign pend_org_col[r] = pend_org_col_q;
    assign pend_org_row[r] = pend_org_row_q;
    assign pend_fset[r] = pend_fset_q;
    assign pend_newpic[r] = pend_newpic_q;
    assign ref_sx[r] = act_sx_q;
    assign ref_sy[r] = act_sy_q;
    assign ref_org_col[r] = act_org_col_q;
    assign ref_org_row[r] = act_org_row_q;
    assign ref_fset[r] = act_fset_q;

    // Track pending and configured flags
    always_ff @(posedge clk) begin
      if (rst_c) begin
        pend_full[r] <= 1'b0;
        ref_cfg[r] <= 1'b0;
      end else begin
        if (pend_write[r]) begin
          pend_full[r] <= 1'b1;
        end else if (act_write[r]) begin
          pend_full[r] <= 1'b0;
        end
        if (act_write[r]) begin
          ref_cfg[r] <= 1'b1;
        end
      end
    end
  end

  // Refill the whole window on a new grid or a new picture
  assign refill_all = !ref_cfg[act_ref]
                    | (pend_sx[act_ref] != ref_sx[act_ref])
                    | (pend_sy[act_ref] != ref_sy[act_ref])
                    | (pend_fset[act_ref] != ref_fset[act_ref])
                    | pend_newpic[act_ref];

  // Send the move to the refill
  always_ff @(posedge clk) begin
    if (rst_c) begin
      mv_valid <= 1'b0;
    end else begin
      mv_valid <= act_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (act_valid) begin
      mv_ref <= act_ref;
      mv_all <= refill_all;
      mv_old_col <= ref_org_col[act_ref];
      mv_old_row <= ref_org_row[act_ref];
      mv_new_col <= pend_org_col[act_ref];
      mv_new_row <= pend_org_row[act_ref];
    end
  end

endmodule
