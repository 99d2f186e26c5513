// ============================================================================
// solver.sv: 3x3 inverse, new vertex and covariance
// ============================================================================

module solver
  import titanite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 sol_start,
  input  logic [2:0]           sol_step,
  input  logic                 sol_parity,
  input  logic [WSUM_W-1:0]    wsum_min,
  input  logic [DETSH_W-1:0]   det_shift,
  output logic [CAND_W-1:0]    ho_cand,
  input  logic [SA_W-1:0]      ho_sa,
  input  logic [SB_W-1:0]      ho_sb,
  input  logic [SW_W-1:0]      ho_sw,
  input  logic [VTX3_W-1:0]    ho_vtx,
  output logic                 vtx_we,
  output logic [CAND_W-1:0]    vtx_cand,
  output logic [VTX3_W-1:0]    vtx_data,
  output logic                 vs_we,
  output logic [VSA_W-1:0]     vs_addr,
  output logic [VS_W-1:0]      vs_data,
  output logic                 sol_done
);

  localparam int INTERVAL = 12;
  localparam int DEPTH = 23;

  // Bit length
  function automatic logic [6:0] blen(input logic [71:0] x);
    logic [6:0] n;
    n = 7'd0;
    for (int i = 0; i < 72; i++) begin
      if (x[i]) begin
        n = 7'(i + 1);
      end
    end
    return n;
  endfunction

  // Elaboration-time seed table
  logic [23:0] r2_table [0:63];
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      r2_table[i] = r2_seed(i);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  // The lanes register the hand-over, so a candidate's sums arrive one cycle
  // after ho_cand shows it. Edge En counts from the cycle in which they
  // arrive. Candidates start INTERVAL cycles apart, so a register loaded
  // once per candidate holds its value for INTERVAL cycles.
  logic                busy;
  logic [3:0]          phase;
  logic [CAND_W-1:0]   cand;
  logic                start;
  logic [DEPTH-1:1]    stage;
  logic [2:0]          step_q;
  logic                parity_q;

  assign start = busy && (phase == 4'd1);
  assign ho_cand = cand;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (sol_start) begin
      busy <= 1'b1;
    end else if (busy && (phase == 4'(INTERVAL - 1)) && (cand == CAND_W'(CANDS - 1))) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sol_start) begin
      phase <= 4'd0;
      cand <= '0;
      step_q <= sol_step;
      parity_q <= sol_parity;
    end else if (busy) begin
      if (phase == 4'(INTERVAL - 1)) begin
        phase <= 4'd0;
        cand <= cand + 1'b1;
      end else begin
        phase <= phase + 4'd1;
      end
    end
  end

  // stage[n] is high in the cycle after edge En of some candidate.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[DEPTH-2:1], start};
    end
  end

  // --------------------------------------------------------------------------
  // E1: capture
  // --------------------------------------------------------------------------
  // The capture runs every cycle because ho_* hold steady while ho_cand does.
  logic signed [ACC_W-1:0] sum_a [6];
  logic signed [ACC_W-1:0] sum_b [3];
  logic [SW_W-1:0]         sum_w;
  logic [VTX3_W-1:0]       vtx_in;
  logic [CAND_W-1:0]       cand_in;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      sum_a[i] <= ho_sa[ACC_W*i +: ACC_W];
    end
    for (int i = 0; i < 3; i++) begin
      sum_b[i] <= ho_sb[ACC_W*i +: ACC_W];
    end
    sum_w <= ho_sw;
    vtx_in <= ho_vtx;
    cand_in <= cand;
  end

  // --------------------------------------------------------------------------
  // E2: shifts sa, sb
  // --------------------------------------------------------------------------
  // max(0, blen(max magnitude) - 23) is taken as blen of the OR of the
  // magnitudes, shifted right by 23.
  logic [ACC_W-1:0] magnitude_or_a;
  logic [ACC_W-1:0] magnitude_or_b;
  logic [4:0]       shift_a;
  logic [4:0]       shift_b;

  always_comb begin
    magnitude_or_a = '0;
    for (int i = 0; i < 6; i++) begin
      magnitude_or_a = magnitude_or_a | (sum_a[i] ^ {ACC_W{sum_a[i][ACC_W-1]}});
    end
    magnitude_or_b = '0;
    for (int i = 0; i < 3; i++) begin
      magnitude_or_b = magnitude_or_b | (sum_b[i] ^ {ACC_W{sum_b[i][ACC_W-1]}});
    end
  end

  always_ff @(posedge clk) begin
    shift_a <= 5'(blen(72'(magnitude_or_a[ACC_W-1:23])));
    shift_b <= 5'(blen(72'(magnitude_or_b[ACC_W-1:23])));
  end

  // --------------------------------------------------------------------------
  // E3: a, q
  // --------------------------------------------------------------------------
  logic signed [23:0] a_next [6];
  logic signed [23:0] q_next [3];
  logic signed [23:0] a [6];
  logic signed [23:0] q [3];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      a_next[i] = 24'(sum_a[i] >>> shift_a);
    end
    for (int i = 0; i < 3; i++) begin
      q_next[i] = 24'(sum_b[i] >>> shift_b);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      a <= a_next;
      q <= q_next;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier bank
  // --------------------------------------------------------------------------
  // The four multipliers serve k, dn and h, u and the final products at
  // edges 4 5 6 10 11 12 13 19 20 21. These are distinct modulo INTERVAL,
  // so two candidates never need the bank in the same cycle.
  logic signed [23:0] bank_x [4];
  logic signed [24:0] bank_y [4];
  logic signed [47:0] bank_p [4];

  // Operands from later stages
  logic signed [23:0] c_next [6];
  logic signed [23:0] c [6];
  logic signed [23:0] hh;
  logic signed [23:0] uu [3];
  logic [23:0]        rq;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      // k batch 1: k00 = a11 a22 - a12 a12, k01 = a02 a12 - a01 a22
      bank_x[0] <= a_next[3];
      bank_y[0] <= 25'(a_next[5]);
      bank_x[1] <= a_next[4];
      bank_y[1] <= 25'(a_next[4]);
      bank_x[2] <= a_next[2];
      bank_y[2] <= 25'(a_next[4]);
      bank_x[3] <= a_next[1];
      bank_y[3] <= 25'(a_next[5]);
    end else if (stage[3]) begin
      // k batch 2: k02 = a01 a12 - a02 a11, k11 = a00 a22 - a02 a02
      bank_x[0] <= a[1];
      bank_y[0] <= 25'(a[4]);
      bank_x[1] <= a[2];
      bank_y[1] <= 25'(a[3]);
      bank_x[2] <= a[0];
      bank_y[2] <= 25'(a[5]);
      bank_x[3] <= a[2];
      bank_y[3] <= 25'(a[2]);
    end else if (stage[4]) begin
      // k batch 3: k12 = a01 a02 - a00 a12, k22 = a00 a11 - a01 a01
      bank_x[0] <= a[1];
      bank_y[0] <= 25'(a[2]);
      bank_x[1] <= a[0];
      bank_y[1] <= 25'(a[4]);
      bank_x[2] <= a[0];
      bank_y[2] <= 25'(a[3]);
      bank_x[3] <= a[1];
      bank_y[3] <= 25'(a[1]);
    end else if (stage[8]) begin
      // dn = a00 c00 + a01 c01 + a02 c02, h = hh a22
      bank_x[0] <= a[0];
      bank_y[0] <= 25'(c_next[0]);
      bank_x[1] <= a[1];
      bank_y[1] <= 25'(c_next[1]);
      bank_x[2] <= a[2];
      bank_y[2] <= 25'(c_next[2]);
      bank_x[3] <= hh;
      bank_y[3] <= 25'(a[5]);
    end else if (stage[9]) begin
      // u0 = c00 q0 + c01 q1 + c02 q2
      bank_x[0] <= c[0];
      bank_y[0] <= 25'(q[0]);
      bank_x[1] <= c[1];
      bank_y[1] <= 25'(q[1]);
      bank_x[2] <= c[2];
      bank_y[2] <= 25'(q[2]);
    end else if (stage[10]) begin
      // u1 = c01 q0 + c11 q1 + c12 q2
      bank_x[0] <= c[1];
      bank_y[0] <= 25'(q[0]);
      bank_x[1] <= c[3];
      bank_y[1] <= 25'(q[1]);
      bank_x[2] <= c[4];
      bank_y[2] <= 25'(q[2]);
    end else if (stage[11]) begin
      // u2 = c02 q0 + c12 q1 + c22 q2
      bank_x[0] <= c[2];
      bank_y[0] <= 25'(q[0]);
      bank_x[1] <= c[4];
      bank_y[1] <= 25'(q[1]);
      bank_x[2] <= c[5];
      bank_y[2] <= 25'(q[2]);
    end else if (stage[17]) begin
      // f batch 1: c00 c01 c02 c11 times rq
      bank_x[0] <= c[0];
      bank_y[0] <= {1'b0, rq};
      bank_x[1] <= c[1];
      bank_y[1] <= {1'b0, rq};
      bank_x[2] <= c[2];
      bank_y[2] <= {1'b0, rq};
      bank_x[3] <= c[3];
      bank_y[3] <= {1'b0, rq};
    end else if (stage[18]) begin
      // f batch 2: c12 c22 uu0 uu1 times rq
      bank_x[0] <= c[4];
      bank_y[0] <= {1'b0, rq};
      bank_x[1] <= c[5];
      bank_y[1] <= {1'b0, rq};
      bank_x[2] <= uu[0];
      bank_y[2] <= {1'b0, rq};
      bank_x[3] <= uu[1];
      bank_y[3] <= {1'b0, rq};
    end else if (stage[19]) begin
      // f batch 3: uu2 times rq
      bank_x[0] <= uu[2];
      bank_y[0] <= {1'b0, rq};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      bank_p[i] <= bank_x[i] * bank_y[i];
    end
  end

  // --------------------------------------------------------------------------
  // E5 to E7: cofactors
  // --------------------------------------------------------------------------
  logic signed [47:0] cofactor [6];
  logic signed [47:0] cofactor_lo;
  logic signed [47:0] cofactor_hi;

  assign cofactor_lo = bank_p[0] - bank_p[1];
  assign cofactor_hi = bank_p[2] - bank_p[3];

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      cofactor[0] <= cofactor_lo;
      cofactor[1] <= cofactor_hi;
    end
    if (stage[5]) begin
      cofactor[2] <= cofactor_lo;
      cofactor[3] <= cofactor_hi;
    end
    if (stage[6]) begin
      cofactor[4] <= cofactor_lo;
      cofactor[5] <= cofactor_hi;
      hh <= bank_p[2][47:24];
    end
  end

  // --------------------------------------------------------------------------
  // E8: sc; E9: c
  // --------------------------------------------------------------------------
  logic [47:0] magnitude_or_k;
  logic [4:0]  shift_c;

  always_comb begin
    magnitude_or_k = '0;
    for (int i = 0; i < 6; i++) begin
      magnitude_or_k = magnitude_or_k | (cofactor[i] ^ {48{cofactor[i][47]}});
    end
  end

  always_ff @(posedge clk) begin
    shift_c <= 5'(blen(72'(magnitude_or_k[47:23])));
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      c_next[i] = 24'(cofactor[i] >>> shift_c);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      c <= c_next;
    end
  end

  // --------------------------------------------------------------------------
  // E11: dn, h; E12 to E14: u
  // --------------------------------------------------------------------------
  logic signed [48:0] sum3;
  logic signed [48:0] dn;
  logic signed [47:0] h;
  logic signed [48:0] u [3];

  assign sum3 = 49'(bank_p[0]) + 49'(bank_p[1]) + 49'(bank_p[2]);

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      dn <= sum3;
      h <= bank_p[3];
    end
    if (stage[11]) begin
      u[0] <= sum3;
    end
    if (stage[12]) begin
      u[1] <= sum3;
    end
    if (stage[13]) begin
      u[2] <= sum3;
    end
  end

  // --------------------------------------------------------------------------
  // E12: ld, lh
  // --------------------------------------------------------------------------
  logic [5:0] len_dn;
  logic [5:0] len_h;

  always_ff @(posedge clk) begin
    len_dn <= 6'(blen(72'(dn[47:0])));
    len_h <= 6'(blen(72'(h[46:0])));
  end

  // --------------------------------------------------------------------------
  // E13: dnn, y0, low_det, shift bases
  // --------------------------------------------------------------------------
  logic [71:0]        dn_wide;
  logic [23:0]        dnn_next;
  logic [23:0]        dnn;
  logic [23:0]        y0;
  logic               dn_pos;
  logic               h_pos;
  logic [7:0]         det_lhs;
  logic [7:0]         det_rhs;
  logic               low_det;
  logic signed [7:0]  cov_base;
  logic signed [7:0]  vtx_base;
  logic               low_weight;
  logic [SW_W-1:0]    sum_w_q;
  logic [VTX3_W-1:0]  vtx_q;
  logic [CAND_W-1:0]  cand_q;

  assign dn_wide = {dn[47:0], 24'd0} >> len_dn;
  assign dnn_next = dn_wide[23:0];
  assign dn_pos = !dn[48] && (len_dn != 6'd0);
  assign h_pos = !h[47] && (len_h != 6'd0);
  assign det_lhs = 8'(len_dn) + 8'(shift_c) + 8'(det_shift);
  assign det_rhs = 8'(len_h) + 8'd24;

  always_ff @(posedge clk) begin
    if (stage[12]) begin
      dnn <= dnn_next;
      y0 <= r2_table[dnn_next[22:17]];
      low_det <= !dn_pos || !h_pos || (det_lhs <= det_rhs);
      // Covariance shift n = sa + ld - 25, held as n + 24
      cov_base <= $signed({3'b000, shift_a}) + $signed({2'b00, len_dn}) - 8'sd1;
      // Vertex shift n = sa + ld - 1 - su - sb, held as n + 24 + su
      vtx_base <= $signed({3'b000, shift_a}) + $signed({2'b00, len_dn}) + 8'sd23 - $signed({3'b000, shift_b});
    end
  end

  // Kept values
  always_ff @(posedge clk) begin
    if (stage[11]) begin
      low_weight <= sum_w < wsum_min;
      sum_w_q <= sum_w;
      vtx_q <= vtx_in;
      cand_q <= cand_in;
    end
  end

  // --------------------------------------------------------------------------
  // E14 to E17: Newton steps
  // --------------------------------------------------------------------------
  // For every dnn, e1 = (dnn y0) >> 23 lies within 2^24 +- 2^17 and
  // e2 - 2^24 within [-1009, 0]. Only bits 40:23 and 33:23 are kept as d1 and
  // d2, and y1 stays below 2^24.
  logic [47:0]        newton_e1;
  logic signed [17:0] d1;
  logic signed [48:0] newton_y1;
  logic [23:0]        y1;
  logic [47:0]        newton_e2;
  logic signed [10:0] d2;
  logic signed [48:0] newton_rq;

  assign newton_e1 = dnn * y0;
  assign newton_y1 = $signed({1'b0, y0, 24'd0}) - $signed({1'b0, y0}) * d1;
  assign newton_e2 = dnn * y1;
  assign newton_rq = $signed({1'b0, y1, 24'd0}) - $signed({1'b0, y1}) * d2;

  always_ff @(posedge clk) begin
    d1 <= newton_e1[40:23];
    y1 <= newton_y1[47:24];
    d2 <= newton_e2[33:23];
    rq <= newton_rq[47:24];
  end

  // --------------------------------------------------------------------------
  // E15: su; E16: uu, vertex shift base
  // --------------------------------------------------------------------------
  logic [48:0]        magnitude_or_u;
  logic [4:0]         shift_u;
  logic signed [7:0]  vtx_t;

  always_comb begin
    magnitude_or_u = '0;
    for (int i = 0; i < 3; i++) begin
      magnitude_or_u = magnitude_or_u | (u[i] ^ {49{u[i][48]}});
    end
  end

  always_ff @(posedge clk) begin
    shift_u <= 5'(blen(72'(magnitude_or_u[48:23])));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      uu[i] <= 24'(u[i] >>> shift_u);
    end
    vtx_t <= vtx_base - $signed({3'b000, shift_u});
  end

  // --------------------------------------------------------------------------
  // Final products
  // --------------------------------------------------------------------------
  // Each result is shift(p, n) with t = n + 24, from the covariance or vertex
  // base. It overflows 24 bits when p is non-zero and mag(p) >= t. The
  // shifter takes {p, 24'b0} >>> clamp(t, 0, 71).
  logic signed [7:0]  cov_t;
  logic signed [7:0]  lane_t [4];
  logic [6:0]         lane_s [4];
  logic signed [71:0] lane_wide [4];
  logic signed [23:0] final_value [4];
  logic [5:0]         final_mag [4];
  logic               final_nz [4];
  logic signed [7:0]  check_t [4];
  logic               final_ovf [4];
  logic               final_nonpos [4];

  assign cov_t = cov_base;

  always_comb begin
    lane_t[0] = stage[21] ? vtx_t : cov_t;
    lane_t[1] = cov_t;
    lane_t[2] = stage[19] ? cov_t : vtx_t;
    lane_t[3] = stage[19] ? cov_t : vtx_t;
    for (int i = 0; i < 4; i++) begin
      if (lane_t[i] < 0) begin
        lane_s[i] = 7'd0;
      end else if (lane_t[i] > 8'sd71) begin
        lane_s[i] = 7'd71;
      end else begin
        lane_s[i] = 7'(lane_t[i]);
      end
      lane_wide[i] = {bank_p[i], 24'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      final_value[i] <= 24'(lane_wide[i] >>> lane_s[i]);
      final_mag[i] <= 6'(blen(72'(bank_p[i] ^ {48{bank_p[i][47]}})));
      final_nz[i] <= bank_p[i] != 48'sd0;
    end
  end

  // Range checks
  always_comb begin
    check_t[0] = stage[22] ? vtx_t : cov_t;
    check_t[1] = cov_t;
    check_t[2] = stage[20] ? cov_t : vtx_t;
    check_t[3] = stage[20] ? cov_t : vtx_t;
    for (int i = 0; i < 4; i++) begin
      final_ovf[i] = final_nz[i] && ($signed({2'b0, final_mag[i]}) >= check_t[i]);
      final_nonpos[i] = final_value[i][23] || (final_value[i] == 24'sd0);
    end
  end

  // E21, E22: covariance and vertex
  logic signed [23:0] cov [6];
  logic signed [23:0] vnew [2];
  logic               ovf_f1;
  logic               ovf_f2;

  always_ff @(posedge clk) begin
    if (stage[20]) begin
      cov[0] <= final_value[0];
      cov[1] <= final_value[1];
      cov[2] <= final_value[2];
      cov[3] <= final_value[3];
      ovf_f1 <= final_ovf[0] || final_ovf[1] || final_ovf[2] || final_ovf[3] || final_nonpos[0] || final_nonpos[3];
    end
    if (stage[21]) begin
      cov[4] <= final_value[0];
      cov[5] <= final_value[1];
      vnew[0] <= final_value[2];
      vnew[1] <= final_value[3];
      ovf_f2 <= final_ovf[0] || final_ovf[1] || final_ovf[2] || final_ovf[3] || final_nonpos[1];
    end
  end

  // --------------------------------------------------------------------------
  // E23: singular rule and outputs
  // --------------------------------------------------------------------------
  logic        overflow;
  logic        singular;
  logic [5:0]  history [CANDS];
  logic [5:0]  history_prev;
  logic [5:0]  history_next;
  logic [15:0] status;
  logic [VTX3_W-1:0] vtx_out;
  logic [6*COV_W-1:0] cov_out;

  assign overflow = !low_det && (ovf_f1 || ovf_f2 || final_ovf[0]);
  assign singular = low_weight || low_det || overflow;
  assign history_prev = (step_q == 3'd0) ? 6'd0 : history[cand_q];
  assign history_next = history_prev | (6'(singular) << step_q);
  assign status = {2'b00, history_next, 4'b0000, overflow, low_det, low_weight, singular};
  assign vtx_out = singular ? vtx_q : {final_value[0], vnew[1], vnew[0]};
  assign cov_out = singular ? '0 : {cov[5], cov[4], cov[3], cov[2], cov[1], cov[0]};

  always_ff @(posedge clk) begin
    if (stage[22]) begin
      history[cand_q] <= history_next;
      vs_data <= {status, sum_w_q, cov_out, vtx_out};
      vtx_cand <= cand_q;
      if (step_q == 3'd5) begin
        vs_addr <= {1'b1, parity_q, !parity_q, cand_q};
      end else begin
        vs_addr <= {step_q, cand_q};
      end
    end
  end

  // Write strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      vs_we <= 1'b0;
      sol_done <= 1'b0;
    end else begin
      vs_we <= stage[22];
      sol_done <= stage[22] && (cand_q == CAND_W'(CANDS - 1));
    end
  end

  assign vtx_we = vs_we;
  assign vtx_data = vs_data[VTX3_W-1:0];

endmodule
