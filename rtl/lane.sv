// ============================================================================
// lane.sv: residuals, chi-squares and weighted sums of a lane
// ============================================================================

module lane
  import titanite_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  row_valid,
  input  logic [ROW_W-1:0]      row_data,
  input  logic                  vtx_we,
  input  logic [CAND_W-1:0]     vtx_cand,
  input  logic [VTX3_W-1:0]     vtx_data,
  input  logic                  acc_clear,
  output logic                  chi_valid,
  output logic [LCAND_W-1:0]    chi_cand,
  output logic [CHI_W-1:0]      chi_value,
  input  logic                  wt_valid,
  input  logic [WROW_W-1:0]     wt_data,
  output logic                  wst_we,
  output logic [TIDX_W-1:0]     wst_addr,
  output logic [WROW_W-1:0]     wst_data,
  output logic                  lane_busy,
  input  logic [LCAND_W-1:0]    ho_cand,
  output logic [SA_W-1:0]       ho_sa,
  output logic [SB_W-1:0]       ho_sb,
  output logic [SW_W-1:0]       ho_sw,
  output logic [VTX3_W-1:0]     ho_vtx
);

  // Buffer depth
  // A row waits from R1 to W1, which is 9 edges to its last chi-square, one
  // into norm, NORM_LAT in norm and one more. Rows come at least 4 cycles
  // apart, so at most (SPAN - 1) / 4 + 1 rows wait.
  localparam int SPAN = 9 + 1 + NORM_LAT + 1;
  localparam int DEPTH = (SPAN + 3) / 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int AB_W = 6 * A_W + 3 * B_W;
  // The sums are held in 44 bits, not ACC_W, because |w A| and |w b| stay
  // below 2^35 and an event has at most 256 tracks. They are sign-extended
  // on ho_sa and ho_sb.
  localparam int SUM_W = 44;

  if (LANE < 0 || LANE >= LANES) begin : g_check
    $error("lane: LANE out of range");
  end

  // --------------------------------------------------------------------------
  // Candidate vertices
  // --------------------------------------------------------------------------
  logic [VTX3_W-1:0] vertex [CPL];

  always_ff @(posedge clk) begin
    if (vtx_we && (vtx_cand[CAND_W-1:LCAND_W] == (CAND_W - LCAND_W)'(LANE))) begin
      vertex[vtx_cand[LCAND_W-1:0]] <= vtx_data;
    end
  end

  // --------------------------------------------------------------------------
  // R1: row fields and candidate sequence
  // --------------------------------------------------------------------------
  logic signed [J_W-1:0]     row_j [4];
  logic signed [FIELD_W-1:0] row_d0;
  logic signed [FIELD_W-1:0] row_z0;
  logic signed [FIELD_W-1:0] row_w [3];
  logic                      row_excl;
  logic [LCAND_W-1:0]        seq_cand;
  logic                      seq_active;
  logic                      seq_next;
  logic [LCAND_W-1:0]        seq_index;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int i = 0; i < 4; i++) begin
        row_j[i] <= row_data[ROW_J0 + J_W*i +: J_W];
      end
      row_d0 <= row_data[ROW_D0 +: FIELD_W];
      row_z0 <= row_data[ROW_Z0 +: FIELD_W];
      for (int i = 0; i < 3; i++) begin
        row_w[i] <= row_data[ROW_W00 + FIELD_W*i +: FIELD_W];
      end
      row_excl <= |row_data[ROW_FLAGS +: 4];
    end
  end

  // Candidate sequence
  assign seq_next = seq_active && (seq_cand != LCAND_W'(CPL - 1));
  assign seq_index = row_valid ? '0 : seq_cand + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
    end else begin
      seq_active <= row_valid || seq_next;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid || seq_next) begin
      seq_cand <= seq_index;
    end
  end

  // --------------------------------------------------------------------------
  // Chi-square pipeline
  // --------------------------------------------------------------------------
  // R1+c: vertex operands
  logic signed [VTX_W-1:0] operand_x;
  logic signed [VTX_W-1:0] operand_y;
  logic signed [VTX_W-1:0] operand_z;
  logic [LCAND_W-1:0]      cand_1;
  logic                    valid_1;
  logic [VTX3_W-1:0]       vertex_sel;

  assign vertex_sel = vertex[seq_index];

  always_ff @(posedge clk) begin
    if (row_valid || seq_next) begin
      operand_x <= vertex_sel[0 +: VTX_W];
      operand_y <= vertex_sel[VTX_W +: VTX_W];
      operand_z <= vertex_sel[2*VTX_W +: VTX_W];
      cand_1 <= seq_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= row_valid || seq_next;
    end
  end

  // R2+c: J products
  logic signed [39:0]        j_product [4];
  logic signed [FIELD_W-1:0] d0_2;
  logic signed [FIELD_W-1:0] z0_2;
  logic signed [VTX_W-1:0]   z_2;
  logic signed [FIELD_W-1:0] w_2 [3];
  logic                      excl_2;
  logic [LCAND_W-1:0]        cand_2;
  logic                      valid_2;

  always_ff @(posedge clk) begin
    j_product[0] <= row_j[0] * operand_x;
    j_product[1] <= row_j[1] * operand_y;
    j_product[2] <= row_j[2] * operand_x;
    j_product[3] <= row_j[3] * operand_y;
    d0_2 <= row_d0;
    z0_2 <= row_z0;
    z_2 <= operand_z;
    w_2 <= row_w;
    excl_2 <= row_excl;
    cand_2 <= cand_1;
  end

  // R3+c: residuals
  logic signed [42:0]        sum_r0;
  logic signed [42:0]        sum_r1;
  logic signed [24:0]        wide_r0;
  logic signed [27:0]        wide_r1;
  logic signed [RES_W-1:0]   res0_next;
  logic signed [RES_W-1:0]   res1_next;
  logic signed [RES_W-1:0]   res0_3;
  logic signed [RES_W-1:0]   res1_3;
  logic signed [FIELD_W-1:0] w_3 [3];
  logic                      excl_3;
  logic [LCAND_W-1:0]        cand_3;
  logic                      valid_3;

  assign sum_r0 = (43'(d0_2) <<< 22) - 43'(j_product[0]) - 43'(j_product[1]) + 43'sd131072;
  assign sum_r1 = (43'(z0_2) <<< 20) - 43'(j_product[2]) - 43'(j_product[3]) - (43'(z_2) <<< 12) + 43'sd32768;
  assign wide_r0 = 25'(sum_r0 >>> 18);
  assign wide_r1 = 28'(sum_r1 >>> 16);

  always_comb begin
    if (wide_r0 > 25'sd524287) begin
      res0_next = 20'sd524287;
    end else if (wide_r0 < -25'sd524288) begin
      res0_next = -20'sd524288;
    end else begin
      res0_next = 20'(wide_r0);
    end
    if (wide_r1 > 28'sd524287) begin
      res1_next = 20'sd524287;
    end else if (wide_r1 < -28'sd524288) begin
      res1_next = -20'sd524288;
    end else begin
      res1_next = 20'(wide_r1);
    end
  end

  always_ff @(posedge clk) begin
    res0_3 <= res0_next;
    res1_3 <= res1_next;
    w_3 <= w_2;
    excl_3 <= excl_2;
    cand_3 <= cand_2;
  end

  // R4+c: weight products
  logic signed [35:0]      w_product [4];
  logic signed [RES_W-1:0] res0_4;
  logic signed [RES_W-1:0] res1_4;
  logic                    excl_4;
  logic [LCAND_W-1:0]      cand_4;
  logic                    valid_4;

  always_ff @(posedge clk) begin
    w_product[0] <= w_3[0] * res0_3;
    w_product[1] <= w_3[1] * res1_3;
    w_product[2] <= w_3[1] * res0_3;
    w_product[3] <= w_3[2] * res1_3;
    res0_4 <= res0_3;
    res1_4 <= res1_3;
    excl_4 <= excl_3;
    cand_4 <= cand_3;
  end

  // R5+c: t0, t1
  // The sat24 of t is left out because it cannot act. An unflagged track has
  // w00 > 0, w11 > 0 and w01^2 < w00 w11, so |w01| <= 32766, the sum is at
  // most 65533 * 2^19 in magnitude and |t| < 2^23.
  // A flagged track gives 65535 whatever t is.
  logic signed [36:0]      sum_t [2];
  logic signed [T_W-1:0]   t_next [2];
  logic signed [T_W-1:0]   t_5 [2];
  logic signed [RES_W-1:0] res0_5;
  logic signed [RES_W-1:0] res1_5;
  logic                    excl_5;
  logic [LCAND_W-1:0]      cand_5;
  logic                    valid_5;

  always_comb begin
    sum_t[0] = 37'(w_product[0]) + 37'(w_product[1]) + 37'sd2048;
    sum_t[1] = 37'(w_product[2]) + 37'(w_product[3]) + 37'sd2048;
    for (int i = 0; i < 2; i++) begin
      t_next[i] = 24'(sum_t[i] >>> 12);
    end
  end

  always_ff @(posedge clk) begin
    t_5 <= t_next;
    res0_5 <= res0_4;
    res1_5 <= res1_4;
    excl_5 <= excl_4;
    cand_5 <= cand_4;
  end

  // R6+c: r0 t0, r1 t1
  logic signed [43:0] chi_product [2];
  logic               excl_6;
  logic [LCAND_W-1:0] cand_6;
  logic               valid_6;

  always_ff @(posedge clk) begin
    chi_product[0] <= res0_5 * t_5[0];
    chi_product[1] <= res1_5 * t_5[1];
    excl_6 <= excl_5;
    cand_6 <= cand_5;
  end

  // R7+c: chi-square
  logic signed [44:0] sum_chi;
  logic signed [38:0] wide_chi;
  logic [CHI_W-1:0]   chi_next;

  assign sum_chi = 45'(chi_product[0]) + 45'(chi_product[1]) + 45'sd32;
  assign wide_chi = 39'(sum_chi >>> 6);

  always_comb begin
    if (excl_6 || (wide_chi > 39'sd65535)) begin
      chi_next = CHI_SAT;
    end else if (wide_chi < 39'sd0) begin
      chi_next = '0;
    end else begin
      chi_next = 16'(wide_chi);
    end
  end

  always_ff @(posedge clk) begin
    chi_value <= chi_next;
    chi_cand <= cand_6;
  end

  // Valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      chi_valid <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      chi_valid <= valid_6;
    end
  end

  // --------------------------------------------------------------------------
  // A and b buffer
  // --------------------------------------------------------------------------
  logic [AB_W-1:0]  fifo_mem [DEPTH];
  logic [PTR_W-1:0] fifo_wr;
  logic [PTR_W-1:0] fifo_rd;
  logic [PTR_W:0]   fifo_count;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      fifo_mem[fifo_wr] <= row_data[ROW_A +: AB_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
    end else begin
      if (row_valid) begin
        fifo_wr <= (fifo_wr == PTR_W'(DEPTH - 1)) ? '0 : fifo_wr + 1'b1;
      end
      if (wt_valid) begin
        fifo_rd <= (fifo_rd == PTR_W'(DEPTH - 1)) ? '0 : fifo_rd + 1'b1;
      end
      if (row_valid && !wt_valid) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (wt_valid && !row_valid) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------
  logic [CPL:1]            acc_step;
  logic [WT_W-1:0]         mult_weight;
  logic signed [A_W-1:0]   mult_term [9];
  logic signed [35:0]      acc_product [9];
  logic [WT_W-1:0]         acc_weight;
  logic signed [SUM_W-1:0] ring_ab [CPL][9];
  logic [SW_W-1:0]         ring_w [CPL];
  logic                    ring_turn;

  // acc_step[n] is high in the cycle after edge Wn.
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_step <= '0;
    end else begin
      acc_step <= {acc_step[CPL-1:1], wt_valid};
    end
  end

  // W1: weight store and operands
  always_ff @(posedge clk) begin
    if (wt_valid) begin
      wst_data <= wt_data;
      for (int i = 0; i < 9; i++) begin
        mult_term[i] <= fifo_mem[fifo_rd][A_W*i +: A_W];
      end
    end
  end

  // Weight of each candidate
  always_ff @(posedge clk) begin
    if (wt_valid) begin
      mult_weight <= wt_data[WT_W-1:0];
    end else begin
      for (int c = 1; c < CPL; c++) begin
        if (acc_step[c]) begin
          mult_weight <= wst_data[WT_W*c +: WT_W];
        end
      end
    end
  end

  // Weight-store write
  always_ff @(posedge clk) begin
    if (rst) begin
      wst_we <= 1'b0;
    end else begin
      wst_we <= wt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      wst_addr <= '0;
    end else if (wst_we) begin
      wst_addr <= wst_addr + 1'b1;
    end
  end

  // W2+c: products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      acc_product[i] <= $signed({1'b0, mult_weight}) * mult_term[i];
    end
    acc_weight <= mult_weight;
  end

  // W3+c: ring update
  // The CPL sums form a ring that turns by one candidate per product, so the
  // adders only ever read position 0 and write position CPL-1.
  always_ff @(posedge clk) begin
    ring_turn <= |acc_step;
  end

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      for (int c = 0; c < CPL; c++) begin
        for (int i = 0; i < 9; i++) begin
          ring_ab[c][i] <= '0;
        end
        ring_w[c] <= '0;
      end
    end else if (ring_turn) begin
      for (int c = 0; c < CPL - 1; c++) begin
        ring_ab[c] <= ring_ab[c + 1];
        ring_w[c] <= ring_w[c + 1];
      end
      for (int i = 0; i < 9; i++) begin
        ring_ab[CPL-1][i] <= ring_ab[0][i] + SUM_W'(acc_product[i]);
      end
      ring_w[CPL-1] <= ring_w[0] + SW_W'(acc_weight);
    end
  end

  // --------------------------------------------------------------------------
  // Status and hand-over
  // --------------------------------------------------------------------------
  assign lane_busy = (fifo_count != '0) || (|acc_step) || ring_turn;

  // The hand-over leaves the lane through a register, so that one
  // candidate's sums cross to the solver at the inner corner, not all four.
  // The solver captures them one cycle after it changes ho_cand.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      ho_sa[ACC_W*i +: ACC_W] <= ACC_W'(ring_ab[ho_cand][i]);
    end
    for (int i = 0; i < 3; i++) begin
      ho_sb[ACC_W*i +: ACC_W] <= ACC_W'(ring_ab[ho_cand][6 + i]);
    end
    ho_sw <= ring_w[ho_cand];
    ho_vtx <= vertex[ho_cand];
  end

endmodule
