// ============================================================================
// titanite_vtx.sv: top level of the vertex fitter
// ============================================================================

module titanite_vtx
  import titanite_pkg::*;
(
  // Core
  input  logic        clk,
  input  logic        rst_n,

  // Track link
  input  logic [95:0] trk_data,
  input  logic        trk_first,
  input  logic        trk_valid,
  output logic        trk_ready,

  // Result link
  output logic [63:0] res_data,
  output logic        res_first,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Lane count
  // --------------------------------------------------------------------------
  // The lanes, their clock gates and weight stores are written out below for
  // exactly two lanes, so any other LANES is stopped here at elaboration.
  if (LANES != 2) begin : g_lanes_check
    $error("LANES is %0d; titanite_vtx is built for LANES = 2 only", LANES);
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched after placement, where scan_in is connected and
  // scan_out is driven from the chain ends gated with test_mode. In the RTL
  // scan_en only reaches the test enables of the lane clock gates, and
  // scan_in is left open.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic rst;
  logic reg_rst;
  logic core_reset_seen;

  rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  rst_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // A core reset can be shorter than one reg_clk cycle, so it is caught by
  // its own asynchronous assertion into a synchronizer of the port domain.
  rst_sync u_core_rst_seen_sync (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  // Receiver
  logic                      ctrl_enable;
  logic                      bank_free;
  logic                      lin_valid;
  logic                      lin_write;
  logic                      lin_last;
  logic [TIDX_W-1:0]         lin_index;
  logic [TRK_W-1:0]          lin_track;
  logic                      event_open;
  logic                      event_cancel;
  logic [15:0]               event_number;
  logic [8:0]                event_tracks;
  logic                      event_short;
  logic                      event_dropped;
  logic [383:0]              event_seeds;
  logic                      short_pulse;
  logic [2:0]                dropped_count;

  // Linearizer and track store
  logic                      fill_we;
  logic [TIDX_W-1:0]         fill_addr;
  logic [ROW_W-1:0]          fill_row;
  logic                      fill_done;
  logic                      fill_bank;
  logic                      fit_bank;
  logic                      fit_re;
  logic [TIDX_W-1:0]         fit_addr;
  logic                      row_valid;
  logic [ROW_W-1:0]          row_data;

  // Scheduler
  logic                      fit_parity;
  logic                      sched_vtx_we;
  logic [CAND_W-1:0]         sched_vtx_cand;
  logic [VTX3_W-1:0]         sched_vtx_data;
  logic                      acc_clear;
  logic                      lane_clock_enable;
  logic [BETA_W-1:0]         step_beta;
  logic [CUT_W-1:0]          step_cut;
  logic                      ev_start;
  logic                      status_fitting;
  logic                      status_loaded;
  logic [31:0]               count_events;
  logic [31:0]               count_turnaround;
  logic [31:0]               count_interval;
  logic [31:0]               count_short;
  logic [31:0]               count_dropped;

  // Solver
  logic                      sol_start;
  logic [2:0]                sol_step;
  logic                      sol_parity;
  logic                      sol_done;
  logic [CAND_W-1:0]         ho_cand;
  logic [SA_W-1:0]           ho_sa;
  logic [SB_W-1:0]           ho_sb;
  logic [SW_W-1:0]           ho_sw;
  logic [VTX3_W-1:0]         ho_vtx;
  logic                      sol_vtx_we;
  logic [CAND_W-1:0]         sol_vtx_cand;
  logic [VTX3_W-1:0]         sol_vtx_data;
  logic                      vs_we;
  logic [VSA_W-1:0]          vs_addr;
  logic [VS_W-1:0]           vs_data;

  // Vertex loads into the lanes
  logic                      vtx_we;
  logic [CAND_W-1:0]         vtx_cand;
  logic [VTX3_W-1:0]         vtx_data;

  // Lanes and normalization
  logic [LANES-1:0]          lane_clk;
  logic [LANES-1:0]          lane_busy;
  logic [LANES-1:0]          chi_valid;
  logic [LANES*LCAND_W-1:0]  chi_cand;
  logic [LANES*CHI_W-1:0]    chi_value;
  logic                      wt_valid;
  logic [LANES*WROW_W-1:0]   wt_data;
  logic [LANES-1:0]          wst_we;
  logic [LANES*TIDX_W-1:0]   wst_addr;
  logic [LANES*WROW_W-1:0]   wst_data;
  logic [LANES*SA_W-1:0]     lane_sa;
  logic [LANES*SB_W-1:0]     lane_sb;
  logic [LANES*SW_W-1:0]     lane_sw;
  logic [LANES*VTX3_W-1:0]   lane_vtx;

  // Settings
  logic [STEPS*BETA_W-1:0]   shadow_beta;
  logic [STEPS*CUT_W-1:0]    shadow_cut;
  logic [WSUM_W-1:0]         shadow_wsum_min;
  logic [DETSH_W-1:0]        shadow_det_shift;
  logic [7:0]                generation;

  // Readout
  logic                      rd_start;
  logic                      rd_parity;
  logic [15:0]               rd_number;
  logic [8:0]                rd_tracks;
  logic                      rd_short;
  logic                      rd_dropped;
  logic [7:0]                rd_generation;
  logic                      rd_done;
  logic                      status_sending;
  logic                      tx_req;
  logic [VSA_W-1:0]          tx_addr;
  logic                      tx_gnt;
  logic                      win_req;
  logic [VSA_W-1:0]          win_addr;
  logic                      win_gnt;
  logic                      win_valid;
  logic [VS_W-1:0]           vs_rdata;
  logic                      read_re;
  logic [TIDX_W-1:0]         read_addr;
  logic                      read_parity;
  logic [LANES*WROW_W-1:0]   read_data;

  // --------------------------------------------------------------------------
  // Track receiver and linearizer
  // --------------------------------------------------------------------------
  trk_rx u_trk_rx (
    .clk           (clk),
    .rst           (rst),
    .trk_data      (trk_data),
    .trk_first     (trk_first),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .enable        (ctrl_enable),
    .bank_free     (bank_free),
    .lin_valid     (lin_valid),
    .lin_write     (lin_write),
    .lin_last      (lin_last),
    .lin_index     (lin_index),
    .lin_track     (lin_track),
    .event_open    (event_open),
    .event_cancel  (event_cancel),
    .event_number  (event_number),
    .event_tracks  (event_tracks),
    .event_short   (event_short),
    .event_dropped (event_dropped),
    .event_seeds   (event_seeds),
    .short_pulse   (short_pulse),
    .dropped_count (dropped_count)
  );

  lin u_lin (
    .clk       (clk),
    .rst       (rst),
    .lin_valid (lin_valid),
    .lin_write (lin_write),
    .lin_last  (lin_last),
    .lin_index (lin_index),
    .lin_track (lin_track),
    .fill_we   (fill_we),
    .fill_addr (fill_addr),
    .fill_row  (fill_row),
    .fill_done (fill_done)
  );

  tstore u_tstore (
    .clk       (clk),
    .rst       (rst),
    .fill_bank (fill_bank),
    .fill_we   (fill_we),
    .fill_addr (fill_addr),
    .fill_row  (fill_row),
    .fit_bank  (fit_bank),
    .fit_re    (fit_re),
    .fit_addr  (fit_addr),
    .row_valid (row_valid),
    .row_data  (row_data)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  sched u_sched (
    .clk               (clk),
    .rst               (rst),
    .enable            (ctrl_enable),
    .shadow_beta       (shadow_beta),
    .shadow_cut        (shadow_cut),
    .generation        (generation),
    .ev_start          (ev_start),
    .event_open        (event_open),
    .event_cancel      (event_cancel),
    .event_number      (event_number),
    .event_tracks      (event_tracks),
    .event_short       (event_short),
    .event_dropped     (event_dropped),
    .event_seeds       (event_seeds),
    .short_pulse       (short_pulse),
    .dropped_count     (dropped_count),
    .bank_free         (bank_free),
    .fill_done         (fill_done),
    .fill_bank         (fill_bank),
    .fit_bank          (fit_bank),
    .fit_re            (fit_re),
    .fit_addr          (fit_addr),
    .fit_parity        (fit_parity),
    .vtx_we            (sched_vtx_we),
    .vtx_cand          (sched_vtx_cand),
    .vtx_data          (sched_vtx_data),
    .acc_clear         (acc_clear),
    .lane_busy         (|lane_busy),
    .lane_clock_enable (lane_clock_enable),
    .step_beta         (step_beta),
    .step_cut          (step_cut),
    .sol_start         (sol_start),
    .sol_step          (sol_step),
    .sol_parity        (sol_parity),
    .sol_done          (sol_done),
    .rd_start          (rd_start),
    .rd_parity         (rd_parity),
    .rd_number         (rd_number),
    .rd_tracks         (rd_tracks),
    .rd_short          (rd_short),
    .rd_dropped        (rd_dropped),
    .rd_generation     (rd_generation),
    .rd_done           (rd_done),
    .status_fitting    (status_fitting),
    .status_loaded     (status_loaded),
    .count_events      (count_events),
    .count_turnaround  (count_turnaround),
    .count_interval    (count_interval),
    .count_short       (count_short),
    .count_dropped     (count_dropped)
  );

  // --------------------------------------------------------------------------
  // Vertex loads: seeds from the scheduler, new vertices from the solver
  // --------------------------------------------------------------------------
  // The two sources never load in the same cycle.
  assign vtx_we   = sched_vtx_we | sol_vtx_we;
  assign vtx_cand = sol_vtx_we ? sol_vtx_cand : sched_vtx_cand;
  assign vtx_data = sol_vtx_we ? sol_vtx_data : sched_vtx_data;

  // --------------------------------------------------------------------------
  // Lane 0: candidates 0 to 3, on its gated clock
  // --------------------------------------------------------------------------
  cg_cell u_lane0_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  lane #(
    .LANE (0)
  ) u_lane0 (
    .clk       (lane_clk[0]),
    .rst       (rst),
    .row_valid (row_valid),
    .row_data  (row_data),
    .vtx_we    (vtx_we),
    .vtx_cand  (vtx_cand),
    .vtx_data  (vtx_data),
    .acc_clear (acc_clear),
    .chi_valid (chi_valid[0]),
    .chi_cand  (chi_cand[0*LCAND_W +: LCAND_W]),
    .chi_value (chi_value[0*CHI_W +: CHI_W]),
    .wt_valid  (wt_valid),
    .wt_data   (wt_data[0*WROW_W +: WROW_W]),
    .wst_we    (wst_we[0]),
    .wst_addr  (wst_addr[0*TIDX_W +: TIDX_W]),
    .wst_data  (wst_data[0*WROW_W +: WROW_W]),
    .ho_cand   (ho_cand[LCAND_W-1:0]),
    .ho_sa     (lane_sa[0*SA_W +: SA_W]),
    .ho_sb     (lane_sb[0*SB_W +: SB_W]),
    .ho_sw     (lane_sw[0*SW_W +: SW_W]),
    .ho_vtx    (lane_vtx[0*VTX3_W +: VTX3_W]),
    .lane_busy (lane_busy[0])
  );

  wstore u_wstore0 (
    .clk          (clk),
    .rst          (rst),
    .write_parity (fit_parity),
    .wst_we       (wst_we[0]),
    .wst_addr     (wst_addr[0*TIDX_W +: TIDX_W]),
    .wst_data     (wst_data[0*WROW_W +: WROW_W]),
    .read_parity  (read_parity),
    .read_re      (read_re),
    .read_addr    (read_addr),
    .read_data    (read_data[0*WROW_W +: WROW_W])
  );

  // --------------------------------------------------------------------------
  // Lane 1: candidates 4 to 7, on its gated clock
  // --------------------------------------------------------------------------
  cg_cell u_lane1_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  lane #(
    .LANE (1)
  ) u_lane1 (
    .clk       (lane_clk[1]),
    .rst       (rst),
    .row_valid (row_valid),
    .row_data  (row_data),
    .vtx_we    (vtx_we),
    .vtx_cand  (vtx_cand),
    .vtx_data  (vtx_data),
    .acc_clear (acc_clear),
    .chi_valid (chi_valid[1]),
    .chi_cand  (chi_cand[1*LCAND_W +: LCAND_W]),
    .chi_value (chi_value[1*CHI_W +: CHI_W]),
    .wt_valid  (wt_valid),
    .wt_data   (wt_data[1*WROW_W +: WROW_W]),
    .wst_we    (wst_we[1]),
    .wst_addr  (wst_addr[1*TIDX_W +: TIDX_W]),
    .wst_data  (wst_data[1*WROW_W +: WROW_W]),
    .ho_cand   (ho_cand[LCAND_W-1:0]),
    .ho_sa     (lane_sa[1*SA_W +: SA_W]),
    .ho_sb     (lane_sb[1*SB_W +: SB_W]),
    .ho_sw     (lane_sw[1*SW_W +: SW_W]),
    .ho_vtx    (lane_vtx[1*VTX3_W +: VTX3_W]),
    .lane_busy (lane_busy[1])
  );

  wstore u_wstore1 (
    .clk          (clk),
    .rst          (rst),
    .write_parity (fit_parity),
    .wst_we       (wst_we[1]),
    .wst_addr     (wst_addr[1*TIDX_W +: TIDX_W]),
    .wst_data     (wst_data[1*WROW_W +: WROW_W]),
    .read_parity  (read_parity),
    .read_re      (read_re),
    .read_addr    (read_addr),
    .read_data    (read_data[1*WROW_W +: WROW_W])
  );

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------
  norm u_norm (
    .clk       (clk),
    .rst       (rst),
    .chi_valid (chi_valid),
    .chi_cand  (chi_cand),
    .chi_value (chi_value),
    .beta      (step_beta),
    .cut       (step_cut),
    .wt_valid  (wt_valid),
    .wt_data   (wt_data)
  );

  // --------------------------------------------------------------------------
  // Solver and its hand-over from the lanes
  // --------------------------------------------------------------------------
  assign ho_sa  = lane_sa[ho_cand[CAND_W-1:LCAND_W]*SA_W +: SA_W];
  assign ho_sb  = lane_sb[ho_cand[CAND_W-1:LCAND_W]*SB_W +: SB_W];
  assign ho_sw  = lane_sw[ho_cand[CAND_W-1:LCAND_W]*SW_W +: SW_W];
  assign ho_vtx = lane_vtx[ho_cand[CAND_W-1:LCAND_W]*VTX3_W +: VTX3_W];

  solver u_solver (
    .clk        (clk),
    .rst        (rst),
    .sol_start  (sol_start),
    .sol_step   (sol_step),
    .sol_parity (sol_parity),
    .wsum_min   (shadow_wsum_min),
    .det_shift  (shadow_det_shift),
    .ho_cand    (ho_cand),
    .ho_sa      (ho_sa),
    .ho_sb      (ho_sb),
    .ho_sw      (ho_sw),
    .ho_vtx     (ho_vtx),
    .vtx_we     (sol_vtx_we),
    .vtx_cand   (sol_vtx_cand),
    .vtx_data   (sol_vtx_data),
    .vs_we      (vs_we),
    .vs_addr    (vs_addr),
    .vs_data    (vs_data),
    .sol_done   (sol_done)
  );

  // --------------------------------------------------------------------------
  // Vertex state
  // --------------------------------------------------------------------------
  vstate u_vstate (
    .clk       (clk),
    .rst       (rst),
    .sol_we    (vs_we),
    .sol_addr  (vs_addr),
    .sol_data  (vs_data),
    .tx_req    (tx_req),
    .tx_addr   (tx_addr),
    .tx_gnt    (tx_gnt),
    .win_req   (win_req),
    .win_addr  (win_addr),
    .win_gnt   (win_gnt),
    .win_valid (win_valid),
    .rdata     (vs_rdata)
  );

  // --------------------------------------------------------------------------
  // Result transmitter
  // --------------------------------------------------------------------------
  res_tx u_res_tx (
    .clk           (clk),
    .rst           (rst),
    .rd_start      (rd_start),
    .rd_parity     (rd_parity),
    .rd_number     (rd_number),
    .rd_tracks     (rd_tracks),
    .rd_short      (rd_short),
    .rd_dropped    (rd_dropped),
    .rd_generation (rd_generation),
    .rd_done       (rd_done),
    .sending       (status_sending),
    .vs_req        (tx_req),
    .vs_addr       (tx_addr),
    .vs_gnt        (tx_gnt),
    .vs_rdata      (vs_rdata),
    .wst_re        (read_re),
    .wst_addr      (read_addr),
    .wst_parity    (read_parity),
    .wst_rdata     (read_data),
    .res_data      (res_data),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  regs u_regs (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata[WSUM_W-1:0]),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_reset_seen  (core_reset_seen),
    .clk              (clk),
    .rst              (rst),
    .ctrl_enable      (ctrl_enable),
    .ev_start         (ev_start),
    .shadow_beta      (shadow_beta),
    .shadow_cut       (shadow_cut),
    .shadow_wsum_min  (shadow_wsum_min),
    .shadow_det_shift (shadow_det_shift),
    .generation       (generation),
    .status_fitting   (status_fitting),
    .status_loaded    (status_loaded),
    .status_sending   (status_sending),
    .count_events     (count_events),
    .count_turnaround (count_turnaround),
    .count_interval   (count_interval),
    .count_short      (count_short),
    .count_dropped    (count_dropped),
    .win_req          (win_req),
    .win_addr         (win_addr),
    .win_gnt          (win_gnt),
    .win_valid        (win_valid),
    .win_data         (vs_rdata)
  );

endmodule
