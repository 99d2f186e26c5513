// ============================================================================
// tb_lane.sv: testbench of lane 1 with a norm stand-in
// ============================================================================

`timescale 1ns / 1ps

module tb_lane;
  import titanite_pkg::*;

  localparam int LANE = 1;
  localparam int MAX_STEPS = 64;
  localparam int MAX_ROWS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic row_valid = 1'b0;
  logic [ROW_W-1:0] row_data = '0;
  logic vtx_we = 1'b0;
  logic [CAND_W-1:0] vtx_cand = '0;
  logic [VTX3_W-1:0] vtx_data = '0;
  logic acc_clear = 1'b0;
  logic chi_valid;
  logic [LCAND_W-1:0] chi_cand;
  logic [CHI_W-1:0] chi_value;
  logic wt_valid;
  logic [WROW_W-1:0] wt_data;
  logic wst_we;
  logic [TIDX_W-1:0] wst_addr;
  logic [WROW_W-1:0] wst_data;
  logic lane_busy;
  logic [LCAND_W-1:0] ho_cand = '0;
  logic [SA_W-1:0] ho_sa;
  logic [SB_W-1:0] ho_sb;
  logic [SW_W-1:0] ho_sw;
  logic [VTX3_W-1:0] ho_vtx;

  logic [303:0] vstep [0:MAX_STEPS-1];
  logic [395:0] vrow [0:MAX_ROWS-1];
  logic [63:0] vchi [0:MAX_ROWS-1];
  logic [455:0] vsum [0:4*MAX_STEPS-1];
  logic [31:0] vcount [0:1];

  lane #(.LANE(LANE)) dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int chi_rows = 0;
  int chi_seen = 0;
  int wst_rows = 0;
  int wt_rows = 0;
  int step_first = 0;
  int cycle = 0;

  // Norm stand-in with the same latency
  logic [NORM_LAT:0] tok = '0;
  logic [WROW_W-1:0] wt_reg = '0;
  assign wt_valid = tok[NORM_LAT];
  assign wt_data = wt_reg;

  always @(posedge clk) begin
    if (rst) begin
      tok <= '0;
    end else begin
      tok <= {tok[NORM_LAT-1:0], chi_valid && (chi_cand == LCAND_W'(CPL - 1))};
    end
    if (tok[NORM_LAT-1]) begin
      wt_reg <= vrow[wt_rows][391:328];
      wt_rows <= wt_rows + 1;
    end
  end

  // Chi-square and weight-store checks
  always @(posedge clk) begin
    if (chi_valid) begin
      if (chi_cand !== LCAND_W'(chi_seen)) begin
        $display("ERROR row %0d: chi_cand %0d, expected %0d", chi_rows, chi_cand, chi_seen);
        errors++;
      end
      if (chi_value !== vchi[chi_rows][16*chi_seen +: 16]) begin
        $display("ERROR row %0d cand %0d: chi2 %0d expected %0d", chi_rows, chi_seen, chi_value, vchi[chi_rows][16*chi_seen +: 16]);
        errors++;
      end
      if (chi_seen == CPL - 1) begin
        chi_seen <= 0;
        chi_rows <= chi_rows + 1;
      end else begin
        chi_seen <= chi_seen + 1;
      end
    end
    if (wst_we) begin
      if ($isunknown(wst_addr) || int'(wst_addr) != wst_rows - step_first || wst_data !== vrow[wst_rows][391:328]) begin
        $display("ERROR row %0d: weight store addr %0d data %h", wst_rows, wst_addr, wst_data);
        errors++;
      end
      wst_rows <= wst_rows + 1;
    end
  end

  // Strobes known out of reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && $isunknown({chi_valid, wst_we, lane_busy})) begin
      $display("ERROR cycle %0d: chi_valid %b wst_we %b lane_busy %b", cycle, chi_valid, wst_we, lane_busy);
      errors++;
    end
  end

  initial begin
    int steps;
    int row;
    int n;
    int gap;

    // Vectors
    $readmemh("lane_steps.hex", vstep);
    $readmemh("lane_rows.hex", vrow);
    $readmemh("lane_chi.hex", vchi);
    $readmemh("lane_sums.hex", vsum);
    $readmemh("lane_n.hex", vcount);
    steps = int'(vcount[0]);
    row = 0;

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int s = 0; s < steps; s++) begin
      // Step start
      step_first = row;
      acc_clear = 1'b1;
      @(negedge clk);
      acc_clear = 1'b0;

      // Vertices of both lanes are sent, and the lane must keep only its own.
      for (int k = 0; k < CANDS; k++) begin
        vtx_we = 1'b1;
        vtx_cand = CAND_W'(k);
        if (k / CPL == LANE) begin
          vtx_data = vstep[s][72*(k % CPL) +: 72];
        end else begin
          vtx_data = {3{24'h5a5a5a}};
        end
        @(negedge clk);
      end
      vtx_we = 1'b0;

      // Rows
      n = int'(vstep[s][303:288]);
      for (int t = 0; t < n; t++) begin
        row_valid = 1'b1;
        row_data = vrow[row][327:0];
        gap = int'(vrow[row][395:392]);
        row++;
        @(negedge clk);
        row_valid = 1'b0;
        row_data = '1;
        repeat (3 + gap) @(negedge clk);
      end

      // Sums at hand-over
      while (lane_busy || wst_rows < row) begin
        @(negedge clk);
      end
      for (int c = 0; c < CPL; c++) begin
        ho_cand = LCAND_W'(c);
        @(posedge clk);
        #0.1;
        if ({ho_sw, ho_sb, ho_sa} !== vsum[4*s + c]) begin
          $display("ERROR step %0d cand %0d: sums differ", s, c);
          $display("  got      %h", {ho_sw, ho_sb, ho_sa});
          $display("  expected %h", vsum[4*s + c]);
          errors++;
        end
        if (ho_vtx !== vstep[s][72*c +: 72]) begin
          $display("ERROR step %0d cand %0d: vertex %h", s, c, ho_vtx);
          errors++;
        end
      end
      @(negedge clk);
    end

    // Verdict
    repeat (30) @(negedge clk);
    if (chi_rows != row || wst_rows != row) begin
      $display("ERROR: %0d rows sent, %0d chi rows, %0d weight rows", row, chi_rows, wst_rows);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane: %0d rows, %0d steps checked", row, steps);
    end else begin
      $display("FAIL lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
