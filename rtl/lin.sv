// ============================================================================
// lin.sv: linearizer, Jacobian and information per track
// ============================================================================

module lin
  import titanite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 lin_valid,
  input  logic                 lin_write,
  input  logic                 lin_last,
  input  logic [TIDX_W-1:0]    lin_index,
  input  logic [TRK_W-1:0]     lin_track,
  output logic                 fill_we,
  output logic [TIDX_W-1:0]    fill_addr,
  output logic [ROW_W-1:0]     fill_row,
  output logic                 fill_done
);

  if (LIN_LAT != 9) begin : g_check
    $error("lin: LIN_LAT of titanite_pkg must match the pipeline (9)");
  end

  // Track fields
  logic signed [15:0] in_d0;
  logic signed [15:0] in_z0;
  logic signed [15:0] in_sin;
  logic signed [15:0] in_cos;
  logic signed [15:0] in_cot;
  logic signed [15:0] in_w00;
  logic signed [15:0] in_w01;
  logic signed [15:0] in_w11;

  assign in_d0 = lin_track[15:0];
  assign in_z0 = lin_track[31:16];
  assign in_sin = lin_track[63:48];
  assign in_cos = lin_track[79:64];
  assign in_cot = lin_track[95:80];
  assign in_w00 = lin_track[127:112];
  assign in_w01 = lin_track[143:128];
  assign in_w11 = lin_track[159:144];

  // tick[n] is high in the cycle after edge Ln.
  logic [8:1] tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= '0;
    end else begin
      tick <= {tick[7:1], lin_valid};
    end
  end

  // --------------------------------------------------------------------------
  // L1: fields
  // --------------------------------------------------------------------------
  logic signed [15:0]  f1_d0;
  logic signed [15:0]  f1_z0;
  logic signed [15:0]  f1_sin;
  logic signed [15:0]  f1_cos;
  logic signed [15:0]  f1_w00;
  logic signed [15:0]  f1_w01;
  logic signed [15:0]  f1_w11;
  logic [TIDX_W-1:0]   f1_index;
  logic                f1_write;
  logic                f1_last;

  always_ff @(posedge clk) begin
    if (lin_valid) begin
      f1_d0 <= in_d0;
      f1_z0 <= in_z0;
      f1_sin <= in_sin;
      f1_cos <= in_cos;
      f1_w00 <= in_w00;
      f1_w01 <= in_w01;
      f1_w11 <= in_w11;
      f1_index <= lin_index;
      f1_write <= lin_write;
      f1_last <= lin_last;
    end
  end

  // --------------------------------------------------------------------------
  // S1: four 16 x 16 multipliers
  // --------------------------------------------------------------------------
  // Entries come at least two cycles apart, so every multiplier takes two
  // products of a track (slots a and b) and each once-per-track register
  // holds its value for two cycles.
  logic signed [15:0] s1_x [4];
  logic signed [15:0] s1_y [4];
  logic signed [31:0] s1_p [4];

  always_ff @(posedge clk) begin
    if (lin_valid) begin
      s1_x[0] <= in_cot;
      s1_y[0] <= in_cos;
      s1_x[1] <= in_cot;
      s1_y[1] <= in_sin;
      s1_x[2] <= in_w00;
      s1_y[2] <= in_w11;
      s1_x[3] <= in_w01;
      s1_y[3] <= in_w01;
    end else if (tick[1]) begin
      s1_x[0] <= f1_w00;
      s1_y[0] <= f1_d0;
      s1_x[1] <= f1_w01;
      s1_y[1] <= f1_z0;
      s1_x[2] <= f1_w01;
      s1_y[2] <= f1_d0;
      s1_x[3] <= f1_w11;
      s1_y[3] <= f1_z0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s1_p[i] <= s1_x[i] * s1_y[i];
    end
  end

  // --------------------------------------------------------------------------
  // L3: Jacobian, j_sat, w_bad
  // --------------------------------------------------------------------------
  logic signed [15:0] j0_next;
  logic signed [32:0] j2_sum;
  logic signed [32:0] j3_sum;
  logic signed [18:0] j2_wide;
  logic signed [18:0] j3_wide;
  logic signed [15:0] j2_next;
  logic signed [15:0] j3_next;
  logic               j2_sat;
  logic               j3_sat;
  logic signed [32:0] det;

  assign j0_next = (f1_sin == -16'sd32768) ? 16'sd32767 : -f1_sin;
  // rnd(-T C, 13) = (2^12 - T C) >> 13
  assign j2_sum = 33'sd4096 - 33'(s1_p[0]);
  assign j3_sum = 33'sd4096 - 33'(s1_p[1]);
  assign j2_wide = 19'(j2_sum >>> 13);
  assign j3_wide = 19'(j3_sum >>> 13);
  assign j2_sat = (j2_wide > 19'sd32767) || (j2_wide < -19'sd32768);
  assign j3_sat = (j3_wide > 19'sd32767) || (j3_wide < -19'sd32768);
  assign j2_next = j2_sat ? (j2_wide[18] ? -16'sd32768 : 16'sd32767) : 16'(j2_wide);
  assign j3_next = j3_sat ? (j3_wide[18] ? -16'sd32768 : 16'sd32767) : 16'(j3_wide);
  assign det = 33'(s1_p[2]) - 33'(s1_p[3]);

  // L3 registers
  logic signed [15:0] jac3_j [4];
  logic               jac3_sat;
  logic               jac3_bad;
  logic signed [15:0] f3_d0;
  logic signed [15:0] f3_z0;
  logic signed [15:0] f3_w00;
  logic signed [15:0] f3_w01;
  logic signed [15:0] f3_w11;
  logic [TIDX_W-1:0]  f3_index;
  logic               f3_write;
  logic               f3_last;

  always_ff @(posedge clk) begin
    if (tick[2]) begin
      jac3_j[0] <= j0_next;
      jac3_j[1] <= f1_cos;
      jac3_j[2] <= j2_next;
      jac3_j[3] <= j3_next;
      jac3_sat <= j2_sat || j3_sat;
      jac3_bad <= (f1_w00 <= 16'sd0) || (f1_w11 <= 16'sd0) || (det <= 33'sd0);
      f3_d0 <= f1_d0;
      f3_z0 <= f1_z0;
      f3_w00 <= f1_w00;
      f3_w01 <= f1_w01;
      f3_w11 <= f1_w11;
      f3_index <= f1_index;
      f3_write <= f1_write;
      f3_last <= f1_last;
    end
  end

  // --------------------------------------------------------------------------
  // S2: four 16 x 18 multipliers (w times P)
  // --------------------------------------------------------------------------
  logic signed [15:0] s2_x [4];
  logic signed [17:0] s2_y [4];
  logic signed [33:0] s2_p [4];
  logic signed [33:0] s2_keep [4];

  always_ff @(posedge clk) begin
    if (tick[1]) begin
      s2_x[0] <= f1_w00;
      s2_y[0] <= 18'(j0_next);
      s2_x[1] <= f1_w00;
      s2_y[1] <= 18'(f1_cos);
      s2_x[2] <= f1_w01;
      s2_y[2] <= 18'(j0_next);
      s2_x[3] <= f1_w01;
      s2_y[3] <= 18'(f1_cos);
    end else if (tick[2]) begin
      s2_x[0] <= f1_w01;
      s2_y[0] <= {j2_next, 2'b00};
      s2_x[1] <= f1_w01;
      s2_y[1] <= {j3_next, 2'b00};
      s2_x[2] <= f1_w11;
      s2_y[2] <= {j2_next, 2'b00};
      s2_x[3] <= f1_w11;
      s2_y[3] <= {j3_next, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s2_p[i] <= s2_x[i] * s2_y[i];
    end
  end

  // --------------------------------------------------------------------------
  // L4: g0, g1, kept S2 products
  // --------------------------------------------------------------------------
  logic signed [32:0] g0_sum;
  logic signed [32:0] g1_sum;
  logic signed [24:0] g0;
  logic signed [24:0] g1;

  assign g0_sum = 33'(s1_p[0]) + 33'(s1_p[1]) + 33'sd128;
  assign g1_sum = 33'(s1_p[2]) + 33'(s1_p[3]) + 33'sd128;

  always_ff @(posedge clk) begin
    if (tick[3]) begin
      g0 <= 25'(g0_sum >>> 8);
      g1 <= 25'(g1_sum >>> 8);
      s2_keep <= s2_p;
    end
  end

  // --------------------------------------------------------------------------
  // L5: M, b2 and carried fields
  // --------------------------------------------------------------------------
  logic signed [34:0] m_sum [4];
  logic signed [19:0] m [4];
  logic signed [20:0] b2_wide;
  logic signed [19:0] b2_5;
  logic               b2_sat_5;
  logic signed [15:0] jac5_j [4];
  logic               jac5_sat;
  logic               jac5_bad;
  logic signed [15:0] f5_d0;
  logic signed [15:0] f5_z0;
  logic signed [15:0] f5_w00;
  logic signed [15:0] f5_w01;
  logic signed [15:0] f5_w11;
  logic [TIDX_W-1:0]  f5_index;
  logic               f5_write;
  logic               f5_last;

  // b2 = rnd(16384 g1, 18) = (g1 + 8) >> 4 can only overflow upwards, so the
  // lower bound is not checked.
  assign b2_wide = 21'((26'(g1) + 26'sd8) >>> 4);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      m_sum[i] = 35'(s2_keep[i]) + 35'(s2_p[i]) + 35'sd8192;
    end
  end

  always_ff @(posedge clk) begin
    if (tick[4]) begin
      for (int i = 0; i < 4; i++) begin
        m[i] <= 20'(m_sum[i] >>> 14);
      end
      b2_5 <= (b2_wide > 21'sd524287) ? 20'sd524287 : 20'(b2_wide);
      b2_sat_5 <= b2_wide > 21'sd524287;
      jac5_j <= jac3_j;
      jac5_sat <= jac3_sat;
      jac5_bad <= jac3_bad;
      f5_d0 <= f3_d0;
      f5_z0 <= f3_z0;
      f5_w00 <= f3_w00;
      f5_w01 <= f3_w01;
      f5_w11 <= f3_w11;
      f5_index <= f3_index;
      f5_write <= f3_write;
      f5_last <= f3_last;
    end
  end

  // --------------------------------------------------------------------------
  // S3: two 18 x 25 multipliers (P times g)
  // --------------------------------------------------------------------------
  logic signed [17:0] s3_x [2];
  logic signed [24:0] s3_y [2];
  logic signed [42:0] s3_p [2];

  always_ff @(posedge clk) begin
    if (tick[4]) begin
      s3_x[0] <= 18'(jac3_j[0]);
      s3_y[0] <= g0;
      s3_x[1] <= {jac3_j[2], 2'b00};
      s3_y[1] <= g1;
    end else if (tick[5]) begin
      s3_x[0] <= 18'(jac5_j[1]);
      s3_y[0] <= g0;
      s3_x[1] <= {jac5_j[3], 2'b00};
      s3_y[1] <= g1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      s3_p[i] <= s3_x[i] * s3_y[i];
    end
  end

  // b0, b1 rounding
  logic signed [43:0] b_sum;
  logic signed [24:0] b_wide;
  logic signed [19:0] b_next;
  logic               b_sat;

  assign b_sum = 44'(s3_p[0]) + 44'(s3_p[1]) + 44'sd131072;
  assign b_wide = 25'(b_sum >>> 18);
  assign b_sat = (b_wide > 25'sd524287) || (b_wide < -25'sd524288);
  assign b_next = b_sat ? (b_wide[24] ? -20'sd524288 : 20'sd524287) : 20'(b_wide);

  // --------------------------------------------------------------------------
  // S4: five 18 x 20 multipliers (P times M)
  // --------------------------------------------------------------------------
  // The third terms of P0 and P1 are 0 and 16384, so M02 = w01 and M12 = w11
  // are taken straight from the track.
  logic signed [17:0] s4_x [5];
  logic signed [19:0] s4_y [5];
  logic signed [37:0] s4_p [5];

  always_ff @(posedge clk) begin
    if (tick[5]) begin
      s4_x[0] <= 18'(jac5_j[0]);
      s4_y[0] <= m[0];
      s4_x[1] <= {jac5_j[2], 2'b00};
      s4_y[1] <= m[2];
      s4_x[2] <= 18'(jac5_j[0]);
      s4_y[2] <= m[1];
      s4_x[3] <= {jac5_j[2], 2'b00};
      s4_y[3] <= m[3];
      s4_x[4] <= 18'(jac5_j[0]);
      s4_y[4] <= 20'(f5_w01);
    end else if (tick[6]) begin
      s4_x[0] <= 18'(jac5_j[1]);
      s4_y[0] <= m[1];
      s4_x[1] <= {jac5_j[3], 2'b00};
      s4_y[1] <= m[3];
      s4_x[2] <= 18'(jac5_j[1]);
      s4_y[2] <= 20'(f5_w01);
      s4_x[3] <= {jac5_j[3], 2'b00};
      s4_y[3] <= 20'(f5_w11);
      s4_x[4] <= {jac5_j[2], 2'b00};
      s4_y[4] <= 20'(f5_w11);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      s4_p[i] <= s4_x[i] * s4_y[i];
    end
  end

  // A term rounding
  function automatic logic [20:0] a_term(input logic signed [37:0] p, input logic signed [37:0] q);
    logic signed [38:0] sum;
    logic signed [28:0] wide;
    logic               over;
    sum = 39'(p) + 39'(q) + 39'sd512;
    wide = 29'(sum >>> 10);
    over = (wide > 29'sd524287) || (wide < -29'sd524288);
    if (over) begin
      return {1'b1, wide[28] ? -20'sd524288 : 20'sd524287};
    end
    return {1'b0, 20'(wide)};
  endfunction

  // --------------------------------------------------------------------------
  // L7, L8: b0, b1, A00, A01
  // --------------------------------------------------------------------------
  logic signed [19:0] b0_7;
  logic               b0_sat_7;
  logic signed [19:0] b2_7;
  logic               b2_sat_7;
  logic signed [15:0] jac7_j [4];
  logic               jac7_sat;
  logic               jac7_bad;
  logic signed [15:0] f7_d0;
  logic signed [15:0] f7_z0;
  logic signed [15:0] f7_w00;
  logic signed [15:0] f7_w01;
  logic signed [15:0] f7_w11;
  logic [TIDX_W-1:0]  f7_index;
  logic               f7_write;
  logic               f7_last;

  always_ff @(posedge clk) begin
    if (tick[6]) begin
      b0_7 <= b_next;
      b0_sat_7 <= b_sat;
      b2_7 <= b2_5;
      b2_sat_7 <= b2_sat_5;
      jac7_j <= jac5_j;
      jac7_sat <= jac5_sat;
      jac7_bad <= jac5_bad;
      f7_d0 <= f5_d0;
      f7_z0 <= f5_z0;
      f7_w00 <= f5_w00;
      f7_w01 <= f5_w01;
      f7_w11 <= f5_w11;
      f7_index <= f5_index;
      f7_write <= f5_write;
      f7_last <= f5_last;
    end
  end

  // L8 registers
  logic [20:0]        a00_8;
  logic [20:0]        a01_8;
  logic signed [37:0] a02_keep;
  logic signed [19:0] b1_8;
  logic               b1_sat_8;

  always_ff @(posedge clk) begin
    if (tick[7]) begin
      a00_8 <= a_term(s4_p[0], s4_p[1]);
      a01_8 <= a_term(s4_p[2], s4_p[3]);
      a02_keep <= s4_p[4];
      b1_8 <= b_next;
      b1_sat_8 <= b_sat;
    end
  end

  // --------------------------------------------------------------------------
  // L9: row out
  // --------------------------------------------------------------------------
  logic [20:0]        a11_9;
  logic [20:0]        a12_9;
  logic [20:0]        a02_9;
  logic signed [19:0] a22_9;
  logic               a_sat;
  logic               b_any_sat;

  assign a11_9 = a_term(s4_p[0], s4_p[1]);
  assign a12_9 = a_term(s4_p[2], s4_p[3]);
  assign a02_9 = a_term(a02_keep, s4_p[4]);
  // A22 = rnd(16384 w11, 10) = 16 w11 cannot saturate, so it is a shift.
  assign a22_9 = {f7_w11, 4'b0000};
  assign a_sat = a00_8[20] || a01_8[20] || a02_9[20] || a11_9[20] || a12_9[20];
  assign b_any_sat = b0_sat_7 || b1_sat_8 || b2_sat_7;

  always_ff @(posedge clk) begin
    if (tick[8]) begin
      fill_addr <= f7_index;
      fill_row <= {jac7_bad, b_any_sat, a_sat, jac7_sat,
                   b2_7, b1_8, b0_7,
                   a22_9, a12_9[19:0], a11_9[19:0], a02_9[19:0], a01_8[19:0], a00_8[19:0],
                   f7_w11, f7_w01, f7_w00, f7_z0, f7_d0,
                   jac7_j[3], jac7_j[2], jac7_j[1], jac7_j[0]};
    end
  end

  // Write strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_we <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_we <= tick[8] && f7_write;
      fill_done <= tick[8] && f7_last;
    end
  end

endmodule
