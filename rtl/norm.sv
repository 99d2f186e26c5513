// ============================================================================
// norm.sv: annealing weights from the chi-squares of a track
// ============================================================================

module norm
  import titanite_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [LANES-1:0]           chi_valid,
  input  logic [LANES*LCAND_W-1:0]   chi_cand,
  input  logic [LANES*CHI_W-1:0]     chi_value,
  input  logic [BETA_W-1:0]          beta,
  input  logic [CUT_W-1:0]           cut,
  output logic                       wt_valid,
  output logic [LANES*WROW_W-1:0]    wt_data
);

  localparam int UNITS = 3;
  localparam int GROUPS = 3;
  localparam int VALUES = CANDS + 1;
  localparam int LAST = NORM_LAT;

  if (VALUES != UNITS * GROUPS) begin : g_check
    $error("norm: the expo schedule is built for eight candidates");
  end

  if (NORM_LAT != 14) begin : g_check_latency
    $error("norm: NORM_LAT of titanite_pkg must match the pipeline (14)");
  end

  // Table step D[j] = E[j] - E[j+1]
  function automatic logic [10:0] e_step(input int j);
    return 11'(E_TABLE[j] - E_TABLE[j + 1]);
  endfunction

  // Elaboration-time tables
  logic [16:0] r1_table [0:63];
  logic [16:0] e_table [0:31];
  logic [10:0] d_table [0:31];
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      r1_table[i] = r1_seed(i);
    end
    for (int j = 0; j < 32; j++) begin
      e_table[j] = E_TABLE[j];
      d_table[j] = e_step(j);
    end
  end

  // --------------------------------------------------------------------------
  // Token pipeline
  // --------------------------------------------------------------------------
  // token[n] is high in the cycle after edge Tn. Edge T0 registers the last
  // chi-square of a track, local candidate CPL-1 of lane 0.
  logic [LAST:0] token;
  logic          done_in;

  assign done_in = chi_valid[0] && (chi_cand[LCAND_W-1:0] == LCAND_W'(CPL - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      token <= '0;
    end else begin
      token <= {token[LAST-1:0], done_in};
    end
  end

  assign wt_valid = token[LAST];

  // --------------------------------------------------------------------------
  // T0: chi-squares and running minimum
  // --------------------------------------------------------------------------
  logic [CHI_W-1:0] hold [CANDS];
  logic [CHI_W-1:0] run_min;
  logic [CHI_W-1:0] min_in [LANES+1];
  logic             min_sel [LANES+1];
  logic [CHI_W-1:0] min_next;
  logic             first_in;

  assign first_in = chi_cand[LCAND_W-1:0] == '0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      min_in[l] = chi_value[CHI_W*l +: CHI_W];
    end
    min_in[LANES] = first_in ? cut : run_min;
    // Pairwise one-hot minimum
    for (int i = 0; i <= LANES; i++) begin
      min_sel[i] = 1'b1;
      for (int j = 0; j <= LANES; j++) begin
        if (j < i) begin
          min_sel[i] = min_sel[i] && (min_in[i] < min_in[j]);
        end else if (j > i) begin
          min_sel[i] = min_sel[i] && (min_in[i] <= min_in[j]);
        end
      end
    end
    min_next = '0;
    for (int i = 0; i <= LANES; i++) begin
      min_next = min_next | (min_in[i] & {CHI_W{min_sel[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (chi_valid[0]) begin
      run_min <= min_next;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CPL; c++) begin
        if (chi_valid[l] && (chi_cand[LCAND_W*l +: LCAND_W] == LCAND_W'(c))) begin
          hold[CPL*l + c] <= chi_value[CHI_W*l +: CHI_W];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // T1 to T3: differences, kill flags and expo operands
  // --------------------------------------------------------------------------
  // Three expo units serve the nine values (eight chi-squares and the
  // cutoff) in three groups, with value 3 g + u in unit u of group g.
  logic [CHI_W-1:0] diff [VALUES];
  logic             kill [VALUES];
  logic [CHI_W-1:0] diff_q [UNITS*(GROUPS-1)];
  logic             kill_q [UNITS*(GROUPS-1)];
  logic [CHI_W-1:0] unit_d [UNITS];
  logic             unit_kill [UNITS];

  always_comb begin
    for (int v = 0; v < CANDS; v++) begin
      diff[v] = hold[v] - run_min;
      kill[v] = hold[v] == CHI_SAT;
    end
    diff[CANDS] = cut - run_min;
    kill[CANDS] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (token[0]) begin
      for (int v = UNITS; v < VALUES; v++) begin
        diff_q[v - UNITS] <= diff[v];
        kill_q[v - UNITS] <= kill[v];
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      if (token[0]) begin
        unit_d[u] <= diff[u];
        unit_kill[u] <= kill[u];
      end else if (token[1]) begin
        unit_d[u] <= diff_q[u];
        unit_kill[u] <= kill_q[u];
      end else if (token[2]) begin
        unit_d[u] <= diff_q[UNITS + u];
        unit_kill[u] <= kill_q[UNITS + u];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Expo units (free running)
  // --------------------------------------------------------------------------
  logic [31:0] x1_product [UNITS];
  logic [19:0] x1_arg [UNITS];
  logic        x1_kill [UNITS];
  logic [14:0] x2_arg [UNITS];
  logic [16:0] x2_e [UNITS];
  logic [10:0] x2_d [UNITS];
  logic [4:0]  x2_f [UNITS];
  logic [4:0]  x2_i [UNITS];
  logic [21:0] x3_sum [UNITS];
  logic [16:0] x3_e [UNITS];
  logic [4:0]  x3_i [UNITS];
  logic [16:0] phi_x [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      x1_product[u] = unit_d[u] * beta;
      // Clamp the argument at 17408, where phi is already 0, and force a
      // killed value there as well.
      if (x1_kill[u] || (x1_arg[u] > 20'd17408)) begin
        x2_arg[u] = 15'd17408;
      end else begin
        x2_arg[u] = x1_arg[u][14:0];
      end
      // E[j] - ((D[j] f) >> 5) is formed as (32 E[j] + 31 - D[j] f) >> 5.
      x3_sum[u] = {x2_e[u], 5'b11111} - 22'(x2_d[u] * x2_f[u]);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      x1_arg[u] <= x1_product[u][31:12];
      x1_kill[u] <= unit_kill[u];
      x2_e[u] <= e_table[x2_arg[u][9:5]];
      x2_d[u] <= d_table[x2_arg[u][9:5]];
      x2_f[u] <= x2_arg[u][4:0];
      x2_i[u] <= x2_arg[u][14:10];
      x3_e[u] <= x3_sum[u][21:5];
      x3_i[u] <= x2_i[u];
      phi_x[u] <= x3_e[u] >> x3_i[u];
    end
  end

  // --------------------------------------------------------------------------
  // T6 to T8: phi and sum s
  // --------------------------------------------------------------------------
  logic [16:0] phi [CANDS];
  logic [19:0] sum_s;
  logic [19:0] sum_group;
  logic [19:0] sum_base;

  assign sum_base = token[5] ? 20'd0 : sum_s;
  assign sum_group = sum_base + 20'(phi_x[0]) + 20'(phi_x[1]) + 20'(phi_x[2]);

  always_ff @(posedge clk) begin
    if (token[5] || token[6] || token[7]) begin
      sum_s <= sum_group;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (token[5 + g]) begin
        for (int u = 0; u < UNITS; u++) begin
          if (UNITS * g + u < CANDS) begin
            phi[UNITS * g + u] <= phi_x[u];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // T9: normalized sum and seed
  // --------------------------------------------------------------------------
  // L = blen(s) - 1 takes only 16 to 19, so it is held as L - 16 in two bits.
  logic [1:0]  len_s;
  logic [19:0] sn_next;
  logic [19:0] sn;
  logic [16:0] y0;
  logic [1:0]  len_9;

  always_comb begin
    if (sum_s[19]) begin
      len_s = 2'd3;
    end else if (sum_s[18]) begin
      len_s = 2'd2;
    end else if (sum_s[17]) begin
      len_s = 2'd1;
    end else begin
      len_s = 2'd0;
    end
    sn_next = sum_s << (2'd3 - len_s);
  end

  always_ff @(posedge clk) begin
    if (token[8]) begin
      sn <= sn_next;
      y0 <= r1_table[sn_next[18:13]];
      len_9 <= len_s;
    end
  end

  // --------------------------------------------------------------------------
  // T10, T11: Newton step
  // --------------------------------------------------------------------------
  // For every sn, e1 = (sn y0) >> 20 lies within 2^16 + [-508, 507], so only
  // bits 29:20 are kept as d. y1 then lies in 65535 to 131064.
  logic [36:0]        newton_e1;
  logic signed [9:0]  newton_d;
  logic signed [33:0] newton_y1;
  logic [16:0]        y1;

  assign newton_e1 = sn * y0;
  assign newton_y1 = $signed({1'b0, y0, 16'd0}) - $signed({1'b0, y0}) * newton_d;

  always_ff @(posedge clk) begin
    newton_d <= newton_e1[29:20];
    y1 <= newton_y1[32:16];
  end

  // --------------------------------------------------------------------------
  // T9 to T14: final products in two halves
  // --------------------------------------------------------------------------
  // The clamp at 65535 is left out because phi <= 65536 and y1 <= 131064
  // give (phi y1) >> 17 <= 65532. Only the product's bits above 17 are
  // ever shifted into a weight, so only those are registered.
  localparam int HALF = CANDS / 2;
  logic [16:0] phi_high [HALF];
  logic [16:0] final_x [HALF];
  logic [16:0] final_p [HALF];
  logic [1:0]  len_12;
  logic [WT_W-1:0] weight [HALF];
  logic [WT_W-1:0] weight_low [HALF];
  logic [WT_W-1:0] weight_high [HALF];

  always_ff @(posedge clk) begin
    for (int k = 0; k < HALF; k++) begin
      if (token[8]) begin
        phi_high[k] <= phi[HALF + k];
        final_x[k] <= phi[k];
      end else if (token[11]) begin
        final_x[k] <= phi_high[k];
      end
      final_p[k] <= 17'((34'(final_x[k]) * 34'(y1)) >> 17);
    end
    if (token[11]) begin
      len_12 <= len_9;
    end
  end

  // Weights
  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      weight[k] = 16'(final_p[k] >> len_12);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < HALF; k++) begin
      if (token[12]) begin
        weight_low[k] <= weight[k];
      end
      if (token[13]) begin
        weight_high[k] <= weight[k];
      end
    end
  end

  // Weight row out
  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      wt_data[WT_W*k +: WT_W] = weight_low[k];
      wt_data[WT_W*(HALF + k) +: WT_W] = weight_high[k];
    end
  end

endmodule
