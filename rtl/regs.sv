// ============================================================================
// regs.sv: register port, crossing, fit settings and status
// ============================================================================

module regs
  import titanite_pkg::*;
(
  // Register-port domain
  input  logic                    reg_clk,
  input  logic                    reg_rst,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [WSUM_W-1:0]       reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  input  logic                    core_reset_seen,

  // Core domain
  input  logic                    clk,
  input  logic                    rst,

  // Control and settings
  output logic                    ctrl_enable,
  input  logic                    ev_start,
  output logic [STEPS*BETA_W-1:0] shadow_beta,
  output logic [STEPS*CUT_W-1:0]  shadow_cut,
  output logic [WSUM_W-1:0]       shadow_wsum_min,
  output logic [DETSH_W-1:0]      shadow_det_shift,
  output logic [7:0]              generation,

  // Status and counters
  input  logic                    status_fitting,
  input  logic                    status_loaded,
  input  logic                    status_sending,
  input  logic [31:0]             count_events,
  input  logic [31:0]             count_turnaround,
  input  logic [31:0]             count_interval,
  input  logic [31:0]             count_short,
  input  logic [31:0]             count_dropped,

  // Vertex-state window
  output logic                    win_req,
  output logic [VSA_W-1:0]        win_addr,
  input  logic                    win_gnt,
  input  logic                    win_valid,
  input  logic [VS_W-1:0]         win_data
);

  localparam logic [31:0] ID_VALUE = 32'h5654_0001;

  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_WSUM_MIN  = 16'h0060;
  localparam logic [15:0] ADDR_DET_SHIFT = 16'h0064;

  localparam logic [STEPS*BETA_W-1:0] BETA_RESET = {16'd47274, 16'd11819, 16'd5909, 16'd2955, 16'd1477, 16'd739};
  localparam logic [STEPS*CUT_W-1:0]  CUT_RESET  = {STEPS{16'd576}};
  localparam logic [WSUM_W-1:0]       WSUM_RESET = 24'd131072;
  localparam logic [DETSH_W-1:0]      DET_RESET  = 6'd16;

  // ==========================================================================
  // Register-port side
  // ==========================================================================
  logic        port_busy;
  logic        port_start;
  logic        port_req;
  logic        port_we;
  logic [15:0] port_addr;
  logic [WSUM_W-1:0] port_wdata;
  logic        ack_synced;
  logic        port_done;
  logic        status_read;
  logic        ack_pulse;
  logic        reset_sticky;
  logic        core_reset_in_port_reset;

  logic        core_ack;
  logic [31:0] core_rdata;

  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  // An access is registered here and held until the core acknowledges it.
  // The request rises only while the synchronized acknowledge is low, so
  // that a core still finishing an access dropped by a port reset is never
  // taken for the new one.
  //
  // While a core reset is seen the request is dropped and no acknowledge is
  // taken, because the core may have lost the access or be about to reload
  // its read data. The access is raised again once the reset has ended and
  // the acknowledge is low, so it is done again from the start.
  assign port_start  = ~reg_rst & ~port_busy & reg_req & ~ack_pulse;
  assign port_done   = port_req & ack_synced & ~core_reset_seen;
  assign status_read = ~port_we & (port_addr == ADDR_STATUS);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_busy <= 1'b0;
      port_req  <= 1'b0;
      ack_pulse <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (port_start) begin
        port_busy <= 1'b1;
      end else if (port_done) begin
        port_busy <= 1'b0;
      end
      port_req  <= port_busy & ~port_done & ~core_reset_seen & (port_req | ~ack_synced);
      ack_pulse <= port_done;
      reg_rdata <= port_done ? {core_rdata[31] | (status_read & reset_sticky), core_rdata[30:0]} : 32'd0;
    end
  end

  // An acknowledge registered at the edge that a reset reaches is not shown,
  // so that no access completes at an edge where the port or the core is
  // already in reset. A master still holding reg_req then has the access
  // done again.
  assign reg_ack = ack_pulse & ~reg_rst & ~core_reset_seen;

  always_ff @(posedge reg_clk) begin
    if (port_start) begin
      port_we    <= reg_we;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // Core reset seen, cleared by the STATUS read that returns it, and by a
  // port reset only if no core reset is seen at any of its edges.
  always_ff @(posedge reg_clk) begin
    if (~reg_rst) begin
      core_reset_in_port_reset <= 1'b0;
    end else if (core_reset_seen) begin
      core_reset_in_port_reset <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (core_reset_seen) begin
      reset_sticky <= 1'b1;
    end else if (reg_rst) begin
      reset_sticky <= reset_sticky & core_reset_in_port_reset;
    end else if (port_done & status_read) begin
      reset_sticky <= 1'b0;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================
  typedef enum logic [2:0] {
    WAIT_DROP,
    WAIT_REQ,
    DECODE,
    ACCESS,
    WINDOW,
    ACKNOWLEDGE
  } access_t;

  access_t     access;
  logic        req_synced;
  logic        req_dropped;
  logic        access_we;
  logic [15:0] access_addr;
  logic [WSUM_W-1:0] access_wdata;
  logic [4:0]  select;
  logic        select_window;
  logic        window_pending;
  logic [2:0]  window_word;
  logic [31:0] read_value;
  logic        write_ctrl;
  logic        apply;

  logic [STEPS*BETA_W-1:0] staged_beta;
  logic [STEPS*CUT_W-1:0]  staged_cut;
  logic [WSUM_W-1:0]       staged_wsum_min;
  logic [DETSH_W-1:0]      staged_det_shift;
  logic [STEPS*BETA_W-1:0] pending_beta;
  logic [STEPS*CUT_W-1:0]  pending_cut;
  logic [WSUM_W-1:0]       pending_wsum_min;
  logic [DETSH_W-1:0]      pending_det_shift;
  logic                    pending;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (port_req),
    .q   (req_synced)
  );

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // After a reset the core waits for the request to be low before it takes
  // one, because a request still high then was raised before the reset and
  // the port will drop it. An access whose request falls before it is
  // acknowledged was dropped by a reset of either side, and is ended
  // without an acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      access   <= WAIT_DROP;
      core_ack <= 1'b0;
    end else begin
      case (access)
        WAIT_DROP: begin
          if (~req_synced) begin
            access <= WAIT_REQ;
          end
        end
        WAIT_REQ: begin
          if (req_synced) begin
            access <= DECODE;
          end
        end
        DECODE: begin
          access <= ACCESS;
        end
        ACCESS: begin
          access <= select_window ? WINDOW : ACKNOWLEDGE;
        end
        WINDOW: begin
          if (win_valid) begin
            access <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (~req_synced | req_dropped) begin
            core_ack <= 1'b0;
            access   <= WAIT_REQ;
          end else begin
            core_ack <= 1'b1;
          end
        end
        default: begin
          access <= WAIT_REQ;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (access == WAIT_REQ)) begin
      req_dropped <= 1'b0;
    end else if (~req_synced & ~core_ack) begin
      req_dropped <= 1'b1;
    end
  end

  // Acknowledge rules
  ack_on_request: assert property (@(posedge clk) disable iff (rst)
    $rose(core_ack) |-> $past(req_synced));
  ack_held: assert property (@(posedge clk) disable iff (rst)
    core_ack & req_synced |=> core_ack);

  // The port holds its request fields until the acknowledge, so they are
  // stable whenever the synchronized request is high.
  always_ff @(posedge clk) begin
    if ((access == WAIT_REQ) & req_synced) begin
      access_we    <= port_we;
      access_addr  <= port_addr;
      access_wdata <= port_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  // select: 0 none, 1 to 8 the fixed registers, 16 to 21 BETA, 24 to 29 CUT,
  // 30 WSUM_MIN, 31 DET_SHIFT
  always_ff @(posedge clk) begin
    if (access == DECODE) begin
      select        <= 5'd0;
      select_window <= 1'b0;
      window_word   <= access_addr[4:2];
      if (access_addr[1:0] == 2'b00) begin
        if (access_addr[15:5] == 11'h000) begin
          select <= {2'b00, access_addr[4:2]} + 5'd1;
        end else if (access_addr[15:5] == 11'h001) begin
          if (access_addr[4:2] < 3'(STEPS)) begin
            select <= {2'b10, access_addr[4:2]};
          end
        end else if (access_addr[15:5] == 11'h002) begin
          if (access_addr[4:2] < 3'(STEPS)) begin
            select <= {2'b11, access_addr[4:2]};
          end
        end else if (access_addr == ADDR_WSUM_MIN) begin
          select <= 5'd30;
        end else if (access_addr == ADDR_DET_SHIFT) begin
          select <= 5'd31;
        end else if (access_addr[15:11] == 5'b00010) begin
          select_window <= ~access_we;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    case (select)
      5'd1:    read_value = ID_VALUE;
      5'd2:    read_value = {31'd0, ctrl_enable};
      5'd3:    read_value = {16'd0, generation, 4'd0, status_sending, status_loaded, pending, status_fitting};
      5'd4:    read_value = count_events;
      5'd5:    read_value = count_turnaround;
      5'd6:    read_value = count_interval;
      5'd7:    read_value = count_short;
      5'd8:    read_value = count_dropped;
      5'd16:   read_value = {16'd0, staged_beta[0*BETA_W +: BETA_W]};
      5'd17:   read_value = {16'd0, staged_beta[1*BETA_W +: BETA_W]};
      5'd18:   read_value = {16'd0, staged_beta[2*BETA_W +: BETA_W]};
      5'd19:   read_value = {16'd0, staged_beta[3*BETA_W +: BETA_W]};
      5'd20:   read_value = {16'd0, staged_beta[4*BETA_W +: BETA_W]};
      5'd21:   read_value = {16'd0, staged_beta[5*BETA_W +: BETA_W]};
      5'd24:   read_value = {16'd0, staged_cut[0*CUT_W +: CUT_W]};
      5'd25:   read_value = {16'd0, staged_cut[1*CUT_W +: CUT_W]};
      5'd26:   read_value = {16'd0, staged_cut[2*CUT_W +: CUT_W]};
      5'd27:   read_value = {16'd0, staged_cut[3*CUT_W +: CUT_W]};
      5'd28:   read_value = {16'd0, staged_cut[4*CUT_W +: CUT_W]};
      5'd29:   read_value = {16'd0, staged_cut[5*CUT_W +: CUT_W]};
      5'd30:   read_value = {8'd0, staged_wsum_min};
      5'd31:   read_value = {26'd0, staged_det_shift};
      default: read_value = 32'd0;
    endcase
  end

  // The read-data hold register has no reset, so that a core reset during
  // the port's capture cannot change the value it takes.
  always_ff @(posedge clk) begin
    if ((access == ACCESS) & ~access_we) begin
      core_rdata <= read_value;
    end else if ((access == ACCESS) & access_we) begin
      core_rdata <= 32'd0;
    end else if ((access == WINDOW) & win_valid) begin
      core_rdata <= win_data[32*window_word +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Vertex-state window
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= 1'b0;
    end else if ((access == ACCESS) & select_window) begin
      window_pending <= 1'b1;
    end else if (win_gnt) begin
      window_pending <= 1'b0;
    end
  end

  assign win_req  = window_pending;
  assign win_addr = access_addr[10:5];

  // --------------------------------------------------------------------------
  // Control and staged settings
  // --------------------------------------------------------------------------
  assign write_ctrl = (access == ACCESS) & access_we & (select == 5'd2);
  assign apply      = write_ctrl & access_wdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= access_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_beta      <= BETA_RESET;
      staged_cut       <= CUT_RESET;
      staged_wsum_min  <= WSUM_RESET;
      staged_det_shift <= DET_RESET;
    end else if ((access == ACCESS) & access_we) begin
      for (int s = 0; s < STEPS; s++) begin
        if (select == 5'(16 + s)) begin
          staged_beta[s*BETA_W +: BETA_W] <= access_wdata[BETA_W-1:0];
        end
        if (select == 5'(24 + s)) begin
          staged_cut[s*CUT_W +: CUT_W] <= access_wdata[CUT_W-1:0];
        end
      end
      if (select == 5'd30) begin
        staged_wsum_min <= access_wdata[WSUM_W-1:0];
      end
      if (select == 5'd31) begin
        staged_det_shift <= access_wdata[DETSH_W-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending and shadow sets
  // --------------------------------------------------------------------------
  // An apply in the cycle of an event start leaves the set pending for the
  // next start, and the start takes the set that was pending before.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending           <= 1'b0;
      pending_beta      <= BETA_RESET;
      pending_cut       <= CUT_RESET;
      pending_wsum_min  <= WSUM_RESET;
      pending_det_shift <= DET_RESET;
    end else if (apply) begin
      pending           <= 1'b1;
      pending_beta      <= staged_beta;
      pending_cut       <= staged_cut;
      pending_wsum_min  <= staged_wsum_min;
      pending_det_shift <= staged_det_shift;
    end else if (ev_start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      generation       <= 8'd0;
      shadow_beta      <= BETA_RESET;
      shadow_cut       <= CUT_RESET;
      shadow_wsum_min  <= WSUM_RESET;
      shadow_det_shift <= DET_RESET;
    end else if (ev_start & pending) begin
      generation       <= generation + 8'd1;
      shadow_beta      <= pending_beta;
      shadow_cut       <= pending_cut;
      shadow_wsum_min  <= pending_wsum_min;
      shadow_det_shift <= pending_det_shift;
    end
  end

endmodule
